set corner $::env(CORNER)
set limit_pct $::env(LIMIT_PCT)
set out_dir $::env(OUT_DIR)

if {[catch {

source [file join [file dirname [info script]] layout_session.tcl]

# ONE CORNER

# Each corner runs in a session of its own, so that no power is taken from
# the other corner's Liberty.
set libs(typical) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${sram_master}_typ_1p20V_25C.lib]
if {![info exists libs($corner)]} {
  error "no libraries for corner $corner"
}
define_corners $corner
foreach lib $libs($corner) {
  if {![file exists $lib]} {
    error "no library at $lib"
  }
  read_liberty -corner $corner $lib
}
read_mode_sdc func
set parasitics [annotate_parasitics [list $corner]]

# POWER BY RUN

# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells.
proc standard_cell_mw {saif scope} {
  read_saif -scope $scope $saif
  set groups [sta::design_power [sta::find_corner $::corner]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  if {![string is double -strict $total] || $total <= 0.0} {
    error "no power from $saif"
  }
  set ::macro_mw($saif) [expr {1000.0 * $macro}]
  foreach {group index} {clock 15 registers 7 combinational 11 macros 19} {
    dict set ::groups_mw($saif) $group [expr {1000.0 * [lindex $groups $index]}]
  }
  return [expr {1000.0 * ($total - $macro - $pad)}]
}

set scope $::env(SAIF_SCOPE)
set full_run [expr {[info exists ::env(FULL_RUN)] ? $::env(FULL_RUN) : "sustained"}]
set period [expr {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne "" ? $::env(CORE_PERIOD_NS) : 8.0}]
set idle_mw [standard_cell_mw $::env(IDLE_SAIF) $scope]
set full_mw [standard_cell_mw $::env(FULL_SAIF) $scope]
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
set verdict [expr {$ratio_pct <= $limit_pct ? "PASS" : "FAIL"}]

# A corner with a ceiling also holds the full-load power of the standard
# cells to it, and the idle power where a second figure is given.
set ceiling ""
set ceilings [expr {[info exists ::env(CEILING_MW)] ? $::env(CEILING_MW) : ""}]
foreach value $ceilings {
  if {![string is double -strict $value]} {
    error "CEILING_MW must give the full-load ceiling and optionally the idle one, not '$ceilings'"
  }
}
switch [llength $ceilings] {
  0 {}
  1 {
    set ceiling [format ", ceiling %.3f mW" $ceilings]
    if {$full_mw > $ceilings} {
      set verdict FAIL
    }
  }
  2 {
    lassign $ceilings full_ceiling idle_ceiling
    set ceiling [format ", ceiling %.3f and %.3f mW" $full_ceiling $idle_ceiling]
    if {$full_mw > $full_ceiling || $idle_mw > $idle_ceiling} {
      set verdict FAIL
    }
  }
  default {
    error "CEILING_MW must give the full-load ceiling and optionally the idle one, not '$ceilings'"
  }
}

# FREE-RUNNING BRANCHES

# Cells reached from a clock port without passing a unit clock gate: the
# roots, the ungated trunks, pads and leaves, the clock gates themselves and
# the registers on those trees. Clock nets outside the gated trees take their
# activity from the SDC's clock, not from the simulation, so their power
# follows CORE_PERIOD_NS on core_clk. event_clk keeps its 10 ns in both grades.
proc free_running_cells {port} {
  set cells [dict create buffers {} gates {} registers {} other {}]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    dict set ::free_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict lappend cells other $inst
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        dict lappend cells gates $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        dict lappend cells buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        dict lappend cells registers $inst
      } else {
        dict lappend cells other $inst
      }
    }
  }
  if {[llength [dict get $cells buffers]] == 0 || [llength [dict get $cells registers]] == 0} {
    error "no free-running clock buffers or registers found from $port"
  }
  return $cells
}

proc dynamic_mw {insts} {
  set corner [sta::find_corner $::corner]
  set sum 0.0
  foreach inst $insts {
    lassign [sta::instance_power [sta::db_to_sta_inst $inst] $corner] internal switching
    set sum [expr {$sum + $internal + $switching}]
  }
  return [expr {1000.0 * $sum}]
}

# A gate or register counts with its clock pin alone. Its other pins are held
# still, keeping their duty, and the SAIF is read again for the next run.
# Every duty is read before the first pin is set, because each change makes
# the next read propagate the whole design's activity again.
proc clock_pin_mw {insts} {
  set duties {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $::free_nets $net] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set duty [lindex [get_property $pin activity] 1]
      lappend duties $pin [expr {[string is double -strict $duty] ? $duty : 0.5}]
    }
  }
  foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  return [dynamic_mw $insts]
}

