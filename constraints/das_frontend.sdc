if {![info exists sdc_mode]} {
    error "das_frontend.sdc: set sdc_mode to func, shift or flow before sourcing it"
}

# CLOCKS

# The functional core period is the grade's: 8.0 ns in the 125 MHz grade, and
# 7.142 ns in the 140 MHz grade, whose sign-off configuration and trial layout
# set CORE_PERIOD_NS (as a Tcl or an environment variable). Every bound below
# that is one core period follows it, in every mode.
if {[info exists ::CORE_PERIOD_NS]} {
    set func_core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set func_core_period $::env(CORE_PERIOD_NS)
} else {
    set func_core_period 8.0
}
if {![string is double -strict $func_core_period] || $func_core_period <= 0} {
    error "das_frontend.sdc: CORE_PERIOD_NS '$func_core_period' is not a period in ns"
}

if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set event_period 40.0
} else {
    set core_period $func_core_period
    set event_period 10.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name event_clk -period $event_period [get_ports event_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks event_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk event_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODES

if {$sdc_mode eq "func"} {
    # Functional mode: scan multiplexers pass functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use and clock gates under their enables.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every flop loads its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: resets come straight from the ports and every clock gate is open.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS

set demod_inputs [get_ports {demod_valid demod_data[*] demod_last demod_config}]
set event_outputs [get_ports {event_tvalid event_tdata[*] event_tlast}]

# Timing views are written without the driver, because the parent adds its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set_load 0.010 [get_ports demod_ready]
set_load 0.020 $event_outputs
set_load 0.010 [get_ports {scan_out[*]}]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set event_edge [at_mean_arrival event_clk]

# demodulator stream
set_input_delay {*}$core_edge -max 3.2 $demod_inputs
set_input_delay {*}$core_edge -min 0.0 $demod_inputs
set_output_delay {*}$core_edge -max 3.2 [get_ports demod_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports demod_ready]

# event stream
set_input_delay {*}$event_edge -max 5.0 [get_ports event_tready]
set_input_delay {*}$event_edge -min 0.0 [get_ports event_tready]
set_output_delay {*}$event_edge -max 5.0 $event_outputs
set_output_delay {*}$event_edge -min 0.0 $event_outputs

# scan chains, 0 to 14 on core_clk and 15 on event_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
# In shift mode a quarter of the scan period. In functional mode scan_in is
# ignored and the core chains' budget stays a fixed 2.0 ns in both grades, the
# least that the sign-off configuration allows (a quarter of 7.142 ns would
# be 1.786 ns).
if {$sdc_mode eq "shift"} {
    set core_scan_budget [expr {0.25 * $core_period}]
} else {
    set core_scan_budget 2.0
}
set event_scan_budget [expr {0.25 * $event_period}]

set_input_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$event_edge -max $event_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$event_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$event_edge -max $event_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$event_edge -min 0.0 [get_ports {scan_out[15]}]

# TEST CONTROLS

if {$sdc_mode eq "flow"} {
    # The flow leaves scan_en and test_mode free, so that shift paths get hold
    # repair. Both change only while the clocks are stopped, so their trees are
    # bounded by one core period and have no hold check.
    set_max_delay -ignore_clock_latency $func_core_period -from [get_ports {scan_en test_mode}]
    # No hold check on a static test control.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ASYNCHRONOUS RESET INPUTS

# The reset ports are asynchronous: they reach only the reset synchronizers
# (and, in test mode, the reset pins directly), so they get a bound of one core
# period and no hold check.
set_max_delay -ignore_clock_latency $func_core_period -from [get_ports {core_rst_n event_rst_n}]
# No hold check on an asynchronous reset input, it is bounded above.
set_false_path -hold -from [get_ports {core_rst_n event_rst_n}]

# CLOCK CROSSINGS

# Write pointer (core_clk) to its first synchronizer stages (event_clk).
# Gray coded, so only the bound on skew between bits matters: one core period,
# the code's own step.
set write_code [get_cells {u_fifo.write_code[*}]
set write_code_sync [get_cells {u_fifo.g_write_code_sync*.u_sync.meta*}]
set_max_delay -ignore_clock_latency $func_core_period -from $write_code -to $write_code_sync
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from $write_code -to $write_code_sync

# Read pointer (event_clk) to its first synchronizer stages (core_clk).
# Gray coded, so only the bound on skew between bits matters: one core period,
# the receiving clock's, which is shorter than the code's own step.
set read_code [get_cells {u_fifo.read_code[*}]
set read_code_sync [get_cells {u_fifo.g_read_code_sync*.u_sync.meta*}]
set_max_delay -ignore_clock_latency $func_core_period -from $read_code -to $read_code_sync
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from $read_code -to $read_code_sync

# FIFO storage (core_clk) read through the event-side multiplexer. An entry is
# written at least four event cycles before the synchronized write pointer
# lets the event side select it, so the bound only has to stay below that:
# 8.0 ns, a fifth of four event cycles, in both grades, since its reason is
# not a core period.
set storage [get_cells {u_fifo.storage[*}]
set_max_delay -ignore_clock_latency 8.0 -from $storage -to [get_clocks event_clk]
# Hold is meaningless between asynchronous clocks, the entry is held stable.
set_false_path -hold -from $storage -to [get_clocks event_clk]

# Synchronized core reset into the event-domain synchronizers, bounded by one
# core period as the reset ports are.
set core_reset [get_cells {u_core_reset_sync.held*}]
set core_reset_sync [get_cells {u_core_reset_event_sync.meta* u_fifo.u_core_reset_sync.meta*}]
set_max_delay -ignore_clock_latency $func_core_period -from $core_reset -to $core_reset_sync
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from $core_reset -to $core_reset_sync

# Synchronized event reset into the core-domain synchronizers, bounded by one
# core period as the reset ports are.
set event_reset [get_cells {u_event_reset_sync.held*}]
set event_reset_sync [get_cells {u_event_reset_core_sync.meta* u_fifo.u_event_reset_sync.meta*}]
set_max_delay -ignore_clock_latency $func_core_period -from $event_reset -to $event_reset_sync
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from $event_reset -to $event_reset_sync
