# Parasitics of a routed tile database into a SPEF, in a session that writes no database

# Extraction drops the detailed router's patches from the database, and the timer uses its
# result only once it is read back from the SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
