Top with per-mode clocks held by case analysis
==============================================

The top was built again from its floorplan on the flow of df8beca: the other mode's clock ports held at 0 by case analysis, the first row above the partitions taken out, a clock buffer for each SRAM, and slew repair in the ECO stage. The lane was unchanged (r11).

Build
-----

::

   Clock: core_clk partitions 418.1 ps, top registers 335.5 ps, gap 82.6 ps
   Clock: 3 buffers in the clock_delay chain
   Clock: scan_clk partitions 544.3 ps, top registers 429.7 ps, gap 114.7 ps
   Clock: 4 buffers in the scan_delay chain

Detailed route ended with 0 violations. The ECO stage found 3 slew misses in func, inserted 2 buffers and routed their 4 nets again, and found no setup or hold miss in either mode.

Sign-off
--------

``signoff run signoff/pinedale_bf.toml --record`` ended ``SIGNOFF FAIL`` with 26 checks passed. Slack, crossings, constrained, sdc, exceptions, power, gate simulation, DRC and LVS passed. The IR drop passed at 1.65% (11.5 mV), so the ``ir`` check failed only on its pending row, which had nothing left to cover. Two items stayed open::

   fail slew/func/SS: 1 pins over; worst place1716/Y 0.3444 ns (at most 0.32)
   fail slew/func/TT: 73.799 ps (at most 60), centre_sum[29]$_DFF_P_/CLK; 18 of 3674 pins over

* ``place1716`` drives ``lane_wt_sel[3]`` to lane 3. The ECO's ``repair_design`` met the limit on its own extraction, and sign-off read 7% more.
* All 18 slow clock pins hang on one leaf, ``clknet_leaf_6_clk``, whose 20 sinks span 125 um across the top band's south edge, against the 30 um of a cluster.

Flat timing
-----------

``make check-flat`` on the sign-off outputs of r11 and this run. The first read counted the top's port budgets from the ideal clock edge, because the script read the SDC before it set the tree as built, and showed -281 ps of setup on ``beam_data`` and -285 ps of hold on ``scan_in[8]``. With that fixed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - ``core_clk`` insertion, skew (ps)
   * - func SS
     - +90.1
     - +34.6
     - 508.5, 75.4
   * - func FF
     - +316.0
     - +8.3
     - 315.3, 60.3
   * - shift SS
     - +536.3
     - +22.7
     -
   * - shift FF
     - +623.9
     - -3.4
     -

``rx_clk0`` to ``rx_clk3`` reach their registers at 218 ps with 17 ps of skew at SS. The shift FF miss is ``u_lane3/tap_sum[12]`` into ``tap_sum_q[252]``, which the top's own sign-off, on the lane view, read with +16.3 ps.

Changes that followed
---------------------

In ``flow/pinedale_bf/eco.tcl``, run by the ECO stage on the top only: a leaf net that spans over 60 um gets a second buffer on the same feed for its far half, the slew repair keeps a 20% margin, and hold is repaired to 25 ps, since flat reads are up to 20 ps worse than the lane views. On a scratch copy of this routed top it split 5 leaves, made 16 slew repairs and 22 hold buffers, and routed them with 0 violations.
