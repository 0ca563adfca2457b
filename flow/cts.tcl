set input 3_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] channels.tcl]
set start_time [clock seconds]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# CLOCK ROOT

# The unit clock gates sit beside the root of the core clock, above the middle
# of the south edge, each with its enable flop (and any buffers of the enable)
# next to it.
set core_box [$block getCoreArea]
set clock_port [$block findBTerm core_clk]
set root_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set root_y [expr {[$core_box yMin] + [um $clock_root_height]}]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {$clock eq "core_clk"} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set slot 0
foreach gate $gates {
  set x [expr {$root_x + ($slot - [llength $gates] / 2) * [um $clock_gate_pitch]}]
  $gate setLocation $x $root_y
  $gate setPlacementStatus PLACED
  set row 1
  set iterm [$gate findITerm GATE]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_register $inst] && ![is_repeater $inst]} {
      break
    }
    $inst setLocation $x [expr {$root_y + $row * [um 4.0]}]
    incr row
    if {[is_register $inst]} {
      break
    }
    set iterm [$inst findITerm A]
  }
  incr slot
}
puts "cts: [llength $gates] core clock gates placed at the root ([expr {$root_x / double($dbu)}], [expr {$root_y / double($dbu)}]) um"
detailed_placement

# Repair moves cells toward their loads, and would pull a gate off the root.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# CLOCK TREES

# Leaf clusters stay within the kit's fanout limit of 8, which binds clock nets
# too. Clock nets get no wider spacing, which would cost tracks that the macro
# channel openings do not have.
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none

# The tree builder keeps its buffers out of the channels, which are fenced,
# so a channel's flops hung on leaves hundreds of microns away. A buffer whose
# loads all lie in one channel moves to their centre and joins that channel.
proc pull_leaves_into_channels {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_repeater $inst]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set groups {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set group [[$iterm getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
      lassign [inst_point [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[dict size $groups] != 1 || ![string match channel_* [lindex [dict keys $groups] 0]]} {
      continue
    }
    set x [expr {round([mean $xs]) - [[$inst getMaster] getWidth] / 2}]
    set y [expr {round([mean $ys]) - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    [lindex [dict values $groups] 0] addInst $inst
    incr moved
  }
  return $moved
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts "cts: [pull_leaves_into_channels] tree buffers moved into the channels, [join_regions] tree cells joined their regions"
detailed_placement

# TIMING AFTER THE TREE

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The placement's pin latency on the macro clock pins stands in for the early
# branch below, which now exists, so it goes.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
unset_clock_latency $sram_clocks

# SRAM EARLY BRANCH

# The tree balanced the macro clock pins against the registers, and the unit
# gates sit some levels down it. Each pair is taken off its leaf and fed by a
# copy of its unit gate, with the same enable and test enable, at the clock
# root, and from there by its own chain of buffers with one buffer beside each
# macro. The branch then arrives sram_clock_early ahead of the register tree.
proc clock_pins {clock macros} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {([get_property $cell ref_name] eq $::sram_master) == $macros} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $pins
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc late_arrival {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc place_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {name master input x y} {
  set inst [place_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect [clock_net ${name}_clock]
  return $inst
}

# A tree buffer left without loads goes, and so does its driver if that drove
# nothing else.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc build_sram_branch {pair gate root pins} {
  global dbu sram_clock_step sram_clock_buffer sram_clock_first_buffer sram_clock_pin_buffer
  lassign [inst_point $gate] x0 y0
  set copy [place_cell sram_clock_${pair}_gate [[$gate getMaster] getName] $x0 [expr {$y0 + round(8.0 * $dbu)}]]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect $root
  [$copy findITerm GCLK] connect [clock_net sram_clock_${pair}_gated]
  set net [place_buffer sram_clock_${pair}_0 $sram_clock_first_buffer [[$copy findITerm GCLK] getNet] \
    $x0 [expr {$y0 + round(12.0 * $dbu)}]]
  set net [[$net findITerm X] getNet]

  set x1 0
  set y1 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x1 [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y1 [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  # Up or down from the gate to the channel's height, then along the channel.
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / double($sram_clock_step * $dbu))))}]
  for {set k 1} {$k <= $stages} {incr k} {
    set reach [expr {$length * $k / double($stages)}]
    if {$reach <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $reach}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($reach - $rise)}]
      set y $y1
    }
    set buffer [place_buffer sram_clock_${pair}_$k $sram_clock_buffer $net [expr {round($x)}] [expr {round($y)}]]
    set net [[$buffer findITerm X] getNet]
  }

  # The last buffers stand in the channel, level with the clock pins, so that
  # each drives a short wire with a sharp edge.
  set channel [lindex [[[[ord::get_db_block] findGroup channel_$pair] getRegion] getBoundaries] 0]
  set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
  foreach pin $pins {
    set box [$pin getBBox]
    set bank [lindex [pair_of_macro [$pin getInst]] 1]
    set buffer [place_buffer sram_clock_${pair}_$bank $sram_clock_pin_buffer $net \
      [expr {([$box xMin] + [$box xMax]) / 2}] $middle]
    set leaf [$pin getNet]
    $pin disconnect
    $pin connect [[$buffer findITerm X] getNet]
    remove_unloaded $leaf
  }
  return [expr {$stages + 2}]
}

