set ::clock_tree_built 1
set input 4_cts
source [file join [file dirname [info script]] setup.tcl]
set start_time [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_worst {stage} {
  foreach clock {core_clk event_clk} {
    foreach corner {slow fast} {
      set setup [get_property [find_timing_paths -path_group $clock -path_delay max -corner $corner] slack]
      set hold [get_property [find_timing_paths -path_group $clock -path_delay min -corner $corner] slack]
      puts [format "route: %s, %s %s corner, worst setup %.3f ns, worst hold %.3f ns" \
        $stage $clock $corner $setup $hold]
    }
  }
}

# GLOBAL ROUTE

# Overflow left here only grows into router violations, so the stage stops
# with the congestion report instead. The router may end with overflow without
# an error, so the report is counted.
proc check_overflow {report step} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$count > 0} {
    error "route: $step left $count congested gcell edges, see $report"
  }
}

set congestion_report $build_dir/5_route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
check_overflow $congestion_report "global routing"
estimate_parasitics -global_routing
report_worst "global route"

# REPAIR ON GLOBAL ROUTES

# Only a clock that misses is repaired here, and setup only beyond the
# allowance, because extraction after detailed routing reads better than the
# global-route estimate. A repair resizes cells all over the design, and the
# routes then overflow again.
proc worst_slack_of {delay} {
  set slacks [lmap path [find_timing_paths -path_delay $delay] {get_property $path slack}]
  return [lindex [lsort -real $slacks] 0]
}
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
set setup_short [expr {$setup_worst < -$route_setup_allowance}]
if {$setup_short || $hold_worst < 0.0} {
  global_route -start_incremental
  if {$setup_short} {
    repair_timing -setup -setup_margin 0.0
  }
  if {$hold_worst < 0.0} {
    repair_timing -hold -hold_margin 0.0
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  check_overflow $congestion_report "repair on global routes"
  estimate_parasitics -global_routing
  report_worst "repaired global route"
}

# ANTENNAS

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# FILL

filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build_dir/5_route_drc.rpt -verbose 1

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# REPORTS

set violations 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set drc [open $build_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route: $violations router violations"
check_antennas
report_design_area
puts "route: [expr {[clock seconds] - $start_time}] s"
