set limit_pct 15.0

if {[catch {

source [file join [file dirname [info script]] layout_session.tcl]

# TYPICAL CORNER

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram_master}_typ_1p20V_25C.lib
read_mode_sdc func
set parasitics [annotate_parasitics {}]

# POWER BY RUN

# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells.
proc standard_cell_mw {saif scope} {
  read_saif -scope $scope $saif
  set groups [sta::design_power [sta::cmd_corner]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  if {![string is double -strict $total] || $total <= 0.0} {
    error "no power from $saif"
  }
  return [expr {1000.0 * ($total - $macro - $pad)}]
}

set scope $::env(SAIF_SCOPE)
set idle_mw [standard_cell_mw $::env(IDLE_SAIF) $scope]
set full_mw [standard_cell_mw $::env(FULL_SAIF) $scope]
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]

set verdict [expr {$ratio_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s idle-power %.2f%% of full load (limit %.0f%%): idle %.3f mW, sustained %.3f mW of standard cells, typical corner, %s, %s" \
  $verdict $ratio_pct $limit_pct $idle_mw $full_mw [file tail $layout] $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

} message]} {
  puts "FAIL idle-power did not finish: $message"
  exit 1
}
