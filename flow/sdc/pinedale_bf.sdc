set mode $::env(SIGNOFF_MODE)
source /opt/signoff/sdc.tcl

# A query that matches nothing stops the read, so a renamed register can't drop its exception.
proc matched {objects} {
  if {![llength $objects]} {
    error "pinedale_bf.sdc: no object matches this constraint"
  }
  return $objects
}

set beam_outputs [get_ports {beam_valid beam_epoch beam_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# CLOCKS
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_clk$lane -period 2424 [get_ports rx_clk$lane]
  }
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 70 [get_clocks rx_clk*]

  # Functional clocks at every root mux, scan flops on D
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The tester holds scan_clk low in func. The partitions' models have no root mux to stop it,
  # so it is held here, or their scan_clk pins would be clock pins with no clock.
  set_case_analysis 0 [get_ports scan_clk]
} elseif {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 70 [get_clocks scan_clk]

  # Scan clock at every root mux, scan flops on SI
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The tester holds the functional clocks low in shift, for the same reason.
  set_case_analysis 0 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
} else {
  error "pinedale_bf.sdc: unknown mode $mode"
}
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# On-chip variation of 5%, early and late, on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take 10% each way.
set srams [matched [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# LANE PARTITION RESETS
# Each partition synchronizes rst_n in both of its domains, so its pin gets the same bound as
# the top's own synchronizer and no hold check.
set lane_resets [matched [get_pins {u_lane*/rst_n}]]
set_max_delay 800 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets

if {$mode eq "func"} {
  set core_clock [at_mean_arrival core_clk]

  # LANES, RX_CLK0 TO RX_CLK3
  # Valid at most 1,100 ps after the lane's clock rises at its pin, and held 300 ps.
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_inputs [get_ports "rx_valid$lane rx_header$lane\[*\] rx_data$lane\[*\]"]
    set_input_delay -clock rx_clk$lane -max 1100 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 300 $lane_inputs
  }

  # BEAM OUTPUT, CORE_CLK
  set_output_delay {*}$core_clock -max 500 $beam_outputs
  set_output_delay {*}$core_clock -min 0 $beam_outputs

  # RESET
  # rst_n is asynchronous and feeds only the reset synchronizers, so it gets a bound and no hold check.
  set reset_stage [matched [get_pins {u_rst_sync/stage1*/D}]]
  set_input_delay -clock core_clk 0 [get_ports rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stage
  set_false_path -hold -from [get_ports rst_n] -to $reset_stage

  # TEST PORTS
  # scan_en holds every flop on D, so scan_in loads nothing and scan_out is not observed. Each
  # scan port gets a token 100 ps in the domain of its chain (2k lane k rx, 2k+1 lane k core,
  # 8 and 9 top). scan_clk is held, and gets the same token. The core chains count from the
  # mean arrival, because the top's registers sit about 400 ps down the tree and the last flop of
  # chain 9 is across the die from its pin.
  for {set lane 0} {$lane < 4} {incr lane} {
    set rx_in [get_ports "scan_in\[[expr {2 * $lane}]\]"]
    set rx_out [get_ports "scan_out\[[expr {2 * $lane}]\]"]
    set core_in [get_ports "scan_in\[[expr {2 * $lane + 1}]\]"]
    set core_out [get_ports "scan_out\[[expr {2 * $lane + 1}]\]"]
    set_input_delay -clock rx_clk$lane -max 100 $rx_in
    set_input_delay -clock rx_clk$lane -min 0 $rx_in
    set_output_delay -clock rx_clk$lane -max 100 $rx_out
    set_output_delay -clock rx_clk$lane -min 0 $rx_out
    set_input_delay {*}$core_clock -max 100 $core_in
    set_input_delay {*}$core_clock -min 0 $core_in
    set_output_delay {*}$core_clock -max 100 $core_out
    set_output_delay {*}$core_clock -min 0 $core_out
  }
  set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[8] scan_in[9] scan_clk}]
  set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[8] scan_in[9] scan_clk}]
  set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[8] scan_out[9]}]
  set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[8] scan_out[9]}]
}

if {$mode eq "shift"} {
  set scan_clock [at_mean_arrival scan_clk]

  # SCAN PORTS
  set_input_delay {*}$scan_clock -max 3000 $scan_inputs
  set_input_delay {*}$scan_clock -min 0 $scan_inputs
  set_output_delay {*}$scan_clock -max 3000 $scan_outputs
  set_output_delay {*}$scan_clock -min 0 $scan_outputs

  # RESET
  # rst_n is asynchronous in shift too, and gets the same bound with no hold check. Its delay
  # counts from the clock at the port, because -ignore_clock_latency does not take the reference
  # register's tree latency out of the bound.
  set reset_stage [matched [get_pins {u_rst_sync/stage1*/D}]]
  set_input_delay -clock scan_clk 0 [get_ports rst_n]
  set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stage
  set_false_path -hold -from [get_ports rst_n] -to $reset_stage

  # FUNCTIONAL PORTS
  # The tester changes functional inputs half a period after the scan clock edge and observes
  # only scan_out. The functional clocks are held, and get the same delay.
  set held_inputs [get_ports {core_clk rx_clk* rx_valid* rx_header* rx_data*}]
  set_input_delay {*}$scan_clock 5000 $held_inputs
  set_output_delay {*}$scan_clock -max 100 $beam_outputs
  set_output_delay {*}$scan_clock -min 0 $beam_outputs
}
