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
# Banks go by name, so bank b is the b-th of buffer_xbar's banks. The others are told
# apart by the lane or engine that holds them.
set banks {}
set page_lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  switch -glob -- $master {
    fakeram_256x128 { lappend banks $name }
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
set banks [lsort -dictionary $banks]
set page_lists [lsort -dictionary $page_lists]
if {[llength $banks] != 8 || [array size schedule] != 4 || [array size descriptor] != 4 ||
    [array size bucket] != 4 || [llength $page_lists] != 2} {
  error "macro count differs from the floorplan: [llength $banks] banks, [array size schedule] schedule tables,\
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

# Columns, west to east
# The wall ends east_strip short of the core's east edge, wide enough for tapped rows. fakeram pins lie on the west
# edge at N and on the east edge at FN (MY), so FN/N pairs face a shared channel and other
# neighbours butt at edges without pins.
set wall_width [expr {5 * $wide_width + 2 * $channel + $wide_width + $channel + $narrow_width}]
set schedule_x [expr {0.054 * floor(($core_right - $east_strip - $wall_width) / 0.054)}]
set bank_x(0) [expr {$schedule_x + $wide_width}]
set bank_x(1) [expr {$bank_x(0) + $wide_width + $channel}]
set bank_x(2) [expr {$bank_x(1) + $wide_width}]
set bank_x(3) [expr {$bank_x(2) + $wide_width + $channel}]
set descriptor_x [expr {$bank_x(3) + $wide_width}]
set bucket_x [expr {$descriptor_x + $wide_width + $channel}]
set bank_orientation {MY R0 MY R0}

# Rows, south to north
# The bottom bank row stands on the core's south edge and the top row under the north
# strip. The street between them takes what the core height gives beyond the plan.
set bottom_row_y $core_bottom
set top_row_y [expr {$core_top - $north_strip - $bank_height}]
set page_list_y $top_row_y
set descriptor_y(0) $core_bottom
set descriptor_y(1) [expr {$core_bottom + $table_height}]
set descriptor_y(2) [expr {$core_top - 2 * $table_height}]
set descriptor_y(3) [expr {$core_top - $table_height}]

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

foreach bank {0 1 2 3 4 5 6 7} {
  set column [expr {$bank % 4}]
  set y [expr {$bank < 4 ? $bottom_row_y : $top_row_y}]
  place_fixed [lindex $banks $bank] $bank_x($column) $y [lindex $bank_orientation $column]
}

foreach engine {0 1 2 3} {
  place_fixed $descriptor($engine) $descriptor_x $descriptor_y($engine) MY
  place_fixed $bucket($engine) $bucket_x $descriptor_y($engine) R0
}

# The page-list pair faces across a channel of its own, the west one butted to the bank.
place_fixed [lindex $page_lists 0] $descriptor_x $page_list_y MY
place_fixed [lindex $page_lists 1] [expr {$descriptor_x + $narrow_width + $channel}] $page_list_y R0
