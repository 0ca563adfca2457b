set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

if {[catch {

source [file join [file dirname [info script]] layout_session.tcl]

# ONE CORNER

define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_mode_sdc func
set_propagated_clock [all_clocks]
set parasitics [annotate_parasitics [list $corner]]

# BRANCHES

# A sink belongs to the clock gate that its tree hangs from, else to the
# ungated branch. Macro branches are named by their pair, from the gate copy
# (sram_clock_<pair>_gate) that the clock tree stage put at the root.
proc gate_above {net} {
  global gate_of_net
  set start $net
  set seen {}
  while {![info exists gate_of_net($net)]} {
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set gate_of_net($net) ""
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set gate_of_net($net) $inst
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) on the clock of [$start getName] is neither a buffer nor a clock gate"
    }
    set net [$input getNet]
  }
  foreach visited $seen {
    set gate_of_net($visited) $gate_of_net($net)
  }
  return $gate_of_net($net)
}

proc branch_name {gate} {
  if {$gate eq ""} {
    return ungated
  }
  set name [string map {\\ ""} [$gate getName]]
  if {[regexp {^sram_clock_(.+)_gate$} $name -> pair]} {
    return $pair
  }
  return [string map {.u_cell ""} $name]
}

# The unit gate that a macro branch copies shares its enable net.
proc unit_of_copy {copy} {
  set enable [[$copy findITerm GATE] getNet]
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $copy && [[$iterm getMTerm] getName] eq "GATE" && ![string match sram_clock_* [$inst getName]]} {
      return [branch_name $inst]
    }
  }
  return ungated
}

# LATENCY BY BRANCH

# Latency is the late rising arrival at each clock pin, derates included.
proc spread {arrivals} {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [format "%d %.4f %.4f %.4f %.4f" [llength $arrivals] [lindex $sorted 0] $mean \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# MACRO CLOCK PIN LIMIT

# The macro's Liberty gives its clock pin a max_transition, which is also
# the end of its timing tables' slew axis.
set macro_liberty [lsearch -inline $libs($corner) *$sram_master*]
set liberty [open $macro_liberty]
set text [read $liberty]
close $liberty
if {![regexp -indices {pin\s*\(\s*A_CLK\s*\)} $text clock_pin_at]
    || ![regexp -start [lindex $clock_pin_at 1] {max_transition\s*:\s*"?([0-9.]+)} $text -> macro_clock_limit]} {
  error "no max_transition on A_CLK in $macro_liberty"
}
unset text

set period [get_property [get_clocks core_clk] period]
set report [open [file join $out_dir clock_$corner.txt] w]
puts $report "# $corner [file tail $layout], $parasitics"
foreach clock {core_clk event_clk} {
  set groups [dict create registers {} sram {}]
  set branches [dict create]
  set units [dict create]
  set macros [dict create]
  array unset register_pin
  array unset macro_clock_pins
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$name has no arrival from $clock"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set group [expr {[[[$iterm getInst] getMaster] getName] eq $sram_master ? "sram" : "registers"}]
    set gate [gate_above [$iterm getNet]]
    set branch [branch_name $gate]
    if {$group eq "sram" && $clock_tree_built} {
      if {$gate eq "" || ![string match sram_clock_* [$gate getName]]} {
        error "$name is not on an early macro branch"
      }
      dict set units $branch [unit_of_copy $gate]
    }
    if {$group eq "sram"} {
      dict lappend macros $branch [$iterm getInst]
      lappend macro_clock_pins($branch) $pin
    }
    if {$group eq "registers"} {
      set register_pin($name) 1
    }
    dict lappend groups $group $arrival
    dict lappend branches "$group $branch" $arrival
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      puts $report "$clock $group all 0"
    } else {
      puts $report "$clock $group all [spread $arrivals]"
    }
  }
  foreach key [lsort [dict keys $branches]] {
    puts $report "$clock $key [spread [dict get $branches $key]]"
  }
  dict for {pair unit} $units {
    puts $report "$clock unit $pair $unit"
  }

  # CAPTURE FLOPS

  # The registers that a pair's read data reaches first, found by tracing
  # the timing paths from its A_DOUT pins. Endpoints other than registers on
  # this clock, such as another macro's inputs, are left out.
  dict for {pair insts} $macros {
    set outputs {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend outputs [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set arrivals {}
    set read_time 0.0
    set macro_clock [tcl::mathfunc::max {*}[lmap pin $macro_clock_pins($pair) {get_property $pin arrival_max_rise}]]
    if {[llength $outputs] > 0} {
      set paths [find_timing_paths -from $outputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} {
          continue
        }
        set clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1 || ![info exists register_pin([get_full_name $clock_pin])]} {
          continue
        }
        lappend arrivals [get_property $clock_pin arrival_max_rise]

        # The read's time from the macro clock to the capture flop, setup and
        # uncertainty included. The required time less the period and the
        # capture clock's early arrival leaves the setup and uncertainty.
        set margin [expr {$period + [get_property $clock_pin arrival_min_rise] - [get_property $path required]}]
        set read_time [expr {max($read_time, [get_property $path arrival] - $macro_clock + $margin)}]
      }
    }
    if {[llength $arrivals] == 0} {
      puts $report "$clock capture $pair 0"
    } else {
      puts $report "$clock capture $pair [spread $arrivals]"
      puts $report [format "%s read %s %.4f" $clock $pair $read_time]
    }

    # Worst rising slew at the pair's clock pins against the macro's own limit.
    set slew [tcl::mathfunc::max {*}[lmap pin $macro_clock_pins($pair) {get_property $pin slew_max_rise}]]
    puts $report [format "%s slew %s %.4f %.4f" $clock $pair $slew $macro_clock_limit]
  }
}

# HOLD CELLS

# Hold repair names its buffers hold<n>, and the clock tree stage names the
# delay cells and pin buffers under the macro inputs sram_hold*. Any other
# delay cell is a buffer that repair resized, or a spare cell, which is counted
# apart so that the hold-cell limit keeps its meaning.
set hold_cells [dict create repair {0 0.0} sram_inputs {0 0.0} resized {0 0.0}]
set spare_delay_cells {0 0.0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {[string match sg13g2_dlygate* [$master getName]]} {
      lassign $spare_delay_cells count area
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      set spare_delay_cells [list [incr count] $area]
    }
    continue
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind repair
  } elseif {[string match sram_hold* $name]} {
    set kind sram_inputs
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set kind resized
  } else {
    continue
  }
  lassign [dict get $hold_cells $kind] count area
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set hold_cells $kind [list [incr count] $area]
}
dict for {kind figures} $hold_cells {
  puts $report [format "hold %s %d %.1f" $kind {*}$figures]
}
puts $report [format "spare delay %d %.1f" {*}$spare_delay_cells]
close $report

} message]} {
  puts "FAIL clock-report $corner did not finish: $message"
  exit 1
}
exit 0
