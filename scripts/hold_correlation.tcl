# Hold slack at FF of every timed endpoint in one mode, as one read of the design sees it. Run by
# openroad with the flow's environment (FLOW_LEVEL, BUILD_DIR, PLATFORM_DIR, PROJECT_DIR, NUM_CORES,
# ASAP7_USE_VT, SIGNOFF_MODE), HOLD_READ and HOLD_OUT, or for the flat read by sta with PROJECT_DIR,
# FLOW_HOME, SIGNOFF_MODE, HOLD_READ and HOLD_OUT.
#   HOLD_READ = placement DB, global_route DB or extracted DB SPEF: a stage database with the
#               parasitics that the stage repairs on, in a session with both corners like the stage's
#   HOLD_READ = signoff DIR: the netlist and FF SPEF of a sign-off run folder, at FF alone
#   HOLD_READ = flat LANE_DIR TOP_DIR: the four partitions inside the top, from two sign-off run
#               folders, at FF alone (the lane's endpoints only)
# Each line of HOLD_OUT is an endpoint and its slack in ps. No endpoint, or no slack, fails.
set read [lindex $::env(HOLD_READ) 0]
if {$read ne "flat"} {
  source $::env(PROJECT_DIR)/flow/scripts/load.tcl
}
set out_path $::env(HOLD_OUT)
set corner_args {}

proc fail {message} {
  error "hold_correlation: $message"
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# READS
switch $read {
  placement - global_route - extracted {
    lassign $::env(HOLD_READ) read stage spef
    load_stage [file tail [need $build/$stage.odb]] {slow fast}
    set corner_args {-corner fast}
    if {$read eq "placement"} {
      set_wire_rc -clock -layer M5
      propagate_clocks
      estimate_parasitics -placement
    } elseif {$read eq "global_route"} {
      # The guides are not kept with the database, so the stage's route is made again with its
      # own layers and adjustments.
      set_routing_layers -signal $signal_layers -clock $clock_layers
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -congestion_iterations 50 -verbose
      propagate_clocks
      estimate_parasitics -global_routing
    } else {
      foreach corner {slow fast} {
        read_spef -corner $corner [need $spef]
      }
    }
    read_tree_constraints
  }
  signoff {
    set dir [lindex $::env(HOLD_READ) 1]
    read_libraries fast
    read_physical
    read_verilog [need $dir/layout/final.v]
    link_design $level
    read_spef [need $dir/parasitics/FF.spef]
    read_constraints
    propagate_clocks
    read_tree_constraints
  }
  flat {
    lassign $::env(HOLD_READ) read lane_dir top_dir
    source $::env(PROJECT_DIR)/scripts/flat_read.tcl
    flat_read::libraries $::env(FLOW_HOME)/platforms/asap7 FF {R L SL} fail
    flat_read::netlists $lane_dir $top_dir FF fail
    flat_read::constraints $::env(PROJECT_DIR)/flow/sdc/pinedale_bf.sdc
    flat_read::lane_exceptions fail
  }
  default {
    fail "unknown read $read"
  }
}

# ENDPOINTS
# The worst hold path to each endpoint. Unconstrained endpoints have no path and are left out.
set ends [find_timing_paths -path_delay min {*}$corner_args -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $out_path.new w]
set count 0
foreach end $ends {
  set pin [get_full_name [$end pin]]
  if {$read eq "flat" && ![string match u_lane* $pin]} continue
  set slack [$end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "no slack at $pin ($slack)"
  }
  puts $out [format "%s\t%.2f" $pin [expr {$slack * 1e12}]]
  incr count
}
close $out
if {$count == 0} {
  fail "no endpoint with a hold path"
}
file rename -force $out_path.new $out_path
puts "hold_correlation: $count endpoints, $::env(HOLD_READ), $::env(SIGNOFF_MODE)"
