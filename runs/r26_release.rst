Release 1.2: r26, the SRAMs' clock and the balance trim
=======================================================

r25 (runs/r25_release.rst) gave SIGNOFF PASS at both levels with 47 hold buffers in a partition and 506 at the top, but ``check-flat`` read 117.5 ps of flat ``scan_clk`` skew at SS against the clock plan's 100 ps. r26 changes the top's clock tree stage only, at two points, and is the release run of 1.2: commit 32fa101 cloned afresh, ``build/`` on an empty folder under ``/var/cache``, ``make -j 2 signoff SIGNOFF_RECORD=--record``, which ended with status 0. The lane's sources did not change after r25, and its databases and sign-off figures came out the same.

Both levels give SIGNOFF PASS (the lane with 27 checks passed, the top with 29), and every project check of ``make checks`` passes with each bad case failing as it should. The recorded figures are in ``runs/signoff.csv``. The flat read::

   clock core_clk SS registers 15081 insertion_ps  518.7 (at most 590) skew_ps   77.6 (at most 100) pass
   clock core_clk FF registers 15081 insertion_ps  315.3 (at most 590) skew_ps   53.1 (at most 100) pass
   clock rx_clk0  SS registers   817 insertion_ps  220.9 (at most 350) skew_ps   16.4 (at most 80) pass
   flat timing func SS: setup 72.9 ps, hold 44.3 ps
   flat timing func FF: setup 336.4 ps, hold 8.0 ps
   clock scan_clk SS registers 18349 insertion_ps  666.8 (no bound) skew_ps   74.7 (at most 100) pass
   clock scan_clk FF registers 18349 insertion_ps  418.1 (no bound) skew_ps   52.7 (at most 100) pass
   flat timing shift SS: setup 540.2 ps, hold 38.4 ps
   flat timing shift FF: setup 629.7 ps, hold 8.0 ps

Cause
-----

r25's flat arrivals at SS, read on its sign-off outputs register by register, put the three SRAM clock pins first in both modes (review T21):

.. code-block:: text

   r25, func SS    SRAMs 418.5 to 439.8 ps   top registers 457.4 to 514.2 ps   partitions 470.9 to 515.4 ps
   r25, shift SS   SRAMs 561.3 to 582.5 ps   top registers 600.1 to 656.9 ps   partitions 624.8 to 678.8 ps

Without the SRAMs the skews would have been 58.0 ps in func and 78.7 ps in shift. Each SRAM took its clock from a buffer of its own two tree levels above its leaf's feed, about 70 ps early at SS, for the macro's 50 ps input hold (review T19).

Changes
-------

