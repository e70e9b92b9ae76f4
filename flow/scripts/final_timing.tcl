source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# Both corners from the extracted layout, in func. Shift is left to sign-off.
read_corner_libraries
read_db $build/final.odb
read_sdc $project/flow/sdc/$level.sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
read_tree_constraints

set summary [open $build/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s setup_wns %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%s setup_tns %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $summary [format "%s hold_wns %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $summary [format "%s hold_tns %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area %.1f" $area]
close $summary

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_design_area
