source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

save_image -width 1600 \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} \
  $build_dir/$stage.png
