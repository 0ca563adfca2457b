set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set start_time [clock seconds]

# LIBRARIES, LAYOUT AND CONSTRAINTS

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The cones of the changed registers, from the patched RTL's netlist.
source $::env(ECO_CONES)

# New registers sit by the logic that they serve: the shadow copy by the write
# decode, the active copy by the record builder that reads it.
set eco_anchors {
  u_control.shadow_first_position* u_control.write_value_q*
  u_control.first_position*        u_records.band_mask*
}

set eco_hold_margin 0.10        ;# ns at the fast corner, on the placement estimate
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_fanout_buffer sg13g2_buf_2
set eco_max_fanout 8            ;# the kit's Liberty limit
set eco_scan_chains [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} 0 [expr {$scan_chains_core - 1}]]

set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [$inst getLocation]
}
set touched [dict create]
set added {}
set removed {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeater_parity {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return ""
}

# REPEATER TREES

# A leaf's signal can be taken from any net of its repeater tree that carries
# it in the same sense. The tap is the nearest such net with room for a load,
# so that no net goes over the fanout limit.
proc tree_root {net} {
  set parity 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net $parity]
    }
    set step [repeater_parity [$driver getInst]]
    if {$step eq ""} {
      return [list $net $parity]
    }
    set parity [expr {$parity ^ $step}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {net parity} {
  set nets [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set step [repeater_parity [$iterm getInst]]
    if {$step eq ""} {
      continue
    }
    set output [[[$iterm getInst] findITerm [expr {$step ? "Y" : "X"}]] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output [expr {$parity ^ $step}]]
    }
  }
  return $nets
}

proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [inst_point [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Clock taps are the tree's leaf nets, which drive registers.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" \
          && [repeater_parity [$iterm getInst]] eq ""} {
      return 1
    }
  }
  return 0
}

proc tap {net point {clock 0}} {
  lassign [tree_root $net] root parity
  lassign $point x y
  set best ""
  set best_distance 0
  foreach candidate [tree_nets $root 0] {
    lassign $candidate tree_net tree_parity
    if {$tree_parity != $parity || [load_count $tree_net] >= $::eco_max_fanout} {
      continue
    }
    if {$clock && ![drives_registers $tree_net]} {
      continue
    }
    lassign [net_point $tree_net] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net of the tree of [$net getName] has room for another load"
  }
  return $best
}

# NEW CELLS AND NETS

global_route -start_incremental

set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

proc leaf_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    leaf - share {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $name is not in the layout"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "eco: unknown reference $reference"
}

# Each input that comes from the frozen design remembers its source net, and is
# tied to a tap once the new cells have places.
set sources {}

# Names keep the escaped brackets of the names that the flow read from Verilog,
# so that the parasitics and the netlist name the new flops alike.
proc create_cell {name master pins} {
  set name [string map {\[ \\[ \] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::added $inst
  foreach item $pins {
    set pin [lindex $item 0]
    set reference [lrange $item 1 end]
    set net [leaf_net $reference]
    if {[lindex $reference 0] eq "new"} {
      [$inst findITerm $pin] connect $net
      touch $net
    } else {
      lappend ::sources [list $inst $pin $net [expr {$pin eq "CLK"}]]
    }
  }
  return $inst
}

foreach cell $eco_cells {
  create_cell {*}$cell
}

set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins
  lappend new_registers [create_cell $name [dict get $scan_twins $master] $pins]
}

# The changed registers take their new inputs, and the old cones are swept.
set old_inputs {}
foreach target $eco_targets {
  lassign $target name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_inputs [$iterm getNet]
  attach $iterm [leaf_net $reference]
}

proc sweep {net} {
  if {[llength [$net getBTerms]] > 0 || [load_count $net] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
            && [load_count [$iterm getNet]] > 0} {
        return
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      sweep $input
    }
  }
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
}

foreach net $old_inputs {
  sweep $net
}

# PLACES

# A new cell starts at the mean of the pins that it connects, which settles in
# a few rounds where new cells feed each other, and then takes its taps.
proc connected_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lappend points [inst_point [$other getInst]]
      } elseif {[$other getInst] ne $inst && [info exists ::spot([$other getInst])]} {
        lappend points $::spot([$other getInst])
      }
    }
  }
  foreach source $::sources {
    lassign $source source_inst pin net
    if {$source_inst eq $inst} {
      lappend points [net_point $net]
    }
  }
  return $points
}

