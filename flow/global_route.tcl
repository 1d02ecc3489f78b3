# Global route of the placed design, before the clock tree, for congestion and timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Over the bank rows M6 is the only horizontal layer, and the pin wires leave the channels
# on it. It has no cell pins to reach, so it keeps a smaller reserve.
set_global_routing_layer_adjustment M6 0.20

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing

# Slack per clock at the slow corner, with derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/5_1_clock_slack.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_1_paths.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
