set input 1_synth
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] channels.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu / 5.0) * 5}]   ;# on the 5 nm manufacturing grid
}

# MACROS BY NAME

# Pairs are keyed band0, band1, ... and broadband, each with an even and an odd macro.
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set key [pair_of_macro $inst]
  if {[llength $key] == 0} {
    error "macro [$inst getName] is not a band or broadband macro"
  }
  lassign $key pair bank
  dict set pairs $pair $bank $inst
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $macro_width * $macro_height}]
}
set bands [llength [lsearch -all [dict keys $pairs] band*]]
dict for {pair banks} $pairs {
  if {![dict exists $banks even] || ![dict exists $banks odd]} {
    error "macro pair $pair is incomplete"
  }
}
puts "floorplan: $bands band pairs and the broadband pair, [format %.0f $macro_area] um2 of macros"

# OUTLINE

# Solve (a*H - 2m)(H - 2m) = A for the die height H, with the core area A from the
# utilization and a margin m between core and die.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_x [expr {round($core_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set a $die_aspect
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $track_pitch_x)}]
set core_width [expr {$sites * $track_pitch_x}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO SANDWICHES

set sandwich [expr {2 * $macro_height + $channel_height}]

proc place_pair {pair x bottom} {
  global pairs macro_height channel_height
  set odd [dict get $pairs $pair odd]
  set even [dict get $pairs $pair even]
  $odd setOrient MX
  $odd setLocation [um $x] [um $bottom]
  $odd setPlacementStatus FIRM
  $even setOrient R0
  $even setLocation [um $x] [um [expr {$bottom + $macro_height + $channel_height}]]
  $even setPlacementStatus FIRM
}

if {[llength $macro_column] > 0} {
  # One column along the east edge in the configured order from the north,
  # the last sandwich flush with the core's south edge, the first near its
  # north edge, and the rest of the height shared out between them. Each
  # sandwich's foot is snapped down to the row grid, as the landscape's south
  # sandwiches are: a row that began 2.03 um above a macro's pin edge turned
  # its N-well to the macro's, 1.41 um away, where the kit's wells deck asks
  # for 1.8 um between wells of different nets (NW.b1).
  if {[lsort [dict keys $pairs]] ne [lsort $macro_column]} {
    error "the macro column [join $macro_column {, }] does not name the pairs [join [dict keys $pairs] {, }]"
  }
  set count [llength $macro_column]
  set spare_height [expr {$core_height - $count * $sandwich}]
  if {$spare_height < 2 * $halo_other * ($count - 1)} {
    error [format "%d sandwiches of %.2f um do not fit a core %.2f um tall" $count $sandwich $core_height]
  }
  set gap [expr {$spare_height / ($count - 1)}]
  set column_x [expr {$core_ux - $macro_width}]
  set k 0
  foreach pair $macro_column {
    set bottom [expr {$core_uy - ($k + 1) * $sandwich - $k * $gap}]
    set bottom [expr {$core_ly + floor(($bottom - $core_ly) / $row_height + 1e-6) * $row_height}]
    place_pair $pair $column_x $bottom
    dict set slots $pair [list east $column_x $bottom]
    incr k
  }
  puts [format "floorplan: one column of %d sandwiches of %.2f um, %.2f um of the core's height left, gaps of %.2f um" \
    $count $sandwich $spare_height $gap]
} else {
  # West column: band 0 north, broadband in the middle, band 1 south. East column:
  # band 2 north, band 3 south, and band 4 in the middle when there is one. With two
  # bands, or where three sandwiches do not fit a column, band 1 goes east.
  set west {band0 broadband}
  set east {}
  for {set band 1} {$band < $bands} {incr band} {
    lappend east band$band
  }
  if {$bands >= 3 && 3 * $sandwich + 4 * $halo_other <= $core_height} {
    set west [linsert $west end [lindex $east 0]]
    set east [lrange $east 1 end]
  }
  if {[llength $east] == 3} {
    set east [list [lindex $east 0] [lindex $east 2] [lindex $east 1]]
  } elseif {[llength $east] > 3} {
    error "$bands bands do not fit the two macro columns"
  }

  proc slot_bottoms {count} {
    global core_ly core_uy core_height sandwich
    set north [expr {$core_uy - $sandwich}]
    switch $count {
      0 {return {}}
      1 {return [list $north]}
      2 {return [list $north $core_ly]}
      3 {return [list $north [expr {$core_ly + ($core_height - $sandwich) / 2}] $core_ly]}
    }
  }

  set west_x $core_lx
  set east_x [expr {$core_ux - $macro_width}]
  foreach pair $west bottom [slot_bottoms [llength $west]] {
    place_pair $pair $west_x $bottom
    dict set slots $pair [list west $west_x $bottom]
  }
  foreach pair $east bottom [slot_bottoms [llength $east]] {
    place_pair $pair $east_x $bottom
    dict set slots $pair [list east $east_x $bottom]
  }
}
dict for {pair slot} $slots {
  puts "floorplan: $pair at $slot"
}

# SCAN FLOPS

swap_scan_flops $scan_twins scan_en

# CHANNELS

# Only the SRAM interface is fenced. Band logic held in regions of its own went
# over the target density once repair had sized it, and global routing
# overflowed where those regions met the macro columns, so the placer gathers
# each band itself.
dict for {pair slot} $slots {
  lassign $slot side x bottom
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x] [um [expr {$bottom + $macro_height + $halo_pins}]] \
    [um [expr {$x + $macro_width}]] [um [expr {$bottom + $macro_height + $channel_height - $halo_pins}]]
  odb::dbGroup_create $region channel_$pair
}
set channel_cells [interface_cells]
fill_channels
dict for {pair cells} $channel_cells {
  puts "floorplan: channel of $pair holds [llength $cells] interface cells"
}

