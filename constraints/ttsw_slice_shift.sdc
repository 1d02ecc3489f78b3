# Scan shift mode of ttsw_slice (ps, fF)

set core_period 10000.0
set lane_period 10000.0
set hclk_period 10000.0
source [file join [file dirname [info script]] ttsw_slice_common.sdc]

# Mode
# Scan enable selects the chains, and test mode bypasses the reset synchronizers and
# opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# Tester budget on every port
set tester_max 3000
set tester_min 0

foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_rx_clk]
  set lane_inputs [get_ports "lane${lane}_rx_data* lane${lane}_rx_ctrl*"]
  set_input_delay {*}$outside -max $tester_max $lane_inputs
  set_input_delay {*}$outside -min $tester_min $lane_inputs

  set outside [at_mean_arrival lane${lane}_tx_fwd]
  set lane_outputs [get_ports "lane${lane}_tx_data* lane${lane}_tx_ctrl*"]
  set_output_delay {*}$outside -max $tester_max $lane_outputs
  set_output_delay {*}$outside -min $tester_min $lane_outputs
}

set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max $tester_max [get_ports lane*_tx_fwd]
set_output_delay {*}$outside -min $tester_min [get_ports lane*_tx_fwd]

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {ring_rx_data* ring_rx_valid ring_rx_first ring_rx_last ring_tx_ready sync_time*}]
set core_outputs [get_ports {ring_tx_data* ring_tx_valid ring_tx_first ring_tx_last ring_rx_ready sync_corr*}]
set_input_delay {*}$outside -max $tester_max $core_inputs
set_input_delay {*}$outside -min $tester_min $core_inputs
set_output_delay {*}$outside -max $tester_max $core_outputs
set_output_delay {*}$outside -min $tester_min $core_outputs

set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max $tester_max $ahb_inputs
set_input_delay {*}$outside -min $tester_min $ahb_inputs
set_output_delay {*}$outside -max $tester_max $ahb_outputs
set_output_delay {*}$outside -min $tester_min $ahb_outputs

# Scan chains
# Each chain stays inside one clock domain, so its ports are timed to that clock.
foreach chain [lsearch -all $scan_clocks *] {
  set outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay {*}$outside -max $tester_max [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min $tester_min [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $tester_max [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min $tester_min [get_ports "scan_out\[$chain\]"]
}
