# Synthesis names the tie cells of a macro's pins after the macro, so only a
# block counts.
proc pair_of_macro {inst} {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return {}
  }
  set name [$inst getName]
  if {[regexp {u_band\\?\[(\d+)\\?\][./]u_filter[./]u_sram_(even|odd)} $name -> band bank]} {
    return [list band$band $bank]
  }
  if {[regexp {u_broadband[./]u_sram_(even|odd)} $name -> bank]} {
    return [list broadband $bank]
  }
  return {}
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

proc narrow_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32}]
}

# SRAM INTERFACE CELLS

# The logic between a macro's pins and the nearest registers belongs in its
# channel: read select and capture flops on the output side, address and write
# data registers with their gates on the input side, and tie cells. A cell that
# also serves another pair (a tie cell that serves two pairs, say) is left to the placer.
proc pin_cone {iterm depth} {
  set cells {}
  set nets [list [$iterm getNet]]
  set output [$iterm isOutputSignal]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {![narrow_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [$other isClocked]} {
          continue
        }
        if {($output && ![$other isInputSignal]) || (!$output && ![$other isOutputSignal])} {
          continue
        }
        dict set cells $inst 1
        if {[is_register $inst]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ne "SIGNAL" || [$pin isClocked]} {
            continue
          }
          if {($output && [$pin isOutputSignal]) || (!$output && [$pin isInputSignal])} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

proc interface_cells {} {
  set block [ord::get_db_block]
  set owners {}
  foreach macro [$block getInsts] {
    set key [pair_of_macro $macro]
    if {[llength $key] == 0} {
      continue
    }
    set pair [lindex $key 0]
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set depth [expr {[$iterm isOutputSignal] ? 4 : 3}]
      foreach cell [pin_cone $iterm $depth] {
        dict lappend owners $cell $pair
      }
    }
  }
  set cells {}
  dict for {cell pairs} $owners {
    set pairs [lsort -unique $pairs]
    if {[llength $pairs] == 1} {
      dict lappend cells [lindex $pairs 0] $cell
    }
  }
  return $cells
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# The channel at one end of a run of free repeaters, or empty where the run ends
# outside a channel, forks, or meets cells of several channels.
proc channel_at_end {inst direction} {
  for {set step 0} {$step < 64} {incr step} {
    if {$direction eq "back"} {
      set net [[$inst findITerm A] getNet]
      set ends {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ends [$iterm getInst]
          }
        }
      }
    } else {
      set net [[$inst getFirstOutput] getNet]
      set ends {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend ends [$iterm getInst]
          }
        }
      }
    }
    if {[llength $ends] == 1 && [[lindex $ends 0] getGroup] eq "NULL" && [is_repeater [lindex $ends 0]]} {
      set inst [lindex $ends 0]
      continue
    }
    set channels {}
    foreach end $ends {
      set key [pair_of_macro $end]
      if {[llength $key] > 0} {
        dict set channels channel_[lindex $key 0] 1
      } elseif {[$end getGroup] ne "NULL" && [string match channel_* [[$end getGroup] getName]]} {
        dict set channels [[$end getGroup] getName] 1
      } else {
        return ""
      }
    }
    return [expr {[dict size $channels] == 1 ? [lindex [dict keys $channels] 0] : ""}]
  }
  return ""
}

# Each repair makes a tie cell for every macro pin that is tied to a constant
# (about 400 a pair) and leaves it where it finds room. On the portrait layout
# most of them stood at a channel's opening, and their nets filled the
# channel's tracks along its whole length, so that other nets went round the
# macros. With channel_tie_cells set, a tie cell that drives macro pins alone
# moves under the first of them, in the channel.
proc place_tie_cells {} {
  if {!$::channel_tie_cells} {
    return 0
  }
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set keys [lsort -unique [lmap pin $pins {lindex [pair_of_macro [$pin getInst]] 0}]]
    if {[llength $keys] != 1 || [lindex $keys 0] eq ""} {
      continue
    }
    set group [$block findGroup channel_[lindex $keys 0]]
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    set box [[lindex $pins 0] getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {min(max([$box yMin], [$channel yMin]), [$channel yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    incr moved
  }
  return $moved
}

# Cells added since the floorplan (repair buffers, tie cells, hold cells) join
# their channel too, or legalization would push them out along it. So does a run
# of repeaters that leaves a channel and comes back to it.
proc fill_channels {} {
  set block [ord::get_db_block]
  set added [place_tie_cells]
  dict for {pair cells} [interface_cells] {
    set group [$block findGroup channel_$pair]
    foreach cell $cells {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr added
      }
    }
  }
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [is_repeater $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend repeaters $inst
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set joined 0
    foreach inst $repeaters {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set back [channel_at_end $inst back]
      if {$back ne "" && $back eq [channel_at_end $inst forward]} {
        [$block findGroup $back] addInst $inst
        incr joined
      }
    }
    incr added $joined
    if {$joined == 0} {
      break
    }
  }

  return $added
}

# Repair can rewire a channel cell so that it serves the pair no more. Such a
# cell leaves the group, and legalization then moves it out of the channel.
# After the clock tree, a cell stays while any signal or clock net joins it to
# the pair, wide ones included, so that tie and tree buffers of channel flops
# keep their places and only strangers leave.
proc prune_channels {{any_net 0}} {
  set block [ord::get_db_block]
  set removed 0
  foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} {
      continue
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$group getInsts] {
        set serves 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$any_net ? ($net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}) : ![narrow_net $net]} {
            continue
          }
          foreach other [[$iterm getNet] getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && ([$neighbour getGroup] eq $group
                || "channel_[lindex [pair_of_macro $neighbour] 0]" eq [$group getName])} {
              set serves 1
              break
            }
          }
          if {$serves} {
            break
          }
        }
        if {!$serves} {
          $group removeInst $inst
          incr removed
          set changed 1
        }
      }
    }
  }
  return $removed
}

