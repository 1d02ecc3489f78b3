# Clock trees and lane skew at one corner against their targets, failing on a miss

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set corner $::env(CORNERS)

# Parasitics
# A routed database is read with the parasitics that sign-off extracted at this corner.
# Before routing they are estimated from placement.
if {[info exists ::env(CLOCK_REPORT_SPEF_DIR)]} {
  set spef $::env(CLOCK_REPORT_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
  read_spef $spef
  puts "Clock report: parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set rows {}
set misses 0

proc add_row {item value limit} {
  global rows misses
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$verdict ne "met"} { incr misses }
  lappend rows [format "%-34s %9.1f %9.0f  %s" $item $value $limit $verdict]
}

# Arrivals
# report_arrival gives each clock edge's early and late arrival at a pin. The result is
# {clock edge transition} -> {early late} in ps, with the clock edge's own time taken off.
# The only generated clocks are the forwarded ones, tx_clk inverted, which rise half a
# period after tx_clk.
proc arrivals {pin} {
  with_output_to_variable text {report_arrival $pin}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
        rise_early rise_late fall_early fall_late]} continue
    set period [get_property [get_clocks $clock] period]
    set offset [expr {(($edge eq "v") + [get_property [get_clocks $clock] is_generated]) * $period / 2}]
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early ne "---"} {
        dict set found [list $clock $edge $transition] [list [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
  }
  return $found
}

# Latency of a register's active edge: rise at a rising-edge flop, fall at a falling-edge one.
proc latency {pin clock} {
  set times [arrivals $pin]
  foreach key [list [list $clock ^ rise] [list $clock v fall]] {
    if {[dict exists $times $key]} {
      return [dict get $times $key]
    }
  }
  return ""
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Trees
# Skew is the spread of late arrivals over a domain's registers and SRAMs, insertion the
# latest of them. Clock gates are no sinks. Sign-off holds clock slew to 60 ps at the
# typical corner only.
set domains {core_clk lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}
foreach clock $domains {
  set late {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set times [latency $pin $clock]
    if {$times ne ""} {
      lappend late [lindex $times 1]
      dict set ::latencies [get_full_name $pin] $times
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {![llength $late]} {
    error "$clock reaches no register"
  }
  add_row "$clock skew ([llength $late] sinks)" [spread $late] 80
  add_row "$clock insertion" [tcl::mathfunc::max {*}$late] 350
  if {$corner eq "typical"} {
    add_row "$clock slew" $slew 60
  }
}

# Skew groups
proc group_skew {pins} {
  set late [lmap pin $pins { lindex [dict get $::latencies [get_full_name $pin]] 1 }]
  spread $late
}

foreach lane {0 1 2 3} {
  set capture [get_pins "g_lane\\\[$lane\\\].u_lane_rx.capture_*/CLK"]
  set launch [get_pins "g_lane\\\[$lane\\\].u_lane_tx.launch_*/CLK g_lane\\\[$lane\\\].u_lane_tx.fwd_*/CLK"]
  add_row "lane$lane capture flops skew" [group_skew $capture] 30
  add_row "lane$lane launch and fwd flops skew" [group_skew $launch] 15
}

# Port registers of the ring and the time base, against the mean of core_clk
# These are the registers that paths from the inputs end at and paths to the outputs
# start from.
proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_pins -quiet -of_objects [get_property $pin instance] -filter "name == CLK"
}

set port_registers {}
foreach path_end [find_timing_paths -from [get_ports {ring_rx_* ring_tx_ready sync_time*}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [clock_pin [$path_end endpoint]]
}
foreach path_end [find_timing_paths -to [get_ports {ring_tx_* ring_rx_ready sync_corr*}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [clock_pin [$path_end startpoint]]
}

# As in sign-off's clock check, a register's arrival is midway between early and late,
# and the mean leaves the SRAMs out.
proc midway {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::latencies $name]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}[dict get $::latencies $name]] / 2}
}
set core_times [lmap pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set time [midway $pin]
  if {$time eq ""} continue
  set time
}]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set farthest 0.0
foreach pin [lsort -unique $port_registers] {
  if {$pin eq ""} continue
  set time [midway $pin]
  if {$time ne ""} {
    set farthest [expr {max($farthest, abs($time - $core_mean))}]
  }
}
add_row "ring and sync registers from mean" $farthest 25

# Receive lanes
# For each bit, the data's arrival at the capture flop minus the clock's arrival there.
# The input delay is the same for every bit of a lane, so it drops out of the spread.
foreach lane {0 1 2 3} {
  set clock lane${lane}_rx_clk
  set early {}
  set late {}
  foreach data_pin [get_pins "g_lane\\\[$lane\\\].u_lane_rx.capture_*/D"] {
    set data [arrivals $data_pin]
    set clock_times [latency [get_pins -of_objects [get_property $data_pin instance] -filter "name == CLK"] $clock]
    set data_early [tcl::mathfunc::min {*}[lmap key [dict keys $data] { lindex [dict get $data $key] 0 }]]
    set data_late [tcl::mathfunc::max {*}[lmap key [dict keys $data] { lindex [dict get $data $key] 1 }]]
    lappend early [expr {$data_early - [lindex $clock_times 0]}]
    lappend late [expr {$data_late - [lindex $clock_times 1]}]
  }
  add_row "lane$lane receive spread" [expr {max([spread $early], [spread $late])}] 60
}

# Transmit lanes
# Each pin's delay from the tx_clk edge that launches it: rising edges for the data, the
# forwarded clock's own edges (tx_clk inverted) for tx_fwd.
foreach lane {0 1 2 3} {
  set early {}
  set late {}
  foreach port [get_ports "lane${lane}_tx_data* lane${lane}_tx_ctrl* lane${lane}_tx_fwd"] {
    dict for {key times} [arrivals $port] {
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
    }
  }
  add_row "lane$lane transmit spread" [expr {max([spread $early], [spread $late])}] 80
}

# Table
set report [open $::env(REPORTS_DIR)/clock_report_[file rootname $::env(CLOCK_REPORT_DB)]_$corner.txt w]
foreach line [concat [list "Clock trees at $corner ($::env(CLOCK_REPORT_DB))" \
    [format "%-34s %9s %9s  %s" item "ps" limit verdict]] $rows \
    [list "$misses of [llength $rows] missed"]] {
  puts $report $line
  puts $line
}
close $report
if {$misses} {
  exit 1
}
