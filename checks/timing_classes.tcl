set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set sections [expr {[info exists ::env(SECTIONS)] ? $::env(SECTIONS) : "classes paths branches"}]

if {[catch {

# INPUTS

if {$corner ni {slow fast}} {
  error "CORNER '$corner' is neither slow nor fast"
}
if {![info exists ::env(CORE_PERIOD_NS)] || $::env(CORE_PERIOD_NS) eq ""} {
  error "CORE_PERIOD_NS is not set"
}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  error "SPEF is not set"
}
set spef $::env(SPEF)
if {$spef ne "extract" && ![file readable $spef]} {
  error "no parasitics at $spef"
}
foreach section $sections {
  if {$section ni {classes paths branches}} {
    error "unknown section $section"
  }
}
file mkdir $out_dir

source [file join [file dirname [info script]] layout_session.tcl]
if {!$routed} {
  error "[file tail $layout] is not routed"
}

# ONE CORNER

# A single corner keeps the SDC's mean register arrival, which the port
# budgets count from, to this corner's tree.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}

# PARASITICS

# The SDC picks the port budgets' reference register from the mean clock
# arrival, so the parasitics go in first. Read after it, the mean came out
# 0.15 ns early at the fast corner and scan_in's hold read 27 ps easier than
# in sign-off.
# With SPEF=extract the layout is extracted here with the flow's rules, as
# the final stage does before its trim.
if {$spef eq "extract"} {
  annotate_parasitics {}
  set spef [file join $out_dir extracted.spef]
} else {
  read_spef $spef
}

# CONSTRAINTS

set ::clock_tree_built 1
read_mode_sdc func
set period [get_property [get_clocks core_clk] period]

# Every driver that has a load must have parasitics. The spare cells'
# outputs and the unused read data bits drive no net.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr floating
    }
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "no annotation count after reading $spef"
}
if {$unannotated > $floating || $partial > 0} {
  error "$spef leaves [expr {$unannotated - $floating}] loaded drivers without parasitics and $partial in part"
}
set header [format "# %s %s %s period %.3f unannotated %d" \
  $corner [file tail $layout] $spef $period $unannotated]

# CLASSES

# Each endpoint is counted once, in the class of its worst path. The timer
# gives an endpoint's worst path in each path group that reaches it (the
# event side's output registers are in event_clk's and in the FIFO word's
# group), so the worst of these is taken first.
proc worst_by_endpoint {ends} {
  set worst [dict create]
  foreach end $ends {
    set to [get_property $end endpoint]
    set slack [get_property $end slack]
    if {![dict exists $worst $to] || $slack < [lindex [dict get $worst $to] 0]} {
      dict set worst $to [list $slack $end]
    }
  }
  return $worst
}

proc crossing_name {from} {
  foreach {pattern name} {
    {^u_fifo\.write_code}         write_pointer
    {^u_fifo\.read_code}          read_pointer
    {^u_fifo\.storage}            fifo_word
    {^u_core_reset_sync\.held}    core_reset
    {^u_event_reset_sync\.held}   event_reset
    {^(core|event)_rst_n$}        reset_ports
  } {
    if {[regexp $pattern $from]} {
      return $name
    }
  }
  return other
}

proc unit_name {instance} {
  if {[regexp {^(u_band\[[0-9]+\]\.u_[a-z]+)\.} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^u_[a-z_]*reset[a-z_]*sync\.} $instance]} {
    return reset_sync
  }
  if {[regexp {^(u_[a-z_]+)\.} $instance -> unit]} {
    return $unit
  }
  if {[string match spare_* $instance]} {
    return spare
  }
  return top
}

proc pair_name {instance} {
  if {[regexp {^u_band\[([0-9]+)\]\.u_filter\.u_sram_} $instance -> band]} {
    return band$band
  }
  if {[string match u_broadband.u_sram_* $instance]} {
    return broadband
  }
  return unknown
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_property [$pin instance] ref_name]
}

proc path_class {end} {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  set from_name [get_full_name $from]
  set to_name [get_full_name $to]
  if {[$end is_path_delay]} {
    return crossing:[crossing_name [regsub {/[^/]+$} $from_name ""]]
  }
  if {[$end check_role] in {recovery removal}} {
    return reset_recovery
  }
  if {[regexp {^scan_(in|out)\[} $from_name] || [regexp {^scan_(in|out)\[} $to_name]
      || [regexp {/SC[DE]$} $to_name]} {
    return scan
  }
  if {[cell_of $from] eq $::sram_master} {
    return sram_read:[pair_name [get_full_name [$from instance]]]
  }
  if {[cell_of $to] eq $::sram_master} {
    return sram_inputs
  }
  if {[cell_of $to] eq $::clock_gate_master} {
    return clock_gating
  }
  if {[$from is_top_level_port]} {
    return port:[regsub {\[[0-9]+\]$} $from_name ""]
  }
  if {[$to is_top_level_port]} {
    return port:[regsub {\[[0-9]+\]$} $to_name ""]
  }
  return unit:[unit_name [get_full_name [$to instance]]]
}

# Class figures by check: endpoints, failing endpoints, worst slack, TNS, and
# the worst path's two ends.
set worst_pins [dict create]
set worst_setup {}
if {"classes" in $sections || "paths" in $sections} {
  set report [open [file join $out_dir classes_$corner.tsv] w]
  puts $report $header
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      error "no $check paths"
    }
    set figures [dict create]
    set ranked {}
    dict for {to entry} [worst_by_endpoint $ends] {
      lassign $entry slack end
      set class [path_class $end]
      if {![dict exists $figures $class]} {
        dict set figures $class [list 0 0 Inf 0.0 "" ""]
      }
      lassign [dict get $figures $class] count failing worst tns from_name to_name
      incr count
      if {$slack < 0.0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$slack < $worst} {
        set worst $slack
        set from_name [get_full_name [get_property $end startpoint]]
        set to_name [get_full_name $to]
        dict set worst_pins $check $class $to
      }
      dict set figures $class [list $count $failing $worst $tns $from_name $to_name]
      if {$check eq "setup"} {
        lappend ranked [list $slack $to]
      }
    }
    foreach class [lsort [dict keys $figures]] {
      lassign [dict get $figures $class] count failing worst tns from_name to_name
      puts $report [join [list $check $class $count $failing [format %.4f $worst] [format %.4f $tns] \
        $from_name $to_name] \t]
    }
    if {$check eq "setup"} {
      set worst_setup [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] {lindex $entry 1}]
    }
  }
  close $report
}

