# CLOCK INSERTION AT ONE CORNER
# Run by sta on the hand-off files. The top is read flat with its four partitions, so every
# register of a clock counts, inside the partitions as well.
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set top $::env(HANDOFF_TOP)
set folder $::env(HANDOFF_DIR)
suppress_msg 1212
suppress_msg 1111

proc need {path} {
  if {![file exists $path]} {
    error "handoff_clocks: missing $path"
  }
  return $path
}

# LIBRARIES
foreach flavor [regsub -all {VT} $::env(ASAP7_USE_VT) {}] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [need $platform/lib/NLDM/fakeram7_128x64.lib]

# NETLISTS AND PARASITICS
set partitions {}
if {$top eq "pinedale_bf"} {
  set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
  read_verilog [need $folder/../bf_lane/bf_lane.v]
}
read_verilog [need $folder/$top.v]
link_design $top
read_spef [need $folder/${top}_$corner.spef]
foreach partition $partitions {
  read_spef -path $partition [need $folder/../bf_lane/bf_lane_$corner.spef]
}

# The hand-off SDC of the mode. At the top it names the partitions' rst_n pins, which are
# hierarchical in a flat read, and that bound plays no part in the clocks.
read_sdc [need $folder/${top}_$mode.sdc]

# OpenSTA stops the clock at a clock gate whose test enable is held at 1, so in shift the
# registers behind bf_clock_gate would have no arrival. scan_en is released for the measurement,
# which still leaves scan_clk selected at every root by test_mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# INSERTION
# From the clock port to every register clock pin, with the SDC's 5% derates: the least early
# arrival, the mean of each pin's midpoint between early and late, the greatest late arrival, and
# the skew between late arrivals, as check-flat takes it. A pin that the clock does not reach is
# counted apart.
set out [open $::env(HANDOFF_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  if {![llength $pins]} {
    error "handoff_clocks: no register pin on $name"
  }
  set earliest 1e9
  set least 1e9
  set greatest -1e9
  set sum 0.0
  set reached 0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    incr reached
    set earliest [expr {min($earliest, $early)}]
    set least [expr {min($least, $late)}]
    set greatest [expr {max($greatest, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  if {!$reached} {
    error "handoff_clocks: $name reaches none of its [llength $pins] register pins"
  }
  set line [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $name $reached \
    [expr {[llength $pins] - $reached}] $earliest [expr {$sum / $reached}] $greatest [expr {$greatest - $least}]]
  puts $out $line
  puts $line
}
close $out
