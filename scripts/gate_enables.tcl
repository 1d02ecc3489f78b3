# Setup and hold of every clock gate's enable at one mode and corner, as rows of an RST table

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

source [file join [file dirname [info script]] read_timing.tcl]
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

set enables [cell_input_pins ICG* ENA]
if {![llength $enables]} {
  puts "Error: no clock gate in the netlist"
  exit 1
}

# One path for each enable, worst first. An enable without a path is untimed, and in func
# mode that fails.
set row "   * - $mode\n     - $corner\n     - [llength $enables]"
set failed 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count [llength $enables] \
    -endpoint_path_count 1 -sort_by_slack]
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set timed [llength [lsort -unique $ends]]
  if {$timed == 0} {
    puts "Error: no $delay path reaches a clock gate's enable"
    exit 1
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set gate [get_full_name [get_cells -of_objects [get_property $worst endpoint]]]
  append row "\n     - $timed\n     - [format %+.1f $slack]\n     - ``$gate``"
  if {$mode eq "func" && $timed < [llength $enables]} {
    puts "Error: $delay checks time $timed of [llength $enables] enables in func mode"
    set failed 1
  }
  if {$slack < 0} {
    puts "Error: $delay slack [format %+.1f $slack] ps at $gate"
    set failed 1
  }
}
set output [open $::env(GATE_ENABLES_OUT) w]
puts $output $row
close $output
puts "gate enables $mode $corner: [llength $enables] gates"
exit $failed
