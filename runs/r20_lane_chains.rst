Lane scan chains along its clock trees
======================================

The lane has two scan chains, ``scan_in[0]`` on the ``rx_clk`` tree (817 flops) and ``scan_in[1]`` on the ``core_clk`` tree (2,851 flops). ``flow/scripts/scan_chains.tcl`` stitches them by location, in bands of rows, before the trees are built. r18 found at the top that such chains cross clock leaves on most hops and cost hold buffers in both modes. This run measures the same on the lane and builds the lane with its chains stitched again along its trees. The flow takes the chains along the trees from here on (``flow/bf_lane/clock_tree.tcl``, with the walk shared with the top in ``flow/scripts/scan_tree.tcl``).

Both builds start from the RTL and flow of a125cdd. They share the same ``6_placed.odb`` (identical md5), so they differ from the tree stage on.

Measurement
-----------

Hops were counted on ``7_1_cts.odb`` by comparing the clock nets of each hop's two flops. The hold buffers of each repair were found by following each ``SI`` back through buffers to the previous flop's ``QN``, and the new instances of ``7_2_cts.odb`` (func) and ``7_cts.odb`` (shift) were compared with the database before each.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - by location
     - along the trees
   * - chain hops between leaves
     - 2,684 of 3,666
     - 342 of 3,666
   * - func repair: hold buffers, on hops between leaves, on hops within a leaf
     - 1,550, 1,525, 0
     - 27, 0, 0
   * - shift repair: hold buffers, on hops between leaves, on hops within a leaf
     - 1,055, 476, 546
     - 1,053, 38, 989

Nearly all of the func repair's buffers sit on chain hops between leaves. The shift repair's are on chain hops of both kinds, because a hop within a leaf reads about 22 ps of hold at FF (r18) against the shift margin of 30 ps.

Trial
-----

For the trial, the restitch code of ``flow/pinedale_bf/clock_tree.tcl`` was moved into procs in a shared script, which the top called in the same order as before. On the top's ``7_1_cts.odb`` of r18, the top's section of main and of the trial gave the same order of all 3,674 flops on chains 8 and 9 (``cmp`` of the two lists).

The lane's ``clock_tree.tcl`` stitched each chain again right after the builder, along the tree of its own flops. The walk went through the leaf buffers, the builder's ``delaybuf`` balance buffers and the RTL's ICGs. Each chain kept its port, its flops and its length, and a synchronizer's second stage followed its first. The tree stage reported::

   Scan: chain 0 stitched along the tree of rx_root, 817 flops
   Scan: chain 1 stitched along the tree of core_root, 2851 flops

Results
-------

Hold buffers are the ``RSZ-0032`` lines of each stage's log. The ECO found no hold or setup violation in either mode in both builds. Utilization is the ``Design area`` line of ``final_timing.log``. Slacks are from ``signoff run signoff/bf_lane.toml --only timing -j 4`` (``build/signoff/lanechains_timing`` and, for the build by location, ``lanechains_base_timing``), which passed its 8 timing groups on both and ended ``SIGNOFF PARTIAL``, since the other groups were left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - by location
     - along the trees
   * - hold buffers: tree func, tree shift, global route
     - 1,550, 1,055, 85
     - 27, 1,053, 3
   * - hold buffers in ``final.odb`` (instances named ``hold*``)
     - 2,660
     - 1,058
   * - placed cells, cell area (um2)
     - 22,642, 3,206.8
     - 21,037, 3,089.8
   * - utilization
     - 58%
     - 56%
   * - detailed route violations
     - 0
     - 0
   * - chain wire, sum of ``SI`` net HPWL after the tree (um)
     - 14,107
     - 21,240
   * - setup, func SS, register to register (ps)
     - +148.5
     - +152.3
   * - setup, func SS, to output ports (ps)
     - +154.7
     - +145.3
   * - hold, func FF and shift FF (ps)
     - +11.1, +6.4
     - +13.6, +8.6
   * - setup, shift SS (ps)
     - +404.0
     - +404.9
   * - ``final_timing.txt``: setup SS, hold FF (ps)
     - +148.5, +11.1
     - +145.7, +13.6

The worst setup of the lane fell by 3.2 ps, from +148.5 to +145.3 ps, and it is now the output ``tap_sum[27]``. The register's ``QN`` also drives the next flop's ``SI``, and the hop along the tree is longer than the hop in a band of rows, so the load grew from 1.28 to 1.62 fF::

   by location      2    1.2795    0.0379    0.0888    0.3332 v tap_sum[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   along the trees  2    1.6247    0.0424    0.0924    0.3389 v tap_sum[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

Along the trees the chains use half as much wire again as in bands of rows, because the flops of a leaf are taken west to east over a cluster up to 30 um across.

A second trial took the flops of each leaf in nearest-neighbour order from the chain's last flop. It cut the chain wire to 18,047 um, but the shift repair inserted 1,124 hold buffers and sign-off timing (``build/signoff/lanechains_nearest_timing``) read setup +72.0 ps and hold +8.4 ps. Its worst paths were not traced, and it was not pursued.

``scripts/scan_shift_sim.py --top bf_lane`` passed on the ``final.odb`` along the trees (west to east), with 817 and 2,851 flops seen after the shift.

Outcome
-------

The chains along the trees take 1,602 hold buffers and 2 points of utilization out of the lane, and hold improves in both modes. The worst setup falls by 3.2 ps to +145.3 ps, on an output port whose flop now also drives a longer chain hop. That is well inside the lane's setup slack, the margins of the repair and the ECO are unchanged, and four lanes then hold about 6,400 fewer cells against the size plan, so the flow takes the chains along the trees. The top's chain order is unchanged by the shared script. A chain order that holds each hop within a leaf without lengthening the ``QN`` nets of registers that drive output ports could keep the last 3 ps, and was not tried.

Not run or not checked
----------------------

* The whole sign-off run was not made, so DRC, LVS, power, IR drop and the other groups are unjudged on both layouts.
* ``make check-scan`` was not run, since no top was built on this lane. The top's scan shift with the new lane's netlist was therefore not simulated.
* The top was not built again. Its chain order with the shared script was compared on r18's tree database alone.
* The shared script is now among the tree stage's stamped sources in the ``Makefile``.
* A stale ``7_2_cts_shift.log`` from an older flow lies in both build folders and was left out of the counts.
