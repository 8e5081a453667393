# ============================================================================
# extract_spef.tcl  Parasitics of a routed database, in a session of its own
# ============================================================================

# Reads ECO_EXTRACT_ODB and writes its parasitics to ECO_EXTRACT_SPEF with the
# platform's extraction rules, as the finish stage extracts them. The database
# is not written again here.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
