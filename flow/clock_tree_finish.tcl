# After the tree: SRAM clock pins, port budgets and timing repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register tree of core_clk
# Leaf nets are those behind buffers and inverters of the tree that reach a register.
# Nets behind a clock gate are left out, so that no SRAM runs on a gated clock.
proc leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isSequential] && ![string match ICG* $name]} {
      set has_register 1
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clock pins on the register tree
# An SRAM clock pin loads 25 fF, as much as a whole leaf of flops, so each SRAM gets a
# buffer of its own, of the same cell as the nearest leaf driver and fed from the same net.
# The SRAM then sees about the arrival of the registers around it.
set leaves {}
foreach net [leaf_nets [[$block findBTerm core_clk] getNet]] {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
puts "Clock tree: [llength $leaves] leaf nets on the core_clk register tree"

foreach inst_name $::sram_clocked {
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $pin connect $parent
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$parent getName] \
    -load_pins [get_pins $inst_name/clk] -location [list [expr {double($x) / $dbu - 2.0}] \
    [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "Clock tree: %s/clk behind a %s beside it, fed like %s" $inst_name \
    [[$nearest getMaster] getName] [$nearest getName]]
}

# Forwarded clocks
# Placement repair can put buffers between a forwarding flop and its XOR gate, because
# the flop's output also feeds a scan input far away. Each buffer adds 60 ps or more to
# tx_fwd and none to the data, so the XOR inputs go back onto the flop outputs, and those
# nets are kept from later repairs. The forwarding flops also take the threshold of the
# lane's launch flops, and the XOR gate SLVT, because at SS it is 25 to 50 ps slower than
# the inverter on each data bit. Later repairs leave these cells as they are.
proc buffered_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      return [buffered_driver [[$inst findITerm A] getNet]]
    }
    return $net
  }
  return $net
}

# A buffer beside a net's driver takes every load but one, so that a far scan input no
# longer slows the driver. A load that an earlier step keeps from repair is freed while
# the buffer goes in.
proc isolate_loads {net kept_load name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far {}
  set frozen {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $kept_load} continue
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend frozen [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  if {[llength $far]} {
    lassign [[net_driver $net] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
  }
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
}

foreach lane {0 1 2 3} {
  set port_buffer [net_driver [[$block findBTerm lane${lane}_tx_fwd] getNet]]
  set gate [net_driver [[$port_buffer findITerm A] getNet]]
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set flop_net [buffered_driver [$input getNet]]
    if {$flop_net ne [$input getNet]} {
      puts "Clock tree: [$gate getName] input [[$input getMTerm] getName] moved ahead of\
        the buffers to [$flop_net getName]"
      $input disconnect
      $input connect $flop_net
    }

    # The flop's output also feeds the next scan input, for a falling-edge flop in the
    # next lane 75 um away. That wire made the flop 60 ps slower than a launch flop at SS.
    isolate_loads $flop_net $gate fwd_scan_$lane
    $flop_net setDoNotTouch 1
  }

  # Synthesis names a flop by its RTL name and its kind (fwd_rise$_SDFF_PP0_), so the
  # forwarding flops are found by the RTL name alone.
  set unit "g_lane\\\[$lane\\\].u_lane_tx"
  set forwarding {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $unit.launch_data $name] == 0} {
      regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] flavour
    } elseif {[string first $unit.fwd_rise\$ $name] == 0 || [string first $unit.fwd_fall\$ $name] == 0} {
      lappend forwarding $inst
    }
  }
  if {[llength $forwarding] != 2} {
    error "lane $lane has [llength $forwarding] forwarding flops, not 2"
  }
  foreach flop $forwarding {
    regsub {_ASAP7_75t_[A-Z]+$} [[$flop getMaster] getName] $flavour master_name
    $flop swapMaster [[ord::get_db] findMaster $master_name]
    $flop setDoNotTouch 1
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] _ASAP7_75t_SL master_name
  $gate swapMaster [[ord::get_db] findMaster $master_name]
  $gate setDoNotTouch 1
}

# Transmit data
# The launch flop's output also feeds the next scan input, up to 70 um away at a lane's
# last bit, which made that bit 70 ps late at SS, so those loads get a buffer of their own.
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[0-3]_tx_(data|ctrl)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  set load ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set load $driver
    set net [[$driver findITerm A] getNet]
  }
  isolate_loads $net $load "launch_scan_[string map {[ _ ] {}} [$bterm getName]]"
}

# Port budgets from the built tree
# The constraints place the ring, time base and AHB budgets at the mean register arrival
# once the tree is built. The flow has dropped SDC_FILE by this step, so the path comes
# under a name of our own.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# Setup and hold repair
# Both corners are loaded, and hold keeps HOLD_SLACK_MARGIN at the fast one.
set buffers_before [llength [get_cells -quiet hold*]]
repair_timing_helper -setup
repair_timing_helper -hold
puts "Clock tree: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] hold buffers added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack per clock at both corners
# Setup (max) and hold (min) in ps: the worst path of each clock and the sum over its
# failing endpoints.
proc slack_by_clock {corner check} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 \
      -endpoint_path_count 1] {
    set clock [$path_end endpoint_clock]
    if {$clock eq "NULL"} continue
    dict set found [get_name $clock] [list [get_property $path_end slack] 0.0]
  }
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set clock [$path_end endpoint_clock]
    if {$clock eq "NULL"} continue
    lassign [dict get $found [get_name $clock]] worst total
    dict set found [get_name $clock] [list $worst [expr {$total + [get_property $path_end slack]}]]
  }
  return $found
}

set lines [list [format "%-14s %-6s %10s %12s %10s %12s" clock corner "WNS setup" "TNS setup" \
  "WNS hold" "TNS hold"]]
foreach corner $::env(CORNERS) {
  set setup [slack_by_clock $corner max]
  set hold [slack_by_clock $corner min]
  foreach clock [lsort [dict keys $setup]] {
    lassign [dict get $setup $clock] setup_worst setup_total
    lassign [expr {[dict exists $hold $clock] ? [dict get $hold $clock] : {0.0 0.0}}] hold_worst hold_total
    lappend lines [format "%-14s %-6s %10.1f %12.1f %10.1f %12.1f" $clock $corner $setup_worst \
      $setup_total $hold_worst $hold_total]
  }
}
set channel [open $::env(REPORTS_DIR)/4_cts_clock_slack.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
