Top clock leaves and scan chains along the tree
===============================================

The top was built again from its placement of r14 (``6_placed.odb`` unchanged) through the tree, routing, the ECO stage and the final stage, on the flow of 73028e5 (35585f5 changed a comment only). The lane and its views were unchanged (r11).

Long clock leaves
-----------------

The stock tree builder made leaves of up to 139 um on the top, against a cluster diameter of 30 um, and the ECO split five leaves over 60 um after routing. The builder scales each axis of the sinks' box to one and divides the diameter by the shorter side. The top's registers fill a band of 412 by 54 um, so along the band the 30 um became about 230 um, and only the cluster size of 20 bounded a leaf. Where registers are sparse, a cluster of 20 spread along the band, up to 139 um.

``flow/pinedale_bf/clock_tree.tcl`` now measures the register sinks' box and gives the builder the diameter times the box's aspect ratio (3.9 um), which holds a cluster to 30 um along the band and to 3.9 um across it. The builder then made 239 leaves in place of 184, and 143 dummy loads in place of 9.

Hold buffers
------------

The top's chains were stitched by location before the tree, in bands of rows. On the r14 tree, 2,473 of their 3,672 hops went from one clock leaf to another. A hop inside one leaf gets the reconvergence credit of the whole tree down to its leaf buffer (43 ps at FF), while a hop between leaves keeps only the credit above their common buffer and carries the skew between them. In func before repair the chain hops read down to -27.5 ps of hold against the margin of 15 ps. A hop inside one leaf reads about 22 ps at FF (40 ps clock to QN, 8.6 ps of hold time, 8 ps of uncertainty), here in shift on the r14 tree::

   clkbuf_leaf_183_clk/Y (BUFx12_ASAP7_75t_L)           26.8  333.2
   ctl_data_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)        8.1  341.3
   ctl_data_q[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        40.2  381.5
   ctl_data_q[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)         0.0  381.6   data arrival time
                                                          22.1         slack (MET)

Right after the builder, ``clock_tree.tcl`` now stitches both chains again, leaf by leaf in the tree's depth-first order, with the west half of the leaves on ``scan_in[8]`` and the east half on ``scan_in[9]``, and each synchronizer's second stage right behind its first. 240 hops then cross a leaf. The hops inside a leaf still need one buffer each for the shift margin of 30 ps, which stays as it is.

After the func repair, the other shift misses were the partitions' outputs into the top's registers (395 endpoints under 30 ps), while all but six of the top's outputs into the partitions had over 50 ps to spare. The shift balance in ``flow/pinedale_bf/balance.tcl`` now aims the top's registers 30 ps ahead of the partitions, which takes one BUFx4 out of the ``scan_delay`` chain. Shift setup has over 600 ps, and the func balance is unchanged.

Figures
-------

Leaf spans are the sum of the x and y extents of a leaf net's sinks, as the ECO measures them. Hold buffers are the ``RSZ-0032`` lines of each stage's log. Timing at global route was read in a session of its own in each mode on ``8_grt.odb``, routed again globally with the stage's settings.

The tree stage alone, on the same placement, with each change added in turn:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r14
     - diameter
     - and chains along the tree
     - and the shift lead
   * - hold buffers, func repair
     - 1,295
     - 1,188
     - 772
     - 772
   * - hold buffers, shift repair
     - 4,670
     - 4,436
     - 3,730
     - 3,179

The whole run against r14:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
   * - longest leaf after the tree (um)
     - 138.9
     - 26.3
   * - leaves over 30 um, over 60 um
     - 38, 5
     - 0, 0
   * - leaf buffers
     - 184
     - 239
   * - leaves split by the ECO, func and shift
     - 5, 4
     - 0, 0
   * - chain hops between leaves
     - 2,473 of 3,672
     - 240 of 3,672
   * - hold buffers: tree func, tree shift, global route
     - 1,295, 4,670, 0
     - 772, 3,179, 0
   * - hold buffers: ECO func, ECO shift
     - 151, 285
     - 38, 10
   * - hold buffers in ``final.odb`` (instances named ``hold*``)
     - 5,515
     - 2,921
   * - setup, hold at global route, func (ps)
     - +77.7, +21.9
     - +91.7, +14.7
   * - setup, hold at global route, shift (ps)
     - +654.1, +13.4
     - +653.1, +14.1
   * - setup, hold routed and extracted before the ECO, func (ps)
     - +92.7, +17.0
     - +73.8, +15.1
   * - setup, hold routed and extracted before the ECO, shift (ps)
     - +682.5, +5.8
     - +675.2, +20.9
   * - ``final_timing.txt``, func: setup SS, hold FF (ps)
     - +92.6, +20.6
     - +72.3, +25.0
   * - placed cells of the top, cell area (um2)
     - 28,176, 3,656.8
     - 25,999, 3,522.2

Detailed routing ended with 0 violations in 25 minutes on 4 threads, and both ECO rounds routed their nets with 0 violations. Fewer hold buffers are found in ``final.odb`` than the logs inserted, in r14 as well, and the difference was not traced.

Func setup lost 20 ps. The worst path is inside ``u_align`` (``pop_age[0]`` to ``data_count[1]``), whose capture register is clocked 45 ps before its launch register on the new tree. The margin of the 1,000 ps period is still 72 ps.

Sign-off timing
---------------

``signoff run signoff/pinedale_bf.toml --only timing -j 4 --out build/signoff/cts_timing`` on this top passed electrical, parasitics, slack, corners, clocks, exceptions, constrained and sdc, and ended ``SIGNOFF PARTIAL``, since the other groups were left out::

   setup/func/SS 0.072328 ns (at least 0), u_align/pop_age[0]$_SDFF_PP0_/QN to u_align/data_count[1]$_SDFFE_PP0P_/D
   hold/func/FF 0.025002 ns (at least 0), u_tracker/wt_valid[3]$_SDFF_PP0_/QN to u_parser/arm_epoch[13]$_DFFE_PP_/SI
   setup/shift/SS 0.67521 ns (at least 0), rst_n to u_rst_sync/stage1$_DFF_P_/D
   hold/shift/FF 0.025002 ns (at least 0), u_tracker/wt_valid[3]$_SDFF_PP0_/QN to u_parser/arm_epoch[13]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r14
     - r18
   * - setup, func SS and shift SS (ps)
     - +92.6, +682.5
     - +72.3, +675.2
   * - hold, func FF and shift FF (ps)
     - +20.6, +19.4
     - +25.0, +25.0
   * - hold, func SS and shift SS (ps)
     - +60.9, +60.9
     - +56.4, +56.4
   * - ``core_clk`` mean arrival at SS, clock skew (ps)
     - 434.9, 68.2
     - 419.2, 69.3
   * - port skew (ps), clock slew at TT (ps)
     - 32.6, 41.5
     - 25.1, 39.2

In both modes the worst hold is now a chain hop at the ECO's margin of 25 ps. In r14 the worst shift hold was ``u_lane1/ctl_data[3]`` into ``ctl_data_q[59]``, a partition output into the top.

Flat timing
-----------

``make check-flat FLAT_TOP_DIR=$PWD/build/signoff/cts_timing CHECKS_DIR=$PWD/build/checks/cts``, with the lane's sign-off outputs of r14, passed in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), r14 and r18
     - Hold (ps), r14 and r18
     - ``core_clk`` insertion, skew (ps), r14 and r18
   * - func SS
     - +92.6, +72.3
     - +34.6, +31.3
     - 502.9 and 75.7, 479.5 and 80.2
   * - func FF
     - +312.5, +333.4
     - +8.3, +8.3
     - 313.8 and 63.6, 293.7 and 56.6
   * - shift SS
     - +535.9, +540.6
     - +22.2, +40.4
     -
   * - shift FF
     - +623.6, +628.4
     - -0.1, +5.2
     -

The worst flat hold in shift at FF is now ``u_lane0/ctl_data[52]`` into ``ctl_data_q[52]``. The shift lead took the miss of r14 (``u_lane1/tap_sum[19]`` into ``tap_sum_q[99]``) out, so the row of ``signoff/pending`` for it has nothing left to cover on this layout. That file was not changed here.

Not run or not checked
----------------------

* The whole sign-off run was not made, so DRC, LVS, power, IR drop, crossings and the other groups are unjudged on this layout. The GDS was streamed but not checked.
* The scan shift simulation (``scripts/scan_shift_sim.py --top pinedale_bf``) was run on ``7_cts.odb`` of this run and passed on all ten chains (1,837 flops on each of chains 8 and 9). It was not run on the routed database.
* The lane was not rebuilt. ``flow/scripts/scan_chains.tcl`` is unchanged, and the chains along the tree are stitched only at the top. The lane's own tree repair inserts 1,528 hold buffers in func and 1,007 in shift (its current stage logs), and its chains are stitched by location as the top's were. That was not examined.
* Nearly every hop inside a leaf reads about 22 ps of hold at FF, so the shift margin of 30 ps still costs one buffer a hop, about 2,700 of the 3,179.
* Repair at global route and the func ECO see func alone, so they can still take shift hold back. At global route shift hold read +14.1 ps, and the shift ECO brought it to 25 ps with 10 buffers. A repair that sees both modes in one session was not tried.
* The smaller clusters brought 143 dummy loads and 55 more leaf buffers.
