set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set view_period [expr {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne "" ? " at a core period of $::env(CORE_PERIOD_NS) ns" : ""}]

# The committed copies must equal the built ones, so the first line names only
# the script and its sources, and the writer's own stamp line is dropped.
proc stamp_view {from to comment sources} {
  global view_script
  set close [expr {$comment eq "/*" ? " */" : ""}]
  set raw [open $from]
  set view [open $to w]
  puts $view "$comment Written by $view_script from [join $sources {, }].$close"
  while {[gets $raw line] >= 0} {
    if {![string match "*generated-by:*" $line]} {
      puts $view $line
    }
  }
  close $raw
  close $view
  file delete $from
}
