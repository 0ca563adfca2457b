DESIGN := das_frontend
BUILD_DIR := build/$(DESIGN)

# RELEASE=1.2.1 rebuilds release 1.2.1's layout, without spare cells, in a
# folder of its own.
RELEASE :=
ifeq ($(RELEASE),1.2.1)
BUILD_DIR := build/$(DESIGN)_1_2_1
else ifneq ($(RELEASE),)
$(error RELEASE=$(RELEASE) is not rebuilt from this commit, only 1.2.1)
endif

STAMPS := $(BUILD_DIR)/stamps
THREADS := 2
PYTHON := python3
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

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

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
# The view scripts run after the layout and must not make it stale.
VIEW_SCRIPTS := $(wildcard flow/*views*.tcl)
# The metal fix runs after release 1.3's layout and must not make it stale.
FIX_SCRIPTS := flow/metal_fix.tcl
FLOW_SCRIPTS := $(filter-out $(VIEW_SCRIPTS) $(FIX_SCRIPTS),$(wildcard flow/*.tcl))
VIEWS_DIR := $(BUILD_DIR)/views
BENCH_DIR := build/bench

.DELETE_ON_ERROR:
.PHONY: all cases bench synth floorplan place cts route final equivalence early early-synth signoff views clean FORCE

all: place

# CONTENT STAMPS

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so that a stage reruns on new content and never on a new date alone.
define content_sum
@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(sort $(1)); echo "$(2)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

not_yet = @test -f flow/$(1).tcl || { echo "$(1): not yet, flow/$(1).tcl is not written"; exit 1; }

$(STAMPS)/bench.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(BENCH_FILES))

$(STAMPS)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FLOW_SDC) constraints/das_frontend.sdc tools/synth.tcl tools/unit_counts.py,BANDS=$(BANDS))

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SCRIPTS))

$(STAMPS)/place.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_sum,$(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) $(FLOW_SCRIPTS),RELEASE=$(RELEASE))

$(STAMPS)/cts.sum: $(BUILD_DIR)/3_place.odb FORCE
	$(call content_sum,$(BUILD_DIR)/3_place.odb $(SDC_FILES) $(FLOW_SCRIPTS),RELEASE=$(RELEASE))

$(STAMPS)/route.sum: $(BUILD_DIR)/4_cts.odb FORCE
	$(call content_sum,$(BUILD_DIR)/4_cts.odb $(SDC_FILES) $(FLOW_SCRIPTS))

$(STAMPS)/final.sum: $(BUILD_DIR)/5_route.odb FORCE
	$(call content_sum,$(BUILD_DIR)/5_route.odb $(SDC_FILES) $(FLOW_SCRIPTS))

$(STAMPS)/views.sum: $(BUILD_DIR)/6_final.odb FORCE
	$(call content_sum,$(BUILD_DIR)/6_final.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(VIEW_SCRIPTS))

# MODEL AND BENCH

cases:
	$(PYTHON) model/gen_cases.py

# Kit models for the macro and the clock gate cell.
BENCH_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/bench.sum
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

# INTERNAL BENCH

# The second bench judges enables and registers inside the design. Sign-off
# runs it on a flattened copy for mutants, where the band filters' probes have
# nothing to bind to; here it runs on the RTL, and a run that skips them fails.
INTERNAL_TOP := das_frontend_internal_tb
INTERNAL_FILES := tb/das_frontend_internal_tb.sv

$(BENCH_DIR)/V$(INTERNAL_TOP): $(STAMPS)/bench.sum $(INTERNAL_FILES)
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

# The README's picture of the routed layout; generated, committed with this rule.
doc/layout.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	STAGE=6_final BUILD_DIR=$(BUILD_DIR) PICTURE_WIDTH=800 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/picture.log; exit 1; }

# Standard cells coloured by unit, with the macros labelled by pair. OpenROAD
# cannot read the router's database, so the DEF written beside it is read.
# Generated, committed with this rule. Release 1.0's picture stays as
# doc/units_1_0.png.
doc/units.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ \
	  > $(BUILD_DIR)/picture_units.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_units.log; exit 1; }

# The upper levels of the core clock tree over the faded unit picture, with the
# tree builder's buffers below the taps as dots. Generated, committed with this
# rule.
doc/clock_tree.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ --clock \
	  > $(BUILD_DIR)/picture_clock_tree.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_clock_tree.log; exit 1; }

# Spare groups over the faded unit picture, with the reach of the event_clk
# groups outlined. Generated, committed with this rule.
doc/spares.png: $(BUILD_DIR)/6_final.odb flow/picture_units.py flow/settings.tcl
	openroad -python -no_splash -exit flow/picture_units.py $(BUILD_DIR)/6_final.def $@ --spares \
	  > $(BUILD_DIR)/picture_spares.log 2>&1 || { tail -5 $(BUILD_DIR)/picture_spares.log; exit 1; }

# The specification's table of spare groups. Generated, committed with this rule.
doc/spare_groups.rst: $(BUILD_DIR)/6_final.odb flow/spare_table.py flow/settings.tcl
	openroad -python -no_splash -exit flow/spare_table.py $(BUILD_DIR)/6_final.def $@ \
	  > $(BUILD_DIR)/spare_table.log 2>&1 || { tail -5 $(BUILD_DIR)/spare_table.log; exit 1; }

pictures: doc/layout.png doc/units.png doc/clock_tree.png doc/spares.png doc/spare_groups.rst doc/eco_1_4.png

.PHONY: pictures

# SIGN-OFF

early: $(BUILD_DIR)/3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early_synth

# The whole sign-off, then the project's own checks of what it does not measure.
SIGNOFF_JOBS := 12

# Release 1.3 first, then the release 1.4 metal fix on its layout, each with
# its own configuration and own checks. RELEASE=1.2.1 signs off that release
# alone.
signoff: final views $(if $(RELEASE),,fix fix-views fix-synth)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG)
	BUILD_DIR=$(BUILD_DIR) RELEASE=$(RELEASE) LAYOUT=$(BUILD_DIR)/6_final.def openroad -no_splash -exit checks/floorplan_check.tcl
	$(MAKE) --no-print-directory checks sram-hold view-readback
ifeq ($(RELEASE),)
	signoff run -j $(SIGNOFF_JOBS) $(FIX_CONFIG)
	$(MAKE) --no-print-directory fix-floorplan-check fix-checks fix-view-readback fix-equivalence-final fix-gds-layers
endif

# VIEW READ-BACK

# The committed Liberty views read at a top as the chip reads them, against the
# flat routed block at the same mode and corner. READBACK_ARGS can put another
# file in a view's place, as in --lib func_fast=views/das_frontend_func_slow.lib.
READBACK_ARGS :=

view-readback: views
	@$(PYTHON) checks/view_readback.py --views views --build $(VIEWS_DIR) --out build/V_readback $(READBACK_ARGS)

.PHONY: view-readback

# RELEASE 1.4 METAL FIX

# Release 1.4 adds COINCIDENCE to release 1.3 on the metal layers alone. The
# RTL, model, bench and case changes are a patch applied to a copy in the
# fix's build folder; the copy's synthesized netlist is the fix's reference.
# The metal fix stage connects the spare cells that the table names on
# release 1.3's routed database, which stays in its own folder.
FIX_START := build/$(DESIGN)
FIX_PATCH := eco/coincidence.patch
FIX_TABLE := eco/coincidence_spares.tsv
FIX_DIR := build/$(DESIGN)_1_4
FIX_SRC := $(FIX_DIR)/src
FIX_STAMPS := $(FIX_DIR)/stamps
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_NETLIST := $(FIX_SYNTH_DIR)/$(DESIGN).v
FIX_CONFIG := signoff/$(DESIGN)_1_4.toml
FIX_VIEWS_DIR := $(FIX_DIR)/views
FIX_COMMITTED_VIEWS := views/release_1_4
FIX_COPIED := design.json $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard tb/*.f) \
	tb/models/sg13g2_slgcp_1.v tests/cases/README.rst
FIX_RTL_FILES := $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_BENCH_FILES := $(addprefix $(FIX_SRC)/,$(BENCH_FILES))
FIX_INTERNAL_FILES := $(FIX_SRC)/tb/das_frontend_internal_tb.sv

$(FIX_STAMPS)/source.sum: FORCE
	$(call content_sum,$(FIX_COPIED) $(FIX_PATCH))

# The copy's design description names the copy's files. The released cases
# stay in tests/cases, where the bench reads them from the project's root, and
# the patch adds the new ones to the copy's tests/cases.
$(FIX_SRC)/design.json: $(FIX_STAMPS)/source.sum
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	tar -c $(FIX_COPIED) | tar -x -C $(FIX_SRC)
	patch -d $(FIX_SRC) -p1 -s --no-backup-if-mismatch < $(FIX_PATCH)
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + '/'; \
	  d['files'] = [p + f for f in d['files']]; d['bench']['files'] = [p + f for f in d['bench']['files']]; \
	  d['bench']['data'] = d['bench']['data'] + [p + 'tests/cases']; \
	  d['model'] = p + d['model']; json.dump(d, open(sys.argv[1], 'w'), indent=2)" $@ $(FIX_SRC)

$(FIX_STAMPS)/synth.sum: $(FIX_SRC)/design.json FORCE
	$(call content_sum,$(FIX_RTL_FILES) $(FLOW_SDC) constraints/das_frontend.sdc tools/synth.tcl tools/unit_counts.py)

$(FIX_STAMPS)/fix.sum: $(FIX_START)/6_final.odb FORCE
	$(call content_sum,$(FIX_START)/6_final.odb $(FIX_TABLE) $(SDC_FILES) flow/setup.tcl flow/settings.tcl flow/gds.py $(FIX_SCRIPTS))

$(FIX_STAMPS)/views.sum: $(FIX_DIR)/6_final.odb FORCE
	$(call content_sum,$(FIX_DIR)/6_final.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(VIEW_SCRIPTS))

fix-source: $(FIX_SRC)/design.json
fix-synth: $(FIX_NETLIST)
	@cat $(FIX_SYNTH_DIR)/unit_counts.txt
fix: $(FIX_DIR)/6_final.odb
fix-views: $(FIX_VIEWS_DIR)/$(DESIGN).lef

# The own checks on the fixed layout, with the patched bench. The four-state
# runs take the netlist written from the fixed layout, since the fix's
# connections exist only there.
FIX_CHECK_VARS = CHECK_LAYOUT=$(FIX_DIR)/6_final.odb CHECK_DEF=$(FIX_DIR)/6_final.def CHECK_GDS=$(FIX_DIR)/6_final.gds \
	CHECKS_DIR=build/checks_1_4 CHECK_SYNTH_NETLIST=build/checks_1_4/6_final/netlist.v CHECK_BENCH_FILES="$(FIX_BENCH_FILES)"

fix-checks: fix fix-source
	$(MAKE) --no-print-directory $(FIX_CHECK_VARS) check-netlist checks sram-hold

fix-floorplan-check: fix
	BUILD_DIR=$(FIX_DIR) LAYOUT=$(FIX_DIR)/6_final.def SPARE_TABLE=$(FIX_TABLE) openroad -no_splash -exit checks/floorplan_check.tcl

fix-view-readback: fix-views
	@$(PYTHON) checks/view_readback.py --views $(FIX_COMMITTED_VIEWS) --build $(FIX_VIEWS_DIR) --out build/V_readback_1_4 $(READBACK_ARGS)

# The patched model writes the released cases unchanged and the new ones as
# the patch holds them.
fix-model-tests: fix-source
	cd $(FIX_SRC) && $(PYTHON) model/test_model.py
	cd $(FIX_SRC) && $(PYTHON) model/test_stream_cases.py
	cd $(FIX_SRC) && $(PYTHON) model/test_detector_cases.py
	rm -rf $(FIX_DIR)/cases $(FIX_DIR)/expected_cases
	cd $(FIX_SRC) && $(PYTHON) model/gen_cases.py --out $(abspath $(FIX_DIR))/cases
	mkdir -p $(FIX_DIR)/expected_cases
	cp tests/cases/*.stim tests/cases/*.expect $(FIX_SRC)/tests/cases/*.stim $(FIX_SRC)/tests/cases/*.expect $(FIX_DIR)/expected_cases
	diff -r -x README.rst $(FIX_DIR)/expected_cases $(FIX_DIR)/cases
	$(MAKE) --no-print-directory internal-bench RTL_FILES="$(FIX_RTL_FILES)" BENCH_FILES="$(FIX_BENCH_FILES)" \
	  INTERNAL_FILES=$(FIX_INTERNAL_FILES) BENCH_DIR=build/bench_1_4 STAMPS=$(FIX_STAMPS)

# The fix's spare groups and new wires over the faded unit picture of its
# layout, with the region around the groups zoomed below. Generated,
# committed with this rule.
doc/eco_1_4.png: $(FIX_DIR)/6_final.odb flow/picture_units.py $(FIX_TABLE)
	openroad -python -no_splash -exit flow/picture_units.py $(FIX_DIR)/6_final.def $@ --fix $(FIX_TABLE) \
	  > $(FIX_DIR)/picture_fix.log 2>&1 || { tail -5 $(FIX_DIR)/picture_fix.log; exit 1; }

# The shapes of the fixed GDS against release 1.3's: placements and every
# layer below Metal1 unchanged, and the changed layers listed.
FIX_LAYERS := 8/0 19/0 10/0 29/0 30/0 49/0 50/0 66/0 67/0

fix-gds-layers: fix
	$(PYTHON) checks/gds_layers.py $(FIX_START)/6_final.gds $(FIX_DIR)/6_final.gds --allowed $(FIX_LAYERS)

.PHONY: fix-source fix-synth fix fix-views fix-checks fix-floorplan-check fix-view-readback fix-model-tests fix-gds-layers

# CONTINUOUS INTEGRATION

# Each step prints one line, and the last line counts them. A step that cannot
# run fails like one that finds a fault. Sign-off's verdict on the routed
# layout fails the step unless every miss stands in signoff/pending.
CI_STEPS := model-tests bench-signoff synth place floorplan-check early final \
	layout-signoff clock-report equivalence-final scan-shift four-state top-metal2 view-readback \
	fix-model-tests fix-bench-signoff fix-synth fix fix-floorplan-check fix-layout-signoff fix-clock-report \
	fix-equivalence-final fix-scan-shift fix-four-state fix-view-readback fix-gds-layers

ci:
	@passed=0; failed=0; mkdir -p build/ci; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED, last lines of build/ci/$$step.log:"; tail -25 build/ci/$$step.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model-tests:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_stream_cases.py
	$(PYTHON) model/test_detector_cases.py
	$(PYTHON) model/gen_cases.py --out build/ci/cases
	diff -r -x README.rst tests/cases build/ci/cases
	$(MAKE) --no-print-directory internal-bench

ci-bench-signoff:
	signoff run -j 8 $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

ci-synth: synth
ci-place: place

ci-floorplan-check: place
	BUILD_DIR=$(BUILD_DIR) RELEASE=$(RELEASE) openroad -no_splash -exit checks/floorplan_check.tcl

ci-early: early
ci-final: final

ci-layout-signoff: final views
	signoff run -j 8 $(SIGNOFF_CONFIG) --out build/signoff_layout \
	  --only placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,clocks,rebuilt

ci-clock-report: final
	$(MAKE) --no-print-directory clock-report

ci-equivalence-final: equivalence-final
ci-scan-shift: scan-shift
ci-four-state: four-state
ci-top-metal2: top-metal2
ci-view-readback: view-readback

ci-fix-model-tests: fix-model-tests

ci-fix-bench-signoff: fix-source
	signoff run -j 8 $(FIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench_1_4

ci-fix-synth: fix-synth
ci-fix: fix
ci-fix-floorplan-check: fix-floorplan-check

ci-fix-layout-signoff: fix fix-views fix-synth
	signoff run -j 8 $(FIX_CONFIG) --out build/signoff_layout_1_4 \
	  --only placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,clocks,rebuilt,frozen

ci-fix-clock-report: fix
	$(MAKE) --no-print-directory $(FIX_CHECK_VARS) clock-report

ci-fix-equivalence-final: fix-equivalence-final

ci-fix-scan-shift: fix fix-source
	$(MAKE) --no-print-directory $(FIX_CHECK_VARS) scan-shift

ci-fix-four-state: fix fix-source
	$(MAKE) --no-print-directory $(FIX_CHECK_VARS) check-netlist four-state

ci-fix-view-readback: fix-view-readback
ci-fix-gds-layers: fix-gds-layers

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf $(BUILD_DIR) $(BENCH_DIR) build/signoff_early build/signoff_early_synth $(FIX_DIR) build/bench_1_4 build/checks_1_4

include tools/tools.mk
include tools/checks.mk
