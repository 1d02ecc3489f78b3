# Clocks, electrical settings and crossing bounds shared by both modes (ps, fF)

# Core
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Receive lanes
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_rx_clk -period $lane_period [get_ports lane${lane}_rx_clk]
  set_clock_uncertainty -setup 90 [get_clocks lane${lane}_rx_clk]
  set_clock_uncertainty -hold 10 [get_clocks lane${lane}_rx_clk]
}

# Transmit clock and forwarded lane clocks
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
set_clock_uncertainty -setup 90 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Each forwarded clock is tx_clk inverted: a posedge and a negedge toggle flop in lane_tx
# feed one XOR gate, so the port rises at every falling edge of tx_clk.
foreach lane {0 1 2 3} {
  create_generated_clock -name lane${lane}_tx_fwd -source [get_ports tx_clk] \
    -divide_by 1 -invert [get_ports lane${lane}_tx_fwd]
  set_clock_uncertainty -setup 90 [get_clocks lane${lane}_tx_fwd]
  set_clock_uncertainty -hold 10 [get_clocks lane${lane}_tx_fwd]
}

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Drivers and loads
# The hand-off timing views (handoff_view) are written without input drivers, which would
# otherwise count into every arc of the block's model.
if {![info exists handoff_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Clock crossings
# Every crossing goes through a two-flop synchronizer or a Gray-pointer FIFO whose words are
# held while their pointer crosses. Each is bounded at the faster clock's period, so a
# pointer or a held word arrives within one synchronizer cycle, and has no hold check,
# because the two clocks have no fixed phase.
foreach lane {0 1 2 3} {
  # Receive FIFO words, write pointer and reset request into the core
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane${lane}_rx_clk] -to [get_clocks core_clk]
  # Receive FIFO into the core, clocks without a fixed phase
  set_false_path -hold -from [get_clocks lane${lane}_rx_clk] -to [get_clocks core_clk]
  # Receive FIFO read pointer and reset request back to the lane
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_rx_clk]
  # Receive FIFO back to the lane, clocks without a fixed phase
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_rx_clk]
}

# Transmit FIFO words, write pointer and reset request into tx_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO into tx_clk, clocks without a fixed phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO read pointer and reset request back to the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Transmit FIFO back to the core, clocks without a fixed phase
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Register requests and bus-side data from hclk into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Register requests into the core, clocks without a fixed phase
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Register acknowledges and read data from the core back to hclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Register acknowledges back to hclk, clocks without a fixed phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Asynchronous resets
# Each reset is asserted without a clock and released through its own two-flop
# synchronizer. It is bounded at its domain's period, so assertion reaches the synchronizer
# (and in test mode every register behind the bypass) within one cycle.
# Core reset, asserted without a clock and bounded at the core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset has no clock, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# Bus reset, asserted without a clock and bounded at the hclk period
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hclk_rst_n]
# Bus reset has no clock, so it has no hold check
set_false_path -hold -from [get_ports hclk_rst_n]
# Transmit reset, asserted without a clock and bounded at the tx_clk period
set_max_delay $lane_period -ignore_clock_latency -from [get_ports tx_rst_n]
# Transmit reset has no clock, so it has no hold check
set_false_path -hold -from [get_ports tx_rst_n]
foreach lane {0 1 2 3} {
  # Lane reset, asserted without a clock and bounded at the lane period
  set_max_delay $lane_period -ignore_clock_latency -from [get_ports lane${lane}_rx_rst_n]
  # Lane reset has no clock, so it has no hold check
  set_false_path -hold -from [get_ports lane${lane}_rx_rst_n]
}

# Slice position
# slice_id is tied at chip level and never changes while the core runs, so it has no
# hold check. Its setup is bounded at the core period all the same.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {slice_id[*]}]
# Static slice_id has no hold check
set_false_path -hold -from [get_ports {slice_id[*]}]

# Scan chains
# Each chain stays inside one clock domain, given here by chain number. The chain
# stitching in the layout uses the same order.
set scan_clocks {lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}
lappend scan_clocks {*}[lrepeat 10 core_clk]
