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

# The unit clock gates sit in a row beside the root of the core clock, each
# with its enable flop (and any buffers of the enable) next to it: above the
# clock pin on the south edge, or east of it, level with the pin, on the west
# edge, the row then starting clock_root_height inside the core.
set core_box [$block getCoreArea]
set clock_port [$block findBTerm core_clk]
set port_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]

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
switch $clock_root_edge {
  south {
    set root_x $port_x
    set root_y [expr {[$core_box yMin] + [um $clock_root_height]}]
  }
  west {
    set root_x [expr {[$core_box xMin] + [um $clock_root_height] + [llength $gates] / 2 * [um $clock_gate_pitch]}]
    set root_y $port_y
  }
  default {
    error "no clock root on the $clock_root_edge edge"
  }
}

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

# ROOT BUFFERS

# The clock port feeds the macro branches' gate copies directly, so that the
# macros get their clock early. Two root buffers beside it feed the unit gates
# and the ungated registers' trunks, within the fanout limit of 8. All of them
# stand by the clock pin, which keeps the port's net short and its edge sharp.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc place_buffer {name master input x y} {
  set inst [place_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect [clock_net ${name}_clock]
  return $inst
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set port_net [$clock_port getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
set root_buffers {}
for {set k 0} {$k < $clock_root_buffers} {incr k} {
  set along [expr {($k - ($clock_root_buffers - 1) / 2.0) * [um 20.0]}]
  if {$clock_root_edge eq "south"} {
    set x [expr {round($root_x + $along)}]
    set y [expr {[$core_box yMin] + [um 10.0]}]
  } else {
    set x [expr {[$core_box xMin] + [um 10.0]}]
    set y [expr {round($port_y + $along)}]
  }
  lappend root_buffers [place_buffer clock_root_$k $clock_root_buffer $port_net $x $y]
}

# TRUNKS

# Each unit gate, and a root buffer for the ungated registers, drives a head
# buffer, which feeds a trunk to each tap. A tap serves the branch's registers
# in one macro channel, or one cluster of the rest, and the tree builder then
# builds the leaves below each tap alone.
proc clusters {points count} {
  set centres [lrange [lsort -real -index 1 $points] 0 0]
  while {[llength $centres] < $count} {
    set far {}
    set distance -1
    foreach point $points {
      set nearest Inf
      foreach centre $centres {
        set d [expr {abs([lindex $point 1] - [lindex $centre 1]) + abs([lindex $point 2] - [lindex $centre 2])}]
        set nearest [expr {min($nearest, $d)}]
      }
      if {$nearest > $distance} {
        set distance $nearest
        set far $point
      }
    }
    lappend centres $far
  }
  set centres [lmap centre $centres {lrange $centre 1 2}]
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
      set best 0
      set nearest Inf
      set k 0
      foreach centre $centres {
        set d [expr {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1])}]
        if {$d < $nearest} {
          set nearest $d
          set best $k
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set members [lsearch -all -inline -not -exact $members {}]
    set centres [lmap group $members {list [mean [lmap p $group {lindex $p 1}]] [mean [lmap p $group {lindex $p 2}]]}]
  }
  return $members
}

proc span {points index} {
  set values [lsort -real [lmap p $points {lindex $p $index}]]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}

proc build_trunk {name input x0 y0 x1 y1 {trunk_buffer ""}} {
  global dbu clock_trunk_step clock_trunk_buffer clock_tap_buffer
  if {$trunk_buffer eq ""} {
    set trunk_buffer $clock_trunk_buffer
    set tap_buffer $clock_tap_buffer
  } else {
    set tap_buffer $trunk_buffer
  }
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / double($clock_trunk_step * $dbu))))}]
  set net $input
  for {set k 1} {$k <= $stages} {incr k} {
    set reach [expr {$length * $k / double($stages)}]
    if {$reach <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $reach}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($reach - $rise)}]
      set y $y1
    }
    set master [expr {$k == $stages ? $tap_buffer : $trunk_buffer}]
    set buffer [place_buffer ${name}_$k $master $net [expr {round($x)}] [expr {round($y)}]]
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# Sinks by branch. The macro clock pins stay on their gate until the macro
# branches are built below.
proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::sram_master} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set branches [dict create]
foreach gate $gates {
  dict set branches [clock_branch_name $gate] [list core_clk $gate [gate_sinks $gate]]
}
set ungated {}
set slot 0
foreach load $root_loads {
  $load disconnect
  if {[[$load getInst] findITerm GCLK] eq "NULL"} {
    lappend ungated $load
    continue
  }
  $load connect [[[lindex $root_buffers [expr {$slot % $clock_root_buffers}]] findITerm X] getNet]
  incr slot
}
dict set branches ungated [list core_clk [lindex $root_buffers [expr {$slot % $clock_root_buffers}]] $ungated]

