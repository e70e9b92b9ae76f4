source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $project/flow/scripts/timing_model.tcl

# One corner a session, as for the lane views: with several loaded, every view takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
read_libraries $corner
read_db $build/final.odb
read_spef $::env(HANDOFF_SPEF)
file mkdir $out $work

# MODEL CONSTRAINTS
# Each corner writes its own copy, since make may run the corners side by side.
set tag [dict get $corner_tags $corner]
set constraints [read_model_constraints $project/flow/sdc/$level.sdc $work/${level}_${tag}_model.sdc]

# CLOCK SLEW AT THE PORTS
# The SDC sets no input transition and drives every input, the clocks included, from a
# BUFx4_ASAP7_75t_R. The values are the slews that this driver gives at each clock port of the
# routed top with sign-off's SPEF, the larger of rise and fall (r24, make clock-slews). The model
# takes them as slews and not as the driving cell, which would add the driver's delay into every
# clock-to-output arc.
set clock_slews {
  slow    {core_clk 16.4 rx_clk0 28.5 rx_clk1 28.5 rx_clk2 28.5 rx_clk3 28.5 scan_clk 16.4}
  fast    {core_clk 7.7 rx_clk0 13.2 rx_clk1 13.2 rx_clk2 13.2 rx_clk3 13.2 scan_clk 7.7}
  typical {core_clk 10.5 rx_clk0 18.4 rx_clk1 18.4 rx_clk2 18.4 rx_clk3 18.4 scan_clk 10.5}
}
set_clock_slews [dict get $clock_slews $corner]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  cover_abstract $out/$level.lef
}

# TIMING MODEL
# Four derates for every cell and net, and two more for the SRAMs' own delays
write_timing_view $work/${level}_${tag}_model.lib $out/${level}_$tag.lib ${level}_$tag $level \
  [model_derates $constraints 6] [dict keys [dict get $clock_slews $corner]] $corner
