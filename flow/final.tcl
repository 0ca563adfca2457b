set ::clock_tree_built 1
set input 5_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] channels.tcl]
set start_time [clock seconds]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TRIM

# The tree stage balances the taps on estimated wires, which read long trunks
# up to 0.15 ns slow against the extracted layout. Here each tap that is early
# on the extracted layout gets pad buffers ahead of its trunk, and each macro
# branch that leads its unit by more than sram_lead_most gets delay buffers at
# its start. Only these cells are placed, and only their nets are routed again.
proc extracted_arrivals {} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_trim.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_trim.spef
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_arrival {iterms} {
  return [mean [lmap iterm $iterms {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]]
}

# The register clock pins below a net, through the tree's buffers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Taps by name: the last buffer of each trunk, with the first one, ahead of
# which the pads go.
set taps [dict create]
set tap_first [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(.+)_tap([0-9]+)_([0-9]+)$} [string map {\\ ""} [$inst getName]] -> branch tap stage]} {
    continue
  }
  set key ${branch}_tap$tap
  if {![dict exists $taps $key] || [lindex [dict get $taps $key] 0] < $stage} {
    dict set taps $key [list $stage $inst]
  }
  if {$stage == 1} {
    dict set tap_first $key $inst
  }
}
set tap_sinks [dict create]
dict for {key entry} $taps {
  lassign $entry stage inst
  set sinks [clock_sinks [[$inst findITerm X] getNet]]
  set group [$inst getGroup]
  set kind base
  if {$group ne "NULL" && [string match channel_* [$group getName]]} {
    set kind channel
  } elseif {[string match config_* $key]} {
    set kind config
  } elseif {[string match *event* $key]} {
    set kind event
  }
  dict set tap_sinks $key [list $kind $sinks]
}

proc place_pads {name master count first} {
  set source [[$first findITerm A] getNet]
  lassign [list [[$first getBBox] xMin] [[$first getBBox] yMin]] x y
  set cells {}
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name[incr ::trim_index]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    lappend ::trim_nets $source $net
    lappend cells $inst
    set first $inst
  }
  return $cells
}

# A second round measures the first round's result and corrects what the
# estimate of a pad's delay missed.
proc trim_route {cells nets} {
  global block build_dir fill_cells signal_layers
  remove_fillers
  global_route -start_incremental
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER} && [lsearch -exact $cells $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $build_dir/6_trim_drc.rpt -verbose 1
}

set trim_index 0
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  extracted_arrivals
  set arrivals [dict create]
  set base {}
  dict for {key entry} $tap_sinks {
    lassign $entry kind sinks
    dict set arrivals $key [late_arrival $sinks]
    if {$kind eq "base"} {
      lappend base [dict get $arrivals $key]
    }
  }
  if {$round == 0} {
    set goal [expr {min([tcl::mathfunc::max {*}$base], $clock_trim_arrival)}]
  }
  puts [format "final: round %d, base taps %.3f to %.3f ns extracted, goal %.3f ns" \
    $round [tcl::mathfunc::min {*}$base] [tcl::mathfunc::max {*}$base] $goal]

  set trim_nets {}
  set cells {}
  dict for {key entry} $tap_sinks {
    lassign $entry kind sinks
    switch $kind {
      base {set tap_goal $goal}
      channel {set tap_goal [expr {$goal + $clock_channel_delay}]}
      config {set tap_goal [expr {$goal + $clock_config_delay}]}
      default {continue}
    }
    set count [expr {int(floor(($tap_goal - [dict get $arrivals $key]) / $clock_pad_delay + 0.5))}]
    if {$count > 0} {
      lappend cells {*}[place_pads clock_pad_trim $clock_pad_buffer $count [dict get $tap_first $key]]
      dict set arrivals $key [expr {[dict get $arrivals $key] + $count * $clock_pad_delay}]
    }
  }
  puts "final: [llength $cells] pad buffers on the taps"

  # A unit's new mean counts the pads just added to its taps.
  foreach inst [$block getInsts] {
    if {![regexp {^sram_clock_(.+)_0$} [$inst getName] -> pair]} {
      continue
    }
    set gate [[[$block findInst sram_clock_${pair}_gate] findITerm GATE] getNet]
    set unit {}
    foreach iterm [$gate getITerms] {
      if {[[$iterm getMTerm] getName] eq "GATE" && ![string match sram_clock_* [[$iterm getInst] getName]]} {
        set unit [clock_branch_name [$iterm getInst]]
      }
    }
    set weighted 0.0
    set count 0
    dict for {key entry} $tap_sinks {
      if {[string match ${unit}_tap* $key]} {
        set sinks [llength [lindex $entry 1]]
        set weighted [expr {$weighted + $sinks * [dict get $arrivals $key]}]
        incr count $sinks
      }
    }
    set macros [clock_sinks [[$inst findITerm X] getNet]]
    set lead [expr {$weighted / $count - [late_arrival $macros]}]

    # A branch that leads by more than sram_lead_most gets the delay buffers
    # that bring it nearest sram_lead_goal. A branch with less keeps its lead.
    set extra 0
    if {$lead > $sram_lead_most} {
      set extra [expr {min(4, max(1, int(round(($lead - $sram_lead_goal) / $sram_clock_stage_delay))))}]
    }
    puts [format "final: %s leads %s by %.3f ns extracted, %d delay buffers" $pair $unit $lead $extra]
    if {$extra > 0} {
      lappend cells {*}[place_pads sram_clock_${pair}_trim $sram_clock_delay_buffer $extra $inst]
    }
  }
  if {[llength $cells] == 0} {
    break
  }
  trim_route $cells $trim_nets
}

