source $::env(PROJECT_DIR)/flow/scripts/load.tcl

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
# The level's SDC in func, edited as flow/scripts/views.tcl edits the lane's: no port drivers, no
# case analysis, and scan_clk created and propagated beside the functional clocks, so that one
# model serves both modes. The case analysis that holds the other mode's clock ports goes too,
# or the model would lose the arcs of that mode.
set file [open $project/flow/sdc/$level.sdc]
set constraints [read $file]
close $file
set dropped 0
foreach pattern {{^set_driving_cell .*$} {^\s*set_case_analysis .*$}} {
  incr dropped [regsub -all -line $pattern $constraints {} constraints]
}
incr dropped [regsub -all { scan_clk\}\]} $constraints "\}\]" constraints]
append constraints "\ncreate_clock -name scan_clk -period 10000 \[get_ports scan_clk\]\n"
append constraints "set_propagated_clock \[get_clocks scan_clk\]\n"
set model_sdc $work/${level}_model.sdc
set file [open $model_sdc w]
puts $file $constraints
close $file
puts "Hand-off views: $dropped lines dropped from the SDC"

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
report_clock_latency -digits 1

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# TIMING MODEL
set tag [dict get $corner_tags $corner]
write_timing_model -library_name ${level}_$tag -cell_name $level $out/${level}_$tag.lib