# The event clock's gate and its ungated registers sit together, so both of
# its heads stand by the gate. A root buffer at the nearest free site to the
# east pin takes the port's load, since the gate stands 1,300 um inside and a
# long port net gave the pin 206 fF and an antenna ratio of 462. The channel
# beside the pin is kept for the macros' interface cells.
# Nearest point to a pin, on a 10 um grid, clear of the macros, the fenced
# channels and the placement blockages.
proc free_site_near {x0 y0} {
  set block [ord::get_db_block]
  set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set core [$block getCoreArea]
  set step $halo
  set best {}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best ne "" && $distance >= [lindex $best 2]} {
        continue
      }
      set clear 1
      foreach box $boxes {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $x $y $distance]
      }
    }
  }
  return [lrange $best 0 1]
}

set event_port [$block findBTerm event_clk]
set event_pin [$event_port getBBox]
lassign [free_site_near [expr {([$event_pin xMin] + [$event_pin xMax]) / 2}] [expr {([$event_pin yMin] + [$event_pin yMax]) / 2}]] x y
set event_net [$event_port getNet]
set event_loads [lsearch -all -inline -not [lmap iterm [$event_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
set event_root [place_buffer clock_event_root $clock_root_buffer $event_net $x $y]
set event_root_net [[$event_root findITerm X] getNet]
foreach iterm $event_loads {
  $iterm disconnect
  $iterm connect $event_root_net
}
set event_ungated {}
foreach iterm [$event_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    set event_gate $inst
    dict set branches [clock_branch_name $inst] [list event_clk $inst [gate_sinks $inst]]
  } else {
    lappend event_ungated $iterm
  }
}
foreach iterm $event_ungated {
  $iterm disconnect
}
dict set branches event_ungated [list event_clk $event_gate $event_ungated]

# A tap whose registers' centre falls inside a macro column, on a macro or its
# channel, stands at the column's edge instead, since a channel holds only its
# pair's interface and a macro's pin edge pushed such a tap into the channel.
proc outside_columns {x y} {
  set block [ord::get_db_block]
  set halo [um $::halo_other]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $halo : [$box xMax] + $halo}]
    }
  }
  return $x
}

