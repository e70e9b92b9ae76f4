# A slow wire into lane 0's core clock pin: 150 ps on the leaf net of the H, which puts that
# partition's registers outside the domain's 100 ps of skew.
set_annotated_delay -net -rise -fall 150 -from [get_pins clock_h_lane0/Y] -to [get_pins u_lane0/core_clk]
