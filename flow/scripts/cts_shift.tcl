source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# SHIFT HOLD
# Earlier repairs run in func, where scan_clk is no clock. Every scan_clk path gets its first hold
# repair here, with the shift constraints alone. The global-route repair sees func only, and the
# ECO's second pass (9_eco.odb) repairs shift hold again on the routed database. The shift margin
# equals the tree stage's func margin at both levels (settings.tcl).
set ::env(SIGNOFF_MODE) shift
load_stage 7_2_cts.odb {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layer M5
propagate_clocks
estimate_parasitics -placement
read_tree_constraints
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $shift_hold_margin

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 7_cts.odb
