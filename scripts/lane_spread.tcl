# Receive spread of one lane at one corner, bit by bit, failing on a path it cannot read

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set corner $::env(CORNERS)
set lane $::env(LANE)
read_spef $::env(LANE_SPREAD_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Path reports
# Each check is read from report_checks, one line at a time. A line of no known form
# stops the script, so a changed report can never pass as a short path. The result is
# {port data_stages clock_stages data clock slack}: a stage is {pin wire cell}, delays in ps,
# data from the port's own line to the D pin and clock from the clock pin to CK.
set number {(-?[0-9]+\.[0-9]+)}
set pin_line "^\\s*$number\\s+$number\\s+(\[v^\])\\s+(\\S+)\\s+\\((\\S+)\\)\$"
set ignored [list {^$} {^-+$} {^Startpoint: \S+ \(input port clocked by \S+\)$} {^Endpoint: \S+$} \
  {^\s+\(rising edge-triggered flip-flop clocked by \S+\)$} {^Path Group: \S+$} {^Path Type: (min|max)$} \
  {^\s*Delay\s+Time\s+Description$} "^\\s*$number\\s+$number\\s+clock source latency\$" \
  "^\\s*$number\\s+$number\\s+clock network delay \\(propagated\\)\$" \
  "^\\s*$number\\s+$number\\s+clock reconvergence pessimism\$" \
  "^\\s*$number\\s+$number\\s+library (setup|hold) time\$" "^\\s*$number\\s+data (required|arrival) time\$" \
  ]

proc read_check {pin delay transition} {
  global number pin_line ignored
  with_output_to_variable text {
    report_checks -${transition}_to $pin -path_delay $delay -format full_clock_expanded \
      -fields {input_pins} -digits 2
  }
  set section launch
  set data_stages {}
  set clock_stages {}
  set port ""
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+\[v^\] input external delay\$" $line -> increment start]} {
      set section data
    } elseif {$section eq "data" && [regexp "^\\s*$number\\s+data arrival time\$" $line -> arrival]} {
      set data [expr {$arrival - $start}]
      set section capture
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\(rise edge\\)\$" $line -> increment edge_time]} {
      if {$section eq "capture"} {
        set section clock
      }
    } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      set section slack
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty\$" $line]} {
      set section end
    } elseif {[regexp $pin_line $line -> increment time pin_edge name cell]} {
      if {$section eq "data" || $section eq "clock"} {
        if {$cell eq "in"} {
          set stages [list [list $name 0.0 $increment]]
          if {$section eq "data"} {
            set port $name
          }
        } elseif {[get_property [get_pins $name] direction] eq "input"} {
          lappend stages [list $name $increment 0.0]
        } else {
          lset stages end 2 $increment
        }
        if {$section eq "data"} {
          set data_stages $stages
        } else {
          set clock_stages $stages
          set clock [expr {$time - $edge_time}]
        }
      }
    } else {
      set known 0
      foreach pattern $ignored {
        if {[regexp $pattern $line]} {
          set known 1
          break
        }
      }
      if {!$known} {
        error "lane spread: unread line in the $delay check at $pin: '$line'"
      }
    }
  }
  if {$section ne "slack" || $port eq "" || ![llength $clock_stages]} {
    error "lane spread: no whole $delay path from a port to $pin"
  }
  if {[lindex $data_stages end 0] ne $pin} {
    error "lane spread: the $delay path ends at [lindex $data_stages end 0], not at $pin"
  }
  return [list $port $data_stages $clock_stages $data $clock $slack]
}

