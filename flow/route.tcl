set ::clock_tree_built 1
set input 4_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] channels.tcl]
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
# global-route estimate. A repair resizes cells all over the design, so the
# whole design is routed again after it. The incremental update reroutes only
# the nets around the new cells, and left overflow where the first route had
# none.
# Hold repair put a single buffer on a macro input where there was room, and
# its edge broke the pin's slew limit. Each buffer that drives one macro input
# alone moves under the pin, in the channel, at the pin buffer's size at least.
proc place_sram_pin_drivers {} {
  global sram_master sram_hold_pin_buffer
  set block [ord::get_db_block]
  set stronger [[ord::get_db] findMaster $sram_hold_pin_buffer]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set channel [lindex [[[$block findGroup channel_[lindex [pair_of_macro $inst] 0]] getRegion] getBoundaries] 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      if {[[$buffer getMaster] getName] eq "sg13g2_buf_1"} {
        $buffer swapMaster $stronger
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
      set y [expr {min(max([$box yMin], [$channel yMin]), [$channel yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      incr moved
    }
  }
  return $moved
}

proc worst_slack_of {delay} {
  set slacks [lmap path [find_timing_paths -path_delay $delay] {get_property $path slack}]
  return [lindex [lsort -real $slacks] 0]
}
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
set setup_short [expr {$setup_worst < -$route_setup_allowance}]
if {$setup_short || $hold_worst < 0.0} {
  if {$setup_short} {
    repair_timing -setup -setup_margin 0.0
  }
  if {$hold_worst < 0.0} {
    repair_timing -hold -hold_margin 0.0
  }
  puts "route: [place_sram_pin_drivers] macro input drivers moved under their pins"
  puts "route: [join_regions] repair cells joined their regions, [fill_channels] the channels"
  puts "route: [prune_channels 1] cells left the channels"
  detailed_placement
  file delete $congestion_report
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
  check_overflow $congestion_report "global routing after repair"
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
