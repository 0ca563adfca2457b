set input 2_floorplan
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] channels.tcl]
set start_time [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM EARLY CLOCK

# The clock tree feeds the macros' clock pins sram_clock_early ahead of the
# registers. Until the tree is built, the timer gets that offset as pin latency, so
# that placement does not pull the read paths together to make up for it.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input && name == A_CLK"]
set_clock_latency [expr {-$sram_clock_early}] $sram_clocks

# COLUMN GAPS

# Vertical wires cannot cross a macro below Metal5, so logic in the outer half
# of a gap between two sandwiches could reach the rest of its column only along
# the die edge, which then overflowed. That half is blocked, and the logic of a
# gap sits near the centre.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set blocked 0
dict for {left macros} $columns {
  set macros [lsort -integer -index 0 $macros]
  for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    lassign [lindex $macros $i] bottom top right
    set next [lindex $macros [expr {$i + 1}] 0]
    set gap [expr {$next - $top}]
    if {$gap < ($channel_height - 1.0) * [$block getDbUnitsPerMicron]} {
      # A gap narrower than a channel, between two sandwiches of a single
      # column, is open at one end only, and the placer filled its few rows
      # with band registers far from their logic. It is blocked whole.
      odb::dbBlockage_create $block $left $top $right $next
      incr blocked
      continue
    }
    if {$gap <= ($channel_height + 1.0) * [$block getDbUnitsPerMicron]} {
      continue
    }
    set half [expr {($right - $left) / 2}]
    if {$left < $die_middle} {
      odb::dbBlockage_create $block $left $top [expr {$left + $half}] $next
    } else {
      odb::dbBlockage_create $block [expr {$right - $half}] $top $right $next
    }
    incr blocked
  }
}
puts "place: $blocked column gaps blocked, whole or their outer halves"

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density

# SRAM INTERFACE

puts "place: [align_channel_cells] channel cells moved under their pins"

# SPARE CELLS

source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS

stitch_scan_chains $scan_chains_core $scan_chain_event

# PORTS AND ELECTRICAL REPAIR

# repair_design also builds the scan_en tree, from the fanout limit of the library.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Setup repair hung a load beside the buffer on the core_rst_n port net, so
# each net between a port and its buffer is kept as it is.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [is_repeater [[lindex [$net getITerms] 0] getInst]]} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $slew_margin
puts "place: [fill_channels] cells joined the channels, [prune_channels] left them, [align_channel_cells] aligned"

# DETAILED PLACEMENT

detailed_placement

# SETUP REPAIR

# Long control and gather nets cross the regions between the columns and the
# centre, so setup is repaired here once, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup
puts "place: [fill_channels] cells joined the channels, [prune_channels] left them"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report [open $build_dir/3_place_timing.rpt w]
foreach clock {core_clk event_clk} {
  set worst [get_property [find_timing_paths -path_group $clock -path_delay max] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set line [format "place: %s worst slack %.3f ns, TNS %.3f ns over %d endpoints (slow corner, func)" \
    $clock $worst $tns $failing]
  puts $line
  puts $report $line
}
close $report
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build_dir/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place: [expr {[clock seconds] - $start_time}] s"

# CONGESTION ESTIMATE

global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $build_dir/3_place_congestion.rpt -verbose

# PICTURE

set ::env(STAGE) 3_place
set ::env(BUILD_DIR) $build_dir
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr
