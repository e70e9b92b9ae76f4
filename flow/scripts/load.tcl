set level $::env(FLOW_LEVEL)
set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)/$level
set flavors [regsub -all {VT} $::env(ASAP7_USE_VT) {}]
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# The FF SIMPLE RVT file holds a later release, whose XOR and HA cells differ in arcs from SS.
suppress_message STA 1111

source $project/flow/$level/settings.tcl
source $project/flow/scripts/liberty.tcl

# LIBRARIES
# Placement is judged at SS 0.63 V 100 C alone. From the clock tree on, repair sees the slow and
# the fast corner together, and each view is written with the one corner it describes.
set corner_tags {slow SS fast FF typical TT}

proc cell_libraries {corner} {
  global platform flavors corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # FF has a second SIMPLE RVT release, so take the oldest of each group, as the platform does.
      lappend files [mended_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]] 0]]
    }
  }
  return $files
}

proc macro_libraries {corner} {
  global macro_libs
  if {[dict exists $macro_libs $corner]} {
    return [dict get $macro_libs $corner]
  }
  return {}
}

proc read_libraries {{corner slow}} {
  foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $lib
  }
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global platform flavors macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# CONSTRAINTS AND PARASITICS
proc read_constraints {} {
  global project level platform
  read_sdc $project/flow/sdc/$level.sdc
  source $platform/setRC.tcl
}

# Once the tree is built, clocks are propagated before any parasitics are estimated. The
# estimator leaves the nets of an ideal clock without wires, and the top's tree then read 130 to
# 240 ps early at SS against the same database with its wires.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# The SDC is read twice after the tree. The first read clocks ideally, and once the tree's
# parasitics are in, the second adds the reference pins of at_mean_arrival.
proc read_tree_constraints {} {
  global project level
  set ::clock_tree_built 1
  read_sdc $project/flow/sdc/$level.sdc
}

proc load_stage {odb {corners slow}} {
  global build
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $build/$odb
  read_constraints
}

# Slack at both ends and the tree's skew, with the parasitics of the global route
proc report_global_route_timing {} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
}

proc save_stage {odb} {
  global build
  write_db $build/$odb
}
