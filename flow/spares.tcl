# SPARE CELLS
#
# Groups of unused cells in the base layers, so that a later functional fix
# can be made on the metal layers alone. Sourced by the placement stage after
# global placement and before the scan chains are stitched; the specification's
# section "Spare cells" derives the pitch, the counts and the mix.
#
# A group is named after its place and holds the cells of $spare_mix with the
# tie cells that its inputs need. Every gate input is tied through a tie cell of
# its own group; the two flops take the clock of the branch among whose
# registers the group stands, D tied low and the reset tied inactive, and join
# that branch's scan chains when they are stitched. No spare output is loaded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_start [clock seconds]

# REGISTERS BY BRANCH

# Each register's clock domain and branch (its unit gate, or the ungated branch
# of its clock), and the net that a spare flop of that branch connects to.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [$net getName] ungated_[$net getName] $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set domain [lindex [clock_source $cell] 0]
      return [list $domain [$cell getName] [[$cell findITerm GCLK] getNet]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "spares: no clock source for [$inst getName]"
}

set registers {}
set branch_net [dict create]
set branch_domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![is_register $inst]} {
    continue
  }
  lassign [clock_source $inst] domain branch net
  lassign [inst_point $inst] x y
  set group [$inst getGroup]
  lappend registers [list $branch $domain $x $y [expr {$group eq "NULL" ? "" : [$group getName]}]]
  dict set branch_net $branch $net
  dict set branch_domain $branch $domain
}
set free_branches [lsearch -all -inline [dict keys $branch_net] ungated_*]
puts "spares: [llength $registers] registers on [dict size $branch_net] clock branches"

# The branch that most registers within spare_branch_radius of a point are on,
# from the given registers; free-running branches only where no gated one is
# near, since a spare flop on them toggles while the block idles.
proc branch_near {x y candidates} {
  set radius [expr {$::spare_branch_radius * $::dbu}]
  set counts [dict create]
  set nearest {}
  foreach reg $candidates {
    lassign $reg branch domain rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $branch $d]
    }
    if {$d <= $radius && $branch ni $::free_branches} {
      dict incr counts $branch
    }
  }
  if {[dict size $counts] == 0} {
    return [lindex $nearest 0]
  }
  set best ""
  dict for {branch count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $branch
    }
  }
  return $best
}

# k centres of the given registers by Manhattan k-means, each moved onto the
# register nearest to it, so that a group stands among the registers.
proc register_clusters {regs k} {
  set regs [lsort -real -index 2 $regs]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set reg [lindex $regs [expr {($i * 2 + 1) * [llength $regs] / (2 * $k)}]]
    lappend centres [lrange $reg 2 3]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $k {0 0 0}]
    foreach reg $regs {
      lassign $reg - - x y
      set best 0
      set nearest Inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $nearest} {
          set nearest $d
          set best $i
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n > 0} {
        lset centres $i [list [expr {$sx / double($n)}] [expr {$sy / double($n)}]]
      }
    }
  }
  set points {}
  foreach centre $centres {
    lassign $centre cx cy
    set nearest {}
    foreach reg $regs {
      lassign $reg - - x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $d < [lindex $nearest 2]} {
        set nearest [list $x $y $d]
      }
    }
    lappend points [lrange $nearest 0 1]
  }
  return $points
}

# GROUP PLACES

# Each entry: name, x, y (dbu), branch, and the channel group to join or "".
set places {}

