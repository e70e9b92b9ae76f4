source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 6_placed.odb {slow fast}
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

source $project/flow/$level/clock_tree.tcl

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

save_stage 7_1_cts.odb
