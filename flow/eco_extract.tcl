# Extraction of a routed database at typical, in a session of its own

read_db $::env(MARFIK_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MARFIK_RCX_RULES)
write_spef $::env(MARFIK_EXTRACT_SPEF)
