Top with the routed ECO
=======================

The top of r13 went on from its routed database through the ECO stage with ``flow/pinedale_bf/eco.tcl`` (flow of 74fd267). Nothing before detailed routing changed, and the lane's views were rebuilt to the same content, so the floorplan, placement, trees and routing of r13 stand.

ECO
---

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock leaves split
     - Slew repairs (20% margin)
     - Hold buffers (25 ps margin)
     - Nets routed again
   * - func
     - 5
     - 13 buffers, 3 resized
     - 151
     - 325
   * - shift
     - 4
     - 11 buffers, 2 resized
     - 285
     - 559

A leaf split in func can still span over 60 um on its near half, so shift split four of them again. Both incremental routes ended with 0 violations. Two faults of the new stage were found on the way: the split's net variable replaced the stage's output name, so the func database was saved under the net's handle and the shift ECO read an old one, and the second split of a leaf reused the first one's instance name. Both are fixed (deba8be, 74fd267), and the stage was run again from the routed database.

Sign-off
--------

The first whole run (``signoff run signoff/pinedale_bf.toml --record``) passed every check except ``levels`` and the three rows of ``signoff/pending``, which had nothing left to cover::

   fail pending/slew/*: nothing fails under the pending row pinedale_bf:electrical:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row pinedale_bf:clocks:slew/*: remove the row
   fail pending/*: nothing fails under the pending row pinedale_bf:ir: remove the row
   fail bf_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane had been streamed again with the rebuild, and a GDS carries its date, so the lane's own run no longer matched. With ``levels`` failing, the lane's power counted only by its Liberty view (27.2 mW in all). The lane's whole run was repeated on its new GDS (SIGNOFF PASS, same figures as r11), the pending rows were removed, and the top's whole run was repeated.

The repeated run ended ``SIGNOFF PASS pinedale_bf: 29 passed``, after the lane's own run on its new GDS had ended ``SIGNOFF PASS bf_lane: 26 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - setup slack, func SS (ps)
     - +90.1
     - +92.6
   * - hold slack, func FF (ps)
     - +17.0
     - +20.6
   * - hold slack, shift FF (ps)
     - +16.3
     - +19.4
   * - clock slew at TT (ps)
     - 73.8
     - 41.5
   * - data pins over the slew limit
     - 1
     - 0
   * - IR drop
     - 1.65%
     - 1.65%
   * - power (mW)
     - 57.2
     - 57.3
   * - placed cells of the top
     - 27,720
     - 28,176

Flat timing (``make check-flat``) on the two runs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - ``core_clk`` insertion, skew (ps)
   * - func SS
     - +92.6
     - +34.6
     - 502.9, 75.7
   * - func FF
     - +312.5
     - +8.3
     - 313.8, 63.6
   * - shift SS
     - +535.9
     - +22.2
     -
   * - shift FF
     - +623.6
     - -0.1
     -

The shift FF miss runs from ``u_lane1/tap_sum[19]`` into ``tap_sum_q[99]``, where the top's sign-off on the lane view reads +19.4 ps, so the lane view leaves about 20 ps of this path out. It stands in ``signoff/pending``. The bad case of the flat check (150 ps more on the H's leaf buffer ahead of lane 0) read 154.7 ps of skew and failed, as it should. ``make check-targets`` read 57.8% lane utilization, channels of 10.37 um, no SLVT cell and 1.89% of summed IR drop.

Not run: ``make signoff`` in one piece from a clean checkout. Its parts were run on this flow as listed here and in r11.