foreach inst $added {
  set spot($inst) [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
    [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
}
set anchored {}
foreach {pattern anchor} $eco_anchors {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $anchor [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
      lappend points [inst_point $inst]
    }
  }
  if {[llength $points] == 0} {
    error "eco: no cell of the layout matches $anchor"
  }
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  foreach inst $added {
    if {[string match $pattern [$inst getName]]} {
      set spot($inst) [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
      lappend anchored $inst
    }
  }
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $anchored $inst] >= 0} {
      continue
    }
    set points [connected_points $inst]
    if {[llength $points] > 0} {
      set sx 0
      set sy 0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set spot($inst) [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
}

set clock_sources {}
foreach source $sources {
  lassign $source inst pin net clock
  if {$clock} {
    lappend clock_sources $source
    continue
  }
  set iterm [$inst findITerm $pin]
  $iterm connect [tap $net $spot($inst) $clock]
  touch [$iterm getNet]
}

proc legalize {cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      set master [$inst getMaster]
      lassign $::spot($inst) x y
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::start_cells $name]
    }
  }
}

remove_fillers
legalize $added

# FANOUT

# The cones look through the synthesis's buffers, so a new net can carry more
# loads than the limit. The farthest loads move to buffers beside them.
set fanout_buffers 0
foreach name [dict keys $new_nets] {
  set net [dict get $new_nets $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [load_count $net] <= $eco_max_fanout} {
    continue
  }
  lassign [inst_point [$driver getInst]] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [inst_point [$iterm getInst]] x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set moved [lrange $loads 0 [expr {[llength $loads] - $eco_max_fanout}]]
  set pins [lmap load $moved {get_pins [pin_name [lindex $load 0]]}]
  lassign [inst_point [[lindex $moved 0 0] getInst]] x y
  set cell [insert_buffer -buffer_cell $eco_fanout_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_fanout -net_name eco_fanout_net]
  set inst [$block findInst [get_full_name $cell]]
  lappend added $inst
  touch $net
  touch [[$inst findITerm X] getNet]
  incr fanout_buffers
}
if {$fanout_buffers > 0} {
  legalize $added
}
puts "eco: $fanout_buffers fanout buffers"

# CLOCK

# New flops on the existing leaves stretched them across the new clusters, and
# their edges passed the clock slew limit at the typical corner (16 pins over
# 150 ps). Each cluster of new flops gets leaf buffers of its own instead, one
# for every eight flops, of the master of the leaves of its clock, and fed from
# the nearest net of that tree that drives leaf buffers.
proc leaf_parents {root} {
  set parents {}
  foreach item [tree_nets $root 0] {
    set net [lindex $item 0]
    if {[load_count $net] >= $::eco_max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [repeater_parity [$iterm getInst]] eq "0" \
            && [drives_registers [[[$iterm getInst] findITerm X] getNet]]} {
        lappend parents $net
        break
      }
    }
  }
  return $parents
}

proc nearest_load {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [inst_point [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set by_clock [dict create]
foreach source $clock_sources {
  lassign $source inst pin net
  dict lappend by_clock [$net getName] $inst
}
set clock_buffers 0
set cluster_gap [expr {100 * $dbu}]
dict for {name flops} $by_clock {
  set reference [$block findNet $name]
  set leaf_master [[[$reference getFirstOutput] getInst] getMaster]
  set parents [leaf_parents [lindex [tree_root $reference] 0]]

  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [inst_point $flop] 0]}]]
  set clusters {}
  set cluster {}
  set last ""
  foreach item $sorted {
    lassign $item flop x
    if {$last ne "" && $x - $last > $cluster_gap} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $flop
    set last $x
  }
  lappend clusters $cluster

  foreach cluster $clusters {
    set count [expr {([llength $cluster] + $eco_max_fanout - 1) / $eco_max_fanout}]
    set size [expr {([llength $cluster] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $cluster]} {incr first $size} {
      set group [lrange $cluster $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      foreach flop $group {
        lassign [inst_point $flop] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set parent ""
      set best 0
      foreach candidate $parents {
        if {[load_count $candidate] >= $eco_max_fanout} {
          continue
        }
        set distance [nearest_load $candidate $x $y]
        if {$parent eq "" || $distance < $best} {
          set parent $candidate
          set best $distance
        }
      }
      if {$parent eq ""} {
        error "eco: no net of the tree of $name can feed another leaf buffer"
      }
      incr clock_buffers
      set buffer [odb::dbInst_create $block $leaf_master eco_clock_buffer_$clock_buffers]
      set leaf [odb::dbNet_create $block eco_clock_net_$clock_buffers]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $leaf
      foreach flop $group {
        [$flop findITerm CLK] connect $leaf
      }
      touch $parent
      touch $leaf
      set spot($buffer) [list $x $y]
      lappend added $buffer
    }
  }
}
legalize $added
puts "eco: $clock_buffers clock buffers"

# SCAN

# Each new flop joins the core chain that passes it, just ahead of the nearest
# core flop, which then shifts from the new flop's Q.
set core_flops {}
foreach cell [all_registers -clock core_clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SCD] ne "NULL" && [lsearch -exact $new_registers $inst] < 0} {
    lappend core_flops $inst
  }
}

