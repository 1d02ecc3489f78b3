# Port buffers, and the lane flops at their pins
# Each lane's capture, launch and forwarding flops stand in a column at the west edge, on
# the row of their own pin, with one port buffer of the same kind between flop and pin, so
# that all bits of a lane see the same wire. They are placed FIRM before global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Tracing
# Flops behind an output port, through buffers, inverters and the forwarding XOR gate.
proc is_flop {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

proc driving_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[driving_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Flops and buffers that an input port reaches through buffers alone.
proc reached_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [string match {BUF*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Legal spots
# Rows cut by the macros' halos come as several segments on one y. Each y keeps its
# segments and a list of taken spans, so lane cells go to the first free site at or east
# of their target, inside a segment and clear of the taps and of each other.
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict lappend rows $y $row
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set index [lsearch -integer -sorted -bisect $row_ys [$box yMin]]
  for {set index [expr {max($index, 0)}]} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y >= [$box yMax]} break
    if {$y >= [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc place_on_row {inst x y rows taken_var} {
  upvar $taken_var taken
  set nearest ""
  dict for {row_y segments} $rows {
    set centre [expr {$row_y + [[[lindex $segments 0] getSite] getHeight] / 2}]
    if {$nearest eq "" || abs($centre - $y) < $distance} {
      set nearest $row_y
      set distance [expr {abs($centre - $y)}]
    }
  }
  set spans [expr {[dict exists $taken $nearest] ? [dict get $taken $nearest] : {}}]
  set width [[$inst getMaster] getWidth]
  foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
      [dict get $rows $nearest]] {
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set row_x [$row_box xMin]
    set spot [expr {$row_x + $site_width * int(ceil(double(max($x, $row_x) - $row_x) / $site_width))}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$spot + $width > $left && $spot < $right} {
        set spot [expr {$row_x + $site_width * int(ceil(double($right - $row_x) / $site_width))}]
      }
    }
    if {$spot + $width <= [$row_box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $spot $nearest
      $inst setPlacementStatus FIRM
      dict lappend taken $nearest [list $spot [expr {$spot + $width}]]
      return
    }
  }
  error "no free site for [$inst getName] near ($x, $y)"
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Columns
# Port buffers stand next to the edge, flops just east of them.
set core_left [[$block getCoreArea] xMin]
set buffer_x [expr {$core_left + round(0.5 * $dbu)}]
set flop_x [expr {$core_left + round(2.0 * $dbu)}]

set placed_flops 0
foreach lane {0 1 2 3} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "lane${lane}_rx_data*" $name] && ![string match "lane${lane}_rx_ctrl*" $name] &&
        ![string match "lane${lane}_tx_*" $name]} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
      if {[llength [[$bterm getNet] getITerms]]} {
        error "lane port $name has no port buffer"
      }
      puts "Lane flops: $name is connected to nothing"
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [reached_flops [$bterm getNet] 1]
    } else {
      set flops [driving_flops [[$buffer findITerm A] getNet] 3]
    }
    if {![llength $flops]} {
      puts "Lane flops: $name reaches no flop, left to the placer"
      continue
    }
    set y [pin_y $bterm]
    place_on_row $buffer $buffer_x $y $rows taken
    $buffer setDoNotTouch 1
    foreach flop [lsort -unique $flops] {
      place_on_row $flop $flop_x $y $rows taken
      incr placed_flops
    }
  }
}
puts "Lane flops: $placed_flops flops placed at their pins"

# Other port buffers
# The flow's remove_buffers runs right after this hook and took out 183 of them (the AHB
# inputs and ring_tx_data among them), and sign-off wants a buffer at every port. They are
# kept from it and from later repair, as the lane buffers are. Each also stands FIRM on
# the row nearest its pin, just inside the core edge of the pin: left to global
# placement, the ring_tx_data buffers of one netlist went up to 260 um from their pins,
# and the wire from buffer to pin took 239 ps of a 480 ps output budget.
set core [$block getCoreArea]
set edge_margin [expr {round(2.0 * $dbu)}]
set kept 0
set placed_buffers 0
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  if {![$buffer isDoNotTouch]} {
    $buffer setDoNotTouch 1
    incr kept
  }
  if {[$buffer getPlacementStatus] eq "FIRM"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A pin on the west or east edge keeps its y, one on the south or north edge its x.
  if {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + round(0.5 * $dbu)}]
  } elseif {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $edge_margin}]
  } elseif {$y <= [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - 1}]
  }
  place_on_row $buffer $x $y $rows taken
  incr placed_buffers
}
puts "Port buffers: $kept more kept, $placed_buffers placed at their pins"
