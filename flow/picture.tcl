source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/$stage.png"}]
save_image -width $width \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} \
  $picture
