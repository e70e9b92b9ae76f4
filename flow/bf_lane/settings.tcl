set macro_libs {}
set macro_lefs {}

# FLOORPLAN
set utilization 0.58
set scan_growth 1.12                   ;# scan flops over plain ones
set repair_growth 1.087                ;# routed lane r08b: 1.15 gave 54.8%, this gives about 58%
set die_size {93.744 62.910}           ;# the outline of the RTL freeze, at 58% utilization then
set core_margin 1.08                   ;# four rows, and 20 sites
set tap_distance 25

# PINS
set south_pin_pitch 0.96               ;# 20 M5 tracks
set north_pin_pitch 0.384              ;# 8 M5 tracks, so the 107 pins east of core_clk fit half the edge
set west_pin_pitch 1.08                ;# 4 rows

# ROUTING LAYERS
set signal_layers M2-M5
set clock_layers M4-M5

# POWER GRID
set grid_top_layer M5
set strap_pitch 5.4

# PLACEMENT
set place_density 0.65
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# SCAN
# Clock root instance and scan port index of each chain: scan_in[0] rx, scan_in[1] core.
set scan_roots {u_rx_clock_mux/ {0} u_core_clock_mux/ {1}}
set scan_band 5.4
set scan_arrival_bin 10               ;# ps at SS, chain hops within a bin keep their own delay as hold
set repair_setup 1
set setup_margin 0

# CLOCK TREE
# LVT buffers: with RVT the routed lane's core tree took 318 ps from its pin at SS (r08b), over
# the 300 ps that the clock plan gives a partition.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 32.0              ;# ps, one BUFx4 at SS on the short wire to the next
set row_height 0.27

# Hold margins: the 99th percentile of each estimate's optimism against sign-off at FF, on the
# endpoints within 50 ps of zero, rounded up (doc/constraints.rst, "Repair margins")
set hold_margin 7                      ;# ps, tree stage, func
set shift_hold_margin 7                ;# ps, tree stage, shift

# GLOBAL ROUTE
set grt_hold_margin 8                  ;# ps
# M2 carries most of the pin access, so it keeps the most spare capacity.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}

# ECO
set eco_hold_margin 2                  ;# ps, the extraction's worst optimism within 30 ps of zero
