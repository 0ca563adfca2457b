set view_script [info script]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# LIBRARIES

# Only this corner is loaded. With both, the fast view takes the slow corner's
# clock to output and hides hold misses at the chip.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}

# DESIGN AND PARASITICS

read_db $build_dir/6_final.odb
set spef $views_dir/${design}_$corner.spef
read_spef -corner $corner $spef

# CONSTRAINTS

# The chip adds its own input drivers, so the view is written without them.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The router's own settings for the model, kept in tools/
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}

# TIMING MODEL

write_timing_model -corner $corner -library_name ${view_name}_${mode}_$corner $views_dir/raw_${mode}_$corner.lib
stamp_view $views_dir/raw_${mode}_$corner.lib $views_dir/${view_name}_${mode}_$corner.lib "/*" \
  [list $build_dir/6_final.odb "constraints/$mode.sdc$view_period without input drivers" \
    "the $corner corner libraries alone" $spef]
