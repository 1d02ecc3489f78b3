# Macro wall: schedule column, two bank rows in mirrored pairs, and the east column of
# descriptor/bucket pairs with the page-list pair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# Macros by role
# Banks go by their index in buffer_xbar. The other macros are told apart by the lane or
# engine that holds them.
set page_lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  switch -glob -- $master {
    fakeram_256x128 {
      if {![regexp {g_bank\[([0-9]+)\]} $plain -> index]} {
        error "256x128 macro $name is not a buffer bank"
      }
      set bank($index) $name
    }
    fakeram_256x64 {
      if {[regexp {g_lane\[([0-3])\]} $plain -> lane]} {
        set schedule($lane) $name
      } elseif {[regexp {g_engine\[([0-3])\]} $plain -> engine]} {
        set descriptor($engine) $name
      } else {
        error "256x64 macro $name belongs to neither a lane nor an engine"
      }
    }
    fakeram7_256x32 {
      if {[regexp {g_engine\[([0-3])\]} $plain -> engine]} {
        set bucket($engine) $name
      } else {
        lappend page_lists $name
      }
    }
  }
}
set page_lists [lsort -dictionary $page_lists]
set bank_count [array size bank]
for {set index 0} {$index < $bank_count} {incr index} {
  if {![info exists bank($index)]} {
    error "bank $index is missing among $bank_count banks"
  }
}
if {$bank_count < 6 || $bank_count > 8 || [array size schedule] != 4 || [array size descriptor] != 4 || [array size bucket] != 4 || [llength $page_lists] != 2} {
  error "macro count differs from the floorplan: $bank_count banks, [array size schedule] schedule tables,\
    [array size descriptor] descriptors, [array size bucket] buckets, [llength $page_lists] page lists"
}

# Sizes
set wide_width 16.72
set narrow_width 8.36
set bank_height 84.0
set table_height 42.0
set channel 14.0
set east_strip 14.0
set north_strip 42.0

# Macros stacked one above the other stand apart by a gap, because rd_out[0] lies 48 nm
# above a macro's bottom edge and its wire broke M4 spacing to the macro below.
set stack_gap 0.48

# Bank columns
# The banks stand in two rows of ceil(BANKS/2) columns, bank b in column b mod columns of
# the bottom row, or of the top row from the second half on. fakeram pins lie on the west
# edge at R0 and on the east edge at MY, so even columns are MY and odd columns R0: a pair
# faces a shared channel, and an odd last column faces a channel of its own in front of
# the descriptor column. Other neighbours butt at edges without pins.
set columns [expr {($bank_count + 1) / 2}]
set bank_channels [expr {($columns + 1) / 2}]
set wall_width [expr {(2 + $columns) * $wide_width + ($bank_channels + 1) * $channel + $narrow_width}]

# Columns, west to east
# The wall ends east_strip short of the core's east edge, wide enough for tapped rows.
set schedule_x [expr {0.054 * floor(($core_right - $east_strip - $wall_width) / 0.054)}]
set x [expr {$schedule_x + $wide_width}]
for {set column 0} {$column < $columns} {incr column} {
  set bank_x($column) $x
  set x [expr {$x + $wide_width}]
  if {$column % 2 == 0} {
    set bank_orientation($column) MY
    set x [expr {$x + $channel}]
  } else {
    set bank_orientation($column) R0
  }
}
set descriptor_x $x
set bucket_x [expr {$descriptor_x + $wide_width + $channel}]

# Rows, south to north
# The bottom bank row stands on the core's south edge and the top row under the north
# strip. The street between them takes what the core height gives beyond the plan.
set bottom_row_y $core_bottom
set top_row_y [expr {$core_top - $north_strip - $bank_height}]
set descriptor_y(0) $core_bottom
set descriptor_y(1) [expr {$core_bottom + $table_height + $stack_gap}]
set descriptor_y(2) [expr {$core_top - 2 * $table_height - $stack_gap}]
set descriptor_y(3) [expr {$core_top - $table_height}]
set page_list_y [expr {$descriptor_y(2) - $table_height - $stack_gap}]

# Placement
# Positions are given exactly. y stays on the 48 nm M4 grid, so the macro pins are on track.
proc place_fixed {name x y orientation} {
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

foreach lane {0 1 2 3} {
  set centre [expr {$core_top - ($lane + 0.5) * $core_height / 4}]
  place_fixed $schedule($lane) $schedule_x [expr {$centre - $table_height / 2}] R0
}

for {set index 0} {$index < $bank_count} {incr index} {
  set column [expr {$index % $columns}]
  set y [expr {$index < $columns ? $bottom_row_y : $top_row_y}]
  place_fixed $bank($index) $bank_x($column) $y $bank_orientation($column)
}

foreach engine {0 1 2 3} {
  place_fixed $descriptor($engine) $descriptor_x $descriptor_y($engine) MY
  place_fixed $bucket($engine) $bucket_x $descriptor_y($engine) R0
}

# The page-list pair faces across a channel of its own at the foot of the top descriptors.
place_fixed [lindex $page_lists 0] $descriptor_x $page_list_y MY
place_fixed [lindex $page_lists 1] [expr {$descriptor_x + $narrow_width + $channel}] $page_list_y R0

# Pin channels
# A bank pair's 534 pin wires leave their channel through its mouth or over the banks on M6,
# the only horizontal layer there. Soft blockages keep cells out of the pin side of each
# bank channel (7 um, the halo included) and out of its mouth, 12 um deep and 3 um into the
# street, so those tracks stay free for the pin wires. Taps may still stand under them.
set pin_side 7.0
set mouth_depth 12.0
set street_reach 3.0

proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

for {set column 0} {$column < $columns} {incr column} {
  if {$bank_orientation($column) ne "MY"} continue
  set channel_west [expr {$bank_x($column) + $wide_width}]
  set channel_east [expr {$channel_west + $channel}]
  set paired [expr {$column + 1 < $columns}]
  foreach {row_bottom mouth_bottom mouth_top} [list \
      $bottom_row_y [expr {$bottom_row_y + $bank_height - $mouth_depth}] [expr {$bottom_row_y + $bank_height + $street_reach}] \
      $top_row_y [expr {$top_row_y - $street_reach}] [expr {$top_row_y + $mouth_depth}]] {
    set row_top [expr {$row_bottom + $bank_height}]
    soft_blockage $channel_west $mouth_bottom $channel_east $mouth_top
    soft_blockage $channel_west $row_bottom [expr {$channel_west + $pin_side}] $row_top
    if {$paired} {
      soft_blockage [expr {$channel_east - $pin_side}] $row_bottom $channel_east $row_top
    }
  }
}
