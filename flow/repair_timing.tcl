# Setup repair after global placement, with threshold swaps

estimate_parasitics -placement

# Buffer removal
# Release 1.1 takes out no buffer here, because its repair took out a scan input's port
# buffer, and sign-off wants one between every port and its logic. The frozen release 1.0
# is built with KEEP_BUFFERS empty, as it was.
set buffer_removal {}
if {[info exists ::env(KEEP_BUFFERS)] && $::env(KEEP_BUFFERS) ne ""} {
  set buffer_removal -skip_buffer_removal
}

# First round without SLVT
# LVT is free to use, SLVT may take at most 28% of the cells. Holding SLVT back in the
# first round leaves it to the paths that LVT and sizing cannot close.
set slvt_cells [get_lib_cells */*_SL]
set_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 {*}$buffer_removal -verbose

# Second round with SLVT, only where paths still fail
unset_dont_use $slvt_cells
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100 {*}$buffer_removal -verbose
}

set slack_report 3_repair_clock_slack.txt
source [file join [file dirname [info script]] clock_slack.tcl]
