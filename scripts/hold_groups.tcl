# Hold buffers of a level's final database by the stage that inserted them and by what drives and
# what loads the run of buffers that each sits on. Run by openroad with the flow's environment and
# HOLD_GROUPS_OUT.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# STAGE OF EACH BUFFER
# A buffer is dated by the first repair stage database that holds it.
set stages {7_2_cts {tree func} 7_cts {tree shift} 8_grt {global route} 9_eco_func {ECO func} 9_eco {ECO shift}}
set stage_of [dict create]
dict for {stage label} $stages {
  if {![file exists $build/$stage.odb]} {
    error "hold_groups: missing $build/$stage.odb"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|/)hold\d+$} $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $label
    }
  }
  odb::dbDatabase_destroy $db
}

read_libraries
read_db $build/final.odb

# OWNERS
# A hold buffer sits on a run of buffers between a driver and its loads, so each run is followed
# back to its driver and on to the pins that it feeds. Logic between registers is not crossed:
# a run driven by a gate counts as launched by the top's logic.
proc buffer_inst {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && ![string match clk* [$inst getName]]}]
}

proc owner {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "bf_lane" ? "partition" : "SRAM"}]
  }
  return top
}

proc run_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    if {![buffer_inst [$driver getInst]]} {
      return [owner $driver]
    }
    set inst [$driver getInst]
  }
}

proc run_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      lappend ends {port data}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[buffer_inst $load]} {
        lappend queue $load
      } else {
        set pin [[$iterm getMTerm] getName]
        lappend ends [list [owner $iterm] [expr {$pin eq "SI" ? "chain" : "data"}]]
      }
    }
  }
  return [lsort -unique $ends]
}

# GROUPS
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold\d+$} $name]} continue
  if {![dict exists $stage_of $name]} {
    error "hold_groups: $name is in no repair stage database"
  }
  set start [run_start $inst]
  set ends [run_ends $inst]
  if {![llength $ends]} {
    error "hold_groups: $name feeds no pin"
  }
  lassign [lindex $ends 0] end kind
  if {[llength $ends] > 1} {
    set end "[join [lsort -unique [lmap item $ends {lindex $item 0}]] {, }]"
  }
  dict incr counts [list [dict get $stage_of $name] "$start to $end, $kind"]
}

set out [open $::env(HOLD_GROUPS_OUT) w]
foreach key [lsort [dict keys $counts]] {
  lassign $key stage group
  puts $out [format "%s\t%s\t%d" $stage $group [dict get $counts $key]]
}
close $out
puts "hold_groups: [dict size $stage_of] hold buffers dated"
