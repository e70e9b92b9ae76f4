# Hold buffers of a level's final database by the stage that inserted them and by the start and end
# of the worst hold path through each. Run by openroad with the flow's environment and HOLD_GROUPS_OUT.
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

load_stage final.odb slow
propagate_clocks
estimate_parasitics -placement
read_tree_constraints

# OWNERS
proc owner {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {$master eq "bf_lane"} {
    return partition
  }
  if {[string match fakeram* $master]} {
    return SRAM
  }
  return top
}

# GROUPS
set block [ord::get_db_block]
set counts [dict create]
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold\d+$} $name]} continue
  if {![dict exists $stage_of $name]} {
    error "hold_groups: $name is in no repair stage database"
  }
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A]]
  if {![llength $ends]} {
    incr missing
    set group "no path"
  } else {
    set end [lindex $ends 0]
    set end_pin [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    set kind [expr {[string match */SI $end_name] || [string match scan_out* $end_name] ? "chain" : "data"}]
    set start [owner [get_property $end startpoint]]
    set group "$start to [owner $end_pin], $kind"
  }
  dict incr counts [list [dict get $stage_of $name] $group]
}

set out [open $::env(HOLD_GROUPS_OUT) w]
foreach key [lsort [dict keys $counts]] {
  lassign $key stage group
  puts $out [format "%s\t%s\t%d" $stage $group [dict get $counts $key]]
}
close $out
puts "hold_groups: [dict size $stage_of] hold buffers dated, $missing without a hold path"
