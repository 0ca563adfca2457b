# SYNTHESIS

SYNTH_THREADS := 8
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FLOW_SDC) \
	RTL_FILES="$(RTL_FILES)" BANDS=$(BANDS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log
	$(PYTHON) tools/unit_counts.py $@ --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --out $(SYNTH_DIR)/unit_counts.txt

# LAYOUT

# Each stage script reads $(BUILD_DIR)/<n>_<stage>.odb (the netlist for the
# floorplan) and writes the next one with its DEF; see tools/README.rst.
LAYOUT = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) \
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
# mode's SDC and one for each mode and corner's timing model.
VIEW_THREADS := 4
VIEW_SESSION = BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS) $(1) \
	laypnr -no_splash -exit -threads $(VIEW_THREADS) -log $(BUILD_DIR)/$(2).log flow/$(3).tcl \
	> /dev/null || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.sum
	$(call not_yet,views)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call VIEW_SESSION,,views,views)
	for mode in func shift; do \
	  $(call VIEW_SESSION,VIEW_MODE=$$mode,views_$$mode,views_sdc); \
	  for corner in slow fast; do \
	    $(call VIEW_SESSION,VIEW_MODE=$$mode VIEW_CORNER=$$corner,views_$${mode}_$$corner,views_timing); \
	  done; \
	done

# FOUR-STATE BENCH

# The same runs as the bench target, in the four-state simulator.
bench-four-state: $(STAMPS)/bench.sum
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

# The RTL against the synthesized netlist, registers free, guided by the
# synthesis stages.
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/remove_output.py scan_out $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|@TOP@|$(DESIGN)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  [ $$status -eq 0 ] || { echo "eqcheck: exit $$status, not proved"; exit 1; }

# The routed netlist against the synthesized one, register by register, after
# the RTL has been proved against the synthesized netlist. Together the two
# prove the routed netlist equal to the RTL.
equivalence-final: equivalence $(BUILD_DIR)/6_final.odb
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	$(PYTHON) tools/remove_output.py scan_out $(SYNTH_NETLIST) $(EQ_FINAL_DIR)/in/synth.v
	$(PYTHON) tools/remove_output.py scan_out $(FINAL_NETLIST) $(EQ_FINAL_DIR)/in/final.v
	sed -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|@TOP@|$(DESIGN)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/paired.yaml > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
	  [ $$status -eq 0 ] || { echo "eqcheck: exit $$status, not proved"; exit 1; }

.PHONY: bench-four-state equivalence equivalence-final

# TOOL PRESENCE

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

tools-check:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-check
