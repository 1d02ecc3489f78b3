# Post-route ECO at one corner: setup, slew and load at SS, hold at FF, or a report alone

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set session_start [clock seconds]
set corner $::env(CORNERS)
set repair $::env(ECO_REPAIR)
set input $::env(ECO_INPUT)

# Design and parasitics
# Each session loads one corner, as sign-off does. With SS loaded beside FF, hold repair
# padded every transmit pin with two or three buffers, and with FF alone with none.
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$input.spef

set block [ord::get_db_block]
set report_lines {}

# Slack and limits
# Setup and hold in ps at this corner, with the count of ends that miss, and the pins
# over their slew or capacitance limit.
proc timing_row {label} {
  set row [format "%-8s %-5s" $label $::corner]
  foreach check {max min} {
    set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
    set missed [find_timing_paths -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $missed {
      set total [expr {$total + [get_property $path_end slack]}]
    }
    append row [format " %9.1f %10.1f %6d" $worst $total [llength $missed]]
  }
  foreach limit {max_slew max_capacitance} {
    with_output_to_variable text {report_check_types -$limit -violators}
    append row [format " %6d" [regexp -all -line {\(VIOLATED\)$} $text]]
  }
  return $row
}

lappend report_lines [format "%-8s %-5s %9s %10s %6s %9s %10s %6s %6s %6s" step corner \
  "WNS setup" "TNS setup" missed "WNS hold" "TNS hold" missed slew cap]
lappend report_lines [timing_row [expr {$repair eq "none" ? "check" : "before"}]]

set added {}
set resized {}
set touched {}
if {$repair ne "none"} {
  # Repair
  # Fillers come out first, so that new and resized cells find room. Every other cell's
  # master and place are noted, to tell afterwards what the repair changed.
  remove_fillers
  global_route -start_incremental

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  switch $repair {
    setup {
      # Pin swaps and buffer removal would change the pins of cells that stay where they
      # are, which the net search below does not see.
      repair_design_helper
      repair_timing_helper -setup -skip_pin_swap -skip_buffer_removal
    }
    hold {
      # The margin is just under zero, so that the repair mends the ends that miss and pads
      # none that meet. At zero it also padded ends that met: on the layout with the
      # transmit budget, 102 buffers and 201 resized cells for six misses, where -0.1 ps
      # took eight resized cells. At -1 ps one end was left at -1.1 ps after routing.
      repair_timing -hold -hold_margin -0.1 -verbose
    }
    default {
      error "ECO_REPAIR is $repair, not setup, hold or none"
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set added $name $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized $name $inst
    }
  }
  set removed [expr {[dict size $before] + [dict size $added] - [llength [$block getInsts]]}]
  if {$removed} {
    error "ECO: the repair removed $removed cells"
  }
  set changed [expr {[dict size $added] + [dict size $resized] > 0}]

  # Legalization
  # Cells that the repair left alone are locked, so that only new and resized cells move.
  if {$changed} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $name]
          && ![dict exists $resized $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # Nets to route again
  # Every net on a new, resized or moved cell loses its wires. That covers the nets that a
  # new buffer splits.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Detailed route, fill and supply pins
  # The database is written before extraction, which drops the router's patches. Without
  # a change, the input stands as the output.
  set output $::env(ECO_OUTPUT)
  if {$changed} {
    set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    if {![design_is_routed]} {
      error "ECO: the design has unrouted nets"
    }
    if {![file exists $drc_report] || [file size $drc_report] > 0} {
      error "ECO: detailed route left violations or no report, see $drc_report"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/$output.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$output.spef
    read_spef $::env(RESULTS_DIR)/$output.spef
    lappend report_lines [timing_row $repair]
  } else {
    file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
    file copy -force $::env(RESULTS_DIR)/$input.spef $::env(RESULTS_DIR)/$output.spef
  }
}

# Report
set masters {}
foreach inst [dict values $added] {
  dict incr masters [[$inst getMaster] getName]
}
if {$repair ne "none"} {
  lappend report_lines "" "Edits of $repair at $corner on $input"
  lappend report_lines [format "  cells added     %6d %s" [dict size $added] \
    [join [lmap {master count} $masters { format "%s %d" $master $count }] ", "]]
  lappend report_lines [format "  cells resized   %6d" [dict size $resized]]
  lappend report_lines [format "  nets rerouted   %6d" [dict size $touched]]
}
lappend report_lines [format "  session         %6d s" [expr {[clock seconds] - $session_start}]]

set channel [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).txt w]
puts $channel [join $report_lines \n]
close $channel
puts [join $report_lines \n]
