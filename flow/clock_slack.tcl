# Setup slack per clock, written to the reports folder

if {![info exists slack_report]} {
  set slack_report 3_place_clock_slack.txt
}
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach name $clock_names {
  set worst($name) ""
  set total($name) 0.0
  set failing($name) 0
}

# Worst path of each group, and every failing endpoint, in ps
set worst_ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
set failing_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach path_end [concat $worst_ends $failing_ends] kind [concat [lrepeat [llength $worst_ends] worst] \
    [lrepeat [llength $failing_ends] failing]] {
  set clock [$path_end endpoint_clock]
  if {$clock eq "NULL"} continue
  set name [get_name $clock]
  set slack [expr {[$path_end slack] * 1e12}]
  if {$kind eq "worst"} {
    if {$worst($name) eq "" || $slack < $worst($name)} { set worst($name) $slack }
  } else {
    set total($name) [expr {$total($name) + $slack}]
    incr failing($name)
  }
}

set channel [open $::env(REPORTS_DIR)/$slack_report w]
foreach line [concat [list [format "%-14s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing]] \
    [lmap name $clock_names { format "%-14s %10.1f %12.1f %8d" $name \
      [expr {$worst($name) eq "" ? 0.0 : $worst($name)}] $total($name) $failing($name) }]] {
  puts $channel $line
  puts $line
}
close $channel
