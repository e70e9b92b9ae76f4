source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 5_scan_chains.odb
set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_design

# SETUP REPAIR
if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_placed.odb
