# ------------------------------------------------------------------
# extract.tcl   Complex parasitics of the detailed route
# ------------------------------------------------------------------
# A session of its own, because extraction drops the router's patches
# from the database that it reads.
read_db $::env(COMPLEX_BUILD)/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(COMPLEX_BUILD)/5_2_route.spef
