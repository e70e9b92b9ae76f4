source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 6_placed.odb
estimate_parasitics -placement

# SUMMARY
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
set summary [open $build/timing_summary.txt w]
foreach clock [all_clocks] {
  set group [get_name $clock]
  set path [lindex [find_timing_paths -path_group $group -path_delay max -sort_by_slack] 0]
  puts $summary [format "wns_%s %.1f" $group [get_property $path slack]]
}
puts $summary [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary [format "cell_area %.1f" $area]
puts $summary "registers $flops"
puts $summary "slvt_cells $fast"
close $summary

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock [all_clocks] {
  puts "Clock [get_name $clock]"
  report_checks -path_delay max -to $clock -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# WORST REGISTER PATHS BY MODULE
# The worst 500 register-to-register setup paths, counted by the modules of their two ends, so
# that long RTL stages show up by name.
proc module_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {/[^/]*$} $name {} module
  if {$module eq $name} {
    return "(top)"
  }
  return [regsub -all {\[\d+\]} $module {[*]}]
}
set stages {}
set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $stages $key]} {
    dict set stages $key [list 0 $slack]
  }
  lassign [dict get $stages $key] count worst
  dict set stages $key [list [incr count] [expr {min($worst, $slack)}]]
}
set report [open $build/worst_paths.txt w]
puts $report [format "%-70s %6s %10s" "start module -> end module" paths "worst ps"]
foreach {key value} $stages {
  puts $report [format "%-70s %6d %10.1f" $key {*}$value]
}
close $report
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
