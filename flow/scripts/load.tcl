set level $::env(FLOW_LEVEL)
set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)/$level
set flavors [regsub -all {VT} $::env(ASAP7_USE_VT) {}]
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

source $project/flow/$level/settings.tcl

# LIBRARIES
# Slow corner only: placement is judged at SS 0.63 V 100 C.
proc read_libraries {} {
  global platform flavors macro_libs
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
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

proc load_stage {odb} {
  global build
  read_libraries
  read_db $build/$odb
  read_constraints
}

proc save_stage {odb} {
  global build
  write_db $build/$odb
}
