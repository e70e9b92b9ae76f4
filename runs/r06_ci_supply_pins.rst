Supply pins of the placer's buffers
===================================

The first run of ``make ci-lane`` failed on the lane after global placement::

   CI check failed: 860 supply pins are not on VDD or VSS
   [WARNING PSM-0039] Unconnected instance u_dsk/_4031_/VDD at location (11.733um, 42.754um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The 860 pins belonged to the buffers that timing-driven global placement inserts and keeps, and to the cells it resized. The grid was built, and ``global_connect`` last ran, before those cells existed. ``flow/scripts/global_place.tcl`` now runs ``global_connect`` after placement, and ``flow/scripts/detail_place.tcl`` runs it again after repair and before legalization.

The same run also showed that ``check_power_grid`` on a globally placed database reports every cell as unconnected, since no cell is on its row yet. Before detailed placement the CI check now traces the grid alone (``-floorplanning``), and the supply pins are checked net by net.

.. list-table::
   :header-rows: 1

   * - Check on ``5_scan_chains.odb``
     - Before
     - After
   * - supply pins off VDD and VSS
     - 860
     - 0
   * - ``check_power_grid`` VDD and VSS
     - failed
     - passed
   * - ``check_setup`` in func
     - clean
     - clean

Placed timing did not change (147.0 ps worst setup slack on ``core_clk`` in both runs). The shift constraints were read in the same target for unmatched queries only, as ``doc/constraints.rst`` explains.
