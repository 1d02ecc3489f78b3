# Clock tree preparation: wire estimate, SRAM clock pins and the lane drivers

set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, which no clock layer has. The tree is
# routed on M4 to M7, mostly M5, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which can reach them 150 ps ahead
# of the registers. We take their clock pins off now and hang them on the register tree
# once it is built (flow/clock_tree_finish.tcl).
set ::sram_clocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} continue
  lappend ::sram_clocked [$inst getName]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocked] SRAM clock pins taken off for the tree"

# Lane drivers
# Each lane's 36 capture flops, and its 36 launch flops with the two forwarding flops,
# hang on one buffer of their own beside their column. The tree builder treats the
# buffer as a sink and leaves the net below it alone, so the bits of a lane differ only
# by the wire along the column.
proc lane_group {prefix} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc hang_on_driver {name flops} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set right 0
  set y_sum 0
  foreach flop $flops {
    lappend pins [get_pins [$flop getName]/CLK]
    set box [$flop getBBox]
    set right [expr {max($right, [$box xMax])}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
  }
  set clock_pin [[lindex $flops 0] findITerm CLK]
  set x [expr {double($right) / $dbu + 1.0}]
  set y [expr {double($y_sum) / [llength $flops] / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [[$clock_pin getNet] getName] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name
  set_cts_config -skip_nets [[$clock_pin getNet] getName]
  puts "Clock tree: $name drives [llength $flops] flops at x [format %.1f $x] y [format %.1f $y]"
}

foreach lane {0 1 2 3} {
  # Instance names keep the escaped brackets of synthesis.
  set unit "g_lane\\\[$lane\\\]"
  set capture [lane_group $unit.u_lane_rx.capture_]
  set launch [concat [lane_group $unit.u_lane_tx.launch_] [lane_group $unit.u_lane_tx.fwd_]]
  if {[llength $capture] != 36 || [llength $launch] != 38} {
    error "lane $lane has [llength $capture] capture and [llength $launch] launch flops, not 36 and 38"
  }
  hang_on_driver lane${lane}_capture_clock $capture
  hang_on_driver lane${lane}_launch_clock $launch
}
