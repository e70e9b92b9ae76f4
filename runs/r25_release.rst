Release 1.2: hold buffers and area at both levels
=================================================

Release 1.1 (r24) signed off with 9,483 hold buffers among its 111,326 placed cells: 1,111 in each partition and 5,039 at the top. We first rebuilt r24 on this machine from a clean checkout of 6009095, whose flow is that of b5e47d9, and its sign-off figures came out equal to r24's (both levels SIGNOFF PASS, the lane at 21,068 cells and 7.556 mW, the top at +59.0 ps of setup and +20.8 and +20.0 ps of hold at FF). Its databases gave the correlation below. Then we fixed the causes, set the margins from the correlation, and made the release run r25: commit eebfd07 cloned afresh, ``build/`` on an empty folder under ``/var/cache``, ``make -j 2 signoff SIGNOFF_RECORD=--record``.

Both levels give SIGNOFF PASS in r25 (the lane with 27 checks passed, the top with 29), and the recorded figures are in ``runs/signoff.csv``. The run reached the top's verdict 2 h 52 min after it started. Of the project's checks, scan shift at both levels, four-state reset, the lane's Gray buses and the targets pass, and flat timing passes in func at SS and FF. Flat timing in shift at SS fails on the new ``scan_clk`` bound::

   clock core_clk SS registers 15081 insertion_ps  515.4 (at most 590) skew_ps   96.9 (at most 100) pass
   clock core_clk FF registers 15081 insertion_ps  317.0 (at most 590) skew_ps   65.6 (at most 100) pass
   flat timing func FF: setup 342.3 ps, hold 8.0 ps
   clock scan_clk SS registers 18349 insertion_ps  678.8 (no bound) skew_ps  117.5 (at most 100) FAIL
   flat timing shift SS: setup 563.5 ps, hold 44.0 ps

So r25 is not signed off as a whole, and release 1.2 is not made.

Correlation before margins
--------------------------

``make hold-correlation`` reads every repair stage's hold at FF on r24's databases and sets it against sign-off's extracted read of the final netlist, endpoint by endpoint, in both modes. A tree or global-route stage is read on its output database with the estimate that it repairs on, and an ECO on its input database with the flow's extraction. Sign-off's read is OpenSTA on the netlist and FF SPEF of the sign-off run folder, with the level's SDC, and it gives exactly sign-off's worst hold (+18.6 and +14.2 ps in the lane, +20.8 and +20.0 ps at the top). A difference is the stage's read less sign-off's, so a positive one is optimistic. The last eight rows set the lane's own sign-off read against the flat read of each of its four copies inside the top.

.. code-block:: text

   =============================  =========  =======  ========  ======  ===========  ===========  ==============  ================  ===========
   Read                           Endpoints  Worst    99th pct  Median  Under 50 ps  Worst there  99th pct there  Read under 30 ps  Worst there
   =============================  =========  =======  ========  ======  ===========  ===========  ==============  ================  ===========
   bf_lane tree_func func         7501       +49.2    +8.2      +0.5    5465         +49.2        +6.8            2972              +5.8
   bf_lane tree_func shift        7511       +49.2    +8.2      +0.5    5510         +49.2        +6.8            3011              +5.8
   bf_lane tree_shift func        7501       +49.1    +8.1      +0.5    5465         +49.1        +6.6            1939              +5.2
   bf_lane tree_shift shift       7511       +49.1    +8.1      +0.5    5510         +49.1        +6.6            1973              +5.2
   bf_lane grt func               7501       +23.0    +9.3      +1.5    5465         +11.7        +7.6            1892              +4.9
   bf_lane grt shift              7511       +15.4    +9.2      +1.5    5510         +11.7        +7.6            1931              +5.3
   bf_lane eco_func func          7501       +5.8     +1.3      +0.0    5465         +1.3         +0.0            2038              +1.3
   bf_lane eco_func shift         7511       +5.8     +1.0      +0.0    5510         +0.0         +0.0            2079              +0.0
   bf_lane eco_shift func         7501       +5.8     +1.3      +0.0    5465         +1.3         +0.0            2038              +1.3
   bf_lane eco_shift shift        7511       +5.8     +1.0      +0.0    5510         +0.0         +0.0            2079              +0.0
   pinedale_bf tree_func func     8035       +118.1   +28.6     -5.2    5040         +69.2        +15.0           3568              +1.8
   pinedale_bf tree_func shift    8035       +129.1   +19.1     -4.4    5355         +49.5        +15.0           3569              +1.8
   pinedale_bf tree_shift func    8035       +118.1   +27.4     +0.1    5040         +67.9        +14.5           51                +3.0
   pinedale_bf tree_shift shift   8035       +129.1   +18.5     +0.2    5355         +48.3        +14.2           6                 +3.0
   pinedale_bf grt func           8035       +89.9    +19.1     +1.3    5040         +32.8        +11.8           58                +4.5
   pinedale_bf grt shift          8035       +67.6    +17.0     +1.4    5355         +34.4        +11.8           509               +4.9
   pinedale_bf eco_func func      8035       +29.4    +3.3      +0.0    5040         +29.4        +2.6            195               +3.8
   pinedale_bf eco_func shift     8035       +29.4    +2.9      +0.0    5355         +29.4        +2.4            217               +5.0
   pinedale_bf eco_shift func     8035       +11.3    +2.4      +0.0    5040         +10.9        +1.6            141               +1.5
   pinedale_bf eco_shift shift    8035       +12.1    +2.3      +0.0    5355         +11.6        +1.6            170               +1.7
   bf_lane alone, u_lane0, func   7353       +6.6     +0.0      +0.0    5436         +6.6         +0.0            2041              +6.6
   bf_lane alone, u_lane1, func   7353       +0.0     +0.0      +0.0    5436         +0.0         +0.0            2041              +0.0
   bf_lane alone, u_lane2, func   7353       +0.0     +0.0      +0.0    5436         +0.0         +0.0            2041              +0.0
   bf_lane alone, u_lane3, func   7353       +0.0     +0.0      +0.0    5436         +0.0         +0.0            2041              +0.0
   bf_lane alone, u_lane0, shift  7363       +4954.8  +3.2      +0.0    5511         +4954.8      +0.0            2079              +0.0
   bf_lane alone, u_lane1, shift  7363       +4947.0  +5.4      +0.0    5513         +4947.0      +0.0            2079              +0.0
   bf_lane alone, u_lane2, shift  7363       +4939.6  +11.5     +0.0    5512         +4939.6      +0.0            2079              +0.0
   bf_lane alone, u_lane3, shift  7363       +4945.9  +14.0     +0.0    5512         +4945.9      +0.0            2079              +0.0
   =============================  =========  =======  ========  ======  ===========  ===========  ==============  ================  ===========

