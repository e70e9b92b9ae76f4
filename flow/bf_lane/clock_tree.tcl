# CLOCK TREES
# The builder gives each bf_clock_mux output a tree of its own, rx_clk and core_clk alike.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# SCAN CHAINS ALONG THE TREES
# Stitched by location before the trees, most hops ran from one leaf to another and took the skew
# between leaves, which the repair then covered with hold buffers in both modes. Each chain is
# stitched again along its own domain's tree, through the leaf buffers, the balance buffers and
# the clock gates, with the same flops, ports and length.
source $project/flow/scripts/scan_tree.tcl
set block [ord::get_db_block]
set tree_cells {clkbuf* delaybuf* ICG*}
set second_stages [synchronizer_pairs]

foreach {root ports} $scan_roots {
  foreach port $ports {
    set flops [chain_flops $port]
    set tree [tree_root [lindex $flops 0] $tree_cells]
    set ordered [tree_flops $tree $second_stages $tree_cells]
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