# HALOS

# Rows stop halo_pins short of the channel side, so the capture flops sit right
# under the pins, and halo_other short of the macro's other edges.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pins
dict for {pair slot} $slots {
  lassign $slot side x bottom
  set top [expr {$bottom + $sandwich}]
  set left [expr {max($x - $halo_other, $core_lx)}]
  set right [expr {min($x + $macro_width + $halo_other, $core_ux)}]
  odb::dbBlockage_create $block [um $left] [um [expr {$top - $halo_other}]] [um $right] [um [expr {min($top + $halo_other, $core_uy)}]]
  odb::dbBlockage_create $block [um $left] [um [expr {max($bottom - $halo_other, $core_ly)}]] [um $right] [um [expr {$bottom + $halo_other}]]
}

# PINS

# Pins of one edge go in table order, bus bits ascending, centred on a point of
# that edge. West and east pins are on the horizontal layer, north and south
# pins on the vertical one. The layout's pin_edges setting gives each group's
# edge: the demodulator's ports, the event ports with event_clk, the clock,
# reset and test pins, and the scan pairs.
proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list $name [expr {[info exists bit] ? $bit : 0}]]
      unset -nocomplain bit
    }
  }
  return [lmap item [lsort -integer -index 1 $names] {lindex $item 0}]
}

# The location is the pin's centre, so it sits half a depth inside the edge to
# keep the whole shape within the outline.
set pin_width 0.2
set pin_depth 0.8
set pin_inset [expr {$pin_depth / 2.0}]

