# OWN CHECKS

# Each target prints one PASS or FAIL line and fails with it. The layout checks
# read the final database unless CHECK_LAYOUT names an earlier one, such as
# $(BUILD_DIR)/3_place.odb while the flow does not reach the final stage.
CHECKS_DIR := build/checks$(LAYOUT_SUFFIX)
CHECK_THREADS := 4
CHECK_LAYOUT := $(BUILD_DIR)/6_final.odb
CHECK_DEF := $(BUILD_DIR)/6_final.def
CHECK_GDS := $(BUILD_DIR)/6_final.gds
CHECK_SYNTH_NETLIST := $(SYNTH_NETLIST)
CHECK_BENCH_FILES := $(BENCH_FILES)
CHECK_STAGE = $(basename $(notdir $(CHECK_LAYOUT)))
CHECK_DIR = $(CHECKS_DIR)/$(CHECK_STAGE)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

CHECK_SESSION = laypnr -no_splash -exit -threads $(CHECK_THREADS)

# Cell models come from Liberty, so that every flop samples before any output
# moves, as in sign-off's gate runs. The kit's own models let bits race through
# flops whose clock passes a gate or a tree in zero time.
CELL_MODELS := $(CHECKS_DIR)/models/cells.v
GATE_MODELS := $(CELL_MODELS) tb/models/sg13g2_slgcp_1.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL $(GATE_MODELS)

# one line from a log: the verdict line, else the first error, else a pointer to the log
first_line = { grep -m1 -E "$(2)" $(1) || grep -m1 -E "FAIL|FATAL|ERROR|error" $(1) || echo "see $(1)"; }

.PHONY: checks checks-140 scan-shift four-state idle-power clock-report top-metal2 check-netlist

checks: scan-shift four-state idle-power clock-report top-metal2

# The checks that differ by grade, at the 140 MHz grade.
checks-140: idle-power-140 clock-report-140 view-readback-140

