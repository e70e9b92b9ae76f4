source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 3_pdn.odb

# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each plain flop is rebuilt here as the scan flop of the same
# drive and flavor, under its own name. SE goes to scan_en now, SI is stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    lappend flops [list $inst $drive $flavor]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

foreach flop $flops {
  lassign $flop inst drive flavor
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "Scan: [llength $flops] flops swapped to SDFH"
foreach other $others {
  puts "Scan: left as it is: $other"
}

save_stage 4_scan.odb
