# Hand-off views of the final database at one corner: a Liberty timing model with sign-off's
# extracted parasitics, and the abstract LEF once

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(HANDOFF_DIR)
read_spef $::env(HANDOFF_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef

set ::clock_tree_built 1
set handoff_view 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The chip's clock sources come in at the ports, so the model counts latency from there.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ttsw_slice_$corner $views/ttsw_slice_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/ttsw_slice.lef
}