set tap_nets [dict create]
set tap_sinks [dict create]
set tap_trunks [dict create]
set tap_lengths [dict create]
set tap_clocks [dict create]
set tap_heads [dict create]
set channel_taps {}
dict for {branch entry} $branches {
  lassign $entry clock driver sinks
  set points {}
  set channels [dict create]
  foreach iterm $sinks {
    lassign [inst_point [$iterm getInst]] x y
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [string match channel_* [$group getName]]} {
      dict lappend channels [$group getName] [list $iterm $x $y]
    } else {
      lappend points [list $iterm $x $y]
    }
  }
  set groups [dict values $channels]
  if {[llength $points] > 0} {
    set reach [expr {$branch in {ungated event_ungated} ? $clock_free_tap_reach : $clock_tap_reach}]
    set columns [expr {max(1, int(ceil([span $points 1] / ($reach * $dbu))))}]
    set rows [expr {max(1, int(ceil([span $points 2] / ($reach * $dbu))))}]
    lappend groups {*}[clusters $points [expr {min($columns * $rows, $clock_taps_per_branch - [llength $groups])}]]
  }

  switch $branch {
    ungated {set output [[$driver findITerm X] getNet]}
    event_ungated {set output $event_root_net}
    default {set output [[$driver findITerm GCLK] getNet]}
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lassign [inst_point $driver] x y
  set head [place_buffer clock_${branch}_head $clock_trunk_buffer $output $x [expr {$y + [um 8.0]}]]
  set source [[$head findITerm X] getNet]
  lassign [inst_point $head] x0 y0
  set tap 0
  foreach group $groups {
    set x1 [expr {round([mean [lmap p $group {lindex $p 1}]])}]
    set y1 [expr {round([mean [lmap p $group {lindex $p 2}]])}]
    if {[[[lindex $group 0 0] getInst] getGroup] eq "NULL"} {
      set x1 [outside_columns $x1 $y1]
    }
    set tap_net [build_trunk clock_${branch}_tap${tap} $source $x0 $y0 $x1 $y1 \
      [expr {$branch in {ungated event_ungated} ? $clock_free_trunk_buffer : ""}]]
    foreach point $group {
      [lindex $point 0] connect $tap_net
    }
    dict set tap_clocks [$tap_net getName] $clock
    dict set tap_heads [$tap_net getName] $head
    if {[[[lindex $group 0 0] getInst] getGroup] ne "NULL"} {
      lappend channel_taps $tap_net
    } else {
      dict lappend tap_nets [expr {$branch in {ungated event_ungated}}] [$tap_net getName]
    }
    dict set tap_sinks [$tap_net getName] [lmap p $group {lindex $p 0}]
    dict set tap_trunks [$tap_net getName] [list $source [$block findInst clock_${branch}_tap${tap}_1]]
    dict set tap_lengths [$tap_net getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    incr tap
  }
  puts "cts: $branch, [llength $sinks] registers on [llength $groups] taps"
}
puts "cts: [join_regions] trunk cells joined their regions"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL TREES

# The tree builder keeps its buffers out of the fenced channels, so the
# registers of a macro channel get their leaves by script: runs of eight along
# the channel, then up to eight leaves on each middle buffer.
proc cluster_buffers {name master input loads} {
  set count [expr {int(ceil([llength $loads] / double($::clock_leaf_fanout)))}]
  set buffers {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $loads] / $count}]
    set last [expr {($k + 1) * [llength $loads] / $count - 1}]
    set group [lrange $loads $first $last]
    set x [expr {round([mean [lmap iterm $group {lindex [inst_point [$iterm getInst]] 0}]])}]
    set y [expr {round([mean [lmap iterm $group {lindex [inst_point [$iterm getInst]] 1}]])}]
    set buffer [place_buffer ${name}$k $master $input $x $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

foreach tap_net $channel_taps {
  set sinks {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [lindex [inst_point [$iterm getInst]] 0]]
    }
  }
  set sinks [lmap item [lsort -integer -index 1 $sinks] {lindex $item 0}]
  set name [string range [$tap_net getName] 0 end-6]
  set leaves [cluster_buffers ${name}_leaf $clock_channel_leaf_buffer $tap_net $sinks]
  if {[llength $leaves] > $clock_leaf_fanout} {
    cluster_buffers ${name}_middle $clock_channel_middle_buffer $tap_net $leaves
  }
}

# LEAVES

# Leaf clusters stay within the kit's fanout limit of 8, which binds clock nets
# too. Clock nets get no wider spacing, which would cost tracks that the macro
# channel openings do not have.
set leaf_buffer [expr {$clock_leaf_buffer eq "" ? {} : [list -sink_clustering_buffer $clock_leaf_buffer]}]
clock_tree_synthesis -clk_nets [dict get $tap_nets 0] {*}$leaf_buffer \
  -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_diameter \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none

