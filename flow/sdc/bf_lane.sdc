set mode $::env(SIGNOFF_MODE)
source /opt/signoff/sdc.tcl

# A query that matches nothing stops the read, so a renamed register can't drop its exception.
proc matched {objects} {
  if {![llength $objects]} {
    error "bf_lane.sdc: no object matches this constraint"
  }
  return $objects
}

set lane_inputs [get_ports {rx_valid rx_header[*] rx_data[*]}]
set core_inputs [get_ports {dsk_pop dsk_flush lane_reset wt_valid wt_sel[*] wt_data[*] epoch_swap}]
set core_outputs [get_ports {lane_locked dsk_level[*] dsk_head_am ctl_valid ctl_marker ctl_data[*] tap_valid tap_sum[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# CLOCKS
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name rx_clk -period 2424 [get_ports rx_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 70 [get_clocks rx_clk]

  # Functional clocks at both root muxes, scan flops on D
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 70 [get_clocks scan_clk]

  # Scan clock at both root muxes, scan flops on SI
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  error "bf_lane.sdc: unknown mode $mode"
}
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# On-chip variation of 5%, early and late, on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {$mode eq "func"} {
  set core_clock [at_mean_arrival core_clk]

  # LANE, RX_CLK
  # The top's lane budget, plus the port buffer in its south strip, timed against rx_clk at this pin.
  set_input_delay -clock rx_clk -max 1140 $lane_inputs
  set_input_delay -clock rx_clk -min 300 $lane_inputs

  # NORTH EDGE, CORE_CLK
  # Both ends of every north-edge port are registered, here and at the top. The top's side of
  # each transfer gets 600 ps of the period, counted from this partition's mean core_clk arrival.
  set_input_delay {*}$core_clock -max 600 $core_inputs
  set_input_delay {*}$core_clock -min 40 $core_inputs
  set_output_delay {*}$core_clock -max 600 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs

  # RESET
  # rst_n is asynchronous and feeds only the reset synchronizers, so it gets a bound and no hold check.
  set reset_stages [matched [get_pins {u_core_rst_sync/stage1*/D u_rx_rst_sync/stage1*/D}]]
  set_input_delay {*}$core_clock 0 [get_ports rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
  set_false_path -hold -from [get_ports rst_n] -to $reset_stages

  # TEST PORTS
  # scan_en holds every flop on D, so scan_in loads nothing and scan_out is not observed. Each
  # scan port gets a token 100 ps in the domain of its chain (0 rx, 1 core). scan_clk is
  # deselected at both root muxes.
  set_input_delay -clock rx_clk -max 100 [get_ports {scan_in[0]}]
  set_input_delay -clock rx_clk -min 0 [get_ports {scan_in[0]}]
  set_input_delay -clock core_clk -max 100 [get_ports {scan_in[1] scan_clk}]
  set_input_delay -clock core_clk -min 0 [get_ports {scan_in[1] scan_clk}]
  set_output_delay -clock rx_clk -max 100 [get_ports {scan_out[0]}]
  set_output_delay -clock rx_clk -min 0 [get_ports {scan_out[0]}]
  set_output_delay -clock core_clk -max 100 [get_ports {scan_out[1]}]
  set_output_delay -clock core_clk -min 0 [get_ports {scan_out[1]}]

  # CLOCK DOMAIN CROSSINGS
  # Each crossing is a Gray pointer or a single-bit level into a bf_sync. The path to the first
  # stage is bounded by delay alone, since the clocks are unrelated, and has no hold check.
  # Launch registers are found from the stages, because synthesis merges the top Gray bit with
  # the top bit of the binary count.

  # Gray write pointer, rx to core
  set write_stages [matched [get_pins {u_eb/g_sync*.u_wr_sync/stage1*/D}]]
  set write_gray [matched [get_fanin -to $write_stages -flat -startpoints_only -only_cells]]
  matched [get_cells {u_eb/wr_gray*}]
  set_max_delay 800 -ignore_clock_latency -from $write_gray -to $write_stages
  set_false_path -hold -from $write_gray -to $write_stages

  # Gray read pointer, core to rx
  set read_stages [matched [get_pins {u_eb/g_sync*.u_rd_sync/stage1*/D}]]
  set read_gray [matched [get_fanin -to $read_stages -flat -startpoints_only -only_cells]]
  matched [get_cells {u_eb/rd_gray*}]
  set_max_delay 800 -ignore_clock_latency -from $read_gray -to $read_stages
  set_false_path -hold -from $read_gray -to $read_stages

  # Elastic buffer entries, rx to core
  # An entry is written before the write pointer that shows it crosses, and is read only after
  # that, so its path into the read registers is bounded like the pointers.
  set entries [matched [get_cells {u_eb/g_entry*.kind* u_eb/g_entry*.payload*}]]
  set_max_delay 800 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
  set_false_path -hold -from $entries -to [get_clocks core_clk]

  # Block lock, rx to core
  set lock [matched [get_cells {u_lock/locked*}]]
  set lock_stage [matched [get_pins {u_locked_sync/stage1*/D}]]
  set_max_delay 800 -ignore_clock_latency -from $lock -to $lock_stage
  set_false_path -hold -from $lock -to $lock_stage

  # Stretched lane reset, core to rx
  set lane_reset_hold [matched [get_cells {lane_reset_hold*}]]
  set lane_reset_stage [matched [get_pins {u_rx_lane_reset_sync/stage1*/D}]]
  set_max_delay 800 -ignore_clock_latency -from $lane_reset_hold -to $lane_reset_stage
  set_false_path -hold -from $lane_reset_hold -to $lane_reset_stage
}

if {$mode eq "shift"} {
  set scan_clock [at_mean_arrival scan_clk]

  # SCAN PORTS
  set_input_delay {*}$scan_clock -max 3000 $scan_inputs
  set_input_delay {*}$scan_clock -min 0 $scan_inputs
  set_output_delay {*}$scan_clock -max 3000 $scan_outputs
  set_output_delay {*}$scan_clock -min 0 $scan_outputs

  # RESET
  # rst_n is asynchronous in shift too, and gets the same bound with no hold check.
  set reset_stages [matched [get_pins {u_core_rst_sync/stage1*/D u_rx_rst_sync/stage1*/D}]]
  set_input_delay {*}$scan_clock 0 [get_ports rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
  set_false_path -hold -from [get_ports rst_n] -to $reset_stages

  # FUNCTIONAL PORTS
  # The tester changes functional inputs half a period after the scan clock edge and observes
  # only scan_out. The functional clocks are deselected at both root muxes and are held alike.
  set held_inputs [concat [get_ports {rx_clk core_clk}] $lane_inputs $core_inputs]
  set_input_delay {*}$scan_clock 5000 $held_inputs
  set_output_delay {*}$scan_clock -max 100 $core_outputs
  set_output_delay {*}$scan_clock -min 0 $core_outputs
}
