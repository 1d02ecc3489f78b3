# Hand-off constraints of one mode, resolved against the routed trees at SS, TT and FF

set mode $::env(HANDOFF_MODE)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# The port budgets count from the register nearest the mean clock arrival. With all three
# corners loaded, at_mean_arrival picks the register that is nearest at every corner, so
# one file serves the whole corner set.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ttsw_slice
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set resolved $::env(HANDOFF_DIR)/ttsw_slice_$mode.sdc
write_sdc -no_timestamp -digits 6 $resolved.body
set output [open $resolved w]
puts $output "# ttsw_slice, $mode mode, resolved at SS, TT and FF (ps, fF)"
set body [open $resolved.body]
fcopy $body $output
close $body
close $output
file delete $resolved.body
