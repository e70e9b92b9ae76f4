namespace eval flat_read {}
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl

# FILES
# Every proc takes the calling script's own failure command (fail), called with the message. It
# must not return: flat_timing and boundary_paths raise an error, gray_top writes its FAIL line and exits.
proc flat_read::need {fail path} {
  if {![file exists $path]} {
    {*}$fail "missing $path"
  }
  return $path
}

# LIBRARIES
# The oldest file of each group, as the flow and sign-off take them.
proc flat_read::libraries {platform corner flavors fail} {
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        {*}$fail "no $group ${flavor}VT library at $corner"
      }
      read_liberty [mended_liberty [lindex $files 0]]
    }
  }
  read_liberty [need $fail $platform/lib/NLDM/fakeram_256x64.lib]
  read_liberty [need $fail $platform/lib/NLDM/fakeram7_128x64.lib]
}

# NETLISTS AND PARASITICS
# Each partition copy takes the lane's SPEF under its own instance name.
proc flat_read::netlists {lane_dir top_dir corner fail} {
  read_verilog [need $fail $lane_dir/layout/final.v]
  read_verilog [need $fail $top_dir/layout/final.v]
  if {[catch {link_design pinedale_bf} message]} {
    {*}$fail "pinedale_bf does not link: $message"
  }

  set top_spef [need $fail $top_dir/parasitics/$corner.spef]
  if {[catch {read_spef $top_spef} message]} {
    {*}$fail "cannot read the top's SPEF: $message"
  }
  set lane_spef [need $fail $lane_dir/parasitics/$corner.spef]
  for {set lane 0} {$lane < 4} {incr lane} {
    if {[catch {read_spef -path u_lane$lane $lane_spef} message]} {
      {*}$fail "cannot read the lane's SPEF into u_lane$lane: $message"
    }
  }
}

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the mean arrival at the registers, as
# in the flow and at sign-off, and not from the ideal clock edge. The SDC is read at the global
# level, because its procs and variables are used after it as if the script had sourced it.
proc flat_read::constraints {sdc} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
}

# LANE EXCEPTIONS
# Crossings between the lane clocks and the core clock are bounded and judged at the lane level,
# where its own SDC names them. Here only paths within one clock are timed across the hierarchy.
proc flat_read::lane_exceptions {fail} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set_clock_groups -asynchronous -group [get_clocks rx_clk$lane] -group [get_clocks core_clk]
  }

  # The top's reset bound on the partitions' rst_n pins names hierarchical pins, which a flat read
  # ignores, so the bound and the hold exception go on the lanes' synchronizer first stages, as the
  # lane's own SDC has them.
  set stages [get_pins {u_lane*/u_core_rst_sync/stage1*/D u_lane*/u_rx_rst_sync/stage1*/D}]
  if {[llength $stages] != 8} {
    {*}$fail "[llength $stages] lane reset synchronizer stages, not 8"
  }
  set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $stages
  set_false_path -hold -from [get_ports rst_n] -to $stages
}