set clocks {core_clk event_clk}
set free_nets [dict create]
foreach clock $clocks {
  set free_cells($clock) [free_running_cells $clock]
}
foreach run [list $full_run idle] saif [list $::env(FULL_SAIF) $::env(IDLE_SAIF)] {
  read_saif -scope $scope $saif
  foreach clock $clocks {
    dict set free_mw $run $clock buffers [dynamic_mw [dict get $free_cells($clock) buffers]]
    set whole_mw($clock) [dynamic_mw [dict get $free_cells($clock) registers]]
  }
  foreach clock $clocks {
    dict set free_mw $run $clock gates [clock_pin_mw [dict get $free_cells($clock) gates]]
    dict set free_mw $run $clock registers [clock_pin_mw [dict get $free_cells($clock) registers]]
    dict set free_mw $run $clock registers_data \
      [expr {$whole_mw($clock) - [dict get $free_mw $run $clock registers]}]
  }
}

# RESULTS

set result [open [file join $out_dir idle_power_$corner.txt] w]
puts $result "# [file tail $layout], $parasitics"
puts $result [format "%s %s %.3f %.3f %.2f %s" $corner $verdict $idle_mw $full_mw $ratio_pct $limit_pct]
close $result
puts [format "%s idle-power %s corner %.2f%% of full load (limit %s%%): idle %.3f mW, %s %.3f mW of standard cells%s, core_clk %s ns, %s, %s" \
  $verdict $corner $ratio_pct $limit_pct $idle_mw $full_run $full_mw $ceiling $period [file tail $layout] $parasitics]
puts [format "macros at the %s corner, not judged: idle %.3f mW, %s %.3f mW" \
  $corner $macro_mw($::env(IDLE_SAIF)) $full_run $macro_mw($::env(FULL_SAIF))]

# POWER BY GROUP

# The clock network is the tree's buffers and the clock gates; the registers'
# own clock pins count with the registers.
set groups [open [file join $out_dir power_groups_$corner.txt] w]
puts $groups "# [file tail $layout], $parasitics, mW at the $corner corner, core_clk $period ns"
foreach {run saif} [list $full_run $::env(FULL_SAIF) idle $::env(IDLE_SAIF)] {
  set line $run
  dict for {group mw} $groups_mw($saif) {
    append line [format " %s %.3f" $group $mw]
  }
  puts $groups $line
  puts "power by group, $run: [string range $line [string length $run] end]"
}
close $groups

# FREE-RUNNING POWER

# Free-running power is internal and switching power, without leakage: the
# buffers whole, with the nets they drive, and the gates' and registers' clock
# pins. The registers' other pins are listed apart and not counted.
set free [open [file join $out_dir free_running_$corner.txt] w]
puts $free "# [file tail $layout], $parasitics, mW at the $corner corner, core_clk $period ns"
foreach clock $clocks {
  puts $free [format "# %s: %d buffers, %d clock gates, %d registers, %d other loads" $clock \
    {*}[lmap group {buffers gates registers other} {llength [dict get $free_cells($clock) $group]}]]
}
puts $free "# run clock buffers gates registers free_running standard_cells share_pct registers_data"
foreach run [list $full_run idle] total_mw [list $full_mw $idle_mw] {
  set sums {0.0 0.0 0.0 0.0 0.0}
  foreach clock [concat $clocks both] {
    if {$clock eq "both"} {
      set values $sums
    } else {
      set values [lmap group {buffers gates registers} {dict get $free_mw $run $clock $group}]
      lappend values [tcl::mathop::+ {*}$values] [dict get $free_mw $run $clock registers_data]
      set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    lassign $values buffers gates registers free_running registers_data
    puts $free [format "%s %s %.3f %.3f %.3f %.3f %.3f %.2f %.3f" $run $clock $buffers $gates $registers \
      $free_running $total_mw [expr {100.0 * $free_running / $total_mw}] $registers_data]
  }
  puts [format "free-running, %s: %.3f mW, %.2f%% of %.3f mW, of which core_clk %.3f mW" \
    $run $free_running [expr {100.0 * $free_running / $total_mw}] $total_mw \
    [tcl::mathop::+ {*}[lmap group {buffers gates registers} {dict get $free_mw $run core_clk $group}]]]
}
close $free
exit [expr {$verdict eq "PASS" ? 0 : 1}]

} message]} {
  puts "FAIL idle-power $corner did not finish: $message"
  exit 1
}
