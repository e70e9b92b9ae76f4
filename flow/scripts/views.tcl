source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $project/flow/scripts/timing_model.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build/final.odb
read_spef $build/final.spef
file mkdir $build/views

# MODEL CONSTRAINTS
# The level's SDC less the port drivers, loads, budgets and case analysis (timing_model.tcl).
set constraints [read_model_constraints $project/flow/sdc/$level.sdc $build/views/${level}_model.sdc]

# CLOCK SLEW AT THE PINS
# Without it the clock ports are ideal and every arc is early by the slew's share, 2 ps at FF. The
# values are the routed top's at the partitions' pins, the larger of rise and fall and the worst of
# the four (r24, make clock-slews): rx_clk from the top's port and the BUFx4 that the top's SDC puts
# ahead of it, core_clk and scan_clk from the leaves of the top's H.
set clock_slews {
  slow    {core_clk 16.7 rx_clk 28.5 scan_clk 13.7}
  fast    {core_clk 9.9 rx_clk 13.2 scan_clk 8.0}
  typical {core_clk 11.8 rx_clk 18.4 scan_clk 9.7}
}
set_clock_slews [dict get $clock_slews $corner]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  cover_abstract $build/views/$level.lef
}

# TIMING MODEL
# The partition's SDC sets four derates, for every cell and net early and late.
write_timing_view $build/views/${level}_${corner}_model.lib $build/views/${level}_$corner.lib \
  ${level}_$corner $level [model_derates $constraints 4] [dict keys [dict get $clock_slews $corner]] $corner
