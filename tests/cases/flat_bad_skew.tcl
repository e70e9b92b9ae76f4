# A slow leaf buffer in the H ahead of lane 0's core clock pin: 150 ps more, which puts that
# partition's registers outside the domain's 100 ps of skew.
set_assigned_delay -cell -rise -from [get_pins clock_h_lane0/A] -to [get_pins clock_h_lane0/Y] 150
set_assigned_delay -cell -fall -from [get_pins clock_h_lane0/A] -to [get_pins clock_h_lane0/Y] 150
