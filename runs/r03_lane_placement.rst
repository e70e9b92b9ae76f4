Lane placed with scan flops
===========================

The lane went through our own stages on the full RTL: floorplan from the expected placed area, grid up to M5, every flop swapped to SDFH, timing- and routability-driven global placement, two chains stitched by location, port buffers, ``repair_design``, ``repair_timing`` and detailed placement. Timing is at SS with 5% derates, estimated parasitics and ideal clocks.

::

   Floorplan: synthesized cells 2634.8 um2, expected placed 3393.6 um2, macros 0.0 um2
   Floorplan: die 96.336 x 64.800 um, core 94.176 x 62.640 um, 232 rows, about 928 taps
   Scan: 3667 flops swapped to SDFH
   Scan: chain 0 has 816 flops
   Scan: chain 1 has 2851 flops
   [INFO RSZ-0098] No setup violations found

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 96.336 x 64.800 um
   * - utilization at placement
     - 48.8% (the 58% target allows for the clock tree and repair still to come)
   * - cells, taps aside
     - 19,097
   * - cell area
     - 2,853 um2 (synthesis 2,635, so scan added 8%)
   * - worst setup slack, ``core_clk``
     - +148.8 ps
   * - worst setup slack, ``rx_clk``
     - +1,105.7 ps
   * - worst hold slack
     - +59.4 ps
   * - SLVT cells
     - 0 (RVT and LVT only)

The worst register paths all start at ``select_swap`` in ``bf_lane`` and end at the tap registers of the MACs::

   select_swap$_SDFF_PP0_/QN            81.0
   _293_/Y (INVx1)                     160.8   fanout 7
   u_weights/place485/Y (BUFx5)        289.1   fanout 47
   u_weights/_1638_/Y (OA21x2)         389.4   fanout 23
   u_mac_b0_i1/place280/Y (BUFx3)      539.0   fanout 41
   u_mac_b0_i1/tap[8]$_DFF_P_/D        778.4   slack 148.8

The swap flag selects between the shadow and active ``k`` in ``bf_weight_regs``, and that ``k`` drives the 16-way tap select of every ``bf_fd_mac`` in the same cycle, through two fanout trees. The eight MACs fill the ten worst module pairs, between 149 and 227 ps of slack, ahead of the weight registers (235 ps) and the elastic buffer (282 ps). Registering a one-hot tap select one stage earlier in the RTL would take the swap mux out of this path.

Not checked here: timing with a clock tree (latency, skew and hold buffers), the fast corner, and shift mode.