# The centre region lies between the two macro columns, with their halos, or
# between the core's west edge and a single column on the east.
set west [expr {[[$block getCoreArea] xMin] - $halo_other * $dbu}]
set east Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
set west [expr {$west + $halo_other * $dbu}]
set east [expr {$east - $halo_other * $dbu}]
set south [[$block getCoreArea] yMin]
set north [[$block getCoreArea] yMax]
set columns [expr {int(ceil(($east - $west) / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil(($north - $south) / ($spare_pitch_y * $dbu)))}]
puts [format "spares: centre region %.1f to %.1f um by %.1f to %.1f um, grid of %d columns and %d rows (%.1f x %.1f um)" \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$south / double($dbu)}] [expr {$north / double($dbu)}] \
  $columns $rows [expr {($east - $west) / double($columns * $dbu)}] [expr {($north - $south) / double($rows * $dbu)}]]
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set x [expr {round($west + ($c + 0.5) * ($east - $west) / double($columns))}]
    set y [expr {round($south + ($r + 0.5) * ($north - $south) / double($rows))}]
    lappend places [list c${c}r${r} $x $y [branch_near $x $y $registers] ""]
  }
}

# Two groups in each macro channel, at a quarter and three quarters of its
# length, on the branch of the channel's own registers. They stand a third of
# the way up, clear of the rows under the pins and of the middle row, where
# the interface cells gather.
foreach group [$block getGroups] {
  if {![string match channel_* [$group getName]]} {
    continue
  }
  set pair [string range [$group getName] 8 end]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set channel_regs [lsearch -all -inline -exact -index 4 $registers [$group getName]]
  foreach quarter {1 3} tag {a b} {
    set x [expr {round([$box xMin] + $quarter * ([$box xMax] - [$box xMin]) / 4.0)}]
    set y [expr {[$box yMin] + [$box dy] / 3}]
    lappend places [list ch${pair}${tag} $x $y [branch_near $x $y $channel_regs] [$group getName]]
  }
}

# One group in the middle of the open (inner) half of each column gap.
set gap 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dy] < $channel_height * $dbu} {
    continue
  }
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set x [expr {[$box xMax] + [$box dx] / 2}]
  } else {
    set x [expr {[$box xMin] - [$box dx] / 2}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend places [list gap$gap $x $y [branch_near $x $y $registers] ""]
  incr gap
}

# Groups among the registers of the small branches, and two on every branch
# that the places above left with fewer.
foreach {branch count tag} $spare_branch_groups {
  set regs [lsearch -all -inline -exact -index 0 $registers $branch]
  set k 0
  foreach point [register_clusters $regs $count] {
    lappend places [list $tag$k {*}$point $branch ""]
    incr k
  }
}
foreach branch [lsort [dict keys $branch_net]] {
  set have [llength [lsearch -all -exact -index 3 $places $branch]]
  if {$have >= 2} {
    continue
  }
  set regs [lsearch -all -inline -exact -index 0 $registers $branch]
  set tag [string trim [regsub -all {[^a-z0-9]+} [string map {u_ "" _gate "" .u_cell ""} $branch] ""]]
  set k 0
  foreach point [register_clusters $regs [expr {2 - $have}]] {
    lappend places [list br$tag$k {*}$point $branch ""]
    incr k
  }
}

# Any register still beyond the reach, with the placer's margin, of every group
# of its domain gets a group of its own, on its branch, at its place.
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set added 0
foreach reg $registers {
  lassign $reg branch domain x y
  set covered 0
  foreach place $places {
    lassign $place - px py pbranch
    if {[dict get $branch_domain $pbranch] eq $domain && abs($px - $x) + abs($py - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    puts [format "spares: reach%d for a register of %s at (%.1f, %.1f) um" $added $branch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend places [list reach$added $x $y $branch [lindex $reg 4]]
    incr added
  }
}
puts "spares: [llength $places] groups, $added of them for the reach"

# SPARE INSTANCES

# Placement rows by their lower edge, for legal sites.
set row_bottom Inf
set row_step 0
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_step [$box dy]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set spare_boxes {}

# The first site at or right of x in the row at y that holds a cell of the
# given width, with the row's orientation.
proc spare_site {x y width} {
  if {[dict exists $::spare_rows $y]} {
    foreach segment [dict get $::spare_rows $y] {
      lassign $segment low high orient step
      set site [expr {$low + int(ceil(($x - $low) / double($step))) * $step}]
      if {$site >= $low && $site + $width <= $high} {
        return [list $site $orient]
      }
    }
  }
  error "spares: no site at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
}

# Sites for the cells in rows of the given width from a lower left corner,
# and the box that they take.
proc spare_rows_from {cells left bottom width} {
  set sites {}
  set x $left
  set y $bottom
  set right $left
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $left + $width} {
      set x $left
      incr y $::row_step
    }
    lassign [spare_site $x $y $cell_width] x orient
    lappend sites [list $x $y $orient]
    incr x $cell_width
    set right [expr {max($right, $x)}]
  }
  return [list $sites [list $left $bottom $right [expr {$y + $::row_step}]]]
}

proc spare_overlap {x1 y1 x2 y2} {
  foreach box $::spare_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return 1
    }
  }
  return 0
}