# The free-running registers are few and spread out, and their trees toggle
# while the block idles, so they get wider clusters of smaller buffers.
set leaf_buffer [expr {$clock_free_leaf_buffer eq "" ? {} : [list -sink_clustering_buffer $clock_free_leaf_buffer]}]
clock_tree_synthesis -clk_nets [dict get $tap_nets 1] {*}$leaf_buffer \
  -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_free_leaf_diameter \
  -root_buf $clock_free_root_buffer -buf_list $clock_free_buffers -apply_ndr none

# The tree builder keeps its buffers out of the channels, which are fenced,
# so a channel's flops hung on leaves hundreds of microns away. A buffer whose
# loads all lie in one channel moves to their centre and joins that channel.
proc pull_leaves_into_channels {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_repeater $inst] || [$inst getPlacementStatus] eq "FIRM"} {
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

# Each pair is taken off its unit gate and fed by a copy of that gate, with the
# same enable and test enable, on the clock port, and from there by a trunk of
# few strong buffers whose last stage, in the channel level with the pins,
# drives both macro clock pins. Nothing delays the branch here, since the read
# needs all the lead that it gets; the final stage trims a branch only where it
# leads by more than sram_lead_most.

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

proc build_sram_branch {pair gate root pins x0 y0} {
  global dbu sram_clock_step sram_clock_buffer sram_clock_first_buffer
  set copy [place_cell sram_clock_${pair}_gate [[$gate getMaster] getName] $x0 $y0]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  # The reports pair a copy with its unit gate by their one enable net, which
  # repair would otherwise rebuild for the copy alone.
  [[$gate findITerm GATE] getNet] setDoNotTouch 1
  [$copy findITerm CLK] connect $root
  [$copy findITerm GCLK] connect [clock_net sram_clock_${pair}_gated]
  set net [place_buffer sram_clock_${pair}_0 $sram_clock_first_buffer [[$copy findITerm GCLK] getNet] \
    $x0 [expr {$y0 + round(4.0 * $dbu)}]]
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

  foreach pin $pins {
    set leaf [$pin getNet]
    $pin disconnect
    $pin connect $net
    remove_unloaded $leaf
  }
  return [expr {$stages + 1}]
}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pair [lindex [pair_of_macro $inst] 0]
  dict lappend pairs $pair [$inst findITerm A_CLK]
}
set unit_pins [dict create]
dict for {pair pins} $pairs {
  set gate [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  set unit [clock_branch_name $gate]
  dict set unit_pins $pair [lmap pin [lindex [dict get $branches $unit] 2] {sta::db_to_sta_pin $pin}]
  # The gate copies stand in a row between the clock pin and the unit gates.
  set along [expr {round(([llength [dict keys $unit_pins]] - 3.5) * 12.0 * $dbu)}]
  if {$clock_root_edge eq "south"} {
    set x [expr {$root_x + $along}]
    set y [expr {[$core_box yMin] + [um 24.0]}]
  } else {
    set x [expr {[$core_box xMin] + [um 24.0]}]
    set y [expr {$port_y + $along}]
  }
  puts "cts: $pair clock branch of [build_sram_branch $pair $gate $port_net $pins $x $y] cells from the clock pin"
}
puts "cts: [join_regions] branch cells joined their regions"
detailed_placement
estimate_parasitics -placement

# TAP BALANCE

# Every tap's registers should see the same mean arrival. A tap that is early
# gets pad buffers at the start of its trunk, in a few rounds, since
# legalization moves the pads. The first round rounds down, since pads ahead of
# a head drive more than the estimate assumes, and nothing takes a pad away.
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

# Pads that every tap of a branch needs go once, ahead of the branch's head.
proc pad_head {head count} {
  global dbu clock_pad_buffer
  lassign [inst_point $head] x y
  for {set k 0} {$k < $count} {incr k} {
    set source [[$head findITerm A] getNet]
    set buffer [place_buffer clock_pad[incr ::clock_pad_index] $clock_pad_buffer $source $x [expr {$y - round(4.0 * $dbu)}]]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [[$buffer findITerm X] getNet]
  }
}

proc pad_trunk {tap count} {
  global dbu clock_pad_buffer
  lassign [dict get $::tap_trunks $tap] source first
  lassign [inst_point $first] x y
  for {set k 0} {$k < $count} {incr k} {
    set name clock_pad[incr ::clock_pad_index]
    set buffer [place_buffer $name $clock_pad_buffer $source $x [expr {$y - round(4.0 * $dbu)}]]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$buffer findITerm X] getNet]
    set first $buffer
  }
  dict set ::tap_trunks $tap [list $source $first]
}

