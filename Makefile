DESIGN := das_frontend

# Earlier releases are rebuilt from their own commits (README, Releases).
ifneq ($(RELEASE),)
$(error RELEASE=$(RELEASE) is not rebuilt from this commit: check out its commit, see the README)
endif

# The block has two speed grades on one layout. The layout is built at the
# 140 MHz grade's core period, and signed off at both. Synthesis maps at the
# 125 MHz grade's.
PERIOD_140 := 7.142

# LAYOUTS

# One synthesized netlist, two layouts, each in a build folder of its own:
# the landscape macro (FLOORPLAN unset), built at the 140 MHz grade's core
# period and signed off at both grades, and the portrait derivative
# (FLOORPLAN=portrait), built and signed off at 125 MHz, whose settings stand
# in flow/layouts/portrait.tcl. Synthesis, its stamps and the bench live in
# the landscape's folder and serve both.
FLOORPLAN :=
export FLOORPLAN
LANDSCAPE_DIR := build/$(DESIGN)
ifeq ($(FLOORPLAN),)
LAYOUT_NAME := $(DESIGN)
LAYOUT_PERIOD_NS := $(PERIOD_140)
LAYOUT_FILES :=
LAYOUT_SUFFIX :=
VIEWS_COMMITTED := views
GRADE_140 := yes
else ifeq ($(FLOORPLAN),portrait)
LAYOUT_NAME := $(DESIGN)_portrait
LAYOUT_PERIOD_NS :=
LAYOUT_FILES := flow/layouts/portrait.tcl
LAYOUT_SUFFIX := _portrait
VIEWS_COMMITTED := views/portrait
GRADE_140 :=
else
$(error FLOORPLAN=$(FLOORPLAN): the layouts are the landscape one (unset) and portrait)
endif
BUILD_DIR := build/$(LAYOUT_NAME)

STAMPS := $(BUILD_DIR)/stamps
SYNTH_STAMPS := $(LANDSCAPE_DIR)/stamps
THREADS := 2
PYTHON := python3
SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME).toml
SIGNOFF_CONFIG_140 := signoff/$(DESIGN)_140.toml

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# DESIGN DESCRIPTION

design_json = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(str(x) for x in $(1)))")
RTL_FILES := $(call design_json,d['files'])
BENCH_TOP := $(call design_json,[d['bench']['top']])
BENCH_FILES := $(call design_json,d['bench']['files'])
CORE_PERIOD := $(call design_json,[d['clocks'][0]['period_ns']])

# one line a run: a name, then its plusargs
BENCH_RUNS = $(PYTHON) -c "import json; \
	[print(p.replace('+', '').replace(' ', ',').replace('=', '_'), p) for p in json.load(open('design.json'))['bench']['plusargs']]"

# The band count comes from the RTL unless BANDS is given, as for a trial synthesis.
BANDS :=

