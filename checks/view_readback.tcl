set side $::env(READBACK_SIDE)
set figures_file $::env(READBACK_FIGURES)

# DESIGN

if {$side eq "view"} {
  read_lef $::env(READBACK_TECH_LEF)
  read_lef $::env(READBACK_LEF)
  read_liberty $::env(READBACK_LIB)

  # A top with every pin of the abstract on a port of its own name.
  set master [[ord::get_db] findMaster das_frontend]
  if {$master eq "NULL"} {
    error "view_readback: the LEF has no macro das_frontend"
  }
  set widths {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit + 1) : $bit + 1}]
      dict set widths $bus $width
      dict set directions $bus $direction
    } else {
      dict set widths $name 0
      dict set directions $name $direction
    }
  }
  set top_file [file rootname $figures_file]_top.v
  set top [open $top_file w]
  puts $top "module top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $top "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
  puts $top "  das_frontend u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design top
} else {
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design das_frontend
}

# The written SDC must read whole, as it stands, at either corner.
if {$side eq "sdc"} {
  read_sdc $::env(READBACK_SDC)
  set figures [open $figures_file w]
  puts $figures "all all sdc_read [llength [all_clocks]]"
  close $figures
  exit 0
}
if {$side eq "flat"} {
  read_spef $::env(READBACK_SPEF)
}

# CONSTRAINTS

# Budgets, clocks, loads, derates and case analysis come from the written
# SDC. The budgets count from the clock edge at the pin on both sides, because
# the reference register of the written SDC is not visible through a view.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
  set_output_delay set_load set_case_analysis set_timing_derate}
set sdc [open $::env(READBACK_SDC)]
set text [string map {"\\\n" " "} [read $sdc]]
close $sdc
set applied 0
foreach command [split $text "\n"] {
  if {![regexp {^(\w+)} $command -> name] || $name ni $kept} {
    continue
  }
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
  eval $command
  incr applied
}
if {$applied == 0} {
  error "view_readback: no constraint taken from $::env(READBACK_SDC)"
}

# BOUNDARY FIGURES

set groups {
  demod_inputs  input  core_clk  {demod_valid demod_last demod_config demod_data[*]}
  event_tready  input  event_clk {event_tready}
  scan_in_core  input  core_clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  scan_in_event input  event_clk {scan_in[15]}
  demod_ready   output core_clk  {demod_ready}
  event_outputs output event_clk {event_tvalid event_tlast event_tdata[*]}
  scan_out_core output core_clk  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  scan_out_event output event_clk {scan_out[15]}
}

proc worst {direction ports delay figure} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [find_timing_paths $option $ports -path_delay $delay]
  if {$path eq "" || [get_property $path slack] eq "INF"} {
    return none
  }
  if {$figure eq "slack"} {
    return [format %.4f [get_property $path slack]]
  }
  return [format %.4f [get_property [lindex [get_property $path points] end] arrival]]
}

set figures [open $figures_file w]
foreach {group direction clock patterns} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    puts $figures "$group $clock setup_slack [worst input $ports max slack]"
    puts $figures "$group $clock hold_slack [worst input $ports min slack]"
  } else {
    puts $figures "$group $clock late_clock_to_output [worst output $ports max arrival]"
    puts $figures "$group $clock early_clock_to_output [worst output $ports min arrival]"
  }
}
close $figures
