# READ BACK
# The hand-off SDC on the hand-off netlist, in plain sta with no project file. The make target
# fails on any warning after the marker line, so the netlist's black boxes do not count.
set platform $::env(PLATFORM_DIR)
suppress_msg 1212
set sdc $::env(HANDOFF_SDC)
if {[catch {
  foreach flavor [regsub -all {VT} $::env(ASAP7_USE_VT) {}] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  puts "read_sdc begins"
  read_sdc $sdc
} message]} {
  puts "Error: $message"
  exit 1
}

set clocks [all_clocks]
if {![llength $clocks]} {
  puts "Error: $sdc creates no clock"
  exit 1
}
foreach clock $clocks {
  puts [format "clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
puts "read back: $sdc"
exit 0
