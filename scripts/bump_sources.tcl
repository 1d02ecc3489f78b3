# Bump sites of the supply mesh as sign-off's power sources, from the floorplan
#
# Each rail has bumps on a 40 um pitch over the block, VSS offset by half a pitch in both
# directions from VDD. A bump stands on an M9 strap of its net (VDD on every second VDD
# strap, VSS on every second VSS strap) and feeds the strap over the 16 um of its pad,
# which is given as five points 4 um apart.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 40.0
set pad_points {-8.0 -4.0 0.0 4.0 8.0}

set lines {}
foreach net_name {VDD VSS} first_y {20.0 40.0} first_strap {0 1} {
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
  if {[llength $straps] < 2} {
    error "bump sources: $net_name has [llength $straps] M9 straps"
  }

  set points {}
  foreach strap [lrange $straps $first_strap end] index [lsearch -all [lrange $straps $first_strap end] *] {
    if {$index % 2} continue
    lassign $strap x bottom top
    for {set y $first_y} {$y + 8.0 <= $top} {set y [expr {$y + $pitch}]} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "Bump sources: $net_name, [expr {[llength $points] / [llength $pad_points]}] bumps on [llength $straps] M9 straps"
}

set channel [open $::env(REPORTS_DIR)/bump_sources.toml w]
puts $channel [join $lines \n]
close $channel