# PORT BUDGETS

# Every path of a port bus, also where its endpoint's worst path is of
# another class. A bus held constant in func mode has no path.
if {"classes" in $sections} {
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {core_clk event_clk} && [get_property $port direction] in {input output}} {
      dict lappend buses [list [get_property $port direction] [regsub {\[[0-9]+\]$} $name ""]] $port
    }
  }
  set report [open [file join $out_dir ports_$corner.tsv] w]
  puts $report $header
  foreach key [lsort [dict keys $buses]] {
    lassign $key direction bus
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side [dict get $buses $key] -path_delay $delay \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        puts $report [join [list $check $bus $direction [llength [dict get $buses $key]] 0 0 untimed 0.0] \t]
        continue
      }
      set slacks [lmap entry [dict values [worst_by_endpoint $ends]] {lindex $entry 0}]
      set failing [lmap slack $slacks {expr {$slack < 0.0 ? $slack : [continue]}}]
      puts $report [join [list $check $bus $direction [llength [dict get $buses $key]] [llength $slacks] \
        [llength $failing] [format %.4f [tcl::mathfunc::min {*}$slacks]] \
        [format %.4f [tcl::mathop::+ 0.0 {*}$failing]]] \t]
    }
  }
  close $report
}

# PATHS

# The ten worst setup endpoints, then the worst path of each class at each
# check, in the timer's JSON form.
proc path_json {delay pin} {
  with_output_to_variable text [list report_checks -path_delay $delay -to $pin -format json]
  set text [string trim $text]
  if {![string match "\{*\}" $text]} {
    error "no path to [get_full_name $pin]"
  }
  return $text
}

if {"paths" in $sections} {
  set report [open [file join $out_dir paths_$corner.json] w]
  puts $report "\{\"corner\": \"$corner\", \"period\": $period, \"worst_setup\": \["
  puts $report [join [lmap pin $worst_setup {path_json max $pin}] ",\n"]
  puts $report "\], \"class_worst\": \{"
  set blocks {}
  foreach {check delay} {setup max hold min} {
    set entries {}
    dict for {class pin} [dict get $worst_pins $check] {
      lappend entries "\"$class\": [path_json $delay $pin]"
    }
    lappend blocks "\"$check\": \{[join $entries ",\n"]\}"
  }
  puts $report [join $blocks ",\n"]
  puts $report "\}\}"
  close $report
}

# MACRO BRANCHES

# Late rising arrival at each clock pin, as in the clock report. A pair's
# unit is the gate whose enable its gate copy shares, and the unit's
# registers are every clock pin below that gate. The channel registers are
# the unit's registers in the pair's channel, which capture the read data.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif {[$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrivals {iterms} {
  return [lmap iterm $iterms {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {"branches" in $sections} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      dict lappend pairs [pair_name [string map {\\ ""} [$inst getName]]] [$inst findITerm A_CLK]
    }
  }
  if {[dict size $pairs] == 0 || [dict exists $pairs unknown]} {
    error "macros not named by pair: [dict keys $pairs]"
  }
  set report [open [file join $out_dir branches_$corner.tsv] w]
  puts $report $header
  foreach pair [lsort [dict keys $pairs]] {
    set copy [$block findInst sram_clock_${pair}_gate]
    if {$copy eq "NULL"} {
      error "no gate copy sram_clock_${pair}_gate"
    }
    set gate ""
    foreach iterm [[[$copy findITerm GATE] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "GATE" && ![string match sram_clock_* [$inst getName]]} {
        set gate $inst
      }
    }
    if {$gate eq ""} {
      error "no unit gate shares the enable of sram_clock_${pair}_gate"
    }
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    set channel [lmap iterm $registers {
      set group [[$iterm getInst] getGroup]
      expr {$group ne "NULL" && [$group getName] eq "channel_$pair" ? $iterm : [continue]}
    }]
    if {[llength $registers] == 0 || [llength $channel] == 0} {
      error "$pair has [llength $registers] unit registers, [llength $channel] in its channel"
    }
    set macro_times [arrivals [dict get $pairs $pair]]
    set unit_mean [mean [arrivals $registers]]
    set channel_mean [mean [arrivals $channel]]
    set macro_mean [mean $macro_times]
    puts $report [join [list $pair [string map {\\ "" .u_cell "" _gate ""} [$gate getName]] \
      [llength $macro_times] [format %.4f $macro_mean] \
      [format %.4f [tcl::mathfunc::min {*}$macro_times]] [format %.4f [tcl::mathfunc::max {*}$macro_times]] \
      [llength $registers] [format %.4f $unit_mean] [format %.4f [expr {$unit_mean - $macro_mean}]] \
      [llength $channel] [format %.4f $channel_mean] [format %.4f [expr {$channel_mean - $macro_mean}]]] \t]
  }
  close $report
}

} message]} {
  puts "FAIL timing-classes $corner did not finish: $message"
  exit 1
}
exit 0