* The placement estimate of the tree stage is within 7 ps of sign-off for 99% of the lane's endpoints near zero, and within 15 ps at the top, whose clock runs through the H and trunks that the estimate reads least well.
* The ECO's extraction follows sign-off's to 1.3 ps in the lane. At the top it is 5.0 ps on the endpoints that its read puts under 30 ps, because the top's ECO routes every signal net again after its repair. Its worst optimism of 29.4 ps lies on an endpoint that it read at 73.8 ps, outside any margin.
* Inside a partition the flat read and the lane's own read agree to 0.1 ps on every register that the top does not feed. The only differences are on the lane's input registers, whose alone read takes the port budgets (up to 6.6 ps in func, and about 4.9 ns in shift, where the tester's budget is 5 ns).

The margins of doc/constraints.rst ("Repair margins") follow: 7, 7, 8 and 2 ps in the lane (tree func, tree shift, global route, ECO) and 15, 15, 12 and 7 ps at the top, whose ECO margin adds the 1.6 ps boundary gap of r24's ``make boundary``.

Causes
------

* Shift margin. The tree stage repaired every scan hop to 30 ps, and a hop within one clock leaf reads 20 to 30 ps of hold at FF on its own, so 1,026 of the lane's 1,111 hold buffers and 2,716 of the top's sat on chain hops (``make hold-groups`` on r24). With the measured margins the hops within a leaf need none.
* Untimed registers (review T16). The ASAP7 ICG's falling output arc carries the condition ``(ENA) + (!ENA * SE)``, and with SE held at 1 in shift OpenSTA passes no edge through it. The flow's shift reads timed only 3,160 of the lane's 7,511 endpoints, the 2,148 registers behind ``bf_clock_gate`` untimed. Sign-off reads a copy of the library without the condition, and the flow and the project's reads now do the same (``flow/scripts/liberty.tcl``). With the old 30 ps margin this alone would have tripled the lane's shift buffers (3,011 endpoints under 30 ps before repair).
* Chain order (T17). Depth first along the tree, one hop of the lane's core chain was captured 28.4 ps after its launch at SS on the tree's estimate. The chains now run from the latest arrival bin of 10 ps to the earliest, and that hop's worst is 6.9 ps, for 6% more chain wire in the lane (13,015 against 12,256 um on the estimate)::

     Scan: 262 leaves in 4 arrival bins of 10 ps
     Scan: chain 1 stitched along the tree of core_root, 2851 flops

  No lockup latch was needed: after the reorder no hop crosses from an early leaf to a late one by more than the bin, which the hop's own delay covers.
* ``scan_clk`` skew (T18). In shift both root muxes of a lane pass ``scan_clk``, and the rx tree below its mux is 56 ps shallower than the core tree at SS::

     Clock: tree latency below the mux 166.3 ps rx, 222.2 ps core
     Clock: 2 buffers in the scan_delay chain

  Read flat over all 18,349 registers with the gated ones now timed, r24 gives 100.5 ps at SS. The two buffers ahead of the rx mux's scan input bring the rx registers to the core ones in shift, and ``check-flat`` now holds ``scan_clk`` to 100 ps, the bound that the clock plan gives it.
* Func at the top (T19). Grouped by driver and load, r24's tree stage put 489 func buffers on lane outputs into the top's registers, 277 on SRAM inputs, 606 on runs between the top's own cells (which include lane outputs through the top's logic) and 4 on chains. Every SRAM input missed the macro's 50 ps hold by up to 30 ps at FF before repair, since each SRAM took its clock with its nearest leaf's registers. It now takes its clock two tree levels higher, about 70 ps earlier at SS, which the inputs' setup slack of at least 154 ps at the tree stage allows. The balance chain is the other suspect: r24's chain of four set the top's registers 13 ps after the partitions' mean at the estimate (gap 115.1 ps), and r23's chain of three 8 ps ahead of it, with 1,053 func buffers against r24's 1,376. In r25 the SRAM change and the new lane views left the gap at 113.4 ps, so the chain again took four buffers and set the top's registers 14.6 ps after the partitions' mean, and lane outputs into the top's registers are now the largest group (471 of 506). A finer step, or a deliberate lead of the top's registers in func as in shift, would take most of those, and stays open.

