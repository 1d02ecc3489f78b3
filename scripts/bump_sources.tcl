# Bump sites of the supply mesh as sign-off's power sources, from the floorplan
#
# Each rail has bumps on a 40 um pitch over the block, VSS offset from VDD by 30 um in x
# (the M9 straps allow no 20) and by 20 um in y. A bump stands on every second M9 strap of
# its net, from the westernmost VDD strap and the second VSS strap, and feeds it over the
# 16 um of its pad, which is given as three columns of five points, 4 um apart.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 40.0
set pad_rows {-8.0 -4.0 0.0 4.0 8.0}
set pad_columns {-4.0 0.0 4.0}

set lines {}
foreach net_name {VDD VSS} first_strap {0 1} first_y {12.3 32.3} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend straps [list $center [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  if {[llength $straps] < 5} {
    error "bump sources: $net_name has [llength $straps] M9 straps"
  }

  set points {}
  foreach strap [lrange $straps $first_strap end] index [lsearch -all [lrange $straps $first_strap end] *] {
    if {$index % 2} continue
    lassign $strap x bottom top
    for {set y $first_y} {$y + 8.0 <= $top} {set y [expr {$y + $pitch}]} {
      foreach column $pad_columns {
        foreach row $pad_rows {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $column}] [expr {$y + $row}]]
        }
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  set pad_size [expr {[llength $pad_rows] * [llength $pad_columns]}]
  puts "Bump sources: $net_name, [expr {[llength $points] / $pad_size}] bumps on [llength $straps] M9 straps"
}

set channel [open $::env(REPORTS_DIR)/bump_sources.toml w]
puts $channel [join $lines \n]
close $channel