$(CELL_MODELS): $(STDCELL_SLOW_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# NETLIST AND CHAINS

# Written afresh from the layout each time, which takes seconds.
check-netlist:
	@test -f $(CHECK_LAYOUT) || { echo "FAIL netlist: no layout at $(CHECK_LAYOUT)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@LAYOUT=$(CHECK_LAYOUT) OUT_DIR=$(CHECK_DIR) $(CHECK_SESSION) -log $(CHECK_DIR)/netlist.log \
	  checks/scan_chains.tcl > $(CHECK_DIR)/netlist.out 2>&1 \
	  || { $(call first_line,$(CHECK_DIR)/netlist.out,^FAIL); exit 1; }

# SCAN SHIFT

scan-shift: check-netlist $(CELL_MODELS)
	@$(GATE_SIM) $(CHECK_DIR)/netlist.v tb/scan_shift_tb.sv --top scan_shift_tb \
	  +chains=$(CHECK_DIR)/chains.txt > $(CHECK_DIR)/scan_shift.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(CHECK_DIR)/scan_shift.log; then \
	  echo "PASS scan-shift: $$(grep -m1 '^SCAN PASS' $(CHECK_DIR)/scan_shift.log | cut -c11-), lengths" \
	    "$$(cut -d' ' -f2 $(CHECK_DIR)/chains.txt | tr '\n' ' ')on $(CHECK_STAGE)"; \
	else echo "FAIL scan-shift: $$($(call first_line,$(CHECK_DIR)/scan_shift.log,SCAN FAIL))"; exit 1; fi

# FOUR-STATE RESET

FOUR_STATE_RUNS := core_reset event_reset both_resets

four-state: $(CELL_MODELS)
	@test -f $(CHECK_SYNTH_NETLIST) || { echo "FAIL four-state: no netlist at $(CHECK_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/four_state
	@for run in $(FOUR_STATE_RUNS); do \
	  log=$(CHECKS_DIR)/four_state/$$run.log; \
	  $(GATE_SIM) $(CHECK_SYNTH_NETLIST) $(CHECK_BENCH_FILES) tb/four_state_tb.sv --top four_state_tb \
	    +test=$$run +period_ns=$(CORE_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || ! grep -q "^FOUR-STATE PASS" $$log; then \
	    echo "FAIL four-state: run $$run: $$($(call first_line,$$log,FOUR-STATE FAIL|BENCH FAIL))"; exit 1; fi; \
	  edges="$$edges $$run $$(grep -m1 '^FOUR-STATE PASS' $$log | cut -d' ' -f3,6),"; \
	done; \
	echo "PASS four-state: no control output unknown after reset in runs$$edges core and event edges, $(CHECK_SYNTH_NETLIST)"

# IDLE POWER

# The first runs give the windows and prove the runs pass on this netlist. The
# second runs record activity over the window alone. The same activity is then
# priced at each corner in a session of its own.
IDLE_POWER_CORNERS := typical slow
IDLE_POWER_LIMIT := 15
# Sustained and idle standard-cell power at the typical corner, in mW: release
# 1.2's 110.338 and 2.182 (run r14) with 1% and 2% for the spare cells.
IDLE_POWER_CEILING_typical := 111.44 2.226

# The full-load run and the core period reach both simulator runs, the window
# and the power sessions' SDC. A run other than the 125 MHz grade's writes
# into a folder of its own, since the idle run's files keep their names.
IDLE_POWER_FULL_RUN := sustained
IDLE_POWER_PERIOD := $(CORE_PERIOD)
IDLE_POWER_DIR = $(CHECK_DIR)

idle-power: check-netlist $(CELL_MODELS)
	@for run in $(IDLE_POWER_FULL_RUN) idle; do \
	  test -f tests/cases/$$run.stim || { echo "FAIL idle-power: no case $$run in tests/cases"; exit 1; }; \
	done
	@mkdir -p $(IDLE_POWER_DIR)
	@for run in $(IDLE_POWER_FULL_RUN) idle; do \
	  $(GATE_SIM) $(CHECK_DIR)/netlist.v $(CHECK_BENCH_FILES) --top $(BENCH_TOP) +test=$$run +period_ns=$(IDLE_POWER_PERIOD) \
	    > $(IDLE_POWER_DIR)/$$run.log 2>&1 \
	    || { echo "FAIL idle-power: run $$run at $(IDLE_POWER_PERIOD) ns: $$($(call first_line,$(IDLE_POWER_DIR)/$$run.log,BENCH FAIL))"; exit 1; }; \
	  $(PYTHON) checks/activity_window.py window $$run $(IDLE_POWER_DIR)/$$run.log --stim tests/cases/$$run.stim \
	    --period-ns $(IDLE_POWER_PERIOD) > $(IDLE_POWER_DIR)/$$run.window || { cat $(IDLE_POWER_DIR)/$$run.window; exit 1; }; \
	  read start_ps stop_ns < $(IDLE_POWER_DIR)/$$run.window; \
	  $(GATE_SIM) $(CHECK_DIR)/netlist.v $(CHECK_BENCH_FILES) tb/activity_tb.sv --top activity_tb +test=$$run \
	    +period_ns=$(IDLE_POWER_PERIOD) +stop_ns=$$stop_ns --activity $(IDLE_POWER_DIR)/$$run.saif \
	    --activity-scope activity_tb.bench.dut --activity-from $$start_ps > $(IDLE_POWER_DIR)/$$run.activity.log 2>&1 \
	    && grep -q "^ACTIVITY WINDOW END" $(IDLE_POWER_DIR)/$$run.activity.log \
	    || { echo "FAIL idle-power: activity of $$run: $$($(call first_line,$(IDLE_POWER_DIR)/$$run.activity.log,BENCH FAIL))"; exit 1; }; \
	  $(PYTHON) checks/activity_window.py saif $(IDLE_POWER_DIR)/$$run.saif $$start_ps $$stop_ns > /dev/null \
	    || { $(PYTHON) checks/activity_window.py saif $(IDLE_POWER_DIR)/$$run.saif $$start_ps $$stop_ns; exit 1; }; \
	done
	@status=0; for corner in $(IDLE_POWER_CORNERS); do \
	  rm -f $(IDLE_POWER_DIR)/idle_power_$$corner.txt; \
	  case $$corner in typical) ceiling="$(IDLE_POWER_CEILING_typical)";; *) ceiling="";; esac; \
	  CORNER=$$corner LIMIT_PCT=$(IDLE_POWER_LIMIT) CEILING_MW="$$ceiling" LAYOUT=$(CHECK_LAYOUT) OUT_DIR=$(IDLE_POWER_DIR) \
	    IDLE_SAIF=$(IDLE_POWER_DIR)/idle.saif FULL_SAIF=$(IDLE_POWER_DIR)/$(IDLE_POWER_FULL_RUN).saif \
	    FULL_RUN=$(IDLE_POWER_FULL_RUN) CORE_PERIOD_NS=$(IDLE_POWER_PERIOD) SAIF_SCOPE=activity_tb/bench/dut THREADS=$(CHECK_THREADS) \
	    $(CHECK_SESSION) -log $(IDLE_POWER_DIR)/idle_power_$$corner.log checks/idle_power.tcl \
	    > $(IDLE_POWER_DIR)/idle_power_$$corner.out 2>&1 || status=1; \
	  test -f $(IDLE_POWER_DIR)/idle_power_$$corner.txt \
	    || { $(call first_line,$(IDLE_POWER_DIR)/idle_power_$$corner.out,^FAIL idle-power); exit 1; }; \
	done; \
	cd $(IDLE_POWER_DIR) && awk -v status=$$status -v limit=$(IDLE_POWER_LIMIT) -v corners=$(words $(IDLE_POWER_CORNERS)) \
	  -v run="$(IDLE_POWER_FULL_RUN) at $(IDLE_POWER_PERIOD) ns" \
	  '/^#/ {layout = substr($$0, 3); next} \
	   NF != 6 || $$2 != "PASS" {bad = 1} \
	   {figures = figures sep sprintf("%s %s%% (idle %s of %s mW)", $$1, $$5, $$3, $$4); sep = ", "; count++} \
	   END {bad = bad || status || count != corners; \
	     printf "%s idle-power: %s, limit %s%% at each corner, %s, %s\n", bad ? "FAIL" : "PASS", figures, limit, run, layout; exit bad}' \
	  $(foreach corner,$(IDLE_POWER_CORNERS),idle_power_$(corner).txt)

# 140 MHz GRADE

# Full load is sustained_1400 and idle the same idle case, both at 7.142 ns.
# The gated units see as many edges a pulse as at 125 MHz, so only the
# free-running branches scale with the clock, by 8 / 7.142 = 1.12. The full
# load ceiling is the 125 MHz grade's plus 12% of the free-running power that
# the 125 MHz run measures on this layout at full load and the typical corner,
# so that run goes first. The idle ratio is the only idle limit.
IDLE_POWER_SCALE_140 := 0.12

idle-power-140: idle-power
	@free=$$(awk '$$1 == "$(IDLE_POWER_FULL_RUN)" && $$2 == "both" {print $$6}' $(CHECK_DIR)/free_running_typical.txt 2>/dev/null); \
	test -n "$$free" || { echo "FAIL idle-power-140: no free-running figure of the 125 MHz run in $(CHECK_DIR)/free_running_typical.txt"; exit 1; }; \
	ceiling=$$(awk -v free=$$free -v base=$(word 1,$(IDLE_POWER_CEILING_typical)) -v scale=$(IDLE_POWER_SCALE_140) \
	  'BEGIN {printf "%.3f", base + scale * free}'); \
	echo "idle-power-140: full-load ceiling $(word 1,$(IDLE_POWER_CEILING_typical)) + $(IDLE_POWER_SCALE_140) x $$free = $$ceiling mW"; \
	$(MAKE) --no-print-directory idle-power IDLE_POWER_FULL_RUN=sustained_1400 IDLE_POWER_PERIOD=$(PERIOD_140) \
	  IDLE_POWER_DIR=$(CHECK_DIR)/grade_140 IDLE_POWER_CEILING_typical="$$ceiling"

.PHONY: idle-power-140

# CLOCK TREES

# Insertion by clock gate branch and macro pair at each corner, each pair's
# capture flops, slowest read and A_CLK slew, and the hold cells in the
# layout. The figures do not depend on the core period, so each grade judges
# the same files against its own window (*das_frontend specification*,
# section Lead window). A window named by its period alone holds for both
# layouts, and one with a layout's name appended holds for that layout only.
# Once the tree is built, a macro clock pin off its pair's early branch, or a
# pair not ahead of the core_clk registers, fails the report.
CLOCK_TARGETS := --max-skew 0.30 --max-insertion 2.40 --max-hold-cells 1000 --max-macro-slew 0.35
CLOCK_WINDOW_8.0 := --lead 0.78 2.84 --lead-fast 0.34 2.00 --max-read 8.46
CLOCK_WINDOW_7.142_landscape := --lead 1.32 2.90 --lead-fast 0.34 2.00 --max-read 8.15
clock_window = $(or $(CLOCK_WINDOW_$(1)_$(or $(FLOORPLAN),landscape)),$(CLOCK_WINDOW_$(1)))

# period, summary file
clock_summary = test -n "$(call clock_window,$(1))" \
	  || { echo "FAIL clock-report: no lead window for $(1) ns on the $(or $(FLOORPLAN),landscape) layout"; exit 1; }; \
	$(PYTHON) checks/clock_summary.py $(CHECK_DIR)/clock_slow.txt $(CHECK_DIR)/clock_fast.txt --period $(1) \
	  $(CLOCK_TARGETS) $(call clock_window,$(1)) > $(CHECK_DIR)/$(2); \
	status=$$?; tail -1 $(CHECK_DIR)/$(2); exit $$status

clock-trees:
	@test -f $(CHECK_LAYOUT) || { echo "FAIL clock-report: no layout at $(CHECK_LAYOUT)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	  rm -f $(CHECK_DIR)/clock_$$corner.txt; \
	  CORNER=$$corner LAYOUT=$(CHECK_LAYOUT) OUT_DIR=$(CHECK_DIR) $(CHECK_SESSION) -log $(CHECK_DIR)/clock_$$corner.log \
	    checks/clock_report.tcl > $(CHECK_DIR)/clock_$$corner.out 2>&1 \
	    || { echo "$$($(call first_line,$(CHECK_DIR)/clock_$$corner.out,^FAIL))"; exit 1; }; \
	done

clock-report: clock-trees
	@$(call clock_summary,$(CORE_PERIOD),clock_report.txt)

clock-report-140: clock-trees
	@$(if $(GRADE_140),$(call clock_summary,$(PERIOD_140),clock_report_140.txt), \
	  echo "FAIL clock-report: the $(FLOORPLAN) layout has no 140 MHz grade"; exit 1)

.PHONY: clock-trees clock-report-140

# TOPMETAL2

top-metal2:
	@$(PYTHON) checks/top_metal2.py --def $(CHECK_DEF) --gds $(CHECK_GDS) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# SRAM INPUT HOLD

# Worst hold slack into the macro inputs by pin group, at each corner. A_BM is
# tied to constants, so it is reported as untimed.
sram-hold:
	@test -f $(CHECK_LAYOUT) || { echo "FAIL sram-hold: no layout at $(CHECK_LAYOUT)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	  rm -f $(CHECK_DIR)/sram_hold_$$corner.txt; \
	  CORNER=$$corner LAYOUT=$(CHECK_LAYOUT) OUT_DIR=$(CHECK_DIR) $(CHECK_SESSION) -log $(CHECK_DIR)/sram_hold_$$corner.log \
	    checks/sram_hold.tcl > $(CHECK_DIR)/sram_hold_$$corner.out 2>&1 \
	    || { echo "$$($(call first_line,$(CHECK_DIR)/sram_hold_$$corner.out,^FAIL))"; exit 1; }; \
	done
	@awk '!/^#/ && $$3 != "untimed" && $$3 < 0 {bad = 1} END {exit bad}' $(CHECK_DIR)/sram_hold_slow.txt $(CHECK_DIR)/sram_hold_fast.txt \
	  && echo "PASS sram-hold: $$(grep -hv '^#' $(CHECK_DIR)/sram_hold_slow.txt | awk '{printf "slow %s %s, ", $$1, $$3}')$$(grep -hv '^#' $(CHECK_DIR)/sram_hold_fast.txt | awk '{printf "fast %s %s, ", $$1, $$3}')on $(CHECK_STAGE)" \
	  || { echo "FAIL sram-hold: negative hold slack into a macro input, see $(CHECK_DIR)/sram_hold_*.txt"; exit 1; }

.PHONY: sram-hold

# TIMING BY PATH CLASS

# Slack by path class, the worst paths of each class and the macro branches'
# leads at each corner, at CORE_PERIOD_NS or else the layout's own period
# (the 140 MHz grade's on the landscape layout, 8.0 ns on the portrait one).
# The SPEF of each corner may be sign-off's. The untrimmed leads are read on
# the routed layout before the final stage's trim, extracted in the session.
TIMING_CLASSES_PERIOD = $(or $(CORE_PERIOD_NS),$(LAYOUT_PERIOD_NS),8.0)
TIMING_CLASSES_DIR = $(CHECKS_DIR)/timing_classes_$(TIMING_CLASSES_PERIOD)
TIMING_CLASSES_UNTRIMMED := $(BUILD_DIR)/5_route.odb
TIMING_CLASSES_SPEF_slow := $(BUILD_DIR)/6_final.spef
TIMING_CLASSES_SPEF_fast := $(BUILD_DIR)/6_final.spef

timing-classes:
	@test -f $(CHECK_LAYOUT) || { echo "FAIL timing-classes: no layout at $(CHECK_LAYOUT)"; exit 1; }
	@test -f $(TIMING_CLASSES_UNTRIMMED) || { echo "FAIL timing-classes: no untrimmed layout at $(TIMING_CLASSES_UNTRIMMED)"; exit 1; }
	@rm -rf $(TIMING_CLASSES_DIR)
	@mkdir -p $(TIMING_CLASSES_DIR)/untrimmed
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(TIMING_CLASSES_SPEF_slow);; fast) spef=$(TIMING_CLASSES_SPEF_fast);; esac; \
	  CORNER=$$corner CORE_PERIOD_NS=$(TIMING_CLASSES_PERIOD) SPEF=$$spef LAYOUT=$(CHECK_LAYOUT) OUT_DIR=$(TIMING_CLASSES_DIR) \
	    $(CHECK_SESSION) -log $(TIMING_CLASSES_DIR)/classes_$$corner.log checks/timing_classes.tcl \
	    > $(TIMING_CLASSES_DIR)/classes_$$corner.out 2>&1 \
	    || { echo "$$($(call first_line,$(TIMING_CLASSES_DIR)/classes_$$corner.out,^FAIL))"; exit 1; }; \
	  CORNER=$$corner CORE_PERIOD_NS=$(TIMING_CLASSES_PERIOD) SPEF=extract SECTIONS=branches \
	    LAYOUT=$(TIMING_CLASSES_UNTRIMMED) OUT_DIR=$(TIMING_CLASSES_DIR)/untrimmed \
	    $(CHECK_SESSION) -log $(TIMING_CLASSES_DIR)/untrimmed/branches_$$corner.log checks/timing_classes.tcl \
	    > $(TIMING_CLASSES_DIR)/untrimmed/branches_$$corner.out 2>&1 \
	    || { echo "$$($(call first_line,$(TIMING_CLASSES_DIR)/untrimmed/branches_$$corner.out,^FAIL))"; exit 1; }; \
	done
	@$(PYTHON) checks/timing_classes.py $(TIMING_CLASSES_DIR) --untrimmed $(TIMING_CLASSES_DIR)/untrimmed \
	  --output $(TIMING_CLASSES_DIR)/timing_classes.rst

.PHONY: timing-classes
