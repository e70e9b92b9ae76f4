source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build/final.odb
read_spef $build/final.spef
file mkdir $build/views

# MODEL CONSTRAINTS
# The level's SDC in func, less the port drivers, which write_timing_model would count into every
# arc and so hide hold at the top. Case analysis on test_mode and scan_en comes off too, and
# scan_clk is created beside the functional clocks, so that one model serves both modes: func
# clocks the partition on core_clk and rx_clk, shift on scan_clk through the same root muxes.
set file [open $project/flow/sdc/$level.sdc]
set constraints [read $file]
close $file
set dropped 0
foreach pattern {{^set_driving_cell .*$} {^\s*set_case_analysis .*$}} {
  incr dropped [regsub -all -line $pattern $constraints {} constraints]
}
# Its func budget as data comes off scan_clk too. The SDC propagates only the clocks that exist
# when it measures the tree, so scan_clk is propagated here. As an ideal clock it left the tree
# out of every output arc against scan_clk, and the top read hold misses of 200 ps in shift.
incr dropped [regsub -all {\{scan_in\[1\] scan_clk\}} $constraints {{scan_in[1]}} constraints]
append constraints "\ncreate_clock -name scan_clk -period 10000 \[get_ports scan_clk\]\n"
append constraints "set_propagated_clock \[get_clocks scan_clk\]\n"
set model_sdc $build/views/${level}_model.sdc
set file [open $model_sdc w]
puts $file $constraints
close $file
puts "Views: $dropped lines dropped from the SDC"

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
source $platform/setRC.tcl
report_clock_latency -digits 1

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
