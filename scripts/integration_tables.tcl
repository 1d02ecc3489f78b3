# RST tables of the integration notes, from sign-off's figures, the clock reports and the chains

package require json

lassign $argv report_json power_json reports_dir chains_txt checks_dir run
set corners {SS slow TT typical FF fast}
set domains {core_clk lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}

proc table {title widths header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [concat [list $header] $rows] {
    set mark "*"
    foreach cell $row {
      lappend lines "   $mark - $cell"
      set mark " "
    }
  }
  puts [join $lines \n]
  puts ""
}

proc need {path command} {
  if {![file isfile $path]} {
    puts stderr "Error: $path is missing, $command writes it"
    exit 1
  }
}

# Sign-off's reports: timing, and power with the drop, which a timing-only run leaves out
proc report {path} {
  need $path "signoff run"
  set file [open $path]
  set text [read $file]
  close $file
  json::json2dict $text
}
set signoff [report $report_json]
set power [report $power_json]

proc figure {report key} {
  if {![dict exists $report figures $key]} {
    puts stderr "Error: sign-off's report has no $key"
    exit 1
  }
  dict get $report figures $key
}

# Clock report rows: item -> value in ps
foreach {tag corner} $corners {
  set path $reports_dir/clock_report_6_final_$corner.txt
  need $path "make skew-table"
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(.+?)\s+(-?[0-9.]+)\s+[0-9]+\s+(met|MISSED)$} $line -> item value]} {
      dict set measured $tag [regsub { \(\d+ sinks\)} $item ""] $value
    }
  }
  close $file
}

proc measured {tag item} {
  global measured
  if {![dict exists $measured $tag $item]} {
    puts stderr "Error: the clock report at $tag has no row '$item'"
    exit 1
  }
  dict get $measured $tag $item
}

# Clock trees
set rows {}
foreach clock $domains {
  foreach {tag corner} $corners {
    set latest [measured $tag "$clock insertion"]
    set skew [measured $tag "$clock skew"]
    set mean [expr {[figure $signoff clock_arrival_${clock}_func_${tag}_ns] * 1000}]
    lappend rows [list "``$clock``" $tag [format %.1f $mean] [format %.1f $latest] [format %.1f $skew]]
  }
}
table "Clock insertion delay from the clock pin, run $run" "28 12 20 20 20" \
  {Clock Corner "Mean (ps)" "Latest (ps)" "Skew (ps)"} $rows

# Lane skew
set rows {}
foreach lane {0 1 2 3} {
  foreach direction {receive transmit} budget {60 80} {
    set row [list $lane [string totitle $direction] $budget]
    foreach {tag corner} $corners {
      lappend row [format %.1f [measured $tag "lane$lane $direction spread"]]
    }
    lappend rows $row
  }
}
table "Lane skew, run $run" "10 18 18 18 18 18" \
  {Lane Direction "Budget (ps)" "SS (ps)" "TT (ps)" "FF (ps)"} $rows

# Scan chains, in the order of the constraints' scan_clocks list
set chain_clocks {lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}
lappend chain_clocks {*}[lrepeat 10 core_clk]
need $chains_txt "make final-scan-sim"
set file [open $chains_txt]
set rows {}
foreach line [split [read $file] \n] {
  if {[regexp {^Chain\s+(\d+):\s+(\d+) flops, (\w+) at scan_out} $line -> chain length polarity]} {
    lappend rows [list $chain "``[lindex $chain_clocks $chain]``" "``scan_in\[$chain\]``, ``scan_out\[$chain\]``" \
      $length [string totitle $polarity]]
  }
}
close $file
if {[llength $rows] != 16} {
  puts stderr "Error: $chains_txt lists [llength $rows] chains, not 16"
  exit 1
}
table "Scan chains, run $run" "10 22 34 14 20" {Chain Domain Ports Flops "At scan_out"} $rows

# Power and drop
set rows {}
foreach {part key} {
  "SRAMs, from their Liberty and the specified power" macro_power_mw
  "Registers" sequential_power_mw
  "Clock network" clock_power_mw
  "Combinational logic" combinational_power_mw
  "Total" power_mw
  "Leakage, within the parts above" leakage_power_mw
} {
  lappend rows [list $part [format %.1f [figure $power $key]]]
}
table "Power on the workload at TT, run $run" "60 40" {Part "Power (mW)"} $rows

set rows {}
foreach item [dict get $power checks ir items] {
  if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]
      && [regexp {^([0-9.]+) %.*?([0-9.]+) mV} [dict get $item text] -> percent millivolts]} {
    lappend rows [list $rail [format %.2f $percent] [format %.1f $millivolts]]
  }
}
if {[llength $rows] != 2} {
  puts stderr "Error: sign-off's ir check gives [llength $rows] rails, not 2"
  exit 1
}
table "Static drop inside the slice, run $run" "34 33 33" {Rail "Drop (%)" "Drop (mV)"} $rows

# Read-back of the hand-off constraints
set rows {}
foreach mode {func shift} {
  foreach {tag corner} $corners {
    set path $checks_dir/check_$mode-$tag.log
    need $path "make handoff-check"
    set file [open $path]
    set text [read $file]
    close $file
    set row [list $mode $tag]
    foreach check {setup hold} {
      if {![regexp -line "^$mode +$tag +$check +(\\S+) +(\\S+) " $text -> read signed]} {
        puts stderr "Error: $path has no $check row"
        exit 1
      }
      lappend row $read $signed
    }
    lappend rows $row
  }
}
table "Worst slack of the hand-off read back and of sign-off, run $run" "12 12 19 19 19 19" \
  {Mode Corner "Setup, read (ps)" "Setup, sign-off (ps)" "Hold, read (ps)" "Hold, sign-off (ps)"} $rows
