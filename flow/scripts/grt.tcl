source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 7_cts.odb {slow fast}
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/8_grt_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
propagate_clocks
estimate_parasitics -global_routing
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# INCREMENTAL REPAIR
# Only the nets that repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_grt_congestion_final.rpt -verbose

report_global_route_timing

save_stage 8_grt.odb
