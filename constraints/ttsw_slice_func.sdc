# Functional mode of ttsw_slice (ps, fF)

set core_period 1066.667
set lane_period 3200.0
set hclk_period 4000.0
source [file join [file dirname [info script]] ttsw_slice_common.sdc]

# Mode
# Scan and the reset bypass are off in normal operation. The layout's constraints leave
# both free (scan_free), so that repair sees the shift paths too.
if {![info exists scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# The PHY's lane pins load less than the other ports.
set_load 5 [get_ports {lane*_rx_data* lane*_rx_ctrl* lane*_tx_data* lane*_tx_ctrl*}]

source /opt/signoff/sdc.tcl

# Receive lanes, against the lane clock at its pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_rx_data* lane${lane}_rx_ctrl*"]
  set_input_delay -clock lane${lane}_rx_clk -max 1700 $lane_inputs
  set_input_delay -clock lane${lane}_rx_clk -min 1200 $lane_inputs
}

# Transmit lanes, against the forwarded clock at its pin
foreach lane {0 1 2 3} {
  set lane_outputs [get_ports "lane${lane}_tx_data* lane${lane}_tx_ctrl*"]
  set_output_delay -clock lane${lane}_tx_fwd -max 1200 $lane_outputs
  set_output_delay -clock lane${lane}_tx_fwd -min -1200 $lane_outputs
}

# The forwarded clock pins are endpoints as well. They are held to tx_clk at its pin, so
# the toggle flops and their XOR gate must drive the pin within half a tx_clk cycle.
set_output_delay -clock tx_clk -max 0 [get_ports lane*_tx_fwd]
set_output_delay -clock tx_clk -min 0 [get_ports lane*_tx_fwd]

# Ring and chip time base, from the mean core clock arrival
set core_outside [at_mean_arrival core_clk]
set ring_inputs [get_ports {ring_rx_data* ring_rx_valid ring_rx_first ring_rx_last ring_tx_ready sync_time*}]
set ring_outputs [get_ports {ring_tx_data* ring_tx_valid ring_tx_first ring_tx_last ring_rx_ready sync_corr*}]
set_input_delay {*}$core_outside -max 430 $ring_inputs
set_input_delay {*}$core_outside -min 0 $ring_inputs
set_output_delay {*}$core_outside -max 480 $ring_outputs
set_output_delay {*}$core_outside -min 0 $ring_outputs

# AHB-Lite, from the mean hclk arrival
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_outside -max 1800 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1600 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports
# The tester drives them only in shift mode. Here they are bounded like asynchronous
# ports, at the core period and without a hold check.
if {![info exists scan_free]} {
  # Scan inputs carry no data in this mode, bounded at the core period
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # Scan inputs carry no data in this mode, so no hold check
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Scan outputs carry no data in this mode, bounded at the core period
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Scan outputs carry no data in this mode, so no hold check
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
