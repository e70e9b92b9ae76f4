source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 6_placed.odb
estimate_parasitics -placement
file mkdir $build/views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

# TIMING MODEL
# The port drivers come off first: write_timing_model would count the clock port's driving
# cell into every arc and hide hold at the top.
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_slow -cell_name $level $build/views/${level}_slow.lib

# Until the lane has its own tree, the model's clock tree paths are the unbuffered clock nets,
# over 1 ns. They are dropped, so the top sees the lane's registers on an ideal clock as its own.
set file [open $build/views/${level}_slow.lib]
set model [read $file]
close $file
set tree_path {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
set dropped [regsub -all $tree_path $model {} model]
puts "Views: dropped $dropped clock tree paths"
set file [open $build/views/${level}_slow.lib w]
puts -nonewline $file $model
close $file
