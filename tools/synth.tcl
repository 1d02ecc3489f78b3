# Synthesis of ttsw_slice at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top ttsw_slice
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 8

# Libraries
# LVT comes first and sets the units. SLVT and RVT follow, and the macros' typical
# views come last.
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in by the layout
# flow. The small and fractional sizes crowd the pin tracks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Registers
# Registers keep their RTL names and polarity, also the constant and equal ones, so that
# equivalence and the RTL check pair them by name. Macros stay even where nothing reads
# their outputs yet.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimised across the module borders, and each cell is then named after the
# module that it came from, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# Bank count
# BANKS in the environment overrides the top's default, for trial synthesis at 6 to 8 banks.
set parameters {}
if {[info exists ::env(BANKS)] && $::env(BANKS) ne ""} {
  lappend parameters -parameter BANKS=$::env(BANKS)
}

read_rtl -top $top {*}$parameters {*}$rtl_files
link_design $top

# The instantiated clock gates stay, also those that are always enabled.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates (plan, Power)
# Each enable of 8 register bits or more becomes an ICGx1 of the kit in place of the bits'
# hold multiplexers, with up to 48 bits behind one gate. Left to the gate's drive, about
# seven bits shared a gate and the tree builder put a buffer behind nearly every one of
# the 2,076 gates, so the gates' own clock pins cost 1.3 mW. With 48, an enable's bits
# mostly share one gate and one buffer layer, as deep as before. The receive
# capture flops, the transmit launch flops and the forwarded-clock flops hold the lane
# budgets and get none; none of them has an enable, and the list keeps it so. The gates'
# test enable comes out tied low, and scripts/gate_test_enable.py joins it to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 48 \
  -except {*u_lane_rx/capture_* *u_lane_tx/launch_* *u_lane_tx/fwd_*}

# The inner stages, and the hints that follow each register to its clock gate, guide the
# equivalence check of the placed netlist.
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

file mkdir $out_dir
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_design_area > $out_dir/$top.area.txt
report_checks -path_count 20 > $out_dir/$top.timing.txt
write_register_record -flat $out_dir/$top.registers.tsv
write_netlist -flat -paths $out_dir/$top.synth.v
