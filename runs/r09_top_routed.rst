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

Shift mode
----------

The first attempt at the shift hold repair met 210 ps misses on the D pins of the top's registers behind the partitions' outputs (``ctl_data_q[36]``, total -80.6 ns). In shift ``scan_clk`` reaches the partitions' ``scan_clk`` pins unbuffered from the west edge, while the top's registers are clocked through the register tree. The repair was stopped, and the top now skips it (``doc/constraints.rst``, Known gaps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - hold buffers at the tree, func
     - 1,789
   * - setup WNS after the tree (ps)
     - +59.4
   * - global route overflow
     - 0
   * - setup WNS at global route (ps)
     - +26.2
   * - hold buffers at global route
     - 582
