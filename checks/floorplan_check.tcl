source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/3_place.def"}]
set failures 0

proc verdict {item ok detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc box_um {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {box left bottom right top} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 + $right}] [expr {$y2 + $top}]]
}

# Repair builds trees from buffers and from pairs of inverters.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# Loads of a net through repeaters, each as {pin ITERM inverted} or {port BTERM inverted}.
proc loads_through_repeaters {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {$inverted ^ [is_inverter $inst]}]]
        }
      } else {
        lappend found [list pin $iterm $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inverted]
      }
    }
  }
  return $found
}

# The driver of a pin through repeaters: {port NAME} or {inst INST}, empty if none.
proc driver_through_repeaters {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_repeater $driver]} {
      return [list inst $driver]
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The clock branch and domain of a clock pin. The branch is the first clock gate
# up the tree through buffers and inverters, or the port where there is none.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set path {}
  set found {}
  while {$net ne "NULL" && [llength $path] < 64} {
    if {[info exists ::branch_of($net)]} {
      set found $::branch_of($net)
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [list [$bterm getName] [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$found ne "" || $driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set found [list [$cell getName] [lindex [clock_branch [$cell findITerm CLK]] 1]]
      break
    }
    if {![is_repeater $cell]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  foreach net $path {
    set ::branch_of($net) $found
  }
  return $found
}

# The net at the head of a pin's repeater chain.
proc source_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_named {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# TARGETS

# Each layout is judged against its own table, chosen by the layout name, and
# never against the flow's settings, which build the layout being judged.
# FLOORPLAN_TARGETS names another layout's table, as when a layout should be
# seen to fail the other one's targets.
set targets {
  landscape {
    aspect         1.60
    die_area       {6.34 6.35}
    die_width      {}
    die_height     {}
    utilization    0.62
    pin_edges {
      demod_*     west
      event_t*    east
      event_clk   east
      core_clk    south
      core_rst_n  south
      event_rst_n south
      scan_*      south
      test_mode   south
    }
    descending_buses {}
    columns {
      west {band0 broadband band1}
      east {band2 band4 band3}
    }
    stack_gap      228.54
    stack_snap     0
    channel        100.0
    spare_reach    300
    channel_groups 2
    spare_grid     {6 7}
  }
  portrait {
    aspect         0.625
    die_area       {6.34 6.35}
    die_width      {1980 2000}
    die_height     {3170 3210}
    utilization    0.62
    pin_edges {
      demod_*     north
      event_t*    south
      event_clk   south
      core_clk    west
      core_rst_n  west
      event_rst_n west
      scan_*      west
      test_mode   west
    }
    descending_buses {scan_in scan_out}
    columns {
      east {broadband band0 band1 band2 band3 band4}
    }
    stack_gap      40.70
    stack_snap     3.78
    channel        100.0
    spare_reach    300
    channel_groups 2
    spare_grid     {4 12}
  }
}
set target_name [expr {[info exists ::env(FLOORPLAN_TARGETS)] && $::env(FLOORPLAN_TARGETS) ne "" ? $::env(FLOORPLAN_TARGETS) : $floorplan}]

if {[catch {

if {![dict exists $targets $target_name]} {
  error "no targets for a $target_name layout, only for [join [dict keys $targets] { and }]"
}
set target [dict get $targets $target_name]

# LAYOUT

if {[file extension $layout] eq ".odb"} {
  read_db $layout
  set def_text_file [file join [file dirname $layout] floorplan_check.def]
  write_def $def_text_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
  set def_text_file $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
puts "floorplan check on $layout"
puts "the $floorplan layout against the $target_name targets"

# OUTLINE AND UTILIZATION

set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set aspect [expr {$die_width / $die_height}]
set aspect_target [dict get $target aspect]
verdict aspect [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
  [format "die %.2f x %.2f um, %.3f (target %s)" $die_width $die_height $aspect $aspect_target]

# The die box is read in database units, so the area is that of the snapped outline.
set die_mm2 [expr {$die_width * $die_height / 1e6}]
lassign [dict get $target die_area] area_low area_high
verdict die_area [expr {$die_mm2 >= $area_low && $die_mm2 <= $area_high}] \
  [format "die %.4f mm2 (window %s to %s mm2)" $die_mm2 $area_low $area_high]

if {[llength [dict get $target die_width]] > 0} {
  lassign [dict get $target die_width] width_low width_high
  lassign [dict get $target die_height] height_low height_high
  verdict die_size [expr {$die_width >= $width_low && $die_width <= $width_high
      && $die_height >= $height_low && $die_height <= $height_high}] \
    [format "die %.2f x %.2f um (width %s to %s um, height %s to %s um)" \
      $die_width $die_height $width_low $width_high $height_low $height_high]
}

set cell_total 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_total [expr {$macro_total + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_total [expr {$cell_total + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set used [expr {($cell_total + $macro_total) / $core_area}]
set used_target [dict get $target utilization]
verdict utilization [expr {abs($used - $used_target) <= 0.03}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% +-3)" \
    [expr {100 * $used}] $cell_total $macro_total $core_area [expr {100 * $used_target}]]

# MACROS

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_band\\?\[(\d+)\\?\][./]u_filter[./]u_sram_(even|odd)} $name -> band bank]} {
    dict set macros band$band $bank $inst
  } elseif {[regexp {u_broadband[./]u_sram_(even|odd)} $name -> bank]} {
    dict set macros broadband $bank $inst
  } else {
    verdict macro_names 0 "$name is neither a band nor a broadband macro"
  }
}
set count [llength [dict keys $macros]]
verdict macro_pairs [expr {$count >= 3 && [dict exists $macros broadband]}] "$count pairs: [dict keys $macros]"

set channel_target [dict get $target channel]
set outside {}
set wrong_orient {}
set not_facing {}
set boxes {}
dict for {pair banks} $macros {
  foreach bank {even odd} {
    if {![dict exists $banks $bank]} {
      lappend not_facing "$pair has no $bank macro"
      continue
    }
    set inst [dict get $banks $bank]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_lx || $y1 < $core_ly || $x2 > $core_ux || $y2 > $core_uy} {
      lappend outside "$pair $bank"
    }
    set want [expr {$bank eq "even" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong_orient "$pair $bank is [$inst getOrient], not $want"
    }
    dict set boxes $pair $bank $box
  }
  if {[dict exists $boxes $pair even] && [dict exists $boxes $pair odd]} {
    lassign [dict get $boxes $pair even] ex1 ey1 ex2 ey2
    lassign [dict get $boxes $pair odd] ox1 oy1 ox2 oy2
    set gap [expr {$ey1 - $oy2}]
    if {abs($ex1 - $ox1) > 0.01 || abs($gap - $channel_target) > 0.05 * $channel_target} {
      lappend not_facing [format "%s: even at x %.2f y %.2f, odd at x %.2f top %.2f, channel %.1f um" \
        $pair $ex1 $ey1 $ox1 $oy2 $gap]
    }
  }
}
verdict macros_in_core [expr {[llength $outside] == 0}] [expr {[llength $outside] ? $outside : "every macro inside the core"}]
verdict macro_orientation [expr {[llength $wrong_orient] == 0}] \
  [expr {[llength $wrong_orient] ? [join $wrong_orient "; "] : "even R0, odd MX"}]
verdict pairs_face [expr {[llength $not_facing] == 0}] \
  [expr {[llength $not_facing] ? [join $not_facing "; "] : "each pair faces itself across a $channel_target um channel"}]

set all_boxes {}
dict for {pair banks} $boxes {
  dict for {bank box} $banks {
    lappend all_boxes [list "$pair $bank" $box]
  }
}
set clashes {}
for {set i 0} {$i < [llength $all_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all_boxes]} {incr j} {
    lassign [lindex $all_boxes $i] name_a box_a
    lassign [lindex $all_boxes $j] name_b box_b
    if {[overlaps [grow $box_a $halo_other $halo_other $halo_other $halo_other] $box_b]} {
      lappend clashes "$name_a and $name_b"
    }
  }
}
verdict macro_halos [expr {[llength $clashes] == 0}] \
  [expr {[llength $clashes] ? [join $clashes "; "] : "no macro within $halo_other um of another"}]

# Each column of the targets holds its sandwiches in order from the north,
# against its own core edge, the first flush with the core's north edge and
# the last with its south edge, with equal gaps between them. Where the
# targets snap the sandwiches to the row grid, the first and each gap may be
# off by up to one row.
set gap_target [dict get $target stack_gap]
set snap [dict get $target stack_snap]
set problems {}
set stacks {}
set planned {}
dict for {side order} [dict get $target columns] {
  set found {}
  foreach pair $order {
    dict set planned $pair 1
    if {![dict exists $boxes $pair even] || ![dict exists $boxes $pair odd]} {
      lappend problems "no $pair pair for the $side column"
      continue
    }
    lassign [dict get $boxes $pair odd] x1 bottom x2
    set top [lindex [dict get $boxes $pair even] 3]
    set edge_x [expr {$side eq "west" ? $x1 - $core_lx : $core_ux - $x2}]
    if {abs($edge_x) > 0.01} {
      lappend problems [format "%s stands %.2f um off the core's %s edge" $pair $edge_x $side]
    }
    lappend found [list $pair $bottom $top]
  }
  if {[llength $found] == 0} {
    continue
  }
  set found [lsort -real -decreasing -index 1 $found]
  set from_north [lmap item $found {lindex $item 0}]
  if {$from_north ne $order} {
    lappend problems "the $side column should hold [join $order {, }] from the north"
  }
  if {abs([lindex $found 0 2] - $core_uy) > 0.01 + $snap} {
    lappend problems [format "%s ends %.2f um below the core's north edge" [lindex $found 0 0] [expr {$core_uy - [lindex $found 0 2]}]]
  }
  if {abs([lindex $found end 1] - $core_ly) > 0.01} {
    lappend problems [format "%s starts %.2f um above the core's south edge" [lindex $found end 0] [expr {[lindex $found end 1] - $core_ly}]]
  }
  set gaps {}
  for {set i 1} {$i < [llength $found]} {incr i} {
    set gap [expr {[lindex $found [expr {$i - 1}] 1] - [lindex $found $i 2]}]
    lappend gaps [format %.2f $gap]
    if {abs($gap - $gap_target) > 0.05 + $snap} {
      lappend problems [format "%.2f um between %s and %s" $gap [lindex $found [expr {$i - 1}] 0] [lindex $found $i 0]]
    }
  }
  lappend stacks "$side column [join $from_north {, }] from the north, gaps [join $gaps { }] um"
}
dict for {pair banks} $boxes {
  if {![dict exists $planned $pair]} {
    lappend problems "$pair is in no column of the targets"
  }
}
verdict macro_stack [expr {[llength $problems] == 0}] \
  "[join $stacks {; }][expr {[llength $problems] ? "; but [join [lrange $problems 0 5] {; }]" : ""}] (gap target $gap_target um[expr {$snap > 0 ? ", within a row of $snap um" : ""}])"

# KEEP-OUTS

# No cell in a halo, and only the pair's SRAM interface in a channel: a channel
# cell must touch the pair's macro pins or another cell of the same channel.
set channel_boxes {}
dict for {pair banks} $boxes {
  if {[dict exists $banks even] && [dict exists $banks odd]} {
    lassign [dict get $banks even] ex1 ey1 ex2 ey2
    lassign [dict get $banks odd] ox1 oy1 ox2 oy2
    dict set channel_boxes $pair [list $ox1 $oy2 $ox2 $ey1]
  }
}
set in_halo {}
set in_channel {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach item $all_boxes {
    lassign $item name macro_box
    if {[string match *even $name]} {
      set halo [grow $macro_box $halo_other [expr {$halo_pins - 0.01}] $halo_other [expr {$halo_other - 0.01}]]
    } else {
      set halo [grow $macro_box $halo_other [expr {$halo_other - 0.01}] $halo_other [expr {$halo_pins - 0.01}]]
    }
    if {[overlaps $box $halo]} {
      lappend in_halo [format "%s at %.2f %.2f" [$inst getName] {*}[lrange $box 0 1]]
    }
  }
  lassign $box x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  dict for {pair channel} $channel_boxes {
    lassign $channel c1 c2 c3 c4
    if {$cx > $c1 && $cx < $c3 && $cy > $c2 && $cy < $c4} {
      dict lappend in_channel $pair $inst
    }
  }
}
verdict halos_clear [expr {[llength $in_halo] == 0}] \
  "[llength $in_halo] cells inside a macro halo[expr {[llength $in_halo] ? ", such as [join [lrange $in_halo 0 2] {; }]" : ""}]"

set strangers 0
set aliens {}
set detail {}
dict for {pair cells} $in_channel {
  set members {}
  foreach cell $cells {
    dict set members $cell 1
  }
  set macro_insts [list [dict get $macros $pair even] [dict get $macros $pair odd]]
  set alien 0
  foreach cell $cells {
    set ok 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $cell && ([lsearch -exact $macro_insts $neighbour] >= 0 || [dict exists $members $neighbour])} {
          set ok 1
          break
        }
      }
      if {$ok} {
        break
      }
    }
    if {!$ok} {
      incr alien
      lappend aliens [format "%s (%s)" [$cell getName] [[$cell getMaster] getName]]
    }
  }
  incr strangers $alien
  lappend detail "$pair [llength $cells] cells"
}
verdict channels [expr {$strangers == 0}] \
  "$strangers cells in a channel outside its SRAM interface ([join $detail {, }])[expr {$strangers ? ", such as [join [lrange $aliens 0 2] {; }]" : ""}]"

# A column's channels open away from its core edge, towards the logic, and no
# macro may stand in front of an opening up to the middle of the logic
# between the columns, or between the one column and the far core edge.
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set logic_west $core_lx
set logic_east $core_ux
foreach item $all_boxes {
  lassign [lindex $item 1] x1 y1 x2 y2
  if {($x1 + $x2) / 2 < $center_x} {
    set logic_west [expr {max($logic_west, $x2)}]
  } else {
    set logic_east [expr {min($logic_east, $x1)}]
  }
}
set logic_middle [expr {($logic_west + $logic_east) / 2}]
set problems {}
set opened {}
dict for {side order} [dict get $target columns] {
  set facing [expr {$side eq "west" ? "east" : "west"}]
  set count 0
  foreach pair $order {
    if {![dict exists $channel_boxes $pair]} {
      lappend problems "no $pair channel"
      continue
    }
    lassign [dict get $channel_boxes $pair] c1 c2 c3 c4
    set mouth [expr {$facing eq "east" ? $c3 : $c1}]
    if {($facing eq "east") != ($logic_middle > $mouth)} {
      lappend problems [format "%s opens %s at x %.2f um, away from the logic's middle at x %.2f um" $pair $facing $mouth $logic_middle]
      continue
    }
    set front [list [expr {min($mouth, $logic_middle)}] $c2 [expr {max($mouth, $logic_middle)}] $c4]
    set blocked 0
    foreach item $all_boxes {
      if {[overlaps $front [lindex $item 1]]} {
        lappend problems "[lindex $item 0] stands in front of the $pair opening"
        set blocked 1
      }
    }
    incr count [expr {!$blocked}]
  }
  lappend opened "$count of the $side column's [llength $order] channels open $facing"
}
verdict channel_openings [expr {[llength $problems] == 0}] \
  "[join $opened {, }], clear of macros to the logic's middle at x [format %.1f $logic_middle] um[expr {[llength $problems] ? "; but [join [lrange $problems 0 4] {; }]" : ""}]"

# Band registers keep their module path, so they show where each band's logic
# went. With two columns a register is astray on the far side of the centre,
# with one column when it is nearer another pair's opening than its own.
set one_column [expr {[dict size [dict get $target columns]] == 1}]
set mouths {}
dict for {pair channel} $channel_boxes {
  lassign $channel c1 c2 c3 c4
  dict set mouths $pair [list [expr {$c1 < $center_x ? $c3 : $c1}] [expr {($c2 + $c4) / 2}]]
}
set astray {}
set reach {}
set sides {}
dict for {pair channel} $channel_boxes {
  if {![regexp {band(\d+)} $pair -> band]} {
    continue
  }
  lassign $channel c1 c2 c3 c4
  set west_side [expr {$c1 < $center_x}]
  set opening_x [expr {$west_side ? $c3 : $c1}]
  set opening_y [expr {($c2 + $c4) / 2}]
  set distances {}
  set wrong 0
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_band\\\\?\\\[$band\\\\?\\\]\[./\]" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$y > $c2 && $y < $c4 && $x > $c1 && $x < $c3} {
      continue
    }
    incr total
    if {$one_column} {
      set nearest $pair
      set shortest Inf
      dict for {other mouth} $mouths {
        set distance [expr {hypot($x - [lindex $mouth 0], $y - [lindex $mouth 1])}]
        if {$distance < $shortest} {
          set shortest $distance
          set nearest $other
        }
      }
      incr wrong [expr {$nearest ne $pair}]
    } elseif {($x < $center_x) != $west_side} {
      incr wrong
    }
    lappend distances [expr {hypot($x - $opening_x, $y - $opening_y)}]
  }
  set distances [lsort -real $distances]
  set p90 [expr {[llength $distances] ? [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]] : 0}]
  lappend reach [format "%s %.0f um" $pair $p90]
  if {$total == 0} {
    lappend astray "$pair: no registers found"
  }
  lappend sides [format [expr {$one_column ? "%s %d of %d registers nearer another pair's opening" : "%s %d of %d registers on the far side of the centre"}] \
    $pair $wrong $total]
}
# Where the band logic goes is left to timing-driven placement, so this item
# fails only when a band's registers cannot be found, and reports the rest.
verdict band_logic [expr {[llength $astray] == 0}] \
  "[expr {[llength $astray] ? [join $astray {; }] : [join $sides {, }]}]; 90% reach from the opening: [join $reach {, }]"

# PINS

set sides [dict get $target pin_edges]
set bus_edge {}
set ports 0
set wrong_ports {}
set misplaced {}
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pins [$bterm getBPins]
  incr ports
  if {$want eq "" || [llength $pins] == 0} {
    lappend misplaced "$name has no planned edge or no pin"
    dict set wrong_ports $name 1
    continue
  }
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  switch $want {
    west {set ok [expr {$x1 <= $die_lx + 0.01}]; set position $y1}
    east {set ok [expr {$x2 >= $die_ux - 0.01}]; set position $y1}
    south {set ok [expr {$y1 <= $die_ly + 0.01}]; set position $x1}
    north {set ok [expr {$y2 >= $die_uy - 0.01}]; set position $x1}
    default {error "no edge $want for $name"}
  }
  if {!$ok} {
    lappend misplaced "$name is not on the $want edge"
    dict set wrong_ports $name 1
  }
  if {$x1 < $die_lx || $y1 < $die_ly || $x2 > $die_ux || $y2 > $die_uy} {
    lappend misplaced "$name reaches outside the die"
    dict set wrong_ports $name 1
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend edges $bus [list $bit $position]
    dict set bus_edge $bus $want
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[dict size $wrong_ports] of $ports ports off their planned edge or outside the die: [join [lrange $misplaced 0 9] {; }]" : "every port on its planned edge and inside the die"}]

# Bits run west to east or south to north, except on the buses that the
# targets list, whose bit 0 is at the east or north end of their edge.
set descending [dict get $target descending_buses]
set unordered {}
set reversed {}
dict for {bus bits} $edges {
  set by_bit [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
  set falling [expr {$bus in $descending}]
  set start [expr {[dict get $bus_edge $bus] in {west east} ? "north" : "east"}]
  if {$by_bit ne [lsort -real [expr {$falling ? "-decreasing" : "-increasing"}] $by_bit]} {
    lappend unordered "$bus[expr {$falling ? " (wanted from the $start)" : ""}]"
  } elseif {$falling} {
    lappend reversed "$bus from the $start"
  }
}
verdict pin_order [expr {[llength $unordered] == 0}] \
  [expr {[llength $unordered] ? "out of bit order: [join $unordered {, }]" : "buses in bit order[expr {[llength $reversed] ? ", [join $reversed {, }]" : ""}]"}]

# ROUTING LAYERS

set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] end]]
set top_allowed [[$tech findLayer Metal5] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] eq "SIGNAL" && $level > $top_allowed) || [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set special_top2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr special_top2
      }
    }
  }
}
set high_wires 0
set in_nets 0
set file [open $def_text_file]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(TopMetal1|TopMetal2)\M} $line]} {
    incr high_wires
  }
}
close $file
set ok [expr {[$top_signal getRoutingLevel] <= $top_allowed && [llength $high_pins] == 0
  && $special_top2 == 0 && $high_wires == 0 && $top_strap_layer ne "TopMetal2"}]
