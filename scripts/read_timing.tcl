# Netlist, Liberty and parasitics of one corner, for a timing session of our own

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design ttsw_slice
read_spef $::env(TIMING_SPEF)

# Input pins of the cells that match a pattern, named in pin_names (keep 1) or not (keep 0)
proc cell_input_pins {cell_pattern pin_names {keep 1}} {
  set found {}
  foreach cell [get_cells -filter "ref_name =~ $cell_pattern" *] {
    foreach pin [get_pins -of_objects $cell] {
      set named [expr {[lsearch -exact $pin_names [get_property $pin lib_pin_name]] >= 0}]
      if {$named == $keep && [get_property $pin direction] eq "input"} {
        lappend found $pin
      }
    }
  }
  return $found
}