# A tie cell of a group and its net, driving the given pins.
proc spare_tie {group master pin tag pins} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$tag]
  set net [odb::dbNet_create $block spare_${group}_${tag}_net]
  [$tie findITerm $pin] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  return $net
}

# The cells of one group in rows around its place, to be legalized with the
# rest, and the tie cells that its tied inputs share within the fanout limit.
proc spare_group {name x y branch channel} {
  global block spare_mix spare_tie_fanout
  set db [ord::get_db]
  set cells {}
  foreach {master tag count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${tag}_$n]
    }
  }
  # Tied pins: every gate input low, the flops' D low and their reset high.
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect [dict get $::branch_net $branch]}
        SCE {$iterm connect [scan_port_net $block scan_en]}
        SCD {}
        RESET_B {lappend high $iterm}
        default {lappend low $iterm}
      }
    }
  }
  # The high tie cell fills the room beside the resets with the first gate
  # inputs; low tie cells take the rest, up to the fanout limit each.
  set room [expr {$spare_tie_fanout - [llength $high]}]
  lappend high {*}[lrange $low 0 [expr {$room - 1}]]
  set low [lrange $low $room end]
  set tie_cells {}
  set nets [list [spare_tie $name sg13g2_tiehi L_HI tiehi_0 $high]]
  for {set k 0} {$k * $spare_tie_fanout < [llength $low]} {incr k} {
    lappend nets [spare_tie $name sg13g2_tielo L_LO tielo_$k \
      [lrange $low [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]]]
  }
  foreach net $nets {
    $net setDoNotTouch 1
    lappend tie_cells [[$net getFirstOutput] getInst]
  }

  # Rows of cells on legal sites around the place, fixed at once so that
  # legalization moves the other cells around them. Left to the legalizer, a
  # group in a channel was scattered over 180 um.
  set all [concat $cells $tie_cells]
  set row_width [expr {round($::spare_row_width * $::dbu)}]
  set total 0
  foreach inst $all {
    incr total [[$inst getMaster] getWidth]
  }
  set row_count [expr {int(ceil($total / double($row_width)))}]
  set left [expr {$x - $row_width / 2}]
  set bottom [expr {$::row_bottom + round(($y - $row_count * $::row_step / 2.0 - $::row_bottom) / $::row_step) * $::row_step}]
  while 1 {
    lassign [spare_rows_from $all $left $bottom $row_width] sites box
    if {![spare_overlap {*}$box]} {
      break
    }
    incr bottom [expr {($row_count + 1) * $::row_step}]
  }
  lappend ::spare_boxes $box
  foreach inst $all site $sites {
    lassign $site sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    if {$channel ne ""} {
      [$block findGroup $channel] addInst $inst
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $all]
}

set count 0
set report [open $build_dir/spares.txt w]
puts $report "# group x_um y_um branch channel (placement's query, before legalization)"
foreach place $places {
  lassign $place name x y branch channel
  incr count [spare_group $name $x $y $branch $channel]
  puts $report [format "%s %.1f %.1f %s %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $branch \
    [expr {$channel eq "" ? "-" : $channel}]]
}
close $report
global_connect
puts "spares: $count cells in [llength $places] groups, [expr {[clock seconds] - $spare_start}] s"
