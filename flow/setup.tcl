source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND CORNERS

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN

if {$input eq "1_synth"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $netlist
  link_design $design
} else {
  read_db $build_dir/$input.odb
}

# CONSTRAINTS

# The floorplan times nothing, and its scan swap rebuilds every flop, which
# would drop the exceptions that name them.
if {$input ne "1_synth"} {
  read_sdc $sdc_file
}
set_dont_use $dont_use

# PARASITICS

source $platform/setRC.tcl
