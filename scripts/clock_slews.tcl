# Clock slews of the routed top, the larger of rise and fall, at the top's clock ports and at the
# partitions' clock pins. Run by sta with SLEW_CORNER (SS, FF or TT), SIGNOFF_MODE, SLEW_TOP_DIR (a
# sign-off output folder of the top), SLEW_LANE_VIEWS and SLEW_REPORT. The lane views and the
# top's hand-off views take these values as their clock slews.
set corner $::env(SLEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_dir $::env(SLEW_TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set view [dict get {SS slow FF fast TT typical} $corner]

source $::env(PROJECT_DIR)/scripts/flat_read.tcl

proc fail {message} {
  error "clock_slews: $message"
}

flat_read::libraries $platform $corner {R L SL} fail
read_liberty [flat_read::need fail $::env(SLEW_LANE_VIEWS)/bf_lane_$view.lib]
read_verilog [flat_read::need fail $top_dir/layout/final.v]
link_design pinedale_bf
read_spef [flat_read::need fail $top_dir/parasitics/$corner.spef]
flat_read::constraints $::env(PROJECT_DIR)/flow/sdc/pinedale_bf.sdc

# PORTS AND PINS
set clocks [dict get {func {core_clk rx_clk} shift scan_clk} $mode]
set ports [dict get {func {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} shift scan_clk} $mode]
set out [open $::env(SLEW_REPORT) w]
proc slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}
foreach port $ports {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no port $port"
  }
  puts $out [format "%s\t%s\tport\t%s\t%.1f" $corner $mode $port [slew $pin]]
}
foreach clock $clocks {
  set worst 0.0
  foreach lane {0 1 2 3} {
    set pin [get_pins u_lane$lane/$clock]
    set value [slew $pin]
    set worst [expr {max($worst, $value)}]
    puts $out [format "%s\t%s\tpin\tu_lane%d/%s\t%.1f" $corner $mode $lane $clock $value]
  }
  puts $out [format "%s\t%s\tpartitions\t%s\t%.1f" $corner $mode $clock $worst]
}
close $out
