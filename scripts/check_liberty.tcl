# Boundary slack of the hand-off Liberty model, or of the flat netlist beside it, at one corner

set side $::env(LIBERTY_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(LIBERTY_WORK)
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "Error: $text"
}

proc finish {subject} {
  global faults corner
  puts "$subject $corner: $faults faults"
  exit [expr {$faults ? 1 : 0}]
}

# Runs one reading command and counts its warnings and errors as faults
proc read_clean {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fault "$label stops: $message"
  }
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*(\[?warning|\[?error)} $line]} {
      fault "$label: [string trim $line]"
    }
  }
  return [expr {!$failed}]
}

# Interfaces
# Each is named by its ports and the clock of its path group.
set interfaces {}
foreach lane {0 1 2 3} {
  lappend interfaces "lane$lane rx" in "lane${lane}_rx_data* lane${lane}_rx_ctrl*" lane${lane}_rx_clk
}
foreach lane {0 1 2 3} {
  lappend interfaces "lane$lane tx" out "lane${lane}_tx_data* lane${lane}_tx_ctrl*" lane${lane}_tx_fwd
}
lappend interfaces \
  "ring in" in {ring_rx_data* ring_rx_valid ring_rx_first ring_rx_last ring_tx_ready} core_clk \
  "ring out" out {ring_tx_data* ring_tx_valid ring_tx_first ring_tx_last ring_rx_ready} core_clk \
  "sync in" in {sync_time*} core_clk \
  "sync out" out {sync_corr*} core_clk \
  "ahb in" in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} hclk \
  "ahb out" out {ahb_hreadyout ahb_hresp ahb_hrdata*} hclk

# Worst slack of the paths from an interface's inputs or to its outputs, empty if none is
# timed. Every line of the report must parse, and every path group must be the clock's.
proc boundary {name direction ports clock check} {
  set objects [get_ports -quiet $ports]
  if {![llength $objects]} {
    fault "$name: no port matches $ports"
    return {}
  }
  set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
  set delay [dict get {setup max hold min} $check]
  sta::redirect_string_begin
  report_checks $from_to $objects -path_delay $delay -format end -digits 3
  set text [sta::redirect_string_end]
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^No paths found\.$} $line]} continue
    if {[regexp {^(max_delay/setup|min_delay/hold) group (\S+)$} $line -> kind group]} {
      if {$group ne $clock} {
        fault "$name $check: paths in group $group, not $clock"
      }
      continue
    }
    if {[regexp {^\S+( \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> cell slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      continue
    }
    fault "$name $check: unparsed report line '$line'"
  }
  if {$worst eq ""} {
    fault "$name $check: no timed path"
  }
  return $worst
}

# Early and late arrival of the rising clock edge at one pin
proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival [get_pins $pin] -digits 3
  set text [sta::redirect_string_end]
  set arrival {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) f } $line -> clock early late]} {
      set arrival [list $early $late]
    } elseif {![regexp {^\s*$|^\(\S+ [v^]\) r \S+ f \S+$} $line]} {
      fault "$pin: unparsed arrival line '$line'"
    }
  }
  if {![llength $arrival]} {
    fault "$pin: no rising clock arrival"
  }
  return $arrival
}

# Clock inputs
# The forwarded clocks are generated from tx_clk, so their paths enter at that port.
proc clock_port {clock} {
  regsub {^lane\d_tx_fwd$} $clock tx_clk port
  return $port
}
set clock_ports [lsort -unique [lmap {name direction ports clock} $interfaces {clock_port $clock}]]

if {$side eq "flat"} {
  source [file join [file dirname [info script]] read_timing.tcl]
  read_clean [file tail $::env(TIMING_SDC)] [list read_sdc $::env(TIMING_SDC)]

  # Reference registers
  # The port budgets count from a register's clock pin. Its early and late arrival go to
  # the model's session, which has no such register.
  set sdc [open $::env(TIMING_SDC)]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
  close $sdc
  set latencies {}
  foreach clause $pins {
    regexp {\{([^\}]+)\}} $clause -> pin
    set arrival [rise_arrival $pin]
    if {[llength $arrival]} {
      dict set latencies $pin $arrival
    }
  }

  # Clock input drivers
  # Arrival at the first cell of each clock tree, after the constraints' driving cell and
  # the routed input net.
  set drivers {}
  foreach port $clock_ports {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
    if {![llength $loads]} {
      fault "$port: no load on the clock input"
      continue
    }
    set arrivals [lmap load $loads {rise_arrival [get_full_name $load]}]
    dict set drivers $port [list [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]] \
      [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]]
  }

  # Interfaces, with and without reconvergence pessimism removal
  set crpr_slacks {}
  foreach {name direction ports clock} $interfaces {
    foreach check {setup hold} {
      dict set crpr_slacks $name $check [boundary $name $direction $ports $clock $check]
    }
  }
  set sta_crpr_enabled 0
  set slacks {}
  foreach {name direction ports clock} $interfaces {
    foreach check {setup hold} {
      dict set slacks $name $check [boundary $name $direction $ports $clock $check]
    }
  }

  set output [open $::env(LIBERTY_FLAT) w]
  puts $output [list set reference_latencies $latencies]
  puts $output [list set flat_drivers $drivers]
  puts $output [list set flat_crpr_slacks $crpr_slacks]
  puts $output [list set flat_slacks $slacks]
  close $output
  finish "flat [file tail $::env(TIMING_NETLIST)]"
}

