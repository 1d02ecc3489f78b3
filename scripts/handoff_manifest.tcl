# Manifest of the hand-off folder as RST, with the run and commit the views came from

lassign $argv folder run commit

set views {
  ttsw_slice.odb
    {Routed database, in the router's own format}
    {make final, the flow's last step}
  ttsw_slice.def
    {Routed layout as DEF, SRAMs as the kit's abstract cells}
    {make final, from the routed database}
  ttsw_slice.gds
    {Layout with the kit's cells and SRAM abstracts merged}
    {make final, the flow's GDS merge}
  ttsw_slice.v
    {Final netlist, without filler and tap cells}
    {make final, from the routed database}
  ttsw_slice.lef
    {Abstract with pins and obstructions}
    {write_abstract_lef -bloat_occupied_layers, flow/handoff_views.tcl}
  ttsw_slice_slow.lib
    {Timing model at SS, functional mode, without input drivers}
    {write_timing_model, flow/handoff_views.tcl with CORNERS=slow}
  ttsw_slice_typical.lib
    {Timing model at TT, functional mode, without input drivers}
    {write_timing_model, flow/handoff_views.tcl with CORNERS=typical}
  ttsw_slice_fast.lib
    {Timing model at FF, functional mode, without input drivers}
    {write_timing_model, flow/handoff_views.tcl with CORNERS=fast}
  ttsw_slice.spef
    {Extracted parasitics, the same at every corner}
    {signoff run, parasitics/TT.spef of its output}
  ttsw_slice_func.sdc
    {Functional constraints, resolved}
    {write_sdc, flow/handoff_sdc.tcl on constraints/ttsw_slice_func.sdc}
  ttsw_slice_shift.sdc
    {Scan shift constraints, resolved}
    {write_sdc, flow/handoff_sdc.tcl on constraints/ttsw_slice_shift.sdc}
}

set rows {}
foreach {name contents command} $views {
  set path [file join $folder $name]
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "Error: $path is missing or empty"
    exit 1
  }
  set digest [lindex [exec md5sum $path] 0]
  lappend rows "   * - ``$name``" "     - $contents" "     - $command" "     - ``$digest``"
}

puts "Hand-off views of ttsw_slice"
puts "============================"
puts ""
puts "Written by ``make handoff`` from run $run, at commit $commit."
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 22 34 30 14"
puts ""
puts "   * - File"
puts "     - View"
puts "     - Made by"
puts "     - MD5"
puts [join $rows \n]
