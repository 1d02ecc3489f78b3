# Hold at the SRAMs' inputs at FF, against the margin that their typical-only views need

set mode $::env(CHECK_MODE)
set margin $::env(SRAM_HOLD_MARGIN_PS)

source [file join [file dirname [info script]] read_timing.tcl]
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

# Every macro input but the clock
set inputs [cell_input_pins fakeram* clk 0]
if {![llength $inputs]} {
  puts "Error: no SRAM input in the netlist"
  exit 1
}

set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack]
if {![llength $paths]} {
  puts "Error: no hold path reaches an SRAM input"
  exit 1
}
set failed 0
foreach path $paths {
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= $margin ? "met" : "missed"}]
  puts [format "sram hold %s %s: %+.1f ps against %.1f ps at %s, %s" $mode FF $slack $margin $pin $verdict]
  if {$slack < $margin} {
    set failed 1
  }
}
puts "sram hold $mode: [llength $inputs] inputs"
exit $failed
