# Global route for congestion and timing, of the placed design or of the clock trees

# ROUTE_INPUT names another stage's database (4_cts), whose results then carry its name.
set input 3_place
set output 5_1
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
  set output 5_1_$input
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc

source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing

# Slack per clock, with derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/${output}_clock_slack.rpt
report_checks -path_delay min -group_path_count 1 -format end > $::env(REPORTS_DIR)/${output}_clock_hold.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $::env(REPORTS_DIR)/${output}_paths.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/${output}_grt.odb
