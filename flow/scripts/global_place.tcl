source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 4_scan.odb

# GLOBAL PLACEMENT
set_dont_use $dont_use
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# The timing-driven passes add buffers, which need their supply pins joined.
global_connect

save_stage 5_global_place.odb