# The placer pulls channel cells to the channel's opening. Each one is put back
# under the pins that it serves: beside the macro whose pins it alone touches,
# or mid-channel where it touches both or none. A cell without macro pins takes
# the mean x of the channel cells around it, once those have moved.
proc align_channel_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set bottom [$box yMin]
    set top [$box yMax]
    set middle [expr {($bottom + $top) / 2}]
    set placed {}
    set waiting {}
    foreach inst [$group getInsts] {
      # Spare cells keep the places that the spare script gave them.
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set xs {}
      set sides {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
            set pin [$other getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
            dict set sides [expr {[$pin yMin] >= $middle ? "top" : "bottom"}] 1
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $inst
        continue
      }
      set master [$inst getMaster]
      switch [join [lsort [dict keys $sides]]] {
        top {set y [expr {$top - [$master getHeight]}]}
        bottom {set y $bottom}
        default {set y $middle}
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      dict set placed $inst 1
      incr moved
    }
    for {set pass 0} {$pass < 6 && [llength $waiting] > 0} {incr pass} {
      set still {}
      foreach inst $waiting {
        set xs {}
        foreach iterm [$inst getITerms] {
          if {![narrow_net [$iterm getNet]]} {
            continue
          }
          foreach other [[$iterm getNet] getITerms] {
            if {[dict exists $placed [$other getInst]]} {
              lappend xs [lindex [[$other getInst] getLocation] 0]
            }
          }
        }
        if {[llength $xs] == 0} {
          lappend still $inst
          continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        $inst setLocation $x $middle
        dict set found $inst 1
        incr moved
      }
      foreach inst [dict keys [expr {[info exists found] ? $found : {}}]] {
        dict set placed $inst 1
      }
      unset -nocomplain found
      set waiting $still
    }
  }
  return $moved
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The channel group of the pair whose macro pins the cell drives, or NULL.
proc channel_of_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set key [pair_of_macro [$other getInst]]
      if {[llength $key] > 0} {
        return [[ord::get_db_block] findGroup channel_[lindex $key 0]]
      }
    }
  }
  return NULL
}

# New cells that stand inside a region join its group, or legalization would
# push them out of it, up to hundreds of microns away from their loads. A cell
# that drives a macro pin (a tie cell's buffer, a hold cell) or that repair put
# on a macro joins the channel of the macro's pair. Cells elsewhere stay
# outside: drawing every repair buffer of a macro's pin cones into its channel
# moved some by a millimetre.
proc join_regions {} {
  set block [ord::get_db_block]
  place_tie_cells
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  # A macro counts with its halo, in which a cell at the pin edge ends up.
  set halo [expr {round(($::halo_pins + 1.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set key [pair_of_macro $inst]
    if {[llength $key] > 0} {
      set box [$inst getBBox]
      set group [$block findGroup channel_[lindex $key 0]]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set channel [channel_of_driver $inst]
    if {$channel ne "NULL"} {
      $channel addInst $inst
      incr joined
      continue
    }
    lassign [inst_point $inst] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# A clock branch is named after its unit gate in plain characters, since the
# names of new cells and nets must not read as hierarchy or bus bits in a
# netlist or a parasitics file (u_band[2].u_filter_gate becomes band_2_filter).
proc clock_branch_name {gate} {
  set name [string map {\\ "" .u_cell "" _gate "" u_ ""} [$gate getName]]
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}
