# CORE_CLK TRUNK AND H
# The trunk rises from the core_clk pin up the channel between lanes 1 and 2, and a symmetric H
# above the partitions reaches each partition's core_clk pin at its north-edge centre. The top's
# own registers hang off the trunk's head through u_core_mux and a tree of their own.
set db [ord::get_db]
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]
set mux [$block findInst u_core_mux/_4_]
set register_net [[$mux findITerm Y] getNet]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc clock_buffer {name master x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set lanes {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  lappend lanes [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $pin disconnect
}
[$mux findITerm A1] disconnect

# Row heights above the partitions' north halo, and the channel's centre under the H.
set lane_top [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]
set h_y [expr {$lane_top + $lane_halo + 2 * $row_height}]
set lane_x [lmap entry $lanes {lindex $entry 1}]
set centre_x [expr {([lindex $lane_x 1] + [lindex $lane_x 2]) / 2}]
set arm_x [list [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}] [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}]]

# Trunk
set trunk_net [clock_buffer clock_trunk $clock_root_buffer $centre_x 1.0 $root_net]
set centre_net [clock_buffer clock_h_centre $clock_root_buffer $centre_x $h_y $trunk_net]

# H arms and leaves, one leaf right above each partition pin
foreach arm {0 1} {
  set arm_net [clock_buffer clock_h_arm$arm $clock_root_buffer [lindex $arm_x $arm] $h_y $centre_net]
  foreach lane [list [expr {2 * $arm}] [expr {2 * $arm + 1}]] {
    lassign [lindex $lanes $lane] pin x y
    set leaf_net [clock_buffer clock_h_lane$lane $clock_root_buffer $x $h_y $arm_net]
    $pin connect $leaf_net
  }
}

# REGISTER TREE
# The mux stands at the trunk's head. The SRAMs come off the register net before the tree, since
# the builder would give them a tree of their own, clocked well ahead of the registers.
$mux setLocation [microns [expr {$centre_x + 2.0}]] [microns [expr {$h_y + $row_height}]]
$mux setPlacementStatus PLACED
[$mux findITerm A1] connect $trunk_net
set srams {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
    $iterm disconnect
  }
}
clock_tree_synthesis -clk_nets [$register_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# Each SRAM takes the register tree's leaf net whose driver is nearest its clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $inst $output]
  }
}
foreach iterm $srams {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock: [$inst getName] on [$best getName], %.1f um from its driver" [ord::dbu_to_microns $best_distance]]
}