Before and after
----------------

The figures are sign-off's, from the recorded runs of r24 (rebuilt) and r25. Hold buffers are counted by ``make hold-groups``, and by ``make cell-table`` for r25.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bf_lane`` r24
     - ``bf_lane`` r25
     - ``pinedale_bf`` r24
     - ``pinedale_bf`` r25
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells
     - 21,068
     - 20,002
     - 27,054
     - 22,477
   * - hold buffers (tree func, tree shift, global route, ECO)
     - 1,111 (55, 1,056, 0, 0)
     - 47 (27, 2, 18, 0)
     - 5,039 (1,376, 3,578, 0, 85)
     - 506 (466, 11, 29, 0)
   * - cell area (um2)
     - 3,094.0
     - 3,016.2
     - 3,602.1
     - 3,268.3
   * - power on the workload (mW)
     - 7.556
     - 7.461
     - 58.17
     - 57.37
   * - setup slack, func SS and shift SS (ps)
     - +134.0, +394.5
     - +124.2, +378.1
     - +59.0, +678.6
     - +73.2, +675.7
   * - hold slack, func FF and shift FF (ps)
     - +18.6, +14.2
     - +8.0, +8.0
     - +20.8, +20.0
     - +12.1, +6.6
   * - static IR drop
     - 0.26%
     - 0.25%
     - 1.33%
     - 1.30%
   * - wire length (um)
     - 81,888
     - 81,005
     - 215,553
     - 210,005

The block holds 102,485 placed cells in all, against 111,326 in r24. The top's cell area fell by 9.3% and its power by 1.4%, the lane's by 2.5% and 1.3%. The lane's outline is unchanged. The power figures use the SRAMs' typical views and are estimates for the paths that touch them.

Grouped by driver and load, the top's 506 hold buffers of r25 lie on lane outputs into the top's registers (471), runs between the top's own cells (31) and top outputs into the lanes (4), and none on SRAM inputs. The lane's 47 lie on the paths from its input ports, the scan inputs' first hops included (41), on chain hops (4) and between its own registers (2).

What failed or was not checked
------------------------------

* ``check-flat`` in shift at SS: 117.5 ps of flat ``scan_clk`` skew against 100 ps (``signoff/pending``). The lane's rx tree now takes ``scan_clk`` with its core tree, but the SRAMs' clock two tree levels early sets the earliest arrival of both domains, and the top's registers lead the partitions by 30 ps in shift by design. The same SRAM pins put the flat ``core_clk`` skew at 96.9 ps at SS (63.4 in r24). One tree level for the SRAMs, or a plan that counts the SRAMs' intended lead apart from the registers' skew, needs another run of the top.
* The balance chain still sizes in steps of 32 ps at SS, and in r25 it sets the top's registers 14.6 ps after the partitions, which costs the top 471 hold buffers on lane outputs.
* When this work landed, r25's flat read in shift at FF, the bad cases of ``make checks``, ``make release`` and ``make handoff`` were still running, and ``make gray-report`` and ``make boundary`` were not run on r25. The views' LEF and Liberty changes were checked on the lane's views (their pin check and bad cases) but not in a finished hand-off of r25.
* The views' clock slews were taken from r24's top. r25's top differs by at most 0.2 ps at any pin, port and corner (``make clock-slews``), which one more pass would take in.
* The correlation was measured on r24's databases only. r25's own correlation was not read.
