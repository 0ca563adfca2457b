source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(LAYOUT)
if {![file exists $layout]} {
  error "no layout at $layout"
}

# The stage number in the file name tells whether the clock tree is built and
# whether the wires are routed.
if {![regexp {^([0-9])_} [file tail $layout] -> stage]} {
  error "cannot tell the stage of $layout from its name"
}
set clock_tree_built [expr {$stage >= 4}]
set routed [expr {$stage >= 5}]

# LAYOUT

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
}

# CONSTRAINTS

proc read_mode_sdc {mode} {
  set ::sdc_mode $mode
  read_sdc constraints/$mode.sdc
}

# PARASITICS

# One extraction at the rules' nominal corner serves every corner loaded.
proc annotate_parasitics {corners} {
  if {$::routed} {
    set spef [file join $::env(OUT_DIR) extracted.spef]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners] == 0} {
      read_spef $spef
    }
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    return "extracted parasitics"
  }
  source $::platform/setRC.tcl
  estimate_parasitics -placement
  return "parasitics estimated at placement"
}
