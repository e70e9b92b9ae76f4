# Flat timing of the top with its four lane partitions, from each level's routed netlist and SPEF.
# Run by sta with FLAT_CORNER (SS or FF), SIGNOFF_MODE (func or shift), FLAT_LANE_DIR and FLAT_TOP_DIR
# (sign-off output folders holding layout/final.v and parasitics/CORNER.spef) and FLAT_REPORT.
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set lane_dir $::env(FLAT_LANE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file exists $path]} {
    error "flat_timing: missing $path"
  }
  return $path
}

# LIBRARIES
# Every flavour is read, so the netlists may use any of them.
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      error "flat_timing: no $group ${flavor}VT library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [need $platform/lib/NLDM/fakeram7_128x64.lib]

# NETLISTS AND PARASITICS
read_verilog [need $lane_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
link_design pinedale_bf
read_spef [need $top_dir/parasitics/$corner.spef]
for {set lane 0} {$lane < 4} {incr lane} {
  read_spef -path u_lane$lane [need $lane_dir/parasitics/$corner.spef]
}

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the mean arrival at the registers, as
# in the flow and at sign-off, and not from the ideal clock edge.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/sdc/pinedale_bf.sdc
set_propagated_clock [all_clocks]

# Crossings between the lane clocks and the core clock are bounded and judged at the lane level,
# where its own SDC names them. Here only paths within one clock are timed across the hierarchy.
for {set lane 0} {$lane < 4} {incr lane} {
  set_clock_groups -asynchronous -group [get_clocks rx_clk$lane] -group [get_clocks core_clk]
}

# The top's reset bound on the partitions' rst_n pins names hierarchical pins, which a flat read
# ignores, so the bound and the hold exception go on the lanes' synchronizer first stages, as the
# lane's own SDC has them.
set lane_reset_stages [get_pins {u_lane*/u_core_rst_sync/stage1*/D u_lane*/u_rx_rst_sync/stage1*/D}]
if {[llength $lane_reset_stages] != 8} {
  error "flat_timing: [llength $lane_reset_stages] lane reset synchronizer stages, not 8"
}
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $lane_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $lane_reset_stages

# A bad case for the check's own test
if {[info exists ::env(FLAT_CASE)]} {
  source [need $::env(FLAT_CASE)]
}

# CLOCK INSERTION AND SKEW
# Late arrival at every register clock pin, from the clock's port, across the partitions and the top.
set limits {core_clk {590 100} rx_clk0 {350 80} rx_clk1 {350 80} rx_clk2 {350 80} rx_clk3 {350 80}}
set clock_failures 0
set clock_lines {}
if {$mode eq "func"} {
  dict for {clock limit} $limits {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      error "flat_timing: no register pins on $clock"
    }
    set latest 0.0
    set earliest 1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set skew [expr {$latest - $earliest}]
    lassign $limit insertion_limit skew_limit
    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr clock_failures
    }
    lappend clock_lines [format "clock %-8s %s registers %5d insertion_ps %6.1f (at most %d) skew_ps %6.1f (at most %d) %s" \
      $clock $corner [llength $pins] $latest $insertion_limit $skew $skew_limit $verdict]
  }
}

# REPORT
# The slack comes back in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set out [open $report w]
puts $out "mode $mode corner $corner setup_ps [format %.1f $setup] hold_ps [format %.1f $hold]"
foreach line $clock_lines {
  puts $out $line
  puts $line
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_parasitic_annotation >> $report
puts "flat timing $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0 || $clock_failures > 0} {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