verdict routing_layers $ok [format "signals up to %s, %d pins and %d signal wires above Metal5, %d grid shapes on TopMetal2" \
  [$top_signal getName] [llength $high_pins] $high_wires $special_top2]

# SCAN

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? " such as [lindex $plain 0]" : ""}]"

set enable_loads {}
set inverted_enables 0
foreach load [loads_through_repeaters [[$block findBTerm scan_en] getNet]] {
  lassign $load kind iterm inverted
  if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SCE"} {
    dict set enable_loads [$iterm getInst] 1
    incr inverted_enables $inverted
  }
}
set worst_fanout 0
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
while {[llength $tree_nets] > 0} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      if {[is_repeater [$iterm getInst]]} {
        incr tree_cells
        lappend tree_nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
verdict scan_enable [expr {[dict size $enable_loads] == [llength $scan_flops] && $inverted_enables == 0 && $worst_fanout <= 16}] \
  "scan_en reaches [dict size $enable_loads] of [llength $scan_flops] SCE pins ($inverted_enables inverted) through a tree of $tree_cells cells, largest fanout $worst_fanout"

set chain_count [expr {$scan_chains_core + 1}]
set lengths {}
set problems {}
set on_chain {}
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set roots {}
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next {}
    foreach load [loads_through_repeaters $net] {
      lassign $load kind object inverted
      if {$kind eq "port"} {
        set ended [$object getName]
      } elseif {[[$object getMTerm] getName] eq "SCD"} {
        lappend next [$object getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $i forks at [[lindex $next 0] getName]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set flop [lindex $next 0]
    incr length
    dict set on_chain $flop 1
    dict set roots [clock_root [$flop findITerm CLK]] 1
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $length
  if {$ended ne "scan_out\[$i\]"} {
    lappend problems "chain $i ends at '$ended', not scan_out\[$i\]"
  }
  set want [expr {$i == $scan_chain_event ? "event_clk" : "core_clk"}]
  if {[dict keys $roots] ne [list $want]} {
    lappend problems "chain $i is clocked by [dict keys $roots], not $want alone"
  }
  if {$last ne ""} {
    lassign [driver_through_repeaters [$last findITerm D]] kind source
    set first_stage [expr {$kind ne "inst"}]
    if {$kind eq "inst"} {
      set clk [$source findITerm CLK]
      if {[string match "*tie*" [[$source getMaster] getName]]} {
        set first_stage 1
      } elseif {$clk ne "NULL" && [[$source getMaster] getType] eq "CORE" && [clock_root $clk] ne $want} {
        set first_stage 1
      }
    }
    if {$first_stage} {
      lappend problems "chain $i ends on [$last getName], the first stage of a synchronizer"
    }
  }
}
# An ECO adds its flops to the chains that pass them. The chains were balanced
# before it, so the longest may grow by the flops added and no more.
set added [expr {[info exists ::env(SCAN_FLOPS_ADDED)] ? $::env(SCAN_FLOPS_ADDED) : 0}]
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set spread [expr {$longest - [tcl::mathfunc::min {*}$core_lengths]}]
set core_flops [tcl::mathop::+ {*}$core_lengths]
set longest_before [expr {($core_flops - $added + $scan_chains_core - 1) / $scan_chains_core}]
if {$spread > 1 + $added} {
  lappend problems "core chains differ by $spread flops"
}
if {$longest > $longest_before + $added} {
  lappend problems "the longest core chain has $longest flops, more than $longest_before and the $added added"
}
if {[dict size $on_chain] != [llength $scan_flops]} {
  lappend problems "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops on no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
  "lengths $lengths[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : ""}]"

# SPARE CELLS

# Metal fix table
# Table names carry no DEF escapes, and pins are keyed by the plain instance name.
set table_file [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : ""}]
set table_rows {}
set table_problems {}
set listed {}
if {$table_file ne ""} {
  if {[catch {open $table_file} file]} {
    lappend table_problems "cannot read $table_file"
  } else {
    foreach line [split [read $file] \n] {
      if {[string trim $line] eq "" || [string match #* $line]} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 6 || [lindex $fields 0] ni {spare load}} {
        lappend table_problems "cannot read the row '$line'"
        continue
      }
      set name [lindex $fields 1]
      set pins {}
      foreach item [regexp -all -inline {\S+} [lindex $fields 5]] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $item -> pin net_name]} {
          lappend table_problems "cannot read $item in the row of $name"
          continue
        }
        if {[dict exists $listed $name/$pin]} {
          lappend table_problems "$name/$pin is listed twice"
        }
        dict set listed $name/$pin $net_name
        lappend pins $pin $net_name
      }
      lappend table_rows [lreplace $fields 5 5 $pins]
    }
    close $file
    if {[llength $table_rows] == 0} {
      lappend table_problems "$table_file has no rows"
    }
  }
}

set spare_tags {}
set spare_masters {tiehi sg13g2_tiehi tielo sg13g2_tielo}
foreach {master tag count} $spare_mix {
  lappend spare_tags $tag
  dict set spare_masters $tag $master
}
set spare_cells {}
set spare_groups {}
set misnamed {}
set registers {}
set tie_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spare_cells $inst
    if {[regexp {^spare_([A-Za-z0-9]+)_([a-z0-9]+)_\d+$} $name -> group tag] && [dict exists $spare_masters $tag]} {
      dict lappend spare_groups $group [list $tag $inst]
    } else {
      lappend misnamed $name
    }
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    lappend registers $inst
  }
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend tie_cells $inst
  }
}