# ECO

# Repair at global route leaves a setup miss of up to route_setup_allowance,
# since extraction mostly reads better than the estimate. Where a size-1
# buffer or inverter drives a long wire it can read worse. Each such cell on a
# path within eco_setup_margin of a miss on the extracted layout takes a
# stronger drive, and only its nets are routed again.
# Repair also buffers the shared tie nets of the flops' unused reset pins. The
# timer carries no slew on a constant net, so it never saw a size-1 buffer
# there drive 0.376 pF, and sign-off read 2.64 ns of slew at its loads. A weak
# cell whose net exceeds the library's load limit takes the stronger drive too.
proc eco_cells {} {
  global eco_weak_cells eco_stage_delay eco_setup_margin eco_weak_load_most
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $eco_weak_cells [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [get_property [get_nets [[$iterm getNet] getName]] capacitance] > $eco_weak_load_most} {
        lappend cells $inst
      }
    }
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 200 \
                    -endpoint_path_count 4 -slack_max $eco_setup_margin] {
      set arrival_in {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
          set arrival_in $arrival
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $arrival_in ne "" && [dict exists $eco_weak_cells [[$inst getMaster] getName]]
            && $arrival - $arrival_in > $eco_stage_delay} {
          lappend cells $inst
        }
      }
    }
  }
  return [lsort -unique $cells]
}

for {set round 0} {$round < $eco_rounds} {incr round} {
  extracted_arrivals
  set cells [eco_cells]
  puts "final: ECO round $round, [llength $cells] cells to a stronger drive"
  if {[llength $cells] == 0} {
    break
  }
  set nets {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    puts "final: [$inst getName] $master to [dict get $eco_weak_cells $master]"
    $inst swapMaster [[ord::get_db] findMaster [dict get $eco_weak_cells $master]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  trim_route $cells $nets
}

# SUPPLIES

global_connect

# CHECKS

check_placement -verbose

drt::check_drc -output_file $build_dir/6_final_drc.rpt
set drc [open $build_dir/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]

# A signal net with a driver and a load but no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set fill [lsort -unique [concat $fill_cells $antenna_diode]]
set summary [list \
  "final: $violations router violations" \
  "final: $antennas antenna violations" \
  "final: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"]
foreach line $summary {
  puts $line
}
report_design_area

# OUTPUTS

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [lsearch -all -inline -not $fill $antenna_diode] $build_dir/6_final.v

# TIMING

# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach clock {core_clk event_clk} {
  foreach corner {slow fast} {
    set setup [get_property [find_timing_paths -path_group $clock -path_delay max -corner $corner] slack]
    set hold [get_property [find_timing_paths -path_group $clock -path_delay min -corner $corner] slack]
    set line [format "final: %s %s corner, worst setup %.3f ns, worst hold %.3f ns (extracted)" \
      $clock $corner $setup $hold]
    puts $line
    lappend summary $line
  }
}
set report [open $build_dir/6_final.rpt w]
puts $report [join $summary \n]
close $report

# PICTURE

set ::env(STAGE) 6_final
set ::env(BUILD_DIR) $build_dir
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr

# GDS

exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds \
  -rd platform=$platform -rd sram=$sram_master >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
  error "final: the layout has [join [lrange $summary 0 2] {, }]"
}
puts "final: [expr {[clock seconds] - $start_time}] s"
