source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 6_placed.odb {slow fast}
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

source $project/flow/$level/clock_tree.tcl

# TREE LATENCIES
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

save_stage 7_1_cts.odb
