source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# EVERY CORNER
# The port budgets count from the register nearest the mean clock arrival. With SS, FF and TT
# loaded together, that register is chosen against all three, so one file serves every corner.
# The SRAMs' one typical view is read at each corner, and their repeats are only warned of.
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb
foreach {corner tag} $corner_tags {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$tag.spef
}

# PROJECT SDC, WRITTEN OUT
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $project/flow/sdc/$level.sdc
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# write_sdc gives no units. The file states those of the libraries, which a reader then checks.
set file [open $written]
set constraints [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $constraints
close $file
file delete $written