* The SRAMs take their clock one tree level above their leaf's feed (``sram_clock_levels`` 1 in ``flow/pinedale_bf/settings.tcl``), about 35 ps early at SS.
* The balance chain ahead of the top's register tree (``flow/pinedale_bf/balance.tcl``, ``flow/scripts/clock_balance.tcl``) takes the fewest RVT ``BUFx4`` (34 ps each at SS at the tree stage's estimate) that reach the delay wanted, and makes its last ones LVT, 7.5 ps faster each, until it comes within half of that step. Before, it rounded to whole buffers, and the lead of the top's registers over the partitions fell anywhere within 17 ps of the one asked for.
* The leads are -10 ps in func and 32 ps in shift at the tree stage's estimate. They were chosen from trials of the tree stage on r25's placement (the same placement as r26's, byte for byte), read with the tree stage's estimate and grouped by a scratch copy of ``scripts/hold_groups.tcl`` pointed at the tree stage's database (the trials and that copy are not part of the flow), and from r25's flat arrivals above:

.. code-block:: text

   SRAMs one level up, leads as in r25 (0 and 30 ps, whole buffers; 4 and 5 buffers)
      real leads -17.3 and 7.9 ps: hold buffers 541 func + 443 shift; flat skew estimated 73 and 64 ps
   trimmed chain, leads 5 and 40 ps asked (5.2 and 37.9 ps made)
      hold buffers 343 + 263; flat skew estimated 96 and 92 ps
   trimmed chain, leads -10 and 32 ps asked (-9.8 and 30.4 ps made), the r26 setting
      hold buffers 466 + 239; flat skew estimated 81 and 84 ps; read flat in r26: 77.6 and 74.7 ps

Partition-to-top hold wants a large lead of the top's registers, and the flat skew a small one: the top's own tree spreads over about 57 ps at SS, and the SRAMs now sit 6.5 ps before its earliest register. Each ps of lead moves about 16 partition-to-top hold buffers, and the same paths are mended in whichever mode's repair reaches them first.

r26's flat arrivals at SS:

.. code-block:: text

   r26, func SS    SRAMs 441.1 to 448.6 ps   top registers 447.6 to 504.6 ps   partitions 456.7 to 518.7 ps
   r26, shift SS   SRAMs 592.1 to 599.7 ps   top registers 598.6 to 655.7 ps   partitions 618.8 to 666.8 ps

In func the four partitions now take their clock up to 27 ps apart at SS (``u_lane0`` 456.7 ps first, ``u_lane2`` 484.0 ps), against 10 ps in r25. The H and its relays are built as before; the difference comes from the top's routing, which is new around the H after the changes above, and was not traced further.

Before and after
----------------

The figures are sign-off's, from the recorded runs of r24 (rebuilt, runs/r25_release.rst), r25 and r26. Hold buffers are counted by ``make cell-table`` and grouped by ``make hold-groups``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bf_lane`` r24
     - ``bf_lane`` r25, r26
     - ``pinedale_bf`` r24
     - ``pinedale_bf`` r25
     - ``pinedale_bf`` r26
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells
     - 21,068
     - 20,002
     - 27,054
     - 22,477
     - 22,688
   * - hold buffers (tree func, tree shift, global route, ECO)
     - 1,111 (55, 1,056, 0, 0)
     - 47 (27, 2, 18, 0)
     - 5,039 (1,376, 3,578, 0, 85)
     - 506 (466, 11, 29, 0)
     - 709 (466, 239, 1, 3)
   * - cell area (um2)
     - 3,094.0
     - 3,016.2
     - 3,602.1
     - 3,268.3
     - 3,283.5
   * - power on the workload (mW)
     - 7.556
     - 7.461
     - 58.17
     - 57.37
     - 57.40
   * - setup slack, func SS and shift SS (ps)
     - +134.0, +394.5
     - +124.2, +378.1
     - +59.0, +678.6
     - +73.2, +675.7
     - +72.9, +673.3
   * - hold slack, func FF and shift FF (ps)
     - +18.6, +14.2
     - +8.0, +8.0
     - +20.8, +20.0
     - +12.1, +6.6
     - +9.0, +9.0
   * - flat skew at SS, ``core_clk`` and ``scan_clk`` (ps)
     -
     -
     - 63.4, 100.5
     - 96.9, 117.5
     - 77.6, 74.7
   * - static IR drop
     - 0.26%
     - 0.25%
     - 1.33%
     - 1.30%
     - 1.30%
   * - wire length (um)
     - 81,888
     - 81,005
     - 215,553
     - 210,005
     - 210,849

The block holds 102,696 placed cells in all, against 111,326 in r24 and 102,485 in r25. Against r24 the top's cell area is 8.8% lower and its power 1.3% lower, the lane's 2.5% and 1.3%. The lane's outline is unchanged. The power figures use the SRAMs' typical views and are estimates for the paths that touch them.

Grouped by driver and load (``make hold-groups``), the top's 709 hold buffers lie on lane outputs into the top's registers (284 in func, 230 in shift), SRAM inputs (48), runs between the top's own cells (131 in func, 5 in shift, and 8 on chains), top outputs into the lanes (3). r25 had 22 on runs between the top's own cells in func and none on SRAM inputs, so the rise of about 160 came with the SRAMs' later clock; the runs of the top's own cells were not traced through the logic to the SRAM pins. The lane's 47 are those of r25.

Release and reports
-------------------

On r26's outputs, in the same checkout:

* ``make release``: ``signoff run --release`` gives SIGNOFF PASS on both levels (the lane with 28 checks passed, the top with 30).
* ``make gray-report``: every Gray bus of the four placed partitions passes at SS and FF, with at most 24.2 ps of skew and 658.8 ps of delay at SS (r24: 23.1 and 663.1 ps).
* ``make boundary``: every register-to-register row among the 20 worst partition pins of each mode reads within 1.2 ps of flat timing on the lane views (r24: 1.6 ps); the 26 rows that start or end at a top port count their budget from each read's own mean.
* ``make cell-table`` rewrote the size plan of doc/specification.rst, and ``make pictures`` the layout pictures.
* ``make handoff``: every view of both levels is built from r26's sign-off outputs (66 minutes with ``-j 3``, alongside the release run and ``make boundary``); the pins agree between each level's LEF and Liberty views, each LEF covers its whole outline on every layer that it uses except around its pins (254 in the lane, 365 at the top), and the pin order tables in ``doc/`` are current. The clock insertion table of doc/integration.rst is that of this run.

Clock slews of the views
------------------------

``make clock-slews`` on r26's top gives, at SS, FF and TT, 16.5, 9.8 and 11.7 ps at the partitions' ``core_clk`` pins, 28.7, 13.3 and 18.5 ps at their ``rx_clk`` pins and 13.6, 7.9 and 9.5 ps at their ``scan_clk`` pins, and 16.4, 7.7 and 10.5 ps at the top's ``core_clk`` and ``scan_clk`` ports and 28.7, 13.3 and 18.5 ps at its ``rx_clk{k}`` ports. The views take r24's values (``flow/scripts/views.tcl``, ``flow/scripts/handoff_views.tcl``), which differ from these by at most 0.2 ps, so one more pass would move them by that much. They were not taken again.

What failed or was not checked
------------------------------

* The top's hold buffers rose from 506 in r25 to 709, within the target of 1,500. Most of them still lie on lane outputs into the top's registers, since a larger lead of the top's registers would widen the flat skew past 100 ps; the top's own register tree, which spreads over about 57 ps at SS, is what limits it, and it was not narrowed.
* The partitions' clock pins in func now differ by up to 27 ps at SS (10 ps in r25), which was not traced.
* The correlation of the repair stages with sign-off was measured on r24's databases only (runs/r25_release.rst), not on r26's.
