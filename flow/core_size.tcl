# Core and die size from the netlist, with every flop counted as its scan twin

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Scan twins
# DFFHQNx1 becomes SDFHx1 and DFFLQNx2 becomes SDFLx2, in the same threshold flavour.
proc scan_twin_name {name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge size flavour]} {
    return SDF${edge}${size}${flavour}
  }
  return ""
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Core rectangle
# The long side runs north to south. Width snaps to the site. Height snaps to eight rows
# (2.16 um), which is also a whole number of M4 tracks, so macros that stand on the core's
# edges have their pins on track.
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_RATIO_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height_step [expr {8 * $row_height}]
set core_height [expr {$height_step * round($core_width * $aspect / $height_step)}]

# Frozen outline
# Since RTL freeze the outline is a limit of its own, so later netlists keep the frozen core
# and only the utilization moves.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) core_width core_height
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}

# The margin leaves the pins room outside the rows and keeps the same grid.
set margin $height_step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Core sizing: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
