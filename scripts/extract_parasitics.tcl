read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
