source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(LAYOUT)
set out_dir $::env(OUT_DIR)
set chain_count [expr {$scan_chains_core + 1}]

# Buffers, inverters and hold delay cells may sit anywhere on a chain.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# The next stage of a chain from a net: {scd ITERM inverted}, {port NAME inverted} or an error.
proc next_stage {net inverted} {
  set found {}
  set nets [list [list $net $inverted]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {$inverted ^ [is_inverter $inst]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list scd $iterm $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

if {[catch {

# LAYOUT

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
}
set block [ord::get_db_block]

# NETLIST

# Physical cells have no function and no model pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out_dir
write_verilog -remove_cells $physical $out_dir/netlist.v

# CHAINS

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chains [open $out_dir/chains.txt w]
set problems {}
set on_chain 0
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$i\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  set ended ""
  while {$length <= $scan_flops} {
    set stages [next_stage $net $inverted]
    if {[llength $stages] != 1} {
      lappend problems "chain $i has [llength $stages] next stages after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object inverted
    if {$kind eq "port"} {
      set ended $object
      break
    }
    incr length
    set net [[[$object getInst] findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $i stops at [[$object getInst] getName], whose Q is unconnected"
      break
    }
  }
  if {$ended ne "scan_out\[$i\]"} {
    lappend problems "chain $i ends at '$ended', not scan_out\[$i\]"
    continue
  }
  incr on_chain $length
  puts $chains "$i $length $inverted"
}
close $chains
if {$on_chain != $scan_flops} {
  lappend problems "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops on no traced chain"
}
if {[llength $problems] > 0} {
  error [join $problems "; "]
}
puts "scan chains: $chain_count chains, $on_chain flops, netlist and lengths in $out_dir"

} message]} {
  puts "FAIL scan chains: $message"
  exit 1
}
exit 0
