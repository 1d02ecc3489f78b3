# Parasitics of a routed database for the ECO sessions, with the platform's rules

read_db $::env(RESULTS_DIR)/$::env(EXTRACT_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_DB).spef
