proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN FLOP SWAP

# Each flop is rebuilt on its scan twin under the same name and location. SCD is
# looped back to the flop's own Q until the chains are stitched, which keeps the
# net local for the first global placement.
proc swap_scan_flops {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    [$scan findITerm SCD] connect [output_net $block $scan Q]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
  }
  puts "scan: [llength $flops] flops swapped to their scan twins"
}

# SCAN CHAIN STITCHING

proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      set ::scan_clock($inst) $clock
      set ::scan_cell($inst) $cell
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Go up the left half of a strip and down the right half, so that a chain
# starts and ends near the south edge.
proc order_strip {flops} {
  set by_x {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend by_x [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  return $order
}

# A flop whose D comes from another clock, from a port or from a constant is the
# first stage of a synchronizer (or of a reset synchronizer), and must not drive
# scan_out, because a metastable capture would then reach the tester.
proc synchronizer_first_stage {inst clock} {
  set d [$::scan_cell($inst) find_pin D]
  set starts [get_fanin -to $d -startpoints_only -only_cells]
  if {[llength $starts] == 0} {
    return 1
  }
  foreach start $starts {
    if {[get_full_name $start] eq ""} {
      return 1
    }
    # The timer gives the flop itself as the start of a constant D.
    set source [sta::sta_to_db_inst $start]
    if {$source eq $inst || ![info exists ::scan_clock($source)] || $::scan_clock($source) ne $clock} {
      return 1
    }
  }
  return 0
}

proc usable_chain_end {block inst clock} {
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL" && [llength [$q getBTerms]] > 0} {
    return 0
  }
  return [expr {![synchronizer_first_stage $inst $clock]}]
}

proc stitch_chain {block index flops clock} {
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    if {[usable_chain_end $block [lindex $flops $k] $clock]} {
      break
    }
  }
  if {$k != $last} {
    set end [lindex $flops $k]
    set flops [concat [lreplace $flops $k $k] [list $end]]
  }

  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    reconnect [$inst findITerm SCD] $previous
    set previous [output_net $block $inst Q]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_driver $old
  }
  $port connect $previous
  return [llength $flops]
}

# The RTL ties each scan_out low through a buffer. Once the port leaves that
# net, the buffer and then the shared tie cell drive nothing, and the old net
# would keep the port's name in a written netlist.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      return
    }
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# The clock gate above a flop, through any buffers, or the clock's name for a
# flop on no gate.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ungated
}

# Rows of flops, west to east in one and back in the next, so that each link
# is short.
proc order_snake {flops} {
  set row_height [expr {round($::scan_row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend rows [expr {$y / $row_height}] [list $inst $x]
  }
  set order {}
  set westward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set items [lsort -integer -index 1 [dict get $rows $row]]
    if {$westward} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend order [lindex $item 0]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

# Core flops are ordered branch by branch, and within a branch the flops in a
# macro channel come together, so that almost every link joins two flops of one
# clock branch. The order is then cut into chains balanced to one flop.
proc stitch_scan_chains {core_chains event_chain} {
  set block [ord::get_db_block]

  set core [scan_flops_of_clock core_clk]
  set event [scan_flops_of_clock event_clk]
  set groups {}
  foreach inst $core {
    set group [$inst getGroup]
    set channel [expr {$group ne "NULL" && [string match channel_* [$group getName]] ? [$group getName] : ""}]
    dict lappend groups [list [clock_branch $inst] $channel] $inst
  }
  set sorted {}
  foreach key [lsort [dict keys $groups]] {
    lappend sorted {*}[order_snake [dict get $groups $key]]
  }
  set count [llength $sorted]
  set lengths {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $count / $core_chains}]
    set next [expr {($i + 1) * $count / $core_chains}]
    lappend lengths [stitch_chain $block $i [lrange $sorted $first [expr {$next - 1}]] core_clk]
  }
  puts "scan: [dict size $groups] branch groups of core flops"

  lappend lengths [stitch_chain $block $event_chain [order_strip $event] event_clk]
  puts "scan: chain lengths $lengths"
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && ![info exists ::scan_clock($inst)]} {
      incr loose
    }
  }
  if {$loose > 0} {
    error "scan: $loose scan flops are clocked by neither core_clk nor event_clk"
  }
}
