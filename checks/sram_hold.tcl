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

# HOLD BY PIN GROUP

# Worst hold slack into the macros' inputs, one line for each pin group.
set macros [get_cells -filter "ref_name == $sram_master"]
set report [open [file join $out_dir sram_hold_$corner.txt] w]
puts $report "# $corner [file tail $layout] $parasitics"
foreach group {A_DIN A_ADDR A_MEN A_WEN A_REN A_BM} {
  set pins [get_pins -of_objects $macros -filter "name =~ ${group}*"]
  if {[llength $pins] == 0} {
    error "no $group pins on the macros"
  }
  set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%s %d untimed" $group [llength $pins]]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s %d %.4f %s" $group [llength $pins] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report

} message]} {
  puts "FAIL sram-hold $corner did not finish: $message"
  exit 1
}
exit 0
