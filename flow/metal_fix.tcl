set ::clock_tree_built 1
set input 6_final
source [file join [file dirname [info script]] setup.tcl]
set start_time [clock seconds]

# The start is release 1.3's routed database in $build_dir; the fixed layout
# goes into a folder of its own.
set fix_dir $::env(FIX_DIR)
set table_file $::env(SPARE_TABLE)
file mkdir $fix_dir

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

set max_fanout 8                ;# the kit's Liberty limit

# START STATE

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# TABLE

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal_fix: $name is not in the layout"
  }
  return $inst
}

set rows {}
set file [open $table_file]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "metal_fix: a row of $table_file has [llength $fields] fields: $line"
  }
  lappend rows $fields
}
close $file

# RECONNECTION

global_route -start_incremental

set touched [dict create]
set new_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc target_net {name} {
  set net [find_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match coincidence_* $name]} {
    error "metal_fix: net $name is not in the layout"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  return $net
}

# A spare's inputs come off its group's tie nets and its gate outputs are
# free; a flop keeps its clock and scan pins, and its Q stays on its chain.
set spares_used 0
set loads_moved 0
foreach row $rows {
  lassign $row kind name master reference function pins
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal_fix: $name is [[$inst getMaster] getName], the table says $master"
  }

  # Spares are dont_touch from the placement stage, and stay so once connected.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach item $pins {
    if {![regexp {^([A-Z0-9_]+)=(.+)$} $item -> pin net_name]} {
      error "metal_fix: cannot read $item in the row of $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_fix: $name has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    set net [target_net $net_name]
    if {$old eq $net} {
      continue
    }
    switch $kind {
      spare {
        if {![string match spare_* $name]} {
          error "metal_fix: $name is not a spare cell"
        }
        if {[$iterm isInputSignal] && ![regexp {^spare_[A-Za-z0-9]+_tie(hi|lo)_[0-9]+_net$} $old_name]} {
          error "metal_fix: input $name/$pin is on $old_name, not on a tie net"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
          error "metal_fix: output $name/$pin already drives $old_name"
        }
      }
      load {
        if {[string map {\\ ""} $old_name] ne $reference} {
          error "metal_fix: $name/$pin is on $old_name, the table says $reference"
        }
      }
      default {
        error "metal_fix: unknown row kind $kind"
      }
    }
    touch $old
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      error "metal_fix: net [$net getName] is dont_touch"
    }
    if {$old ne "NULL"} {
      set tie_held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $tie_held
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $held
  if {$kind eq "spare"} {
    incr spares_used
  } else {
    incr loads_moved
  }
}

# FANOUT

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set crowded {}
set undriven {}
dict for {name net} $touched {
  if {[load_count $net] > $max_fanout} {
    lappend crowded "$name ([load_count $net])"
  }
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0 && ![string match spare_*_tie*_net $name]} {
    lappend undriven $name
  }
}
if {[llength $crowded] > 0 || [llength $undriven] > 0} {
  error "metal_fix: over the fanout limit: $crowded; no driver: $undriven"
}

# ROUTING

# Only the nets whose pins changed lose their wires, the tie nets that lost a
# pin among them.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $fix_dir/6_final_drc.rpt -verbose 1

# CHECKS

check_placement -verbose

drt::check_drc -output_file $fix_dir/6_final_drc.rpt
set drc [open $fix_dir/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

set antennas [check_antennas -report_file $fix_dir/6_final_antenna.rpt]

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

# Every cell of the start, fill included, keeps its master, place and status.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {$now ne [dict get $start_cells $name]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}

set summary [list \
  "metal_fix: $spares_used spare cells connected, $loads_moved loads moved, [dict size $new_nets] new nets" \
  "metal_fix: [dict size $touched] nets routed again" \
  "metal_fix: $violations router violations" \
  "metal_fix: $antennas antenna violations" \
  "metal_fix: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]" \
  "metal_fix: [llength $changed] cells added, removed, moved or resized [lrange $changed 0 9]"]
foreach line $summary {
  puts $line
}

# OUTPUTS

write_db $fix_dir/6_final.odb
write_def $fix_dir/6_final.def
set fill [lsort -unique [concat $fill_cells $antenna_diode]]
write_verilog -remove_cells [lsearch -all -inline -not $fill $antenna_diode] $fix_dir/6_final.v
set file [open $fix_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $fix_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $fix_dir/6_final.spef
}
foreach clock {core_clk event_clk} {
  foreach corner {slow fast} {
    set setup [get_property [find_timing_paths -path_group $clock -path_delay max -corner $corner] slack]
    set hold [get_property [find_timing_paths -path_group $clock -path_delay min -corner $corner] slack]
    set line [format "metal_fix: %s %s corner, worst setup %.3f ns, worst hold %.3f ns (extracted)" \
      $clock $corner $setup $hold]
    puts $line
    lappend summary $line
  }
}

# The paths through each new net, worst setup at the slow corner and hold at
# the fast one.
set report [open $fix_dir/metal_fix_paths.rpt w]
puts $report "# net, setup slack slow, hold slack fast (ns, extracted), wire length (um)"
foreach name [lsort [dict keys $new_nets]] {
  set net [dict get $new_nets $name]
  set pin [sta::db_to_sta_pin [$net getFirstOutput]]
  set figures {}
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  }
  puts $report [format "%s %s %.1f" $name [join $figures { }] $length]
}
close $report

set report [open $fix_dir/6_final.rpt w]
puts $report [join $summary \n]
close $report

# GDS

exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd def=$fix_dir/6_final.def -rd gds=$fix_dir/6_final.gds \
  -rd platform=$platform -rd sram=$sram_master >@ stdout 2>@ stderr

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || [llength $changed] > 0} {
  error "metal_fix: the layout has [join [lrange $summary 2 5] {, }]"
}
puts "metal_fix: [expr {[clock seconds] - $start_time}] s"
