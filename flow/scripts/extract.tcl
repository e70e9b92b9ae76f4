source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# PARASITICS OF A ROUTED STAGE
# A session of its own, since extraction drops the router's patches from the database in memory.
set stage $::env(EXTRACT_STAGE)
read_libraries
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
