# CLOCK TREES
# The builder gives each bf_clock_mux output a tree of its own, rx_clk and core_clk alike.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none