# The placement estimate reads a trunk about clock_trunk_error per mm slower
# than the extracted layout, so a tap's goal rises with its trunk's length.
# The channels' own leaves read closer to extraction and take no such share.
# The macro channels' registers launch the macro inputs and capture the read
# data, so their taps are set clock_channel_delay later, which helps the
# inputs' hold and the read path's setup within the skew budget. The
# configuration registers feed the filters' coefficient registers directly,
# so their taps are set later too, which saves those paths' hold cells.
set channel_tap_names [lmap net $channel_taps {$net getName}]
estimate_parasitics -placement
set clock_pad_index 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [dict create]
  dict for {tap sinks} $tap_sinks {
    dict set arrivals $tap [late_arrival [lmap pin $sinks {sta::db_to_sta_pin $pin}]]
  }
  set added 0
  set counts [dict create]
  foreach clock {core_clk event_clk} {
    set values [lmap tap [dict keys $arrivals] {expr {[dict get $tap_clocks $tap] eq $clock ? [dict get $arrivals $tap] : [continue]}}]
    lassign [spread $values] earliest latest
    puts [format "cts: %s tap arrivals %.3f to %.3f ns (slow corner), round %d" $clock $earliest $latest $round]
    if {$round == 0} {
      dict set target $clock [expr {$clock eq "core_clk" ? max($latest, $clock_register_arrival) : $latest}]
    }
  }
  dict for {tap arrival} $arrivals {
    set goal [dict get $target [dict get $tap_clocks $tap]]
    if {[lsearch -exact $channel_tap_names $tap] >= 0} {
      set goal [expr {$goal + $clock_channel_delay}]
    } else {
      set goal [expr {$goal + $clock_trunk_error * [dict get $tap_lengths $tap] / 1000.0}]
      if {[string match clock_config_* $tap]} {
        set goal [expr {$goal + $clock_config_delay}]
      }
    }
    dict set counts $tap [expr {max(0, int(floor(($goal - $arrival) / $clock_pad_delay + ($round == 0 ? 0.0 : 0.5))))}]
  }
  set shared [dict create]
  dict for {tap count} $counts {
    set head [dict get $tap_heads $tap]
    dict set shared $head [expr {[dict exists $shared $head] ? min($count, [dict get $shared $head]) : $count}]
  }
  dict for {head count} $shared {
    if {$count > 0} {
      pad_head $head $count
      incr added $count
    }
  }
  dict for {tap count} $counts {
    set count [expr {$count - [dict get $shared [dict get $tap_heads $tap]]}]
    if {$count > 0} {
      pad_trunk $tap $count
      incr added $count
    }
  }
  puts "cts: $added pad buffers"
  if {$added == 0} {
    break
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}
dict for {tap sinks} $tap_sinks {
  puts [format "cts: %s, %d registers, %.3f ns" $tap [llength $sinks] [late_arrival [lmap pin $sinks {sta::db_to_sta_pin $pin}]]]
}
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The branches stay where they are built.
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SETUP REPAIR

# Repair places its buffers as if the channels were open, so a buffer on a
# channel's own net can land outside it, hundreds of microns from its pins
# (-1.07 ns on a broadband read). Such runs of repeaters join the channel, and
# a second round repairs what legalization of the first one left short. A
# second round on a layout that meets timing put such a run outside again.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
foreach round {1 2} {
  estimate_parasitics -placement
  if {$round > 1 && [sta::worst_slack -max] >= 0.0} {
    break
  }
  repair_timing -setup -setup_margin $setup_margin
  puts "cts: [join_regions] repair cells joined their regions, [fill_channels] the channels"
  puts "cts: [prune_channels 1] cells left the channels"
  detailed_placement
}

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
