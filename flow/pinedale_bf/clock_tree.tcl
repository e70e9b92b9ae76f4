# CLOCK TRUNKS AND H
# The core trunk rises from the core_clk pin up the channel between lanes 1 and 2, and a symmetric
# H above the partitions reaches each partition's core_clk pin at its north-edge centre. The scan
# clock gets the same H to the partitions' scan_clk pins on their west edges. The top's own
# registers hang off the core trunk's head through u_core_mux and a tree of their own.
set db [ord::get_db]
set block [ord::get_db_block]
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

# A buffer next to the port takes over every load of the port's net.
proc clock_root {name port x y} {
  global block clock_root_buffer
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set output [clock_buffer $name $clock_root_buffer $x $y $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Each H has a centre, two relays, two arms and four leaves on one row above the partitions. Its
# leaves stand right above the pins that it feeds, so the four pins are reached alike. Without the
# relays the centre drove 208 um of wire to both arms, with 108 to 134 ps of slew at their inputs,
# and the router's choice of layers on one side set the arms 18 ps apart at SS (r23: the east half
# ran 48 um on M4, the west half nearly all on M6). A relay halfway to each arm cuts every run to
# about 52 um, whose delay is a quarter of the long run's and follows its layers that much less.
proc clock_h {prefix input pins x_of_pin y} {
  global clock_root_buffer
  set centre_x [expr {([lindex $x_of_pin 1] + [lindex $x_of_pin 2]) / 2}]
  set centre_net [clock_buffer ${prefix}_h_centre $clock_root_buffer $centre_x $y $input]
  foreach arm {0 1} {
    set first [expr {2 * $arm}]
    set arm_x [expr {([lindex $x_of_pin $first] + [lindex $x_of_pin [expr {$first + 1}]]) / 2}]
    set relay_net [clock_buffer ${prefix}_h_relay$arm $clock_root_buffer \
      [expr {($centre_x + $arm_x) / 2}] $y $centre_net]
    set arm_net [clock_buffer ${prefix}_h_arm$arm $clock_root_buffer $arm_x $y $relay_net]
    foreach lane [list $first [expr {$first + 1}]] {
      set leaf_net [clock_buffer ${prefix}_h_lane$lane $clock_root_buffer [lindex $x_of_pin $lane] $y $arm_net]
      [lindex $pins $lane] connect $leaf_net
    }
  }
}

# MACRO CLOCK PINS
# The builder would give the partitions and the SRAMs trees of their own, clocked well ahead of
# the registers, so their clock pins come off until the register tree is built.
proc lane_pins {name} {
  global block
  set pins {}
  set nets {}
  set x_of_pin {}
  foreach lane {0 1 2 3} {
    set pin [[$block findInst u_lane$lane] findITerm $name]
    lassign [$pin getAvgXY] found x y
    lappend pins $pin
    lappend nets [$pin getNet]
    lappend x_of_pin [ord::dbu_to_microns $x]
    $pin disconnect
  }
  return [list $pins $nets $x_of_pin]
}
lassign [lane_pins core_clk] core_pins core_nets core_x
lassign [lane_pins scan_clk] scan_pins scan_nets scan_x
lassign [lane_pins rx_clk] rx_pins rx_nets rx_x

set srams {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
    $iterm disconnect
  }
}

# MUX AT THE TRUNK'S HEAD
# Its test_mode inverter and scan clock gate come along, so that no net of the mux spans the die.
set lane_top [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]
set h_y [expr {$lane_top + $lane_halo + 2 * $row_height}]
set centre_x [expr {([lindex $core_x 1] + [lindex $core_x 2]) / 2}]
set offset 0.0
foreach inst [$block getInsts] {
  if {[string match u_core_mux/* [$inst getName]]} {
    $inst setLocation [microns [expr {$centre_x + 2.0 + $offset}]] [microns [expr {$h_y + $row_height}]]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 1.0}]
  }
}

# REGISTER TREE
# The stock builder, from the ports, with the partitions off: it balances the branches behind
# the clock gates against the free ones, which it does not do for a list of nets.
# The builder scales each axis of the sinks' box to one and the diameter by the shorter side. The
# registers fill a band of 412 by 54 um, so 30 um let a leaf run about 230 um along the band.
# The diameter is therefore given at the band's aspect ratio, which holds the long side to 30 um.
set sink_xs {}
set sink_ys {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sink_xs $x
  lappend sink_ys $y
}
set sink_width [expr {[tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs]}]
set sink_height [expr {[tcl::mathfunc::max {*}$sink_ys] - [tcl::mathfunc::min {*}$sink_ys]}]
set cluster_diameter [expr {$clock_cluster_diameter * min($sink_width, $sink_height) / double(max($sink_width, $sink_height))}]
puts [format "Clock: register sinks span %.1f by %.1f um, cluster diameter given as %.2f um" \
  [ord::dbu_to_microns $sink_width] [ord::dbu_to_microns $sink_height] $cluster_diameter]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -balance_levels -repair_clock_nets -apply_ndr none

# REGISTERS ON BRANCH NETS
# The builder hangs a few registers on a branch net beside the next level's buffers (four in r23:
# centre_sum[148], g_beam[0].u_beam/u_tree_y/total[1], g_beam[1].u_beam/valid_pipe[3] and
# g_beam[1].u_beam/u_crossbar/slots[83]). They took their clock a buffer ahead of the rest, 16 to
# 22 ps early at SS in the flat read, and set the flat core_clk skew. Each such group gets a leaf
# buffer of its own beside it, so that every register stands as deep in the tree as the others.
# The leaf's name starts with clkbuf, so the scan chains and the SRAMs below take it as a leaf.
set branch_leaves 0
set branch_nets [list $register_net]
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend branch_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $branch_nets {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match clkbuf* [$load getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  set leaf_net [clock_buffer clkbuf_branch_leaf$branch_leaves $clock_root_buffer \
    [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]] $net]
  foreach iterm $registers {
    puts "Clock: [[$iterm getInst] getName] moved from branch net [$net getName] to a leaf of its own"
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr branch_leaves
}
puts "Clock: $branch_leaves leaf buffers added for registers on branch nets"

# Each SRAM gets a buffer of its own beside its clock pin, driven from the tree a few levels above
# the net that feeds the nearest leaf buffer. Clocked with that leaf's registers, every SRAM input
# missed its 50 ps hold by up to 30 ps at FF before repair (r24), and took about 1,000 hold
# buffers. Two levels higher the SRAM took its clock about 70 ps earlier at SS (r25), and its pin
# was then the earliest of either clock domain by up to 39 ps: the flat skew at SS rose to 96.9 ps
# in func and 117.5 ps in shift, against the clock plan's 100. One level higher, about 35 ps early,
# keeps the SRAMs within the registers' spread and still takes most of the inputs' hold miss. Hung on
# the leaf net itself, its pin slowed that leaf's clock edge past the 60 ps limit at TT.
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
    lappend leaves $inst
  }
}
set index 0
foreach iterm $srams {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set sram_net [clock_buffer clock_sram$index $clock_root_buffer \
    [expr {[ord::dbu_to_microns $pin_x] - 3.0}] [ord::dbu_to_microns $pin_y] $feed]
  $iterm connect $sram_net
  puts [format "Clock: [$inst getName] from [$feed getName], %d levels above [$best getName]'s feed, %.1f um from that leaf" \
    $level [ord::dbu_to_microns $best_distance]]
  incr index
}

# SCAN CHAINS ALONG THE TREE
# Stitched by location, two hops in three went from one leaf to another, and there the tree's
# derates below the common buffer ate up to 57 ps of hold before repair. The chains are stitched
# again leaf by leaf, from the latest arrival bin to the earliest (scan_tree.tcl), so that a hop
# shares its leaf buffer or runs to an earlier clock. A few registers hang on branch nets, and
# count as a leaf of their own. Membership may move between the two chains, and a synchronizer
# keeps its two stages together.
source $project/flow/scripts/scan_tree.tcl

set chain_ports [lindex $scan_roots 1]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set ordered [tree_flops $register_net [synchronizer_pairs] {clkbuf*} $scan_arrival_bin]
if {[llength $ordered] != $flop_count} {
  error "Scan: [llength $ordered] flops on the register tree's leaves, $flop_count in the block"
}

set chain_ends {}
foreach port $chain_ports {
  dict set chain_ends $port [list [chain_input $port] [chain_output $port]]
}
set size [expr {int(ceil($flop_count / double([llength $chain_ports])))}]
set start 0
foreach port $chain_ports {
  set end [expr {min($start + $size, $flop_count) - 1}]
  if {[string match */stage1\$* [[lindex $ordered $end] getName]]} {
    incr end
  }
  lassign [dict get $chain_ends $port] input output
  stitch_chain $input $output [lrange $ordered $start $end]
  puts "Scan: chain $port stitched along the tree, [expr {$end - $start + 1}] flops"
  set start [expr {$end + 1}]
}

# TRUNKS
# Whatever the builder put on the port nets moves behind the trunk buffers.
set channel_x [expr {([lindex $core_x 1] + [lindex $core_x 2]) / 2}]
set trunk_net [clock_root clock_trunk core_clk $channel_x 1.0]
clock_h clock $trunk_net $core_pins $core_x $h_y

set scan_pin [lindex [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBoxes] 0]
set scan_pin_y [ord::dbu_to_microns [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]]
set scan_trunk_net [clock_root scan_trunk scan_clk 1.5 $scan_pin_y]
clock_h scan $scan_trunk_net $scan_pins [lmap x $scan_x {expr {$x + 0.5}}] $h_y

# The rx clocks go straight from their pins to the partitions.
foreach pin $rx_pins net $rx_nets {
  $pin connect $net
}
