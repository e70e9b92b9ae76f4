Top clock balance on estimated clock wires
==========================================

In r09 the balance chain was sized on an estimated top register arrival of 283 ps at SS, and sign-off then read 726 ps at the same registers on the routed top. This run found the cause and built the top again on the r11 lane.

Cause
-----

Every stage after the tree called ``estimate_parasitics`` before the SDC was read with the tree built, so the clocks were still ideal, and the estimator leaves an ideal clock's nets without wires. The clock arrivals were then computed from cell delays and pin loads alone. On one database, read at SS:

.. list-table::
   :header-rows: 1

   * - Read
     - Top register (``centre_sum[15]``)
     - ``u_lane0/core_clk`` pin
   * - clocks ideal at the estimate
     - 340 ps
     - 101 ps
   * - clocks propagated at the estimate
     - 471 ps
     - 208 ps

Repair after the tree saw the same short clock wires. The lane's tree is small, so its routed arrivals came out 10 ps from the estimate, but the top's trunk, H and register tree span the die. Every stage now propagates the clocks before it estimates (``propagate_clocks`` in ``flow/scripts/load.tcl``).

Other changes
-------------

* The tree, the balance and the repair are separate sessions, so repair sees the balanced tree.
* The top's register tree comes from the stock builder with the partitions' and SRAMs' clock pins taken off, and the trunks are added after it.
* ``scan_clk`` gets an H of the same shape to the partitions' ``scan_clk`` pins, and its own chain ahead of the mux's scan gate, sized in a shift session. In r09 it reached the partitions from the west edge with no buffer, and shift hold missed by 202 ps.
* The mux's inverter and scan gate move with it to the trunk's head.
* Clock buffers are LVT.

Balance
-------

From the balance sessions (estimated wires) and from the routed database with its extracted parasitics, both at SS with the 5% derates::

   Clock: core_clk partitions 418.8 ps, top registers 331.1 ps, gap 87.7 ps      (estimate, before the chain)
   Clock: 3 buffers in the clock_delay chain
   Clock: scan_clk partitions 517.3 ps, top registers 452.4 ps, gap 64.9 ps      (estimate, before the chain)
   Clock: 2 buffers in the scan_delay chain
   Clock: core_clk partitions 425.2 ps, top registers 425.8 ps, gap -0.6 ps      (routed)
   Clock: scan_clk partitions 509.8 ps, top registers 510.3 ps, gap -0.5 ps      (routed)

The partitions' figure is the mean arrival at the four pins plus the lane view's mean tree latency. On the routed top the partition pins see ``core_clk`` at 196 to 215 ps and the top's registers 423 to 488 ps.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - after the tree's repair, estimated
     - +102.2
     - +13.5
   * - global route, after repair
     - +72.3
     - +16.6
   * - routed, extracted (func)
     - +83.4
     - +12.1
   * - routed, extracted (shift)
     - +669.7
     - +9.0

Detailed route ended with 0 violations. The ECO stage found no setup or hold miss in either mode, so it routed nothing. Its repair path was run once on a scratch copy with a hold margin of 25 ps, see below.

The repair path of the ECO stage was run once on a scratch copy of the routed top with the hold margin raised to 25 ps, to see it work: it inserted 129 hold buffers, routed their 256 nets again and ended with 0 router violations in 9 minutes on 4 threads. That copy was not used further.

Sign-off
--------

``signoff run signoff/pinedale_bf.toml --record`` on this top (flow of 45520a6) ended ``SIGNOFF FAIL``. Every row of r09 in ``signoff/pending`` passed: hold in both modes (+9.0 ps at FF in shift, +12.1 ps in func), shift setup (+669.7 ps), the port skew (26.4 ps), the unclocked partition pins and the workload period (the bench's clock fault, fixed in ca304ec). Setup at SS was +83.4 ps, the ``core_clk`` mean arrival 426 ps and its skew 59 ps. DRC, LVS, routing, gate simulation, equivalence and coverage passed. It failed::

   fail unlisted/func: 628 crossings with no [[crossing]] entry: lane_reset[3] (core_clk) to u_lane3.lane_reset (core_clk+scan_clk), ...
   fail crossings/func: core_clk to scan_clk: no bound on the paths to u_lane0/dsk_flush, u_lane0/dsk_pop and 122 more; ...
   fail slew/func/SS: 26 pins over; worst _0943_/Y 0.3801 ns (at most 0.32)
   fail slew/func/TT: 74.22 ps (at most 60), u_tracker/delay[1]$_DFFE_PP_/CLK; 2 of 3674 pins over
   fail drop/VDD: 5.5113 % (at most 2), 38.6 mV at hold8000 (366.093, 65.61)

* The SDC of 45520a6 created every clock in both modes with ``scan_clk`` logically exclusive to the functional clocks. Sign-off sees no mux between them inside the partitions' models, so it takes the partition pins' paths between the groups as crossings with no bound. The top now creates only the mode's clocks and holds the other mode's clock ports at 0, as the tester does. A timing and crossings run with that SDC on this same layout passed constrained, crossings, sdc and exceptions.
* The VDD rail of the first row above the partitions lies 0.03 um above the partitions' halo, and the top's M5 straps stop short of it, so that rail had no via. The drop map read 16 to 39 mV along that row and 11 mV at most elsewhere. The row is now taken out of the floorplan.
* The two registers with a slow clock edge share the leaf net on which the coefficient SRAM's clock pin was hung. Each SRAM now gets its own clock buffer from that leaf's feed.
* The 26 slow data pins follow from routing, after which no slew repair ran. The ECO stage now runs ``repair_design`` on the extracted wires.
