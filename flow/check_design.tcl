# Checks of the placed design that stop the build: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints ttsw_slice_$mode.sdc]]

# Constraints
# Each object query of the constraints is watched while they are read. A query that finds
# nothing, without -quiet, is a constraint that matches nothing.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
foreach query $::empty_queries {
  lappend failures "$mode constraints: '$query' matches nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and the other timing setup checks, which must all be silent.
# Inputs without an input delay are left out: the asynchronous resets and slice_id have
# none on purpose and are bounded by set_max_delay instead. check_setup also lists
# endpoints that only a set_max_delay bounds (the first scan flop of each chain in func
# mode), so each endpoint that it lists is timed once more and kept only if no path to it
# is constrained.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set report {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set section endpoints
    continue
  }
  if {[regexp {^\S} $line]} {
    set section other
    lappend report $line
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} continue
  if {$section eq "endpoints"} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      set found [get_ports -quiet $pin]
    }
    with_output_to_variable path { report_checks -to $found -format end }
    if {![regexp {MET|VIOLATED} $path]} {
      lappend report "unconstrained endpoint $pin"
    }
  } else {
    lappend report $line
  }
}
if {[llength $report]} {
  puts [join $report "\n"]
  lappend failures "$mode constraints: check_setup is not clean (report above)"
}

# Macros
# Each stands inside the core, fixed, in an orientation that keeps its pins to the west
# (R0) or the east (MY), and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "design check failed: [llength $failures] problems"
}
puts "Design check ($mode): constraints, endpoints, macros and supplies are clean"
