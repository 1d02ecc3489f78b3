# Broken case for make gate-enables-case: the enables of the clock gates lose their checks
set_false_path -to [get_pins -hierarchical */ENA]
