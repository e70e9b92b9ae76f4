run,label,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells
r01,first synthesis,bf_lane,synthesis,,,,,,2634.5,19571
r02,first synthesis,pinedale_bf,synthesis,,,,,,2800.4,21254
r03a,first lane placement,bf_lane,placed,129.7,0.0,59.5,0,,2851.4,19064
r03b,lane with supply fix and test port budgets,bf_lane,placed,148.8,0.0,59.4,0,,2853.3,19097
r04a,top rows cut at the lane halo,pinedale_bf,detailed placement failed (DPL-0004),,,,,,,
r04b,top rows cut in two passes,pinedale_bf,detailed placement failed (DPL-0005),-1089.9,-18762.8,,,,,
r05,lane view without clock tree paths,pinedale_bf,placed,19.0,0.0,54.8,,,3090.8,21393
r06,CI after global placement,bf_lane,global placement (CI failed: supply pins),,,,0,,,
r07,top with test port budgets and SRAM derates,pinedale_bf,placed,69.0,0.0,35.8,141,,3090.7,21392
r08a,lane routed,bf_lane,sign-off FAIL (electrical slack crossings sdc record),115.8,0.0,9.6,0,0,3107.5,21719
r08b,lane with scan_en tree and shift hold margin,bf_lane,sign-off PASS,121.7,0.0,9.3,0,0,3211.8,22748
r09,top routed on the routed lane's views,pinedale_bf,sign-off FAIL (slack electrical clocks constrained sdc power ir),40.9,0.0,-7.3,0,0,3565.3,26963
r10,flat timing of both routed levels,pinedale_bf with four bf_lane,routed (flat sta),-401.6,,-589.4,,,,
r11,lane at 58% with LVT clock buffers,bf_lane,sign-off PASS,153.8,0.0,8.3,0,0,3191.1,22451
r12,top on propagated clock estimates with a scan H,pinedale_bf,sign-off FAIL (crossings ir electrical clocks),83.4,0.0,9.0,0,0,3595.0,27358
r13,top with per-mode clocks held by case analysis,pinedale_bf,sign-off FAIL (ir pending row; open clocks electrical),90.1,0.0,16.3,0,0,3622.0,27720
r14,top with the routed ECO,pinedale_bf,sign-off PASS,92.6,0.0,19.4,0,0,3656.8,28176
r15,lane rate and skew figures and resets at the lane ports,both,bench mutants coverage gatesim PASS,,,,,,,
r16,lane views with early arcs and derated checks,pinedale_bf on bf_lane views,boundary timing on the r14 top (not rerouted),,,-0.5,,,,
r17,top IR drop fed from the bumps with M9 under the bump columns,pinedale_bf,routed; partial sign-off PASS (grid power ir routing drc lvs slack),91.8,0.0,19.2,0,0,3656.8,28177
r18,top tree leaves and scan chains along the tree,pinedale_bf,sign-off timing only: PARTIAL (timing groups pass),72.3,0.0,25.0,0,,3522.2,25999
r19,Gray buses of the placed partitions,pinedale_bf with four bf_lane,routed (flat sta),,,,,,,
r20,lane scan chains along the clock trees,bf_lane,sign-off timing only: PARTIAL (timing groups pass),145.3,0.0,8.6,,0,3089.8,21037
r21,one make signoff from a clean checkout (lane signed off; top ECO routing after four flow fixes),both,bf_lane sign-off PASS; pinedale_bf not yet judged,134.0,0.0,14.2,0,0,3094.0,21068
r22,one make signoff from a clean checkout of e0b7ad5,both,bf_lane and pinedale_bf sign-off PASS; check-flat missed (core_clk skew 132.8 ps at SS),73.2,0.0,23.1,0,0,3562.4,26529
r23,r22 carried on at 220d152 with a full global route after the top's repair; release runs,both,bf_lane and pinedale_bf sign-off PASS; check-flat missed (core_clk skew 102.4 ps at SS),61.1,0.0,18.8,0,0,3565.6,26573
r24,one make signoff from a clean checkout of b5e47d9 with the top's tree fixed (leaves for branch registers and relays in the H); release runs,both,bf_lane and pinedale_bf sign-off PASS; every own check passes (flat core_clk skew 63.4 ps at SS),59.0,0.0,20.0,0,0,3602.1,27054
r25,one make signoff from a clean checkout of eebfd07 with repair margins from the correlation with sign-off and hold fixed at its causes,both,bf_lane and pinedale_bf sign-off PASS; check-flat misses the flat scan_clk skew (117.5 ps at SS against 100),73.2,0.0,6.6,0,0,3268.3,22477
r26,one make signoff from a clean checkout of 32fa101 with the SRAMs clocked one tree level early and the balance chain trimmed in 7.5 ps steps; release runs,both,bf_lane and pinedale_bf sign-off PASS; every own check passes (flat skew at SS 77.6 ps core_clk and 74.7 ps scan_clk),72.9,0.0,9.0,0,0,3283.5,22688
