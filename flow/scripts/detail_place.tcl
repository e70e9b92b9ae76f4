source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 5_scan_chains.odb
set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# buffer_ports and repair_design pass by a net under case analysis, which would leave scan_en
# unbuffered on every scan flop. Both test controls are freed for the repair and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] [get_ports {scan_en test_mode}]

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
