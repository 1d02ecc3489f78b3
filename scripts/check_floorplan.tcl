# Holds the placed design and the flow settings to the floorplan, scan and threshold-voltage targets

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  upvar dbu dbu
  expr {double($value) / $dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Settings
# The routing layers and the floorplan targets of the flow, as the specification gives them.
foreach {variable expected} {MAX_ROUTING_LAYER M7 CORE_UTILIZATION_TARGET 0.56 CORE_ASPECT_RATIO_TARGET 1.4} {
  if {![info exists ::env($variable)] || $::env($variable) ne $expected} {
    lappend failures "setting $variable is '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]', not $expected"
  }
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  lappend failures "signal routing starts on $::env(MIN_ROUTING_LAYER), above M2"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        lappend failures "pin [$bterm getName] is on $layer, which carries only the supply"
      }
    }
  }
}

# Core shape
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.4) > 0.02} {
  lappend failures [format "core is %.1f x %.1f um, aspect %.3f north to south, not 1.4" $core_width $core_height $aspect]
}

# Starting utilization
# The cells of the synthesized netlist, each flop at its scan twin's size, and the macros
# must fill 56% of the core. Cells that the flow added since (taps, port and scan buffers,
# repair) are left out, so only those whose names the netlist has are counted.
set channel [open $::env(SYNTH_NETLIST_FILES)]
set netlist_names [dict create]
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} [read $channel]] {
  dict set netlist_names $name 1
}
close $channel
set synthesized_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $netlist_names [plain [$inst getName]]]} {
    set synthesized_area [expr {$synthesized_area + $area}]
  }
}
set utilization [expr {($synthesized_area + $macro_area) / ($core_width * $core_height)}]

# Since the RTL freeze the core is frozen (FROZEN_CORE), sized then for 56.0%. A later
# netlist must then sit in exactly that core and may not crowd it beyond 57.5%. A smaller
# one, such as the gated netlist of release 1.2, leaves it emptier, and that is reported.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    lappend failures [format "core is %.3f x %.3f um, not the frozen %.3f x %.3f" \
      $core_width $core_height $frozen_width $frozen_height]
  }
  if {$utilization > 0.575} {
    lappend failures [format "the netlist fills %.1f%% of the frozen core, over 57.5%%" [expr {100 * $utilization}]]
  } elseif {$utilization < 0.545} {
    puts [format "Note: the netlist fills %.1f%% of the frozen core, sized for 56%% at the RTL freeze" \
      [expr {100 * $utilization}]]
  }
} elseif {abs($utilization - 0.56) > 0.015} {
  lappend failures [format "starting utilization is %.1f%%, not 56%%" [expr {100 * $utilization}]]
}

# Macros
# Pins face a channel of at least 14 um, and other edges either butt a macro or leave
# 14 um, so no row sliver is left. Orientation follows the pin side that the wall needs.
set channel_width 14.0
set macros {}
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { incr banks }
}
if {$banks < 6 || $banks > 8} {
  lappend failures "$banks buffer banks, outside 6 to 8"
}
if {[llength $macros] != 14 + $banks} {
  lappend failures "[llength $macros] macros, not [expr {14 + $banks}] with $banks banks"
}

proc gap_west {inst macros core} {
  set box [$inst getBBox]
  set gap [expr {[$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    }
  }
  return $gap
}

proc gap_east {inst macros core} {
  set box [$inst getBBox]
  set gap [expr {[$core xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  return $gap
}

foreach inst $macros {
  set name [plain [$inst getName]]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  set expected ""
  if {$master eq "fakeram_256x64" && [regexp {g_lane\[} $name]} {
    set expected R0
  } elseif {$master eq "fakeram_256x64"} {
    set expected MY
  } elseif {$master eq "fakeram7_256x32" && [regexp {g_engine\[} $name]} {
    set expected R0
  }
  if {$expected ne "" && $orient ne $expected} {
    lappend failures "macro $name is $orient, not $expected"
  }
  if {$orient ni {R0 MY}} {
    lappend failures "macro $name is $orient, which turns its pins off the west and east edges"
    continue
  }
  set west [um [gap_west $inst $macros $core]]
  set east [um [gap_east $inst $macros $core]]
  set pin_gap [expr {$orient eq "R0" ? $west : $east}]
  set other_gap [expr {$orient eq "R0" ? $east : $west}]
  if {$pin_gap < $channel_width} {
    lappend failures [format "macro %s has its pins %.2f um from the next macro or edge" $name $pin_gap]
  }
  if {$other_gap > 0.001 && $other_gap < $channel_width} {
    lappend failures [format "macro %s leaves a %.2f um sliver beside its edge without pins" $name $other_gap]
  }
  set box [$inst getBBox]
  foreach {side gap} [list south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && [um $gap] < $channel_width} {
      set covered 0
      foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            (($side eq "south" && [$other_box yMax] == [$box yMin]) || ($side eq "north" && [$other_box yMin] == [$box yMax]))} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend failures [format "macro %s leaves a %.2f um sliver to the core's %s edge" $name [um $gap] $side]
      }
    }
  }
}

# Bank rows
# The bottom row stands on the core's south edge, the top row under the 42 um north strip.
set north_strip 42.0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set on_bottom [expr {[$box yMin] == [$core yMin]}]
  set on_top [expr {abs([um [expr {[$core yMax] - [$box yMax]}]] - $north_strip) < 0.05}]
  if {!$on_bottom && !$on_top} {
    lappend failures [format "bank %s stands at y %.2f um, in neither bank row" [plain [$inst getName]] [um [$box yMin]]]
  }
}

# Keep-outs: no standard cell within the macros' row halo.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x && [$box xMin] < [$macro_box xMax] + $halo_x &&
        [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        lappend failures "cell [plain [$inst getName]] lies in the keep-out of [plain [$macro getName]]"
      }
    }
  }
}

