Top routed on the routed lane's views
=====================================

The top was built again from its floorplan on the views of the routed lane (r08b), through the same stages as the lane. Its ``core_clk`` structure is built by ``flow/pinedale_bf/clock_tree.tcl`` and balanced by ``flow/scripts/clock_balance.tcl``.

Clock structure
---------------

* A BUFx12 stands at the foot of the channel between lanes 1 and 2, next to the ``core_clk`` pin, and drives the trunk up the channel to the H centre just above the partitions.
* The H is three more levels of BUFx12: the centre, one arm buffer above each of the other two channels, and a leaf buffer right above each partition's ``core_clk`` pin. Every arm is 106.7 um and every leaf branch 53.4 um, so the four pins are reached alike.
* ``u_core_mux`` stands beside the H centre and feeds a tree of the top's own registers, built by ``clock_tree_synthesis -clk_nets``. The three SRAM clock pins are taken off that net before the tree and joined afterwards to the leaf net whose buffer is nearest each pin (3 to 7 um).
* ``rx_clk0`` to ``rx_clk3`` go from their pins straight to the partitions, with no buffer.

The partitions' registers sit the lane view's mean ``core_clk`` latency (270 ps at SS) behind their pins, which the trunk and H reach at 121 ps, so they are clocked at about 391 ps. The top's registers came to 283 ps, and three BUFx4 (about 32 ps each) between the trunk and the mux make up the difference.

The balancing runs in a session of its own. In the session that built the tree, every clock arrival read 120 to 190 ps late after the first buffer was added by odb, although the same database read correctly when loaded again. The chain is therefore sized from one measurement on the loaded database and put in at once.

Lane view in shift
------------------

The first shift hold repair at the top met misses of 208 ps on the D pins of the top's registers behind the partitions' outputs, 80.6 ns in all::

   u_lane0/scan_clk (bf_lane)                      29.0
   u_lane0/ctl_data[36] (bf_lane)         139.7   168.7
   ctl_data_q[36]$_DFF_P_/D                       168.8   data arrival time
   ctl_data_q[36]$_DFF_P_/CLK                     368.9
                                                 -208.1   slack (VIOLATED)

The lane view's arc from ``scan_clk`` to ``ctl_data[36]`` was 158 ps against 431 ps from ``core_clk``, so it left out the partition's clock tree. ``flow/scripts/views.tcl`` creates ``scan_clk`` after the SDC has measured the tree, and ``at_mean_arrival`` propagates only the clocks that exist then, so ``scan_clk`` stayed ideal while the model was written. The views script now propagates it, and the same arc reads 534 ps. The repair was stopped and the top built again from its floorplan on the new views. Read on the database as loaded, the top then met hold in shift by 28.5 ps before routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of its own, taps and fill aside
     - 26,963
   * - cell area (um2)
     - 3,565
   * - utilization after routing, macros included
     - 58%
   * - hold buffers (tree in func, shift, global route)
     - 2,165, 2,684, 368
   * - global route overflow
     - 0
   * - setup WNS at global route, before and after repair (ps)
     - -6.6, +43.2
   * - detailed route violations
     - 0, in 23 minutes on 8 threads
   * - setup WNS, SS func (ps)
     - +40.9
   * - hold WNS, SS func (ps)
     - +26.5
   * - hold WNS, FF func (ps)
     - -7.3 (TNS -82.0)

From placement to the routed database the top took 40 minutes, 23 of them in detailed routing.

Hold at FF
----------

The routed top misses hold at FF by up to 7.3 ps, on ``ctl_data_q`` registers that capture ``u_lane3/ctl_data``::

   u_lane3/core_clk (bf_lane)               135.9
   u_lane3/ctl_data[7] (bf_lane)    208.7   344.7
   ctl_data_q[175]$_DFF_P_/D                357.6   data arrival time
   ctl_data_q[175]$_DFF_P_/CLK              351.9
                                             -7.3   slack (VIOLATED)

Routed, the top's register tree came out later than its estimate, and the chain that balances it to the partitions was sized on the estimate at SS. At FF the top's registers now sit about 80 ps behind the partitions' (351.9 ps against 135.9 ps at the pin and about 134 ps inside the lane), and the hold repair at global route, on estimated wires, left these endpoints a few ps short. A post-route hold repair would mend them, and the chain should be sized on routed arrivals. Neither was run.

Sign-off
--------

The whole run of ``signoff/pinedale_bf.toml`` failed these items::

   fail hold/func/FF: -0.007253 ns, u_lane3/ctl_data[7] to ctl_data_q[175]$_DFF_P_/D; 22 of 7959 endpoints miss
   fail setup/shift/SS: -0.099969 ns, rst_n to u_rst_sync/stage1$_DFF_P_/D
   fail hold/shift/SS: -0.20228 ns, u_lane0/tap_sum[67] to tap_sum_q[67]$_DFF_P_/D; 492 of 7959 endpoints miss
   fail output_hold/shift/FF: -0.079967 ns, u_lane0/scan_out[0] to scan_out[0]
   fail slew/func/SS: 2 pins over; worst u_core_mux/_4_/A2 0.4637 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.053364 ns (at most 0.05)
   fail clock/func: 4 register clock pins have no clock: u_lane0/scan_clk ...
   fail clock/shift: 8 register clock pins have no clock: u_lane0/core_clk, u_lane0/rx_clk ...
   fail input_delay/shift: core_clk, rx_clk0, rx_clk1 and 270 more: no [[timing.port]] gives input_ns
   fail period/rx_clk2: the workload test=workload runs rx_clk2 at 2.3981 ns

* The shift hold misses follow from the register tree. Routed, it came out over 100 ps later than its estimate on M5, while ``scan_clk`` reaches the partitions' pins from the west edge with no tree.
* ``rst_n`` counts its input delay from the reference register of ``at_mean_arrival``, 776 ps down the scan tree at SS, and ``set_max_delay -ignore_clock_latency`` still counts that into its 800 ps bound. It should count from the clock alone, as at the lane.
* ``flow/pinedale_bf/clock_tree.tcl`` moves the mux's AO21 to the trunk's head and leaves its test_mode inverter and AND gate about 100 um away, hence the slew.
* One lane view per corner serves both modes, so in each mode some of its clock pins carry no clock. Creating all three clocks in both modes, with logically exclusive groups behind the root muxes, would clock every pin.
* The port entries for the scan ports in func and for every port in shift were missing from ``signoff/pinedale_bf.toml`` and are now in it.
* The bench runs lane 2's clock 1% fast, which the power check refuses. The bench is not ours, and ``ir`` could not run without the power.

The run ended ``SIGNOFF FAIL pinedale_bf (not signed off): 22 passed; failed: power, ir, slack, clocks, electrical, sdc, constrained``. DRC, LVS, routing, macros, levels and mutants passed on the merged GDS. Sign-off read 726 ps of clock latency at the top's own registers, over the 590 ps of the clock plan, 96 ps of skew, 53 ps of port skew and 51 ps of clock slew. The whole run took 34 minutes with ``-j 8``.

Every item that a flow change can mend needs the top built again from its floorplan, because the SDC is one of every stage's inputs. That was not done. The open items stand in ``signoff/pending``.

Not checked here: flat timing of the lane inside the top.
