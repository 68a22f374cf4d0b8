source flow/setup.tcl

# Extraction of a database in a session of its own, since extraction drops the router's patches from the
# database that it runs on. EXTRACT_DB, EXTRACT_RULES and EXTRACT_SPEF name the input, the rules and the output.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
