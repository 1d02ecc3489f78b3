# Pictures of the placed layout and its estimated congestion, or of the routed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The supply mesh would hide everything below it and is left out. Cells are drawn only
# where they span a few pixels, so the layout is taken at a fine resolution and shrunk
# afterwards.
set no_supply {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

if {[info exists ::env(PICTURE_ROUTED)]} {
  read_def $::env(RESULTS_DIR)/6_final.def
  save_image -resolution 0.12 {*}$no_supply $::env(BUILD_DIR)/layout_routed_full.png
} else {
  read_def $::env(RESULTS_DIR)/3_place.def
  save_image -resolution 0.12 {*}$no_supply -display_option {Nets/Signal false} \
    $::env(BUILD_DIR)/layout_placed_full.png

  # Congestion from the placed wires (RUDY), over the macros' outlines
  save_image -resolution 0.5 {*}$no_supply -display_option {Nets/Signal false} \
    -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
    $::env(BUILD_DIR)/congestion_placed_full.png
}
