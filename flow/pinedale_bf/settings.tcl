set lane_views $::env(BUILD_DIR)/bf_lane/views
set sram_libs [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib]
set macro_libs {}
foreach corner {slow fast typical} {
  dict set macro_libs $corner [concat $sram_libs $lane_views/bf_lane_$corner.lib]
}
set macro_lefs [list \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeram_256x64.lef \
  $lane_views/bf_lane.lef]

# FLOORPLAN
set utilization 0.58
set scan_growth 1.12                   ;# scan flops over plain ones
set repair_growth 1.15                 ;# clock tree, buffering and sizing
set core_margin 1.296                  ;# east, west and north; 24 sites
set south_margin 0.54                  ;# two rows
set strip_height 2.16                  ;# die edge to the partitions, lane port buffers
set channel 10.0                       ;# least plain channel between partitions
set east_column 40.0                   ;# output stage and beam pins beside lane 3
set sram_halo 2.16
set lane_halo 0.54
set tap_distance 25
set row_min_width 1.08                  ;# no row narrower than two endcaps and a cell

# PINS
set beam_pin_pitch 0.48                ;# 10 M5 tracks
set west_pin_pitch 1.08                ;# 4 rows

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set grid_top_layer M9
set strap_pitch 5.4
set upper_strap_pitch 21.6
set bump_pitch 40.0                     ;# each rail, from the chip's bump map
set bump_pad 16.0

# PLACEMENT
set place_density 0.65
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set repair_setup 1
set setup_margin 0

# SCAN
# Both top chains start at the core clock root: scan_in[8] west half, scan_in[9] east half.
set scan_roots {u_core_mux/ {8 9}}
set scan_band 5.4
set scan_arrival_bin 10               ;# ps at SS, chain hops within a bin keep their own delay as hold

# CLOCK TREE
set row_height 0.27
# LVT buffers, as in the partitions, to keep the trunk and the register tree short
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 34.0             ;# ps, one BUFx4 at SS in the balance chain (33.5 to 35.0 at the tree stage)
set clock_trim_buffer BUFx4_ASAP7_75t_L
set clock_trim_step 7.5               ;# ps, what an LVT BUFx4 in that chain saves against the RVT one at SS (26.5 to 27.0)
set clock_cluster_size 20
set clock_cluster_diameter 30
set sram_clock_levels 1                ;# tree levels above the nearest leaf's feed (2 in r25: flat skew 117.5 ps)

# Hold margins: the 99th percentile of each estimate's optimism against sign-off at FF, on the
# endpoints within 50 ps of zero, rounded up (doc/constraints.rst, "Repair margins")
set hold_margin 15                     ;# ps, tree stage, func
set shift_hold_margin 15               ;# ps, tree stage, shift

# GLOBAL ROUTE
set grt_hold_margin 12                 ;# ps
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# ECO
set eco_hold_margin 7                  ;# ps, the extraction's worst optimism within 30 ps of zero, and the boundary gap
