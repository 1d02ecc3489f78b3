# Pin placement on the floorplan's edges, in the PHY's order on the west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Places pins one after another along an edge, from a start and with a signed pitch.
proc place_pin_row {names edge start pitch die_width die_height} {
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge
# Each lane takes a quarter of the core height, lane 0 at the north. tx_clk sits on the
# boundary between lanes 1 and 2.
set band [expr {($core_top - $core_bottom) / 4}]
set lane_pitch 0.768
foreach lane {0 1 2 3} {
  set names [concat \
    [bus lane${lane}_rx_ctrl 3 0] [bus lane${lane}_rx_data 31 16] lane${lane}_rx_clk [bus lane${lane}_rx_data 15 0] \
    [bus lane${lane}_tx_data 31 16] lane${lane}_tx_fwd [bus lane${lane}_tx_data 15 0] [bus lane${lane}_tx_ctrl 3 0]]
  set centre [expr {$core_top - ($lane + 0.5) * $band}]
  set start [expr {$centre + ([llength $names] - 1) * $lane_pitch / 2}]
  place_pin_row $names west $start -$lane_pitch $die_width $die_height
}
place_pin_row tx_clk west [expr {$core_top - 2 * $band}] 0 $die_width $die_height

# East edge
# Ring receive on the north half, ring transmit on the south half.
set ring_pitch 0.96
foreach {direction centre} [list rx [expr {$core_top - $band}] tx [expr {$core_bottom + $band}]] {
  set names [concat [bus ring_${direction}_data 127 0] ring_${direction}_valid ring_${direction}_first \
    ring_${direction}_last ring_${direction}_ready]
  set start [expr {$centre + ([llength $names] - 1) * $ring_pitch / 2}]
  place_pin_row $names east $start -$ring_pitch $die_width $die_height
}

# North edge
# core_clk sits at the middle, where its trunk starts. The bus side and the resets of the
# west domains lie to its west, the core's own reset and the time base to its east.
set north_pitch 0.912
set middle [expr {$die_width / 2}]
set west_names [concat lane0_rx_rst_n lane1_rx_rst_n lane2_rx_rst_n lane3_rx_rst_n tx_rst_n hclk hclk_rst_n \
  ahb_hsel [bus ahb_haddr 15 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] [bus ahb_hwdata 31 0] \
  ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0]]
set east_names [concat core_rst_n [bus slice_id 1 0] [bus sync_time 31 0] [bus sync_corr 15 0] sync_corr_valid]
place_pin_row [lreverse $west_names] north [expr {$middle - 2 * $north_pitch}] -$north_pitch $die_width $die_height
place_pin_row core_clk north $middle 0 $die_width $die_height
place_pin_row $east_names north [expr {$middle + 2 * $north_pitch}] $north_pitch $die_width $die_height

# South edge
# Scan chain k has its input and output side by side, chains in order from west to east.
set south_names {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_names scan_en test_mode
foreach chain {8 9 10 11 12 13 14 15} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pitch [expr {($die_width - 4.0) / ([llength $south_names] - 1)}]
place_pin_row $south_names south 2.0 $south_pitch $die_width $die_height
