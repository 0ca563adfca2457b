set view_script [info script]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_common.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set source_db $build_dir/6_final.odb

# GDS

file copy -force $build_dir/6_final.gds $views_dir/$design.gds

# NETLISTS

# Fill cells carry no devices, so both netlists leave them out and keep the
# antenna diodes, which LVS sees.
write_verilog -remove_cells $fill_cells $views_dir/raw.v
stamp_view $views_dir/raw.v $views_dir/$design.v "//" $source_db
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/raw.v
stamp_view $views_dir/raw.v $views_dir/${design}_pg.v "//" $source_db

# PIN ORDER

proc micron {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc pin_edge {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    west [expr {abs($x - [$die xMin])}] east [expr {abs([$die xMax] - $x)}] \
    south [expr {abs($y - [$die yMin])}] north [expr {abs([$die yMax] - $y)}]]
  return [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
}

set rows {}
set supply_rows {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set size "[micron [$box getDX]] [micron [$box getDY]]"
      lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_rows [list $name $direction core $layer $x $y {*}$size]
        continue
      }
      set edge [pin_edge $box]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $name $direction $edge $layer $x $y {*}$size $along]
    }
  }
}

# Pins run south to north on the west and east edges and west to east on the
# south and north edges. The supply straps follow, west to east.
set ordered {}
foreach edge {west east south north} {
  set on_edge [lsearch -all -inline -index 2 -exact $rows $edge]
  foreach row [lsort -integer -index 8 [lsort -dictionary -index 0 $on_edge]] {
    lappend ordered [lrange $row 0 7]
  }
}
foreach row [lsort -integer -index 4 [lsort -integer -index 5 [lsort -dictionary -index 0 $supply_rows]]] {
  lappend ordered $row
}

set table [open $views_dir/raw.txt w]
puts $table [format "%-16s %-9s %-6s %-10s %10s %10s %8s %8s" \
  pin direction edge layer x_um y_um width_um height_um]
foreach row $ordered {
  lassign $row name direction edge layer x y width height
  puts $table [format "%-16s %-9s %-6s %-10s %10s %10s %8s %8s" \
    $name $direction $edge $layer [micron $x] [micron $y] $width $height]
}
close $table
stamp_view $views_dir/raw.txt $views_dir/${design}_pins.txt "#" $source_db

# ABSTRACT

# The writer blocks every layer in use over the whole die, pins included, so
# the obstructions are drawn again with each pin cleared by its layer's
# spacing, to keep the pins reachable for the chip's router.
write_abstract_lef -bloat_occupied_layers $views_dir/raw.lef

set tech [ord::get_db_tech]
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstruction_text "  OBS\n"
foreach layer_name $obstructed {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach {pin_layer box} $pin_boxes {
    if {$pin_layer ne $layer_name} {
      continue
    }
    lassign $box x_min y_min x_max y_max
    set keepout [odb::newSetFromRect [expr {$x_min - $spacing}] [expr {$y_min - $spacing}] \
      [expr {$x_max + $spacing}] [expr {$y_max + $spacing}]]
    set free [odb::subtractSet $free $keepout]
  }
  set rectangles {}
  foreach rect [odb::getRectangles $free] {
    lappend rectangles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  append obstruction_text "    LAYER $layer_name ;\n"
  foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rectangles]] {
    append obstruction_text "      RECT [join [lmap value $rect {micron $value}]] ;\n"
  }
}
append obstruction_text "  END\n"

set raw [open $views_dir/raw.lef]
set text [read $raw]
close $raw
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "views: no obstruction section in the abstract"
}
set text "[string range $text 0 $start]$obstruction_text[string range $text [expr {$end + 7}] end]"
set lef [open $views_dir/raw.lef w]
puts -nonewline $lef $text
close $lef
stamp_view $views_dir/raw.lef $views_dir/$design.lef "#" $source_db

# PARASITICS

# The kit's flow has one set of extraction rules, at nominal. The slow and
# fast corners take copies with every capacitance scaled by 1.12 and 0.88, as
# sign-off's corners do, and keep the nominal resistance.
proc scale_rules {from to scale} {
  set rules [open $from]
  set scaled [open $to w]
  set kind ""
  while {[gets $rules line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal"} {
      set kind [lindex $fields 2]
    }
    set numeric [expr {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]}]
    if {$numeric && $kind ne "RESOVER"} {
      lassign $fields distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] \
        [expr {$fringe * $scale}] $resistance]
    }
    puts $scaled $line
  }
  close $rules
  close $scaled
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set rules $views_dir/rules_$corner.rules
  scale_rules $platform/rcx_patterns.rules $rules $scale
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/${design}_$corner.spef
}

