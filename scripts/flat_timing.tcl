# Flat timing of the top with its four lane partitions, from each level's routed netlist and SPEF.
# Run by sta with FLAT_CORNER (SS or FF), SIGNOFF_MODE (func or shift), FLAT_LANE_DIR and FLAT_TOP_DIR
# (sign-off output folders holding layout/final.v and parasitics/CORNER.spef) and FLAT_REPORT.
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set lane_dir $::env(FLAT_LANE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

source $::env(PROJECT_DIR)/scripts/flat_read.tcl

proc fail {message} {
  error "flat_timing: $message"
}

# FLAT READ
# Every flavour is read, so the netlists may use any of them.
flat_read::libraries $platform $corner {R L SL} fail
flat_read::netlists $lane_dir $top_dir $corner fail
flat_read::constraints $::env(PROJECT_DIR)/flow/sdc/pinedale_bf.sdc
flat_read::lane_exceptions fail

# A bad case for the check's own test
if {[info exists ::env(FLAT_CASE)]} {
  source [flat_read::need fail $::env(FLAT_CASE)]
}

# CLOCK INSERTION AND SKEW
# Late arrival at every register clock pin, from the clock's port, across the partitions and the top.
# scan_clk has a bound on skew alone.
set limits [dict get {
  func {core_clk {590 100} rx_clk0 {350 80} rx_clk1 {350 80} rx_clk2 {350 80} rx_clk3 {350 80}}
  shift {scan_clk {{} 100}}
} $mode]
set clock_failures 0
set clock_lines {}
dict for {clock limit} $limits {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "flat_timing: no register pins on $clock"
  }
  set latest 0.0
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "flat_timing: $clock does not reach [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set skew [expr {$latest - $earliest}]
  lassign $limit insertion_limit skew_limit
  set verdict pass
  if {($insertion_limit ne "" && $latest > $insertion_limit) || $skew > $skew_limit} {
    set verdict FAIL
    incr clock_failures
  }
  set bound [expr {$insertion_limit eq "" ? "no bound" : "at most $insertion_limit"}]
  lappend clock_lines [format "clock %-8s %s registers %5d insertion_ps %6.1f (%s) skew_ps %6.1f (at most %d) %s" \
    $clock $corner [llength $pins] $latest $bound $skew $skew_limit $verdict]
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
