set ::clock_tree_built 1
set input 5_route
source [file join [file dirname [info script]] setup.tcl]
set start_time [clock seconds]

set block [ord::get_db_block]

# SUPPLIES

global_connect

# CHECKS

check_placement -verbose

drt::check_drc -output_file $build_dir/6_final_drc.rpt
set drc [open $build_dir/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]

# A signal net with a driver and a load but no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set fill [lsort -unique [concat $fill_cells $antenna_diode]]
set summary [list \
  "final: $violations router violations" \
  "final: $antennas antenna violations" \
  "final: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"]
foreach line $summary {
  puts $line
}
report_design_area

# OUTPUTS

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [lsearch -all -inline -not $fill $antenna_diode] $build_dir/6_final.v

# TIMING

# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach clock {core_clk event_clk} {
  foreach corner {slow fast} {
    set setup [get_property [find_timing_paths -path_group $clock -path_delay max -corner $corner] slack]
    set hold [get_property [find_timing_paths -path_group $clock -path_delay min -corner $corner] slack]
    set line [format "final: %s %s corner, worst setup %.3f ns, worst hold %.3f ns (extracted)" \
      $clock $corner $setup $hold]
    puts $line
    lappend summary $line
  }
}
set report [open $build_dir/6_final.rpt w]
puts $report [join $summary \n]
close $report

# PICTURE

set ::env(STAGE) 6_final
set ::env(BUILD_DIR) $build_dir
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr

# GDS

exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds \
  -rd platform=$platform -rd sram=$sram_master >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
  error "final: the layout has [join [lrange $summary 0 2] {, }]"
}
puts "final: [expr {[clock seconds] - $start_time}] s"
