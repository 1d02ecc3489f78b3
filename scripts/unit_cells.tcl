#!/usr/bin/env tclsh
# Cells of a flat netlist by unit, from the instance name prefix

set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# Cell instances of a flat netlist: "CELL \name ( ..." or "CELL name ( ...".
set counts [dict create]
set macros [dict create]
set places [dict create]
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $text] {
  if {$cell eq "module"} continue
  set parts [split $name .]
  if {[llength $parts] == 1} {
    set unit top
    set place top
  } elseif {[regexp {^g_(lane|engine)\[} [lindex $parts 0]]} {
    set unit [regsub {^u_} [lindex $parts 1] ""]
    set place [join [lrange $parts 0 1] .]
  } else {
    set unit [regsub {^u_} [lindex $parts 0] ""]
    set place [lindex $parts 0]
  }
  dict set places $unit $place 1
  if {[string match fakeram* $cell]} {
    dict incr macros $unit
  } else {
    dict incr counts $unit
  }
}

set total 0
puts [format "%-20s %6s %8s %10s %7s" unit copies cells "per copy" macros]
foreach unit [lsort [dict keys $places]] {
  set cells [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set macro_count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  set copies [dict size [dict get $places $unit]]
  puts [format "%-20s %6d %8d %10d %7d" $unit $copies $cells [expr {$cells / $copies}] $macro_count]
  incr total $cells
}
puts [format "%-20s %6s %8d %10s %7d" total "" $total "" [tcl::mathop::+ 0 {*}[dict values $macros]]]
