Top placed with scan flops
==========================

The top went through the same stages as the lane, with the four lanes as hardened blocks from the placed lane's abstract and timing model, and the three SRAMs as macros. Timing is at SS with 5% derates (10% on the SRAMs, which have a typical view only), estimated parasitics and ideal clocks.

::

   Floorplan: synthesized cells 2800.4 um2, expected placed 3606.9 um2, macros 26735.9 um2
   Floorplan: lane 96.336 x 64.800 um at a pitch of 106.704 um, top band 48.330 um deep
   Floorplan: die 459.216 x 116.640 um, SRAMs with halos 2494.5 um2
   Scan: chain 8 has 1837 flops
   Scan: chain 9 has 1837 flops
   [INFO GPL-0042] Number of overflowed tiles: 141 (0.09%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - die
     - 459.216 x 116.640 um
     - same
   * - channel between lanes
     - 10.368 um
     - same
   * - cells of its own, taps aside
     - 21,393
     - 21,392
   * - cell area
     - 3,091 um2
     - 3,091 um2
   * - worst setup slack, ``core_clk``
     - +19.0 ps (``scan_in[9]``)
     - +69.0 ps
   * - worst hold slack
     - +54.8 ps
     - +35.8 ps
   * - utilization, macros included
     - 57.2%
     - 57.2%

Between the two runs the test ports in func went from half a period to a token 100 ps, and the SRAMs took their 10% derate. The worst register path of r07 runs from ``centre_first`` through the map switch of ``bf_beam`` into the crossbar's slot registers::

   centre_first$_SDFF_PP0_/QN                         80.0
   g_beam[1].u_beam/_1315_/Y (NOR2x1)                292.2   fanout 12
   g_beam[1].u_beam/place1647/Y (BUFx3)              404.9   fanout 31
   g_beam[1].u_beam/_1343_/Y (AOI21x1)               564.8   fanout 18
   g_beam[1].u_beam/u_crossbar/_2863_/Y (NOR2x1)     679.3   fanout 21
   g_beam[1].u_beam/u_crossbar/slots[133]$_DFF_P_/D  868.8   slack 69.0

The choice between the current and the next crossbar map is made in the same cycle as the crossbar's source select. All 308 of the worst crossbar paths start at the top's transport registers (``centre_first``, ``centre_valid``). Next come ``u_align`` inside itself (109 ps) and the parser (132 ps).

The band is 48.3 um deep because the station SRAMs (42 um) stand in it. The top's own cells fill only about a sixth of it, so a shallower band with the station SRAMs in the east column is worth a look once the top's clock tree is in.

Not checked: shift mode at the top, which needs a lane view written in shift (see ``doc/constraints.rst``), the fast corner, and any timing with clock trees.
