# The register that launches bit 1 of lane 2's write pointer switches 300 ps after its clock. At SS
# that bit then reaches its first stage 211 ps later, and the bus's skew goes past 150 ps.
set late_stage [get_pins {u_lane2/u_eb/g_sync[1].u_wr_sync/stage1*/D}]
set late_register [get_full_name [get_fanin -to $late_stage -flat -startpoints_only -only_cells]]
foreach edge {-rise -fall} {
  set_assigned_delay -cell $edge -from [get_pins $late_register/CLK] -to [get_pins $late_register/QN] 300
}
