# Read-back of the hand-off constraints at one mode and corner, failing on any fault

package require json

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "Error: $text"
}

source [file join [file dirname [info script]] read_timing.tcl]

# Constraints
# Every warning while the SDC is read counts as a fault, because an object that matches
# nothing (STA-0xxx ... not found) is only a warning to the timer.
foreach sdc $::env(TIMING_SDC) {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fault "[file tail $sdc] stops: $message"
  }
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*(\[?warning|\[?error)} $line]} {
      fault "[file tail $sdc]: [string trim $line]"
    }
  }
}

# Names that one check_setup flag lists
proc listed {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

proc read_by_nothing {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set nothing [expr {![$edges has_next]}]
  $edges finish
  return $nothing
}

# Endpoints
# A mode can leave endpoints untimed that the other mode times, such as the scan inputs
# of the chains' first flops while scan_en is 0. They are written out here, and make
# handoff-check fails on an endpoint that both modes leave untimed at the same corner.
set untimed [open $::env(CHECK_UNTIMED) w]
foreach endpoint [listed -unconstrained_endpoints] {
  puts $untimed $endpoint
}
close $untimed

# Ports
# Every port but the clocks and those held by case analysis must start or end a path that
# a clock or set_max_delay times. This also finds an output whose delay was set and then
# removed, which check_setup misses. An input that nothing reads (ahb_htrans[0]) has no
# path to miss.
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output} || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {$direction eq "input" && [read_by_nothing $pin]} continue
  if {[get_property $pin slack_max] eq "INF"} {
    fault "unconstrained endpoint [get_full_name $pin]"
  }
}
$pins finish

foreach flag {-no_clock -multiple_clock -loops -generated_clocks} {
  foreach name [listed $flag] {
    fault "check_setup $flag lists $name"
  }
}

# Worst slack beside sign-off's
set report [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report

set rows {}
foreach side {setup hold} delay {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set key ${side}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fault "sign-off's report has no $key"
    continue
  }
  set signed [expr {[dict get $figures $key] * 1000.0}]
  set apart [expr {$slack - $signed}]
  lappend rows [format "%-6s %-3s %-5s %9.1f %9.1f %7.1f" $mode $corner $side $slack $signed $apart]
  if {$slack < 0} {
    fault "$side slack is negative"
  }
  if {abs($apart) > $::env(CHECK_TOLERANCE_PS)} {
    fault "$side slack is $apart ps from sign-off's, over $::env(CHECK_TOLERANCE_PS) ps"
  }
}

puts [format "%-6s %-3s %-5s %9s %9s %7s" mode cor check "read ps" "sign-off" apart]
puts [join $rows \n]
puts "[file tail $::env(TIMING_NETLIST)] $mode $corner: $faults faults"
exit [expr {$faults ? 1 : 0}]
