Flat timing of the routed levels
================================

``make check-flat`` read both routed netlists and each level's SPEF from the sign-off runs of r08 and r09 into sta, linked the top with its four partitions, and timed both modes at SS and FF with the top's SDC. Crossings between the lane clocks and ``core_clk`` are judged at the lane level, so the script puts them in asynchronous groups. Every run failed::

   clock core_clk SS registers 15081 insertion_ps  624.0 (at most 590) skew_ps  104.0 (at most 100) FAIL
   clock rx_clk0  SS registers   816 insertion_ps  257.0 (at most 350) skew_ps   40.9 (at most 80) pass
   flat timing func SS: setup -401.6 ps, hold -436.3 ps

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - core_clk insertion, skew (ps)
   * - func SS
     - -401.6
     - -436.3
     - 624.0, 104.0
   * - func FF
     - -3.2
     - -237.5
     - 355.0, 76.6
   * - shift SS
     - +675.6
     - -589.4
     -
   * - shift FF
     - +727.6
     - -324.0
     -

The rx domains pass at 257 ps of insertion and 41 ps of skew. The failures have three causes, read from the worst paths:

* The top's own registers sit at the end of a tree that came out about 300 ps later than the partitions' registers, so ``core_clk`` misses its insertion and skew limits and the beam outputs, timed from the mean arrival over all 15,081 registers, miss setup by 400 ps. Sign-off at the top does not see this, because it counts only the top's own registers.
* The lanes' ``rst_n`` bound and hold exception name the partition pins, which are hierarchical pins in a flat read (STA warning 1551), so ``rst_n`` into the lanes' synchronizers is held to a hold check it does not have at either level.
* The token func budgets of ``scan_in[8]`` and ``scan_in[9]`` count from the mean arrival, which in the flat read is far ahead of the top's late registers.

The first cause is the top's clock balance listed in ``signoff/pending``. The other two are faults of the flat read, not of the design, and the script must carry the lanes' exceptions to fix them. Nothing was changed after this run.
