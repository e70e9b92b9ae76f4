source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 8_grt.odb {slow fast}

# GLOBAL ROUTE AGAIN
# The incremental route after repair rerouted the east arm of the core_clk H (clock_h_arm1_net in
# r22) in a staircase of M2 and M3 under the clock layers, through the crowded band above lane 2.
# Lanes 2 and 3 then took their clock 66 ps after lanes 0 and 1, and the flat core_clk skew read
# 132.8 ps at SS. A full route of the repaired netlist keeps every clock net on its own layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/8_grt_congestion_again.rpt -verbose

# TRUNKS UNDER THE CLOCK LAYERS
# The trunk and H nets of the clock tree stage, whose pins bring one guide a layer each on their way
# up. Anything more is a run on that layer. The builder's leaf nets (clknet_*) and the leaves of the
# registers taken off branch nets (clkbuf_branch_leaf*) reach their pins through neighbouring cells
# and are left out.
set block [ord::get_db_block]
set clock_bottom [[[ord::get_db_tech] findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set low_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_* [$net getName]] ||
      [string match clkbuf_branch_leaf* [$net getName]]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set counts [dict create]
  foreach guide [$net getGuides] {
    set routing_level [[$guide getLayer] getRoutingLevel]
    if {$routing_level > 1 && $routing_level < $clock_bottom} {
      dict incr counts $routing_level
    }
  }
  dict for {routing_level count} $counts {
    if {$count > $pins} {
      puts "GRT: clock net [$net getName] has $count guides on routing level $routing_level for $pins pins"
      incr low_nets
      break
    }
  }
}
puts "GRT: $low_nets clock trunk nets run under [lindex [split $clock_layers -] 0]"

# TIMING AT GLOBAL ROUTE
propagate_clocks
estimate_parasitics -global_routing
read_tree_constraints
report_global_route_timing

save_stage 8_grt.odb
