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
set idle_mw [standard_cell_mw $::env(IDLE_SAIF) $scope]
set full_mw [standard_cell_mw $::env(FULL_SAIF) $scope]
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
set verdict [expr {$ratio_pct <= $limit_pct ? "PASS" : "FAIL"}]

# A corner with a ceiling also holds the sustained and idle power of the
# standard cells to it.
set ceiling ""
if {[info exists ::env(CEILING_MW)] && [llength $::env(CEILING_MW)] == 2} {
  lassign $::env(CEILING_MW) full_ceiling idle_ceiling
  set ceiling [format ", ceiling %.3f and %.3f mW" $full_ceiling $idle_ceiling]
  if {$full_mw > $full_ceiling || $idle_mw > $idle_ceiling} {
    set verdict FAIL
  }
} elseif {[info exists ::env(CEILING_MW)] && $::env(CEILING_MW) ne ""} {
  error "CEILING_MW must give the sustained and idle ceilings, not '$::env(CEILING_MW)'"
}

set result [open [file join $out_dir idle_power_$corner.txt] w]
puts $result "# [file tail $layout], $parasitics"
puts $result [format "%s %s %.3f %.3f %.2f %s" $corner $verdict $idle_mw $full_mw $ratio_pct $limit_pct]
close $result
puts [format "%s idle-power %s corner %.2f%% of full load (limit %s%%): idle %.3f mW, sustained %.3f mW of standard cells%s, %s, %s" \
  $verdict $corner $ratio_pct $limit_pct $idle_mw $full_mw $ceiling [file tail $layout] $parasitics]
puts [format "macros at the %s corner, not judged: idle %.3f mW, sustained %.3f mW" \
  $corner $macro_mw($::env(IDLE_SAIF)) $macro_mw($::env(FULL_SAIF))]

# POWER BY GROUP

# The clock network is the tree's buffers and the clock gates; the registers'
# own clock pins count with the registers.
set groups [open [file join $out_dir power_groups_$corner.txt] w]
puts $groups "# [file tail $layout], $parasitics, mW at the $corner corner"
foreach {run saif} [list sustained $::env(FULL_SAIF) idle $::env(IDLE_SAIF)] {
  set line $run
  dict for {group mw} $groups_mw($saif) {
    append line [format " %s %.3f" $group $mw]
  }
  puts $groups $line
  puts "power by group, $run: [string range $line [string length $run] end]"
}
close $groups
exit [expr {$verdict eq "PASS" ? 0 : 1}]

} message]} {
  puts "FAIL idle-power $corner did not finish: $message"
  exit 1
}