# A buffer added at the start of a chain delays the whole branch.
proc delay_sram_branch {pair count} {
  global dbu sram_clock_delay_buffer
  set block [ord::get_db_block]
  set first [$block findInst sram_clock_${pair}_0]
  set source [[$first findITerm A] getNet]
  lassign [inst_point $first] x y
  for {set k 0} {$k < $count} {incr k} {
    set name sram_clock_${pair}_delay[incr ::sram_delay_index]
    set buffer [place_buffer $name $sram_clock_delay_buffer $source $x [expr {$y + round(4.0 * $dbu)}]]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$buffer findITerm X] getNet]
    set first $buffer
  }
}

# The gate copies hang on the clock port's net, ahead of the root buffer, whose
# fanout the tree has already filled to the kit's limit.
set root [$clock_port getNet]

set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pair [lindex [pair_of_macro $inst] 0]
  dict lappend branches $pair [$inst findITerm A_CLK]
}
set sram_delay_index 0
dict for {pair pins} $branches {
  set driver [[[lindex $pins 0] getNet] getFirstOutput]
  while {[[$driver getInst] findITerm GCLK] eq "NULL"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate [$driver getInst]
  puts "cts: $pair clock branch of [build_sram_branch $pair $gate $root $pins] cells beside [$gate getName]"
}
puts "cts: [join_regions] branch cells joined their regions"
detailed_placement
estimate_parasitics -placement

# Each branch whose lead is too large by a stage or more gets buffers at its
# start, in at most four rounds.
set register_pins [clock_pins core_clk 0]
for {set round 0} {$round < 4} {incr round} {
  set register_latency [late_arrival $register_pins]
  set added 0
  dict for {pair pins} $branches {
    set lead [expr {$register_latency - [late_arrival [lmap pin $pins {sta::db_to_sta_pin $pin}]]}]
    puts [format "cts: %s macro clock leads the registers by %.3f ns (slow corner)" $pair $lead]
    set extra [expr {int(($lead - $sram_clock_early) / $sram_clock_stage_delay)}]
    if {$extra > 0} {
      delay_sram_branch $pair $extra
      incr added $extra
    }
  }
  if {$added == 0} {
    break
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}

# The branches stay where they are built.
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SETUP REPAIR

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
puts "cts: [join_regions] repair cells joined their regions"
puts "cts: [prune_channels 1] cells left the channels"
detailed_placement

# SRAM HOLD

# The early clock covers most of the macros' hold. A pin still short of the
# margin gets delay cells under it, in the channel, as far as its setup slack
# allows.
estimate_parasitics -placement
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "direction == input && (name =~ A_DIN* || name =~ A_ADDR*)"]
set padded 0
set short 0
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $sram_hold_margin} {
    continue
  }
  set cells [expr {int(ceil(($sram_hold_margin - $slack) / $sram_hold_cell_delay))}]
  set room [expr {int(([get_property $pin slack_max] - $setup_margin) / $sram_hold_cell_setup_delay)}]
  if {$room < $cells} {
    incr short
    set cells [expr {max($room, 0)}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set pair [lindex [pair_of_macro [$iterm getInst]] 0]
  set channel [lindex [[[$block findGroup channel_$pair] getRegion] getBoundaries] 0]
  set y [expr {min(max([$box yMin], [$channel yMin]), [$channel yMax] - [um 4.0])}]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set k 0} {$k < $cells} {incr k} {
    insert_buffer -buffer_cell $sram_hold_cell -load_pins [get_full_name $pin] \
      -location $location -buffer_name sram_hold -net_name sram_hold
  }
  # The delay cell's slow edge would break the macro pin's slew limit, so a
  # buffer drives the pin.
  if {$cells > 0} {
    insert_buffer -buffer_cell $sram_hold_pin_buffer -load_pins [get_full_name $pin] \
      -location $location -buffer_name sram_hold -net_name sram_hold
  }
  incr padded $cells
}
puts "cts: $padded hold cells under the macro inputs, $short pins without setup slack for all, [join_regions] joined their regions"
detailed_placement

# HOLD REPAIR

# A second round takes the ends that legalization of the first one moved.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  puts "cts: [join_regions] hold cells joined their regions"
  puts "cts: [prune_channels 1] cells left the channels"
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
# Arrivals are the late ones at the slow corner and the early ones at the fast
# corner, derates included.
proc report_tree {clock report} {
  foreach {label macros} {registers 0 "macro clock pins" 1} {
    set pins [clock_pins $clock $macros]
    if {[llength $pins] == 0} {
      continue
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set values [lmap pin $pins {get_property $pin $property}]
      lassign [spread $values] low high
      set line [format "cts: %s %s corner, %d %s, insertion %.3f mean, %.3f to %.3f ns, skew %.3f ns" \
        $clock $corner [llength $pins] $label [mean $values] $low $high [expr {$high - $low}]]
      puts $line
      puts $report $line
    }
  }
}

proc report_slack {clock corner report} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
    set worst [get_property [find_timing_paths -path_group $clock -path_delay $delay -corner $corner] slack]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "cts: %s %s %s corner, worst slack %.3f ns, TNS %.3f ns over %d endpoints" \
      $clock $check $corner $worst $tns [llength $paths]]
    puts $line
    puts $report $line
  }
}

set report [open $build_dir/4_cts_timing.rpt w]
foreach clock {core_clk event_clk} {
  report_tree $clock $report
}
foreach corner {slow fast} {
  foreach clock {core_clk event_clk} {
    report_slack $clock $corner $report
  }
}
close $report
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3
  report_clock_latency -corner $corner -digits 3
}
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build_dir/4_cts_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build_dir/4_cts_timing.rpt
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
puts "cts: [expr {[clock seconds] - $start_time}] s"