SYNTH_DIR := $(LANDSCAPE_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
# The view scripts run after the layout and must not make it stale.
VIEW_SCRIPTS := $(wildcard flow/*views*.tcl)
FLOW_SCRIPTS := $(filter-out $(VIEW_SCRIPTS),$(wildcard flow/*.tcl))
VIEWS_DIR := $(BUILD_DIR)/views
BENCH_DIR := build/bench

.DELETE_ON_ERROR:
.PHONY: all cases bench synth floorplan place cts route final equivalence early early-140 early-synth signoff views clean FORCE

all: place

# CONTENT STAMPS

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so that a stage reruns on new content and never on a new date alone.
define content_sum
@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(sort $(1)); echo "$(2)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

not_yet = @test -f flow/$(1).tcl || { echo "$(1): not yet, flow/$(1).tcl is not written"; exit 1; }

$(SYNTH_STAMPS)/bench.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(BENCH_FILES))

$(SYNTH_STAMPS)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FLOW_SDC) constraints/das_frontend.sdc tools/synth.tcl tools/unit_counts.py,BANDS=$(BANDS))

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES),CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS)$(if $(FLOORPLAN), FLOORPLAN=$(FLOORPLAN)))

$(STAMPS)/place.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_sum,$(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES))

$(STAMPS)/cts.sum: $(BUILD_DIR)/3_place.odb FORCE
	$(call content_sum,$(BUILD_DIR)/3_place.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES))

$(STAMPS)/route.sum: $(BUILD_DIR)/4_cts.odb FORCE
	$(call content_sum,$(BUILD_DIR)/4_cts.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES))

$(STAMPS)/final.sum: $(BUILD_DIR)/5_route.odb FORCE
	$(call content_sum,$(BUILD_DIR)/5_route.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES))

$(STAMPS)/views.sum: $(BUILD_DIR)/6_final.odb FORCE
	$(call content_sum,$(BUILD_DIR)/6_final.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(LAYOUT_FILES) $(VIEW_SCRIPTS))

# GRADES

# The 140 MHz grade's design description is design.json with the core clock at
# 7.142 ns, so that sign-off runs its bench at that period. Generated,
# committed with this rule; CI checks that it is current.
designs/$(DESIGN)_140.json: design.json
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['clocks'][0].update(period_ns=$(PERIOD_140), target_ns=$(PERIOD_140)); \
	  open(sys.argv[2], 'w').write(json.dumps(d, indent=2) + '\n')" $< $@

grade-description:
	@$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['clocks'][0].update(period_ns=$(PERIOD_140), target_ns=$(PERIOD_140)); \
	  sys.exit(0 if json.dumps(d, indent=2) + '\n' == open(sys.argv[2]).read() else 1)" design.json designs/$(DESIGN)_140.json \
	  && echo "PASS grade-description: designs/$(DESIGN)_140.json is design.json at $(PERIOD_140) ns" \
	  || { echo "FAIL grade-description: designs/$(DESIGN)_140.json is not design.json at $(PERIOD_140) ns, run make designs/$(DESIGN)_140.json"; exit 1; }

.PHONY: grade-description

# The portrait layout's design description is design.json with the portrait's
# layout settings as the flow's configuration. Generated, committed with this
# rule; CI checks that it is current.
PORTRAIT_DESCRIPTION = $(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['flow']['config'] = 'flow/layouts/portrait.tcl'; sys.stdout.write(json.dumps(d, indent=2) + '\n')" design.json

designs/$(DESIGN)_portrait.json: design.json
	$(PORTRAIT_DESCRIPTION) > $@

layout-description:
	@$(PORTRAIT_DESCRIPTION) | cmp -s - designs/$(DESIGN)_portrait.json \
	  && echo "PASS layout-description: designs/$(DESIGN)_portrait.json is design.json with the portrait's layout settings" \
	  || { echo "FAIL layout-description: designs/$(DESIGN)_portrait.json is not design.json with the portrait's layout settings, run make designs/$(DESIGN)_portrait.json"; exit 1; }

.PHONY: layout-description

# MODEL AND BENCH

cases:
	$(PYTHON) model/gen_cases.py

# Kit models for the macro and the clock gate cell.
BENCH_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(BENCH_DIR)/V$(BENCH_TOP): $(SYNTH_STAMPS)/bench.sum
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../V$(BENCH_TOP) \
	  $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@$(BENCH_RUNS) | while read -r name plusargs; do \
	  $(BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -v "^- " $(BENCH_DIR)/$$name.log | tail -1 | grep -qx "BENCH PASS"; then echo "$$name: BENCH PASS"; \
	  else echo "$$name: failed, see $(BENCH_DIR)/$$name.log"; exit 1; fi; \
	done

# The sustained load paced at 1,400 core cycles a pulse, full load in the
# 140 MHz grade, at that grade's core period. It is not one of the twelve runs,
# which sign-off runs at the first clock's period.
bench-140: $(BENCH_DIR)/V$(BENCH_TOP)
	@$(BENCH_DIR)/V$(BENCH_TOP) +test=sustained_1400 +period_ns=$(PERIOD_140) > $(BENCH_DIR)/sustained_1400.log 2>&1; \
	if grep -v "^- " $(BENCH_DIR)/sustained_1400.log | tail -1 | grep -qx "BENCH PASS"; then \
	  echo "sustained_1400 at $(PERIOD_140) ns: BENCH PASS, $$(grep -m1 '^FIGURE sustained_msps' $(BENCH_DIR)/sustained_1400.log)"; \
	else echo "sustained_1400: failed, see $(BENCH_DIR)/sustained_1400.log"; exit 1; fi

.PHONY: bench-140

# The project's own cases that are not among the twelve runs, each run alone
# at the first clock's period.
BENCH_CASES := long_last_pulse short_frame

bench-cases: $(BENCH_DIR)/V$(BENCH_TOP)
	@for name in $(BENCH_CASES); do \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=$$name +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -v "^- " $(BENCH_DIR)/$$name.log | tail -1 | grep -qx "BENCH PASS"; then echo "$$name: BENCH PASS"; \
	  else echo "$$name: failed, see $(BENCH_DIR)/$$name.log"; exit 1; fi; \
	done

.PHONY: bench-cases

# INTERNAL BENCH

# The second bench judges enables and registers inside the design. Sign-off
# runs it on a flattened copy for mutants, where the band filters' probes have
# nothing to bind to; here it runs on the RTL, and a run that skips them fails.
INTERNAL_TOP := das_frontend_internal_tb
INTERNAL_FILES := tb/das_frontend_internal_tb.sv

$(BENCH_DIR)/V$(INTERNAL_TOP): $(SYNTH_STAMPS)/bench.sum $(INTERNAL_FILES)
	rm -rf $(BENCH_DIR)/internal_obj
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module $(INTERNAL_TOP) -Mdir $(BENCH_DIR)/internal_obj -o ../V$(INTERNAL_TOP) \
	  $(BENCH_MODELS) $(RTL_FILES) $(INTERNAL_FILES) > $(BENCH_DIR)/internal_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/internal_build.log; exit 1; }

internal-bench: $(BENCH_DIR)/V$(INTERNAL_TOP)
	@$(BENCH_DIR)/V$(INTERNAL_TOP) +seed=1 > $(BENCH_DIR)/internal.log 2>&1; \
	if grep -q "not checked" $(BENCH_DIR)/internal.log; then echo "internal: FAIL, a check was skipped:" \
	  "$$(grep -m1 'not checked' $(BENCH_DIR)/internal.log)"; exit 1; \
	elif grep -v "^- " $(BENCH_DIR)/internal.log | tail -1 | grep -qx "BENCH PASS"; then \
	  echo "internal: BENCH PASS, $$(grep -m1 '^reads' $(BENCH_DIR)/internal.log)"; \
	else echo "internal: failed, see $(BENCH_DIR)/internal.log"; exit 1; fi

.PHONY: internal-bench

# FIFO RESET BENCH

# The event FIFO alone, with the core reset asserted at many offsets before a
# write edge while the read side goes on reading.
FIFO_RESET_TOP := event_fifo_reset_tb
FIFO_RESET_FILES := rtl/event_fifo.sv rtl/sync_bit.sv tb/event_fifo_reset_tb.sv

$(BENCH_DIR)/V$(FIFO_RESET_TOP): $(FIFO_RESET_FILES)
	rm -rf $(BENCH_DIR)/fifo_reset_obj
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(FIFO_RESET_TOP) -Mdir $(BENCH_DIR)/fifo_reset_obj -o ../V$(FIFO_RESET_TOP) \
	  $(FIFO_RESET_FILES) > $(BENCH_DIR)/fifo_reset_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/fifo_reset_build.log; exit 1; }

fifo-reset-bench: $(BENCH_DIR)/V$(FIFO_RESET_TOP)
	@$(BENCH_DIR)/V$(FIFO_RESET_TOP) > $(BENCH_DIR)/fifo_reset.log 2>&1; \
	if grep -v "^- " $(BENCH_DIR)/fifo_reset.log | tail -1 | grep -qx "BENCH PASS"; then \
	  echo "fifo-reset: BENCH PASS, $$(grep -m1 '^trials' $(BENCH_DIR)/fifo_reset.log)"; \
	else grep -m5 "^FAIL" $(BENCH_DIR)/fifo_reset.log; \
	  echo "fifo-reset: failed, see $(BENCH_DIR)/fifo_reset.log"; exit 1; fi

.PHONY: fifo-reset-bench

# SYNTHESIS AND LAYOUT

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/unit_counts.txt

floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb
views: $(VIEWS_DIR)/$(DESIGN).lef

# PICTURES

# The pictures of each layout's routed database: the landscape one's in doc/,
# the portrait one's with the prefix portrait_. Generated, committed with these
# rules. The README opens with the landscape layout's picture.
PICTURES := doc/$(LAYOUT_SUFFIX:_%=%_)

$(PICTURES)layout.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	STAGE=6_final BUILD_DIR=$(BUILD_DIR) PICTURE_WIDTH=800 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/picture.log; exit 1; }

# Standard cells coloured by unit, with the macros labelled by pair. OpenROAD
# cannot read the router's database, so the DEF written beside it is read.
# Release 1.0's picture stays as doc/units_1_0.png.
$(PICTURES)units.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ \
	  > $(BUILD_DIR)/picture_units.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_units.log; exit 1; }

# The upper levels of the core clock tree over the faded unit picture, with the
# tree builder's buffers below the taps as dots.
$(PICTURES)clock_tree.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ --clock \
	  > $(BUILD_DIR)/picture_clock_tree.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_clock_tree.log; exit 1; }

# Spare groups over the faded unit picture, with the reach of the event_clk
# groups outlined.
$(PICTURES)spares.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py flow/settings.tcl
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ --spares \
	  > $(BUILD_DIR)/picture_spares.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_spares.log; exit 1; }

# The specification's table of spare groups.
$(PICTURES)spare_groups.rst: $(BUILD_DIR)/6_final.odb flow/spare_table.py flow/settings.tcl
	openroad -python -no_splash -exit flow/spare_table.py $(BUILD_DIR)/6_final.def $@ \
	  > $(BUILD_DIR)/spare_table.log 2>&1 || { tail -5 $(BUILD_DIR)/spare_table.log; exit 1; }

pictures: $(addprefix $(PICTURES),layout.png units.png clock_tree.png spares.png spare_groups.rst)

.PHONY: pictures

# SIGN-OFF

early: $(BUILD_DIR)/3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early$(LAYOUT_SUFFIX)

# The 140 MHz grade's constraints on the same placement.
early-140: $(BUILD_DIR)/3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG_140) --early $(BUILD_DIR)/3_place.def --out build/signoff_early_140

early-synth: $(SYNTH_NETLIST)
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early_synth

# The whole sign-off of the landscape layout at both grades, one after the
# other, then the project's own checks of what it does not measure, then the
# same for the portrait layout. Side by side, two runs took more than the
# machine's 47 GB once another job ran beside them. SIGNOFF_FLAGS=--release
# applies the release bars to every run.
SIGNOFF_JOBS := 12
SIGNOFF_FLAGS :=

signoff: final views
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG)
	$(if $(GRADE_140),signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG_140))
	BUILD_DIR=$(BUILD_DIR) LAYOUT=$(BUILD_DIR)/6_final.def openroad -no_splash -exit checks/floorplan_check.tcl
	$(MAKE) --no-print-directory checks sram-hold view-readback bench-cases fifo-reset-bench $(if $(GRADE_140),checks-140)
	$(if $(FLOORPLAN),,$(MAKE) --no-print-directory FLOORPLAN=portrait signoff)

# VIEW READ-BACK

# The committed Liberty views read at a top as the chip reads them, against the
# flat routed block at the same mode and corner. READBACK_ARGS can put another
# file in a view's place, as in --lib func_fast=views/das_frontend_func_slow.lib.
READBACK_ARGS :=

view-readback: views
	@$(PYTHON) checks/view_readback.py --views $(VIEWS_COMMITTED) --build $(VIEWS_DIR) --out build/V_readback$(LAYOUT_SUFFIX) $(READBACK_ARGS)

# The 140 MHz grade's SDCs with the shared timing models.
view-readback-140: views
	@$(PYTHON) checks/view_readback.py --views views --build $(VIEWS_DIR) --out build/V_readback_140 \
	  --sdc-name $(DESIGN)_140 $(READBACK_ARGS)

.PHONY: view-readback view-readback-140

# CONTINUOUS INTEGRATION

# Each step prints one line, and the last line counts them. A step that cannot
# run fails like one that finds a fault. Sign-off's verdict on the routed
# layout fails the step unless every miss stands in signoff/pending.
# Synthesis runs first, then five lanes side by side, each at a pinned
# thread count: the bench side, the landscape layout with sign-off's layout
# checks, the landscape layout's own checks, the proofs, and the portrait
# layout with its checks. A lane stops at its first failed step, and the steps
# it leaves fail as not run. A step that needs the layout of another lane
# waits for that lane's step.
CI_JOBS := 6
CI_LANE_bench := model-tests bench-signoff bench-140 bench-cases fifo-reset-bench grade-description layout-description
CI_LANE_layout := place floorplan-check early early-140 final views layout-signoff
CI_LANE_checks := wait-views clock-report clock-report-140 top-metal2 view-readback layout-signoff-140 view-readback-140
CI_LANE_proofs := equivalence wait-final equivalence-paired scan-shift four-state
CI_LANE_portrait := $(addprefix portrait-,place floorplan-check early final views layout-signoff clock-report view-readback)
CI_LANES := bench layout checks proofs portrait
CI_STEPS := synth $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_WAIT_S := 5400

define ci_lane
	for step in $(1); do \
	  if [ -n "$$stopped" ]; then \
	    echo "not run, $$stopped failed" > build/ci/$$step.log; echo fail > build/ci/$$step.status; \
	    echo "ci: $$step FAILED, not run after $$stopped"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1 \
	    && ! grep -q "Nothing to be done for 'ci-" build/ci/$$step.log; then \
	    echo pass > build/ci/$$step.status; echo "ci: $$step passed"; \
	  else \
	    echo fail > build/ci/$$step.status; echo "ci: $$step FAILED, see the end of this log"; stopped=$$step; \
	  fi; \
	done
endef

ci:
	@rm -rf build/ci; mkdir -p build/ci; start=$$(date +%s); \
	$(call ci_lane,synth); \
	if [ -z "$$stopped" ]; then \
	  $(foreach lane,$(CI_LANES),( $(call ci_lane,$(CI_LANE_$(lane))) ) & ) wait; \
	else \
	  for step in $(filter-out synth,$(CI_STEPS)); do echo fail > build/ci/$$step.status; \
	    echo "not run, synth failed" > build/ci/$$step.log; echo "ci: $$step FAILED, not run after synth"; done; \
	fi; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: last lines of build/ci/$$step.log:"; tail -25 build/ci/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

# A step that reads another lane's layout waits for that lane's step.
ci_wait = @waited=0; until [ -f build/ci/$(1).status ]; do \
	  [ $$waited -lt $(CI_WAIT_S) ] || { echo "ci: no $(1) after $(CI_WAIT_S) s"; exit 1; }; \
	  sleep 10; waited=$$((waited + 10)); done; \
	[ "$$(cat build/ci/$(1).status)" = pass ] || { echo "ci: $(1) failed"; exit 1; }

ci-wait-final:
	$(call ci_wait,final)

ci-wait-views:
	$(call ci_wait,views)

ci-model-tests:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_stream_cases.py
	$(PYTHON) model/test_detector_cases.py
	$(PYTHON) model/test_long_pulse_cases.py
	$(PYTHON) model/test_short_frame_cases.py
	$(PYTHON) model/gen_cases.py --out build/ci/cases
	diff -r -x README.rst tests/cases build/ci/cases
	$(MAKE) --no-print-directory internal-bench

ci-bench-signoff:
	signoff run -j $(CI_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

ci-bench-140: bench-140
ci-bench-cases: bench-cases
ci-fifo-reset-bench: fifo-reset-bench
ci-grade-description: grade-description
ci-layout-description: layout-description
ci-synth: synth
ci-place: place

ci-floorplan-check: place
	BUILD_DIR=$(BUILD_DIR) openroad -no_splash -exit checks/floorplan_check.tcl

ci-early: early
ci-early-140: early-140
ci-final: final
ci-views: views

ci-layout-signoff: final views
	signoff run -j $(CI_JOBS) $(SIGNOFF_CONFIG) --out build/signoff_layout$(LAYOUT_SUFFIX) \
	  --only placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,clocks,rebuilt

# The 140 MHz grade's checks that its constraints change, on the same layout.
ci-layout-signoff-140: final views
	signoff run -j $(CI_JOBS) $(SIGNOFF_CONFIG_140) --out build/signoff_layout_140 \
	  --only constrained,sdc,exceptions,slack,clocks,rebuilt

ci-clock-report: final
	$(MAKE) --no-print-directory clock-report

ci-clock-report-140: final
	$(MAKE) --no-print-directory clock-report-140

ci-equivalence: equivalence
ci-equivalence-paired: equivalence-paired
ci-scan-shift: scan-shift
ci-four-state: four-state
ci-top-metal2: top-metal2

# The portrait layout's lane runs the same steps in its own build folder. The
# rule names its targets, since make looks up no pattern rule for a phony
# target and would pass the step without running it.
$(filter ci-portrait-%,$(addprefix ci-,$(CI_STEPS))):
	$(MAKE) --no-print-directory FLOORPLAN=portrait $(patsubst ci-portrait-%,ci-%,$@)
ci-view-readback: view-readback
ci-view-readback-140: view-readback-140

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf $(BUILD_DIR) $(BENCH_DIR) build/signoff_early$(LAYOUT_SUFFIX) build/signoff_early_140 build/signoff_early_synth

include tools/tools.mk
include tools/checks.mk
