# Pictures of the placed layout and of its estimated congestion

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Cells are drawn only where they span a few pixels, so the layout is taken at a fine
# resolution and shrunk afterwards. The supply mesh would hide them and is left out.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(BUILD_DIR)/layout_placed_full.png

# Congestion from the placed wires (RUDY), over the macros' outlines
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
  $::env(BUILD_DIR)/congestion_placed_full.png
