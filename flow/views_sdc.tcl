set view_script [info script]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEW_MODE)

# LIBRARIES AND PARASITICS

# Both corners are loaded, so the reference pin of the port budgets is the
# register nearest the mean clock arrival at either corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $views_dir/raw_$mode.sdc

# The drivers are written with the slow library's name, which a session at the
# fast corner lacks, so the name is dropped and the cell is found in either.
set raw [open $views_dir/raw_$mode.sdc]
set text [read $raw]
close $raw
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
set raw [open $views_dir/raw_$mode.sdc w]
puts -nonewline $raw $text
close $raw
stamp_view $views_dir/raw_$mode.sdc $views_dir/${view_name}_$mode.sdc "#" \
  [list $build_dir/6_final.odb constraints/$mode.sdc$view_period \
    "$views_dir/${design}_slow.spef and ${design}_fast.spef"]
