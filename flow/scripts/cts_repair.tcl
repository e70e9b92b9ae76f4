source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 7_1_cts.odb {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layer M5

# TREE LATENCIES
propagate_clocks
estimate_parasitics -placement
read_tree_constraints
report_clock_latency -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 7_2_cts.odb
