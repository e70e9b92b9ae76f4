source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage 7_1_cts.odb {slow fast}
set_dont_use $dont_use
set_wire_rc -clock -layer M5

# BALANCE
# The partitions' registers sit the lane view's internal latency behind their pins. A chain of
# buffers between the trunk's head and u_core_mux brings the top's mean arrival to theirs at the
# slow corner.
set db [ord::get_db]
set block [ord::get_db_block]
set mux [$block findInst u_core_mux/_4_]
set h_y [ord::dbu_to_microns [[[$block findInst clock_h_centre] getBBox] yMin]]
set centre_x [ord::dbu_to_microns [[[$block findInst clock_h_centre] getBBox] xMin]]

proc clock_buffer {name master x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc lane_latency {} {
  global macro_libs
  set file [open [lindex [dict get $macro_libs slow] end]]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set end [string first {pin("} $text [expr {$start + 1}]]
  set section [string range $text $start $end]
  set values {}
  foreach type {min max} {
    set pattern ${type}
    append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"}
    if {$start < 0 || ![regexp $pattern $section -> value]} {
      error "Clock: no ${type}_clock_tree_path on core_clk in the lane view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc lane_arrival {offset} {
  set total 0.0
  foreach lane {0 1 2 3} {
    set pin [get_pins u_lane$lane/core_clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times core_clk slow]]}]
  }
  return [expr {$total / 4 + $offset}]
}

# After an edit by odb the session's clock arrivals read 120 to 190 ps late, so the gap is
# measured once, on the database as loaded, and the whole chain goes in at once.
set ::clock_tree_built 1
estimate_parasitics -placement
set top [mean_clock_arrival core_clk slow]
set lanes [lane_arrival [lane_latency]]
set gap [expr {$lanes - $top}]
set count [expr {max(0, round($gap / $clock_delay_step))}]
puts [format "Clock: partitions %.1f ps, top registers %.1f ps, gap %.1f ps, %d delay buffers" $lanes $top $gap $count]

set feed [[$mux findITerm A1] getNet]
[$mux findITerm A1] disconnect
for {set index 0} {$index < $count} {incr index} {
  set feed [clock_buffer clock_delay$index $clock_delay_buffer [expr {$centre_x - 4.0}] \
    [expr {$h_y + ($index + 1) * $row_height}] $feed]
}
[$mux findITerm A1] connect $feed

# The hold misses that the later arrival leaves are repaired at global route.
global_connect
detailed_placement
check_placement -verbose

save_stage 7_1_cts.odb
