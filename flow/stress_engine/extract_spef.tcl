# ============================================================================
# extract_spef.tcl: extraction of a routed database to SPEF
# ============================================================================
# Run by read_extraction (extraction.tcl) in a process of its own, since
# extract_parasitics rewrites the wires of the database that it reads.

read_db $env(EXTRACT_DB)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
