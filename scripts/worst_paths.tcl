# Worst paths into core_clk at one mode and corner, as an RST table

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

source [file join [file dirname [info script]] read_timing.tcl]
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

# One path for each endpoint, so that a wide bus does not fill the table. Paths into
# core_clk fall into several groups (the clock's own and the bounded crossings), and the
# five worst of all are kept.
set ends [find_timing_paths -path_delay $delay -to [get_clocks core_clk] \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < 5} {
  puts "Error: [llength $ends] $check paths into core_clk, fewer than 5"
  exit 1
}
set ends [lrange $ends 0 4]

set lines [list \
  ".. list-table:: Worst $check paths into core_clk, $mode mode at $corner" \
  "   :header-rows: 1" \
  "   :widths: 34 34 16 16" \
  "" \
  "   * - Startpoint" \
  "     - Endpoint" \
  "     - Launch clock" \
  "     - Slack (ps)"]
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  lappend lines \
    "   * - ``[get_full_name [get_property $end startpoint]]``" \
    "     - ``[get_full_name [get_property $end endpoint]]``" \
    "     - [expr {$launch eq "" ? "none" : [get_name $launch]}]" \
    "     - [format %+.1f [get_property $end slack]]"
}
set output [open $::env(WORST_PATHS_OUT) w]
puts $output [join $lines \n]
close $output
