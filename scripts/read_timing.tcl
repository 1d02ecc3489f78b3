# Netlist, Liberty and parasitics of one corner, for a timing session of our own

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design ttsw_slice
read_spef $::env(TIMING_SPEF)
