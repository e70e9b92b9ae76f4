source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 9_eco.odb

# FILL
# Every row is filled to the last site, so the wells and rails run unbroken for the deck.
set fill_cells {}
foreach flavor $flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