proc place_edge_pins {edge names center} {
  global pin_pitch track_pitch_x track_pitch_y die_width die_height
  global pin_layer_horizontal pin_layer_vertical pin_width pin_depth pin_inset
  set start [expr {$center - ([llength $names] - 1) * $pin_pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west {
        set y [expr {round($start / $track_pitch_y) * $track_pitch_y}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $pin_inset $y] -pin_size [list $pin_depth $pin_width]
      }
      east {
        set y [expr {round($start / $track_pitch_y) * $track_pitch_y}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - $pin_inset}] $y] -pin_size [list $pin_depth $pin_width]
      }
      south {
        set x [expr {round($start / $track_pitch_x) * $track_pitch_x}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $pin_inset] -pin_size [list $pin_width $pin_depth]
      }
      north {
        set x [expr {round($start / $track_pitch_x) * $track_pitch_x}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$die_height - $pin_inset}]] -pin_size [list $pin_width $pin_depth]
      }
      default {
        error "no pin edge $edge"
      }
    }
    set start [expr {$start + $pin_pitch}]
  }
}

# Points along each edge: the broadband pair's channel, the middle of the core,
# and the middle of the logic beside the macros, which on a north or south edge
# is the core west of the macro column.
set column_west $core_ux
dict for {pair slot} $slots {
  if {[lindex $slot 0] eq "east"} {
    set column_west [expr {min($column_west, [lindex $slot 1] - $halo_other)}]
  }
}
set logic_middle_x [expr {($core_lx + $column_west) / 2}]
proc edge_point {edge what} {
  global slots sandwich core_ly core_height die_width logic_middle_x
  switch $what/$edge {
    demod/west - demod/east {return [expr {[lindex [dict get $slots broadband] 2] + $sandwich / 2}]}
    demod/north - demod/south - event/north - event/south {return $logic_middle_x}
    event/west - event/east - control/west - control/east {return [expr {$core_ly + $core_height / 2}]}
    control/south - control/north {return [expr {$die_width / 2}]}
    event_reset/west {return [expr {$core_ly + $core_height / ($::scan_chains_core + 1)}]}
  }
  error "no point for the $what pins on the $edge edge"
}

set demod {}
foreach pattern {demod_valid demod_ready demod_config demod_last demod_data*} {
  lappend demod {*}[port_bits $pattern]
}
set edge [dict get $pin_edges demod]
place_edge_pins $edge $demod [edge_point $edge demod]

set event {}
foreach pattern {event_clk event_tvalid event_tready event_tlast event_tdata*} {
  lappend event {*}[port_bits $pattern]
}
set edge [dict get $pin_edges event]
place_edge_pins $edge $event [edge_point $edge event]

# Each scan pair sits beside the strip of its chain, the event chain at the
# end nearest the event ports: west to east on the south edge, north to south
# on the west edge. The clock, resets and test pins are in the middle of
# their edge.
set scan_pairs [expr {$scan_chains_core + 1}]
set edge [dict get $pin_edges scan]
for {set i 0} {$i < $scan_pairs} {incr i} {
  switch $edge {
    south {set point [expr {$core_lx + ($i + 0.5) * $core_width / $scan_pairs}]}
    west {set point [expr {$core_uy - ($i + 0.5) * $core_height / $scan_pairs}]}
    default {error "no scan pin order for the $edge edge"}
  }
  place_edge_pins $edge [list "scan_in\[$i\]" "scan_out\[$i\]"] $point
}
set control {}
foreach pattern {core_rst_n scan_en core_clk test_mode event_rst_n} {
  if {$pattern ne "event_rst_n" || ![dict exists $pin_edges event_reset]} {
    lappend control {*}[port_bits $pattern]
  }
}
set edge [dict get $pin_edges control]
place_edge_pins $edge $control [edge_point $edge control]

# Where the layout gives event_rst_n an edge of its own, it stands at the
# event domain's end of that edge, above the event chain's scan pair, so that
# its synchronizer stays with the event logic.
if {[dict exists $pin_edges event_reset]} {
  set edge [dict get $pin_edges event_reset]
  place_edge_pins $edge [port_bits event_rst_n] [edge_point $edge event_reset]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a planned edge: $unplaced"
}

# POWER GRID

source [file join [file dirname [info script]] pdn.tcl]

# SAVE

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