set scan_pairs {}
foreach flop $new_registers {
  lassign [inst_point $flop] x y
  set next ""
  set best 0
  foreach other $core_flops {
    lassign [inst_point $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$next eq "" || $distance < $best} {
      set next $other
      set best $distance
    }
  }
  set next_scd [$next findITerm SCD]
  attach [$flop findITerm SCD] [$next_scd getNet]
  attach $next_scd [[$flop findITerm Q] getNet]
  attach [$flop findITerm SCE] [tap [[$next findITerm SCE] getNet] [inst_point $flop]]
  lappend scan_pairs [list [$flop getName] [$next getName]]
}
puts "eco: [llength $scan_pairs] flops joined the chains"

# HOLD ON THE CHANGED INPUTS

# Only the pins that the change touches are timed and mended: the inputs of the
# new flops, the changed register inputs and the scan inputs after new flops.
set endpoints {}
foreach flop $new_registers {
  lappend endpoints [$flop findITerm D] [$flop findITerm SCD]
}
foreach target $eco_targets {
  lappend endpoints [[$block findInst [lindex $target 0]] findITerm [lindex $target 1]]
}
foreach pair $scan_pairs {
  lappend endpoints [[$block findInst [lindex $pair 1]] findITerm SCD]
}


proc endpoint_slack {iterm delay corner} {
  set pin [get_pins -quiet [pin_name $iterm]]
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach iterm $endpoints {
    set slack [endpoint_slack $iterm min fast]
    if {$slack ne "" && $slack < $eco_hold_margin} {
      lappend short $iterm
    }
  }
  if {[llength $short] == 0} {
    break
  }
  set cells {}
  foreach iterm $short {
    touch [$iterm getNet]
    lassign [inst_point [$iterm getInst]] x y
    set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [get_pins [pin_name $iterm]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    set inst [$block findInst [get_full_name $cell]]
    lappend added $inst
    lappend cells $inst
    touch [[$inst findITerm X] getNet]
    incr hold_cells
  }
  legalize $cells
}
puts "eco: $hold_cells hold cells"


# ROUTING

# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
proc route {} {
  global bottom top build_dir
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/6_final_drc.rpt -verbose 1
}
route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  route
}

# CHECKS

drt::check_drc -output_file $build_dir/6_final_drc.rpt
set drc [open $build_dir/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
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
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![string match FILLER_* $name]} {
    if {[$inst getPlacementStatus] ne [dict get $start_cells $name] \
          || [$inst getLocation] ne [dict get $start_places $name]} {
      lappend moved $name
    }
  }
}

set summary [list \
  "eco: [llength $eco_cells] cone cells, [llength $new_registers] flops, $clock_buffers clock buffers, $fanout_buffers fanout buffers, $hold_cells hold cells added" \
  "eco: [llength $removed] cells swept: $removed" \
  "eco: $rerouted nets routed again" \
  "eco: $violations router violations" \
  "eco: $antennas antenna violations" \
  "eco: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"]
foreach pair $scan_pairs {
  lappend summary "eco: scan [lindex $pair 0] ahead of [lindex $pair 1]"
}
foreach line $summary {
  puts $line
}
report_design_area

# OUTPUTS

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set fill [lsort -unique [concat $fill_cells $antenna_diode]]
write_verilog -remove_cells [lsearch -all -inline -not $fill $antenna_diode] $build_dir/6_final.v

# TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach clock {core_clk event_clk} {
  foreach corner {slow fast} {
    set setup [get_property [find_timing_paths -path_group $clock -path_delay max -corner $corner] slack]
    set hold [get_property [find_timing_paths -path_group $clock -path_delay min -corner $corner] slack]
    set line [format "eco: %s %s corner, worst setup %.3f ns, worst hold %.3f ns (extracted)" \
      $clock $corner $setup $hold]
    puts $line
    lappend summary $line
  }
}
set report [open $build_dir/6_final.rpt w]
puts $report [join $summary \n]
close $report

# The pins that the change touches, timed on the extracted layout.
set report [open $build_dir/eco_endpoints.rpt w]
puts $report "# pin, setup slack at the slow corner, hold slack at the fast corner (ns, extracted)"
foreach iterm $endpoints {
  set figures {}
  foreach {delay corner} {max slow min fast} {
    set slack [endpoint_slack $iterm $delay $corner]
    lappend figures [expr {$slack eq "" ? "untimed" : [format %.3f $slack]}]
  }
  puts $report "[pin_name $iterm] [join $figures { }]"
}
close $report

# PICTURE AND GDS

set ::env(STAGE) 6_final
set ::env(BUILD_DIR) $build_dir
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr
exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds \
  -rd platform=$platform -rd sram=$sram_master >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || [llength $moved] > 0} {
  error "eco: the layout has [join [lrange $summary 3 5] {, }], [llength $moved] start cells moved"
}
puts "eco: [expr {[clock seconds] - $start_time}] s"
