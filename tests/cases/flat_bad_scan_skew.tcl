# A slow leaf buffer in the scan H ahead of lane 0's scan clock pin: 150 ps more, which puts that
# partition's registers outside the domain's 100 ps of skew in shift.
set_assigned_delay -cell -rise -from [get_pins scan_h_lane0/A] -to [get_pins scan_h_lane0/Y] 150
set_assigned_delay -cell -fall -from [get_pins scan_h_lane0/A] -to [get_pins scan_h_lane0/Y] 150
