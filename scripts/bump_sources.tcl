# Bump sites of the supply mesh as sign-off's power sources, from the floorplan
#
# Each rail has bumps on a 40 um pitch over the block, VSS offset by half a pitch in both
# directions. A bump feeds every M9 strap of its net under its 16 um pad, at five points
# 4 um apart along each strap.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 40.0
set pad_rows {-8.0 -4.0 0.0 4.0 8.0}

set pad_reach 7.0

set block_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set lines {}
foreach net_name {VDD VSS} first {12.3 32.3} {
  set net [$block findNet $net_name]
  set tops {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      if {![dict exists $tops $x] || $top < [dict get $tops $x]} {
        dict set tops $x $top
      }
    }
  }
  if {[dict size $tops] < 10} {
    error "bump sources: $net_name has [dict size $tops] M9 straps"
  }

  set points {}
  set bumps 0
  for {set bump_x $first} {$bump_x < $block_width} {set bump_x [expr {$bump_x + $pitch}]} {
    set under [lsort -real [lmap x [dict keys $tops] {expr {abs($x - $bump_x) <= $pad_reach ? $x : [continue]}}]]
    if {![llength $under]} {
      error "bump sources: no $net_name strap under the bump column at x $bump_x"
    }
    set top [tcl::mathfunc::min {*}[lmap x $under {dict get $tops $x}]]
    for {set y $first} {$y + 8.0 <= $top} {set y [expr {$y + $pitch}]} {
      foreach x $under {
        foreach row $pad_rows {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $row}]]
        }
      }
      incr bumps
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "Bump sources: $net_name, $bumps bumps on [dict size $tops] M9 straps"
}

set channel [open $::env(REPORTS_DIR)/bump_sources.toml w]
puts $channel [join $lines \n]
close $channel
