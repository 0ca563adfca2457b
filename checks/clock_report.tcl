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

# SINKS BY CLOCK

# Latency is the late rising arrival at each clock pin, derates included.
# SRAM clock pins are counted apart from the registers.
set report [open [file join $out_dir clock_$corner.txt] w]
puts $report "# $corner [file tail $layout] $parasitics"
foreach clock {core_clk event_clk} {
  set groups [dict create registers {} sram {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {$master eq $sram_master ? "sram" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$name has no arrival from $clock"
    }
    dict lappend groups $group $arrival
  }
  dict for {group arrivals} $groups {
    set count [llength $arrivals]
    if {$count == 0} {
      puts $report "$clock $group 0"
      continue
    }
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    puts $report [format "%s %s %d %.4f %.4f %.4f %.4f" $clock $group $count \
      [lindex $sorted 0] [expr {$total / $count}] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}
close $report

} message]} {
  puts "FAIL clock-report $corner did not finish: $message"
  exit 1
}
exit 0
