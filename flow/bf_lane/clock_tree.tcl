# CLOCK TREES
# The builder gives each bf_clock_mux output a tree of its own, rx_clk and core_clk alike.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# SCAN CHAINS ALONG THE TREES
# Stitched by location before the trees, most hops ran from one leaf to another and took the skew
# between leaves, which the repair then covered with hold buffers in both modes. Each chain is
# stitched again along its own domain's tree, from the latest arrival bin to the earliest, through
# the leaf buffers, the balance buffers and the clock gates, with the same flops, ports and length.
source $project/flow/scripts/scan_tree.tcl
set block [ord::get_db_block]
set tree_cells {clkbuf* delaybuf* ICG*}
set second_stages [synchronizer_pairs]

foreach {root ports} $scan_roots {
  foreach port $ports {
    set flops [chain_flops $port]
    set tree [tree_root [lindex $flops 0] $tree_cells]
    set ordered [tree_flops $tree $second_stages $tree_cells $scan_arrival_bin]
    if {[lsort [lmap inst $ordered {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
      error "Scan: chain $port has [llength $flops] flops, the tree of [$tree getName] [llength $ordered]"
    }
    if {[string match */stage1\$* [[lindex $ordered end] getName]]} {
      error "Scan: chain $port would end on a synchronizer's first stage"
    }
    stitch_chain [chain_input $port] [chain_output $port] $ordered
    puts "Scan: chain $port stitched along the tree of [$tree getName], [llength $ordered] flops"
  }
}

# SCAN CLOCK BALANCE
# In shift both root muxes pass scan_clk, and the rx tree below its mux is about 55 ps shallower
# than the core tree at SS (r24), which set most of the scan_clk skew. A chain of delay buffers
# ahead of the rx mux's scan input brings the rx registers to the core registers. The functional
# clocks do not pass through it.
proc tree_latency {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set root [tree_root [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] {clkbuf* delaybuf* ICG*}]
  set driver [$root getFirstOutput]
  set head [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  return [expr {$total / [llength $pins] - $head}]
}

propagate_clocks
estimate_parasitics -placement
set rx_latency [tree_latency rx_clk]
set core_latency [tree_latency core_clk]
set delay_count [expr {max(0, round(($core_latency - $rx_latency) / $clock_delay_step))}]
puts [format "Clock: tree latency below the mux %.1f ps rx, %.1f ps core" $rx_latency $core_latency]

set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set rx_pins {}
foreach iterm [$scan_net getITerms] {
  if {[string match u_rx_clock_mux/* [[$iterm getInst] getName]]} {
    lappend rx_pins $iterm
  }
}
if {[llength $rx_pins] != 1} {
  error "Clock: [llength $rx_pins] rx mux pins on the scan clock, not one"
}
set rx_pin [lindex $rx_pins 0]
lassign [[$rx_pin getInst] getLocation] x y
set feed $scan_net
$rx_pin disconnect
for {set index 0} {$index < $delay_count} {incr index} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] scan_delay$index]
  $inst setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] [expr {$y + $index * [ord::microns_to_dbu $row_height]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set feed [odb::dbNet_create $block scan_delay${index}_net]
  $feed setSigType CLOCK
  [$inst findITerm Y] connect $feed
}
$rx_pin connect $feed
puts "Clock: $delay_count buffers in the scan_delay chain"