# Cell placement and kind
proc describe {pin_name} {
  global block dbu
  if {[string first / $pin_name] < 0} {
    return [format "%-26s %-5s %-5s %16s" port "" "" ""]
  }
  set inst [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
  if {$inst eq "NULL"} {
    error "lane spread: no instance for $pin_name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7_75t_([A-Z]+)$} $master -> base size flavour]} {
    error "lane spread: unknown cell $master"
  }
  lassign [$inst getLocation] x y
  return [format "%-26s %-5s %-5s (%6.2f, %6.2f)" $master [dict get {L LVT R RVT SL SLVT} $flavour] \
    [string trimleft $size x] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Bits
# The early figure of a bit is its earliest data less its earliest clock, the late one
# its latest data less its latest clock, over both data transitions, as in the skew
# table. The setup check carries the early clock and the hold check the late one.
set capture_pins [get_pins -quiet "g_lane\\\[$lane\\\].u_lane_rx.capture_*/D"]
if {[llength $capture_pins] != 36} {
  error "lane spread: lane $lane has [llength $capture_pins] capture flops, not 36"
}
set bits {}
foreach pin $capture_pins {
  set name [get_full_name $pin]
  set early ""
  set late ""
  set slacks {}
  foreach transition {rise fall} {
    set hold [read_check $name min $transition]
    set setup [read_check $name max $transition]
    lappend slacks [lindex $hold 5]
    if {$early eq "" || [lindex $hold 3] < [lindex $early 3]} {
      set early $hold
    }
    if {$late eq "" || [lindex $setup 3] > [lindex $late 3]} {
      set late $setup
    }
  }
  set clock_early [lindex $late 4]
  set clock_late [lindex $early 4]
  dict set bits [lindex $late 0] [dict create pin $name early $early late $late \
    early_difference [expr {[lindex $early 3] - $clock_early}] \
    late_difference [expr {[lindex $late 3] - $clock_late}] \
    clock_early $clock_early clock_late $clock_late hold_slack [tcl::mathfunc::min {*}$slacks]]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set lines [list "Receive lane $lane at $corner ([file tail $::env(LANE_SPREAD_DB)])" \
  "Delays in ps, early / late. Hold slack is against the layout constraints, as repair sees it." ""]

# Each bit's stages, early and late delays side by side
proc stage_lines {kind early_stages late_stages} {
  set found {}
  if {[llength $early_stages] != [llength $late_stages]} {
    error "lane spread: the early and late $kind paths of [lindex $late_stages end 0] differ"
  }
  foreach early $early_stages late $late_stages {
    lassign $early name early_wire early_cell
    lassign $late late_name late_wire late_cell
    if {$name ne $late_name} {
      error "lane spread: the early and late $kind paths part at $name and $late_name"
    }
    lappend found [format "  %-5s %-49s %s %6.1f %6.1f %6.1f %6.1f" $kind $name [describe $name] \
      $early_wire $late_wire $early_cell $late_cell]
  }
  return $found
}

set heading [format "  %-5s %-49s %-26s %-5s %-5s %16s %6s %6s %6s %6s" path pin cell vt size \
  "origin (um)" "wire" "" "cell" ""]
set subheading [format "  %-5s %-49s %-26s %-5s %-5s %16s %6s %6s %6s %6s" "" "" "" "" "" "" \
  early late early late]
dict for {port bit} $bits {
  set early [dict get $bit early]
  set late [dict get $bit late]
  lappend lines [format "%s -> %s: data %.1f / %.1f, clock %.1f / %.1f, data minus clock %.1f / %.1f, hold slack %.1f" \
    $port [dict get $bit pin] [lindex $early 3] [lindex $late 3] [dict get $bit clock_early] \
    [dict get $bit clock_late] [dict get $bit early_difference] [dict get $bit late_difference] \
    [dict get $bit hold_slack]]
  lappend lines $heading $subheading
  lappend lines {*}[stage_lines data [lindex $early 1] [lindex $late 1]]
  lappend lines {*}[stage_lines clock [lindex $late 2] [lindex $early 2]]
  lappend lines ""
}

# Spread
set early_spread [spread [lmap bit [dict values $bits] { dict get $bit early_difference }]]
set late_spread [spread [lmap bit [dict values $bits] { dict get $bit late_difference }]]
lappend lines [format "Spread: early %.1f ps, late %.1f ps, lane %.1f ps against 60" $early_spread \
  $late_spread [expr {max($early_spread, $late_spread)}]]
set figure [expr {$early_spread > $late_spread ? "early" : "late"}]

# Kinds of data path
# Bits are grouped by the cells between pin and flop, port buffer included, because
# repair puts its hold buffers on either side of the port buffer.
proc master_of {pin_name} {
  set instance [string range $pin_name 0 [string last / $pin_name]-1]
  if {$instance eq ""} {
    return port
  }
  [[[ord::get_db_block] findInst $instance] getMaster] getName
}

set kinds {}
dict for {port bit} $bits {
  set stages [lrange [lindex [dict get $bit $figure] 1] 1 end-1]
  set kind [join [lmap stage $stages { master_of [lindex $stage 0] }] " > "]
  dict lappend kinds [expr {$kind eq "" ? "none" : $kind}] $port
}
lappend lines "" "Cells between pin and flop, with the $figure data minus clock and the hold slack of their bits"
dict for {kind ports} $kinds {
  set values [lmap port $ports { dict get $bits $port ${figure}_difference }]
  set slacks [lmap port $ports { dict get $bits $port hold_slack }]
  lappend lines [format "  %2d bits, %.1f to %.1f ps, hold slack %.1f to %.1f ps: %s" [llength $ports] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$slacks] \
    [tcl::mathfunc::max {*}$slacks] $kind]
  lappend lines "      [join [lsort -dictionary $ports] { }]"
}

# Latest and earliest bits
# These two set the spread. Their stages are set side by side with the ports and the flop
# pins paired, so a stage that only one of them has shows against a gap.
set ranked [lsort -real -index 1 [lmap {port bit} $bits { list $port [dict get $bit ${figure}_difference] }]]
lassign [lindex $ranked 0] earliest earliest_value
lassign [lindex $ranked end] latest latest_value
set latest_path [dict get $bits $latest $figure]
set earliest_path [dict get $bits $earliest $figure]
lappend lines "" [format "Latest bit %s at %.1f ps, earliest bit %s at %.1f ps (%s figures)" $latest \
  $latest_value $earliest $earliest_value $figure]
lappend lines [format "Their data differs by %.1f ps, their clock by %.1f ps" \
  [expr {[lindex $latest_path 3] - [lindex $earliest_path 3]}] \
  [expr {[dict get $bits $latest clock_$figure] - [dict get $bits $earliest clock_$figure]}]]

proc stage_text {stage} {
  if {$stage eq ""} {
    return [format "%-49s %-22s %5s" - "" ""]
  }
  lassign $stage name wire cell
  format "%-49s %-22s %5.1f" $name [master_of $name] [expr {$wire + $cell}]
}

proc paired {first second} {
  set middle [expr {max([llength $first], [llength $second]) - 2}]
  set pairs [list [list [lindex $first 0] [lindex $second 0]]]
  for {set index 1} {$index <= $middle} {incr index} {
    set first_stage [expr {$index < [llength $first] - 1 ? [lindex $first $index] : ""}]
    set second_stage [expr {$index < [llength $second] - 1 ? [lindex $second $index] : ""}]
    lappend pairs [list $first_stage $second_stage]
  }
  lappend pairs [list [lindex $first end] [lindex $second end]]
}

foreach kind {data clock} index {1 2} {
  lappend lines "  $kind stages, latest | earliest bit, wire and cell delay together, and their difference"
  foreach pair [paired [lindex $latest_path $index] [lindex $earliest_path $index]] {
    lassign $pair latest_stage earliest_stage
    set difference 0.0
    foreach stage $pair sign {1 -1} {
      if {$stage ne ""} {
        set difference [expr {$difference + $sign * ([lindex $stage 1] + [lindex $stage 2])}]
      }
    }
    set marker [expr {[master_of [lindex $latest_stage 0]] ne [master_of [lindex $earliest_stage 0]] ||
      abs($difference) >= 2.0 ? "<<" : ""}]
    lappend lines [string trimright [format "  %s | %s %+6.1f %s" [stage_text $latest_stage] \
      [stage_text $earliest_stage] $difference $marker]]
  }
}

set report [open $::env(REPORTS_DIR)/lane_spread_lane${lane}_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
