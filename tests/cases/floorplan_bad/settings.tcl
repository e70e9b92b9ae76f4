set utilization 0.58
set lane_halo 0.54
set sram_halo 2.16
set signal_layers M2-M7
set clock_layers M4-M5
