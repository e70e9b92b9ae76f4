Lane at 58% with LVT clock buffers
==================================

The routed lane of r08b used 54.8% of its core and its core tree took up to 318 ps from the pin at SS, against the 300 ps that the clock plan gives a partition. Both were corrected before the top was built again.

Outline
-------

The outline is sized from the synthesized area times the growth for scan and for repair, over 0.58. r08b showed that the repair growth of 1.15 was too large, so it became 1.087, which gives a die of 93.744 x 62.910 um against 96.336 x 64.8 um.

The first global route on the smaller die stopped::

   [ERROR GRT-0209] Pin tap_sum[79] is completely outside the die area and cannot bet routed.

The 107 pins east of ``core_clk`` on the north edge need 109 pitches from the centre, and at 0.432 um that is 47.1 um against a half edge of 46.9 um. The north pitch is now 0.384 um (8 M5 tracks).

Clock buffers
-------------

The trees use BUFx12_ASAP7_75t_L in place of the RVT cell. The ICGs stay RVT, since the RTL instantiates them.

Figures
-------

Sign-off figures are from ``signoff run signoff/bf_lane.toml --record`` on commit 45520a6's flow, which also holds the ECO stage (it found nothing to repair on the lane). Clock figures are signoff's mean arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08b
     - r11
   * - die (um2)
     - 6,243
     - 5,897
   * - utilization after routing
     - 54.8%
     - 57.8%
   * - placed cells
     - 22,748
     - 22,451
   * - setup slack, SS (ps)
     - +121.7
     - +153.8
   * - hold slack, FF (ps)
     - +9.3
     - +8.3
   * - ``core_clk`` mean arrival, SS (ps)
     - about 280
     - 227
   * - ``core_clk`` skew (ps)
     -
     - 59
   * - IR drop
     - 0.20%
     - 0.24%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The lane view's clock tree arcs are 202 to 236 ps from ``core_clk``, 169 to 193 ps from ``rx_clk`` and 247 to 317 ps from ``scan_clk`` at SS, without derates. ``scan_clk`` enters on the west edge and reaches the core root mux near the north centre, which explains its extra 60 ps.
