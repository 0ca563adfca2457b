# SYNTHESIS

SYNTH_THREADS := 8
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# synthesis into a folder ($(1)) of a file list ($(2)), at the 125 MHz
# grade's core period in either grade
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FLOW_SDC) CORE_PERIOD_NS= \
	RTL_FILES="$(2)" BANDS=$(BANDS) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(1)/synth.log
	$(PYTHON) tools/unit_counts.py $(1)/$(DESIGN).v --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --out $(1)/unit_counts.txt
endef

$(SYNTH_NETLIST): $(SYNTH_STAMPS)/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# LAYOUT

# Each stage script reads $(BUILD_DIR)/<n>_<stage>.odb (the netlist for the
# floorplan) and writes the next one with its DEF; see tools/README.rst.
LAYOUT = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) \
	INPUT_DB=$(1) laypnr -no_splash -exit -threads $(THREADS) -log $(BUILD_DIR)/$(2).log flow/$(2).tcl \
	> /dev/null || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call not_yet,floorplan)
	$(call LAYOUT,$(SYNTH_NETLIST),floorplan)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sum
	$(call not_yet,place)
	$(call LAYOUT,$(BUILD_DIR)/2_floorplan.odb,place)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call not_yet,cts)
	$(call LAYOUT,$(BUILD_DIR)/3_place.odb,cts)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sum
	$(call not_yet,route)
	$(call LAYOUT,$(BUILD_DIR)/4_cts.odb,route)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sum
	$(call not_yet,final)
	$(call LAYOUT,$(BUILD_DIR)/5_route.odb,final)

# VIEWS

# One session for the layout views and the parasitics, then one for each
# mode's SDC and one for each mode and corner's timing model, from the layout
# in $(1) into the views folder $(2). On the landscape layout the 140 MHz
# grade gets its own SDCs. Its timing models are written too and must equal
# the 125 MHz grade's apart from their names, since the grades share one set.
# The portrait layout has the 125 MHz grade alone.
VIEW_THREADS := 4
VIEW_SESSION = BUILD_DIR=$(1) VIEWS_DIR=$(2) THREADS=$(VIEW_THREADS) VIEW_HOOK=tools/views_hook.tcl $(3) \
	laypnr -no_splash -exit -threads $(VIEW_THREADS) -log $(1)/$(4).log flow/$(5).tcl \
	> /dev/null || { tail -30 $(1)/$(4).log; exit 1; }
GRADE_140_VIEW = VIEW_NAME=$(DESIGN)_140 CORE_PERIOD_NS=$(PERIOD_140)

define build_views
	rm -rf $(2)
	mkdir -p $(2)
	$(call VIEW_SESSION,$(1),$(2),,views,views)
	for mode in func shift; do \
	  $(call VIEW_SESSION,$(1),$(2),VIEW_MODE=$$mode,views_$$mode,views_sdc); \
	  $(if $(GRADE_140),$(call VIEW_SESSION,$(1),$(2),VIEW_MODE=$$mode $(GRADE_140_VIEW),views_140_$$mode,views_sdc);) \
	  for corner in slow fast; do \
	    $(call VIEW_SESSION,$(1),$(2),VIEW_MODE=$$mode VIEW_CORNER=$$corner,views_$${mode}_$$corner,views_timing); \
	    $(if $(GRADE_140),$(call grade_140_model,$(1),$(2))) \
	  done; \
	done
endef

define grade_140_model
	    $(call VIEW_SESSION,$(1),$(2),VIEW_MODE=$$mode VIEW_CORNER=$$corner $(GRADE_140_VIEW),views_140_$${mode}_$$corner,views_timing); \
	    tail -n +2 $(2)/$(DESIGN)_140_$${mode}_$$corner.lib | sed 's/$(DESIGN)_140_/$(DESIGN)_/' > $(2)/grade_140.lib; \
	    tail -n +2 $(2)/$(DESIGN)_$${mode}_$$corner.lib | cmp -s - $(2)/grade_140.lib \
	      || { echo "views: the 140 MHz grade's $$mode $$corner timing model differs from the 125 MHz grade's"; exit 1; }; \
	    rm $(2)/$(DESIGN)_140_$${mode}_$$corner.lib $(2)/grade_140.lib;
endef

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.sum
	$(call not_yet,views)
	$(call build_views,$(BUILD_DIR),$(VIEWS_DIR))

# FOUR-STATE BENCH

# The same runs as the bench target, in the four-state simulator.
bench-four-state: $(SYNTH_STAMPS)/bench.sum
	mkdir -p $(BENCH_DIR)/four_state
	$(BENCH_RUNS) | while read -r name plusargs; do \
	  poppy sim -nospecify --threads $(THREADS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs \
	    +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/four_state/$$name.log 2>&1; \
	  grep -v "^- " $(BENCH_DIR)/four_state/$$name.log | tail -1 | grep -qx "BENCH PASS" \
	    && echo "$$name: BENCH PASS" || { echo "$$name: failed, see $(BENCH_DIR)/four_state/$$name.log"; exit 1; }; \
	done

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/.
EQ_DIR = $(realpath $(BUILD_DIR))/eqcheck
EQ_WALL_S := 3600
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
EQ_FINAL_DIR = $(realpath $(BUILD_DIR))/eqcheck_final

# The RTL ($(2)) against the synthesized netlist in $(3), registers free,
# guided by the synthesis stages, in the folder $(1).
define prove_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/remove_output.py scan_out $(3)/$(DESIGN).v $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|@TOP@|$(DESIGN)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  [ $$status -eq 0 ] || { echo "eqcheck: exit $$status, not proved"; exit 1; }
endef

# The routed netlist ($(3)) against the synthesized one ($(2)), register by
# register, in the folder $(1). The spare cells are left out of the routed
# copy: with scan_en held at 0 their outputs reach nothing that is compared,
# and the floorplan check shows that a spare drives only scan data pins. A
# metal fix's spare table ($(4)), when given, keeps the spares that it uses,
# and gives its spare flops their reference registers' names.
define prove_paired
	rm -rf $(1)
	mkdir -p $(1)/in
	$(PYTHON) tools/remove_output.py scan_out $(2) $(1)/in/synth.v
	$(PYTHON) tools/remove_output.py scan_out $(3) $(1)/final_ports.v
	$(PYTHON) tools/remove_spares.py $(1)/final_ports.v $(1)/in/final.v $(if $(4),--table $(4))
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|@TOP@|$(DESIGN)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/paired.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
	  [ $$status -eq 0 ] || { echo "eqcheck: exit $$status, not proved"; exit 1; }
endef

equivalence: $(SYNTH_NETLIST)
	$(call prove_rtl,$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR))

# After the RTL has been proved against the synthesized netlist, the two
# proofs together prove the routed netlist equal to the RTL.
equivalence-final: equivalence equivalence-paired

# The paired proof alone, for CI, which runs the first proof before the layout.
equivalence-paired: $(BUILD_DIR)/6_final.odb
	$(call prove_paired,$(EQ_FINAL_DIR),$(SYNTH_NETLIST),$(FINAL_NETLIST))

.PHONY: bench-four-state equivalence equivalence-final equivalence-paired

# TOOL PRESENCE

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

tools-check:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-check