# Pins
# Each port on its edge, and in the order of the plan along it.
proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return "" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc check_edge {block names edge direction failures_var} {
  upvar $failures_var failures
  set die [$block getDieArea]
  set previous ""
  foreach name $names {
    set centre [pin_centre $block $name]
    if {$centre eq ""} {
      lappend failures "port $name has no pin"
      continue
    }
    lassign $centre x y
    set on_edge [switch $edge {
      west  { expr {$x <= [$die xMin] + 500} }
      east  { expr {$x >= [$die xMax] - 500} }
      north { expr {$y >= [$die yMax] - 500} }
      south { expr {$y <= [$die yMin] + 500} }
    }]
    if {!$on_edge} {
      lappend failures "port $name is not on the $edge edge"
    }
    set position [expr {$edge in {west east} ? $y : $x}]
    if {$previous ne "" && (($direction eq "down" && $position >= $previous) || ($direction eq "up" && $position <= $previous))} {
      lappend failures "port $name is out of order on the $edge edge"
    }
    set previous $position
  }
}

set west_names {}
foreach lane {0 1 2 3} {
  lappend west_names {*}[bus lane${lane}_rx_ctrl 3 0] {*}[bus lane${lane}_rx_data 31 16] lane${lane}_rx_clk \
    {*}[bus lane${lane}_rx_data 15 0] {*}[bus lane${lane}_tx_data 31 16] lane${lane}_tx_fwd \
    {*}[bus lane${lane}_tx_data 15 0] {*}[bus lane${lane}_tx_ctrl 3 0]
  if {$lane == 1} { lappend west_names tx_clk }
}
check_edge $block $west_names west down failures

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach direction {rx tx} {
  set names [concat [bus ring_${direction}_data 127 0] ring_${direction}_valid ring_${direction}_first \
    ring_${direction}_last ring_${direction}_ready]
  check_edge $block $names east down failures
  foreach name $names {
    set centre [pin_centre $block $name]
    if {$centre eq ""} continue
    set north [expr {[lindex $centre 1] > $core_middle}]
    if {$north != ($direction eq "rx")} {
      lappend failures "port $name is on the wrong half of the east edge"
    }
  }
}

set north_names [concat lane0_rx_rst_n lane1_rx_rst_n lane2_rx_rst_n lane3_rx_rst_n tx_rst_n hclk hclk_rst_n \
  ahb_hsel [bus ahb_haddr 15 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] [bus ahb_hwdata 31 0] \
  ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0] core_clk core_rst_n [bus slice_id 1 0] \
  [bus sync_time 31 0] [bus sync_corr 15 0] sync_corr_valid]
check_edge $block $north_names north up failures

set south_names {}
foreach chain {0 1 2 3 4 5 6 7} { lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend south_names scan_en test_mode
foreach chain {8 9 10 11 12 13 14 15} { lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]" }
check_edge $block $south_names south up failures

set placed_ports [llength [concat $west_names $north_names $south_names]]
incr placed_ports 264
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed_ports != $signal_ports} {
  lappend failures "$signal_ports signal ports, of which the plan places $placed_ports"
}

# Scan chains
# Each chain is followed from its scan input through SI and QN to its scan output. All its
# flops share one clock, that of the chain in the constraints, and the falling-edge flops
# come first.
set chain_domains {lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}
lappend chain_domains {*}[lrepeat 10 core_clk]

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Loads of a net through buffers and inverters, as pins. Repair picks any cell with one
# input and one output for these (BUF, INV, CKINVDC, HB), so cells are told by their pins.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match {SDF*} [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
      continue
    }
    set inputs 0
    set output ""
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$pin isInputSignal]} { incr inputs }
      if {[$pin isOutputSignal]} { set output $pin }
    }
    if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[scan_loads [$output getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [lindex $chain_domains $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set seen_rising 0
  set end ""
  while {$length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $domain} {
      lappend failures "chain $chain ($domain) holds [plain [$flop getName]] clocked from $root"
    }
    set falling [string match {SDFL*} [[$flop getMaster] getName]]
    if {$seen_rising && $falling} {
      lappend failures "chain $chain has the falling-edge flop [plain [$flop getName]] after a rising-edge one"
    }
    set seen_rising [expr {$seen_rising || !$falling}]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  incr chained $length
  puts "Chain $chain ($domain): $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} {
  lappend failures "chains hold $chained of $scan_flops scan flops"
}

# Threshold voltages
# SLVT may take at most 28% of the standard cells. Taps and other cells without signal
# pins are left out of the count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
puts [format "Threshold voltages: %d of %d cells SLVT (%.1f%%)" $slvt_cells $logic_cells $slvt_share]
if {$slvt_share > 28.0} {
  lappend failures [format "SLVT takes %.1f%% of the cells, above 28%%" $slvt_share]
}

puts [format "Floorplan: core %.2f x %.2f um, filled %.1f%% by the synthesized netlist and macros" $core_width $core_height [expr {100 * $utilization}]]
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "floorplan check failed: [llength $failures] problems"
}
puts "Floorplan check: settings, macros, keep-outs, pins and chains meet the plan"
