source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 8_grt.odb

# DETAILED ROUTE
# The guides of global route are stored in the database, so the router starts from them.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/9_drt_drc.rpt -save_guide_updates -verbose 1

save_stage 9_drt.odb