# Tie nets
set crowded {}
set largest 0
foreach inst $tie_cells {
  set net [[$inst getFirstOutput] getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  set largest [expr {max($largest, $loads)}]
  if {$loads > $spare_tie_fanout} {
    lappend crowded "[$net getName] has $loads"
  }
}
verdict tie_fanout [expr {[llength $crowded] == 0}] \
  "[llength $tie_cells] tie cells, largest fanout $largest (limit $spare_tie_fanout)[expr {[llength $crowded] ? ", [join [lrange $crowded 0 4] {; }]" : ""}]"

if {[llength $spare_cells] == 0} {
  foreach item {spare_names spare_groups spare_fixed spare_inputs spare_outputs spare_branches spare_reach spare_channels spare_grid} {
    verdict $item 0 "no spare cells in the layout"
  }
} else {
  # Names
  set problems [lmap name $misnamed {format "%s is not spare_<group>_<tag>_<n>" $name}]
  dict for {group members} $spare_groups {
    set tags [lmap member $members {lindex $member 0}]
    foreach tag $spare_tags {
      if {$tag ni $tags} {
        lappend problems "$group has no $tag"
      }
    }
  }
  verdict spare_names [expr {[llength $problems] == 0}] \
    "[llength $spare_cells] cells in [dict size $spare_groups] groups[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ", every name of the form spare_<group>_<tag>_<n>"}]"

  # Counts
  set db [ord::get_db]
  set mix_cells 0
  set tied_pins 0
  foreach {master tag count} $spare_mix {
    incr mix_cells $count
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCE SCD}} {
        incr tied_pins $count
      }
    }
  }
  set ties_needed [expr {($tied_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set problems {}
  dict for {group members} $spare_groups {
    set counts {}
    foreach tag [dict keys $spare_masters] {
      dict set counts $tag 0
    }
    foreach member $members {
      lassign $member tag inst
      dict incr counts $tag
      if {[[$inst getMaster] getName] ne [dict get $spare_masters $tag]} {
        lappend problems "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    foreach {master tag count} $spare_mix {
      if {[dict get $counts $tag] != $count} {
        lappend problems "$group has [dict get $counts $tag] $tag, not $count"
      }
    }
    set ties [expr {[dict get $counts tiehi] + [dict get $counts tielo]}]
    if {[dict get $counts tiehi] == 0 || $ties < $ties_needed} {
      lappend problems "$group has $ties tie cells, [dict get $counts tiehi] of them tiehi"
    }
  }
  verdict spare_groups [expr {[llength $problems] == 0}] \
    "[dict size $spare_groups] groups of the mix's $mix_cells cells, a tiehi and $ties_needed tie cells for $tied_pins tied pins[expr {[llength $problems] ? ", but [join [lrange $problems 0 4] {; }]" : ""}]"

  # Placement status
  set loose {}
  foreach inst $spare_cells {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  verdict spare_fixed [expr {[llength $loose] == 0}] \
    "[expr {[llength $spare_cells] - [llength $loose]}] of [llength $spare_cells] spare cells fixed[expr {[llength $loose] ? ", not [join [lrange $loose 0 4] {, }]" : ""}]"

  # Inputs
  set problems {}
  set tied 0
  set flops 0
  set fixed_pins 0
  foreach inst $spare_cells {
    set group ""
    regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set pin "[$inst getName]/$pin_name"
      if {[dict exists $listed $pin]} {
        incr fixed_pins
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "$pin floats"
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend problems "$pin is on [$net getName]"
        continue
      }
      switch $pin_name {
        CLK {
          incr flops
          if {[lindex [clock_branch $iterm] 1] ni {core_clk event_clk}} {
            lappend problems "$pin reaches no clock port"
          }
        }
        SCE {
          if {![dict exists $enable_loads $inst]} {
            lappend problems "$pin is off the scan_en tree"
          }
        }
        SCD {
          if {![dict exists $on_chain $inst]} {
            lappend problems "$pin is on no scan chain"
          }
        }
        default {
          set driver [$net getFirstOutput]
          set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
          if {![regexp "^spare_${group}_tie(hi|lo)_\\d+\$" $source -> level]} {
            lappend problems "$pin is on [$net getName], not a tie net of $group"
          } elseif {$pin_name eq "RESET_B" && $level ne "hi"} {
            # A flop held in reset would stop its scan chain.
            lappend problems "$pin is tied low"
          } else {
            incr tied
          }
        }
      }
    }
  }
  verdict spare_inputs [expr {[llength $problems] == 0}] \
    "$tied pins on their own group's tie cells[expr {$fixed_pins ? " and $fixed_pins in the spare table" : ""}], $flops flops[expr {[llength $problems] ? ", but [join [lrange $problems 0 4] {; }]" : " on a clock tree, scan_en and a scan chain"}]"

  # Outputs
  set problems {}
  set fixed_outputs 0
  set fixed_loads 0
  foreach inst $spare_cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $listed $pin]} {
        incr fixed_outputs
        continue
      }
      if {[[$iterm getMTerm] getName] eq "Q" && [$inst findITerm SCD] ne "NULL"} {
        # A used flop's Q may also feed pins of the table besides its chain.
        set loads {}
        foreach load [loads_through_repeaters $net] {
          lassign $load kind object
          if {$kind eq "pin" && [dict exists $listed [plain_name [$object getInst]]/[[$object getMTerm] getName]]} {
            incr fixed_loads
          } else {
            lappend loads $load
          }
        }
        if {[llength $loads] == 0} {
          lappend problems "$pin drives no scan chain"
        }
        foreach load $loads {
          lassign $load kind object
          if {$kind eq "port" && ![string match scan_out* [$object getName]]} {
            lappend problems "$pin drives port [$object getName]"
          } elseif {$kind eq "pin" && [[$object getMTerm] getName] ne "SCD"} {
            lappend problems "$pin drives [[$object getInst] getName]/[[$object getMTerm] getName]"
          }
        }
      } else {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
          lappend problems "$pin drives $loads pins on [$net getName]"
        }
      }
    }
  }
  verdict spare_outputs [expr {[llength $problems] == 0}] \
    "[expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "no gate output or Q_N loaded, every Q on a scan chain alone[expr {$fixed_outputs + $fixed_loads ? " apart from the spare table's $fixed_outputs outputs and $fixed_loads loads on a Q" : ""}]"}]"

  # Groups by branch and domain
  set branch_groups {}
  set domain_centres {}
  set group_centres {}
  dict for {group members} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    set domains {}
    foreach member $members {
      set inst [lindex $member 1]
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set sum_x [expr {$sum_x + ($x1 + $x2) / 2}]
      set sum_y [expr {$sum_y + ($y1 + $y2) / 2}]
      if {[$inst findITerm CLK] ne "NULL"} {
        lassign [clock_branch [$inst findITerm CLK]] branch domain
        dict set branch_groups $branch $group 1
        dict set domains $domain 1
      }
    }
    dict set group_centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach domain [dict keys $domains] {
      dict lappend domain_centres $domain {*}[dict get $group_centres $group]
    }
  }
  set register_counts {}
  set register_places {}
  foreach inst $registers {
    lassign [clock_branch [$inst findITerm CLK]] branch domain
    dict incr register_counts $branch
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend register_places [list $inst $domain [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }

  set counts {}
  set short {}
  foreach branch [lsort [dict keys $register_counts]] {
    set label [string map {\\ "" _gate.u_cell ""} [expr {$branch eq "" ? "no clock" : $branch}]]
    set groups [expr {[dict exists $branch_groups $branch] ? [dict size [dict get $branch_groups $branch]] : 0}]
    lappend counts "$label $groups"
    if {$groups < 2} {
      lappend short $label
    }
  }
  verdict spare_branches [expr {[llength $short] == 0}] \
    "groups on the [llength $counts] branches with registers: [join $counts {, }][expr {[llength $short] ? "; fewer than two on [join $short {, }]" : ""}]"

  # Reach
  set reach_target [dict get $target spare_reach]
  set worst {}
  set beyond {}
  foreach place $register_places {
    lassign $place inst domain x y
    set nearest Inf
    if {[dict exists $domain_centres $domain]} {
      foreach {group_x group_y} [dict get $domain_centres $domain] {
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {![dict exists $worst $domain] || $nearest > [lindex [dict get $worst $domain] 0]} {
      dict set worst $domain [list $nearest $inst]
    }
    if {$nearest > $reach_target} {
      dict lappend beyond $domain $inst
    }
  }
  set reaches {}
  foreach domain [lsort [dict keys $worst]] {
    lassign [dict get $worst $domain] distance inst
    set far [expr {[dict exists $beyond $domain] ? [llength [dict get $beyond $domain]] : 0}]
    lappend reaches [format "%s worst %.0f um (%s), %d beyond" $domain $distance [$inst getName] $far]
  }
  verdict spare_reach [expr {[dict size $beyond] == 0}] \
    "[format "nearest group of the register's domain, reach %.0f um" $reach_target]: [join $reaches {; }]"

  # Channels
  set groups_per_channel [dict get $target channel_groups]
  set counts {}
  set short {}
  foreach pair [lsort [dict keys $channel_boxes]] {
    lassign [dict get $channel_boxes $pair] c1 c2 c3 c4
    set inside 0
    dict for {group centre} $group_centres {
      lassign $centre x y
      incr inside [expr {$x > $c1 && $x < $c3 && $y > $c2 && $y < $c4}]
    }
    lappend counts "$pair $inside"
    if {$inside < $groups_per_channel} {
      lappend short $pair
    }
  }
  verdict spare_channels [expr {[llength $counts] > 0 && [llength $short] == 0}] \
    "groups inside each macro channel, at least $groups_per_channel: [join $counts {, }][expr {[llength $short] ? "; too few in [join $short {, }]" : ""}]"

  # Grid and count
  # Groups are told apart by the names that the placement stage gives them.
  lassign [dict get $target spare_grid] grid_columns grid_rows
  set kinds {grid 0 channel 0 gap 0 branch 0 reach 0}
  set found_columns 0
  set found_rows 0
  foreach group [dict keys $spare_groups] {
    if {[regexp {^c(\d+)r(\d+)$} $group -> column row]} {
      dict incr kinds grid
      set found_columns [expr {max($found_columns, $column + 1)}]
      set found_rows [expr {max($found_rows, $row + 1)}]
    } elseif {[regexp {^ch(band\d+|broadband)[a-z]$} $group]} {
      dict incr kinds channel
    } elseif {[regexp {^gap\d+$} $group]} {
      dict incr kinds gap
    } elseif {[regexp {^reach\d+$} $group]} {
      dict incr kinds reach
    } else {
      dict incr kinds branch
    }
  }
  set ok [expr {$found_columns == $grid_columns && $found_rows == $grid_rows && [dict get $kinds grid] == $grid_columns * $grid_rows}]
  verdict spare_grid $ok \
    "[dict get $kinds grid] grid groups in $found_columns columns and $found_rows rows (target $grid_columns x $grid_rows); [dict size $spare_groups] groups in all: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
}

# METAL FIX

if {$table_file eq ""} {
  verdict spare_table 1 "no spare table, every spare judged unused as in release 1.3"
} else {
  set problems $table_problems

  # Configuration registers
  set config_branches {}
  set config_resets {}
  foreach inst $registers {
    if {[regexp {^u_control\.(shadow_|coefficients)} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      dict set config_branches [lindex [clock_branch [$inst findITerm CLK]] 0] 1
      dict set config_resets [source_net [$inst findITerm RESET_B]] 1
    }
  }
  if {[dict size $config_branches] == 0} {
    lappend problems "no configuration registers in the layout"
  }
  set config_branch [join [lmap branch [dict keys $config_branches] {string map {\\ "" _gate.u_cell ""} $branch}] { and }]
  set config_reset [join [lmap net [dict keys $config_resets] {plain_name $net}] { and }]

  # Rows
  set used {}
  set flops 0
  set loads_moved 0
  set new_nets {}
  foreach row $table_rows {
    lassign $row kind name master reference function pins
    set inst [find_named Inst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is not in the layout"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], not $master"
      continue
    }
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$kind eq "spare"} {
      if {![regexp {^spare_[A-Za-z0-9]+_([a-z0-9]+)_\d+$} $name -> tag]} {
        lappend problems "$name is not a spare cell"
        continue
      }
      if {$flop != ($reference ne "-")} {
        lappend problems "$name names [expr {$flop ? "no reference register" : "a reference register but is no flop"}]"
        continue
      }
      dict incr used $tag
    } else {
      if {[string match spare_* $name]} {
        lappend problems "load row $name is a spare cell"
      }
      incr loads_moved
    }

    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend problems "$name has no pin $pin"
        continue
      }
      set now [$iterm getNet]
      set now_name [expr {$now eq "NULL" ? "no net" : [plain_name $now]}]
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        lappend problems "[expr {[string match coincidence_* $net_name] ? "new net" : "net"}] $net_name is not in the layout ($name/$pin is on $now_name)"
        continue
      }
      if {[string match coincidence_* $net_name]} {
        dict set new_nets $net_name 1
      }
      if {$kind eq "load" && $now_name eq $reference} {
        lappend problems "$name/$pin is still on $reference"
      } elseif {$now ne $net} {
        lappend problems "$name/$pin is on $now_name, not $net_name"
      } elseif {[$iterm isOutputSignal]} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          incr loads [$other isInputSignal]
        }
        if {$loads == 0} {
          lappend problems "$name/$pin drives nothing on $net_name"
        }
      }
    }

    # A used flop stays on the scan chain and takes the configuration clock and reset.
    if {$kind eq "spare" && $flop} {
      incr flops
      set branch [lindex [clock_branch [$inst findITerm CLK]] 0]
      if {![dict exists $config_branches $branch]} {
        set label [expr {$branch eq "" ? "no clock" : [string map {\\ "" _gate.u_cell ""} $branch]}]
        lappend problems "$name/CLK is on $label, not $config_branch"
      }
      if {![dict exists $enable_loads $inst]} {
        lappend problems "$name/SCE is off the scan_en tree"
      }
      if {![dict exists $on_chain $inst]} {
        lappend problems "$name/SCD is on no scan chain"
      }
      set reset [source_net [$inst findITerm RESET_B]]
      set driver [expr {$reset eq "NULL" ? "NULL" : [$reset getFirstOutput]}]
      if {$reset eq "NULL"} {
        lappend problems "$name/RESET_B floats"
      } elseif {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend problems "$name/RESET_B is tied by [[$driver getInst] getName]"
      } elseif {![dict exists $config_resets $reset]} {
        lappend problems "$name/RESET_B comes from [plain_name $reset], not $config_reset"
      }
    }
  }

  set kinds [lmap tag [lsort [dict keys $used]] {format "%s %d" $tag [dict get $used $tag]}]
  set spares_used [tcl::mathop::+ 0 {*}[dict values $used]]
  set detail "[llength $table_rows] rows of $table_file, $spares_used spares used ([join $kinds {, }]), $flops flops (configuration branch $config_branch, reset $config_reset), $loads_moved loads moved, [dict size $new_nets] new nets"
  if {[llength $table_rows] == 0} {
    set detail [join $problems {; }]
  } elseif {[llength $problems] > 0} {
    append detail ", but [join [lrange $problems 0 4] {; }]"
  }
  verdict spare_table [expr {[llength $problems] == 0}] $detail
}

} message]} {
  puts "FAIL check did not finish: $message"
  exit 1
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