source $::env(LIBERTY_FLAT)
set model $::env(LIBERTY_MODEL)
set subject "model [file tail $model]"
set stem $work/[file rootname [file tail $model]]

# Libraries
# The kit's cells are read for the driving cell and the SRAM derates of the constraints.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
if {![file readable $model]} {
  fault "[file tail $model] is missing"
  finish $subject
}
if {![read_clean [file tail $model] [list read_liberty $model]]} {
  finish $subject
}
if {![llength [get_lib_cells -quiet */ttsw_slice]]} {
  fault "[file tail $model] has no cell ttsw_slice"
  finish $subject
}

# Wrapper
# One instance of the block, with ports of the same names as the final netlist's.
set netlist [open $::env(TIMING_NETLIST)]
set names {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations " $direction $range$name;"
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
if {![llength $names]} {
  fault "[file tail $::env(TIMING_NETLIST)] declares no ports"
}

set wrapper ${stem}_wrapper.v
set output [open $wrapper w]
puts $output "module ttsw_slice_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output " ttsw_slice u_slice ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

read_clean [file tail $wrapper] [list read_verilog $wrapper]
if {![read_clean "link" {link_design ttsw_slice_wrapper}]} {
  finish $subject
}

set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set port [get_full_name [$pins next]]
  if {![llength [get_pins -quiet [list u_slice/$port]]]} {
    fault "[file tail $model] has no pin $port"
  }
}
$pins finish

# Constraints
# The hand-off SDC with each reference register replaced by its arrival in the flat
# session: late for max and early for min, as the timer takes it there. The model carries
# the block's own name, so current_design is left out. The derates stay, because the
# model's clock-to-output arcs are written without them.
set sdc [open $::env(TIMING_SDC)]
set resolved ${stem}_func.sdc
set output [open $resolved w]
while {[gets $sdc line] >= 0} {
  if {[regexp {^current_design } $line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay head pin tail]} {
    if {![dict exists $reference_latencies $pin]} {
      fault "no flat arrival for $pin"
      continue
    }
    if {![regexp {(^| )-(min|max) } $head -> before bound]} {
      fault "no -min or -max in '$line'"
      continue
    }
    set arrival [lindex [dict get $reference_latencies $pin] [expr {$bound eq "max"}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line "$command [format %.3f [expr {$delay + $sign * $arrival}]] $head$tail"
  }
  puts $output $line
}
close $sdc
close $output
read_clean [file tail $resolved] [list read_sdc $resolved]

# Clock input drivers
set gaps {}
foreach port $clock_ports {
  set arrival [rise_arrival u_slice/$port]
  if {![llength $arrival] || ![dict exists $flat_drivers $port]} {
    fault "$port: no driver arrival to compare"
    continue
  }
  foreach check {hold setup} model $arrival flat [dict get $flat_drivers $port] {
    dict set gaps $port $check [expr {max(0.0, $flat - $model)}]
  }
}

# Model beside flat
# Both sides are compared without reconvergence pessimism removal, because the model's
# arcs all start at its clock pins and it cannot carry the credit that the flat netlist
# takes on a tree shared inside the block (the credit column shows it).
# The model may be pessimistic beyond the tolerance by the driver gap of its clock input,
# because its clock pin is a lumped capacitance and the driving cell takes less time into
# it than into the routed net. It must never be optimistic beyond the tolerance.
set sta_crpr_enabled 0
set tolerance $::env(LIBERTY_TOLERANCE_PS)
set rows {}
foreach {name direction ports clock} $interfaces {
  foreach check {setup hold} {
    set slack [boundary $name $direction $ports $clock $check]
    set flat [dict get $flat_slacks $name $check]
    set flat_crpr [dict get $flat_crpr_slacks $name $check]
    set port [clock_port $clock]
    set gap [expr {[dict exists $gaps $port $check] ? [dict get $gaps $port $check] : 0.0}]
    set verdict pass
    if {$slack eq "" || $flat eq "" || $flat_crpr eq ""} {
      set verdict untimed
      lappend rows [format "%-3s %-9s %-5s %9s %9s %7s %9s %6s %6s  %s" $corner $name $check \
        [expr {$slack eq "" ? "-" : $slack}] [expr {$flat eq "" ? "-" : $flat}] - \
        [expr {$flat_crpr eq "" ? "-" : $flat_crpr}] - - $verdict]
      continue
    }
    set apart [expr {$slack - $flat}]
    if {$slack < 0 || $flat < 0 || $flat_crpr < 0} {
      set verdict negative
      fault "$name $check: negative slack, model $slack ps, flat $flat ps, flat with CRPR $flat_crpr ps"
    } elseif {$apart > $tolerance} {
      set verdict optimistic
      fault "$name $check: model is [format %.1f $apart] ps from flat, optimistic beyond $tolerance ps"
    } elseif {-$apart > $tolerance + $gap} {
      set verdict pessimistic
      fault "$name $check: model is [format %.1f $apart] ps from flat, pessimistic beyond $tolerance ps\
        and the [format %.1f $gap] ps driver gap of $port"
    }
    lappend rows [format "%-3s %-9s %-5s %9.1f %9.1f %7.1f %9.1f %6.1f %6.1f  %s" $corner $name $check \
      $slack $flat $apart $flat_crpr [expr {$flat_crpr - $flat}] $gap $verdict]
  }
}

puts [format "%-3s %-9s %-5s %9s %9s %7s %9s %6s %6s  %s" cor interface check "model ps" "flat ps" apart \
  "flat crpr" credit driver verdict]
puts [join $rows \n]
finish $subject
