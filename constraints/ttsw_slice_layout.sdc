# Layout constraints of ttsw_slice (ps, fF)

# Functional timing with scan_en and test_mode left free, so that placement and the tree's
# repair see the shift paths and fix their hold. Sign-off holds both in each mode.
set scan_free 1
source [file join [file dirname [info script]] ttsw_slice_func.sdc]

# Scan and test controls
# The tester sets both before the clocks run, so they are bounded at the core period and
# have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Static scan and test controls have no hold check
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Chain ports, against their chain's clock at the mean arrival as in shift mode, with no
# tester time in the functional period
foreach chain [lsearch -all $scan_clocks *] {
  set outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay {*}$outside 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
}

# Receive lane inputs
# The tester's hold in shift mode, from the lane clock's mean arrival, is tighter than the
# PHY's 1.2 ns, and missed by up to 12 ps at FF with the capture flops at their pins. The
# layout also holds each input to it.
foreach lane {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival lane${lane}_rx_clk] -min 0 -add_delay \
    [get_ports "lane${lane}_rx_data* lane${lane}_rx_ctrl*"]
}

# Transmit lanes
# The PHY's window of 1.2 ns either side leaves each data pin about 300 ps of setup and of
# hold against the forwarded edge, and hold repair spent up to 240 ps of that on buffers in
# front of the pins although no hold was missed. Once the tree is built, the layout also
# holds every data and control pin within the lane's transmit budget of the forwarded
# clock's falling edge, which the same tx_clk edge launches. Before the tree the forwarded
# clock has no latency to compare with. Setup is checked at the falling edge a period
# later, so its delay is the period less the budget. The budget is a spread of arrivals,
# so these checks take no uncertainty. That also takes it off the PHY's window here,
# which keeps over 250 ps either way.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set transmit_budget 80
  foreach lane {0 1 2 3} {
    set forwarded lane${lane}_tx_fwd
    set lane_outputs [get_ports "lane${lane}_tx_data* lane${lane}_tx_ctrl*"]
    set_output_delay -clock $forwarded -clock_fall -max [expr {$lane_period - $transmit_budget}] \
      -add_delay $lane_outputs
    set_output_delay -clock $forwarded -clock_fall -min $transmit_budget -add_delay $lane_outputs
    set_clock_uncertainty -from [get_clocks tx_clk] -to [get_clocks $forwarded] 0
  }
}

# SRAM inputs
# The macros have a typical view only, and the hold time of a flop's data pin in the kit
# rises by up to 14.4 ps from TT to FF (make sram-hold). The layout therefore holds every
# macro input 15 ps beyond the core clock's hold uncertainty, and sign-off's FF figure at
# these pins is checked against that rise.
set_clock_uncertainty -hold 25 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
