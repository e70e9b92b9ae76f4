Lane routed to GDS
==================

The lane went on from detailed placement through our own stages: clock trees behind both root muxes, timing repair with the SS and FF libraries loaded together, hold repair of the chains in shift, global and detailed route, fill, extraction, GDS and the three views for the top. Sign-off ran twice, and this record holds both runs.

North pins off the die
----------------------

The first global route stopped at once::

   [ERROR GRT-0209] Pin tap_sum[71] is completely outside the die area and cannot bet routed.

The north edge holds 177 pins. At a pitch of 0.48 um the eastern group, from ``epoch_swap`` to ``tap_sum[79]``, ran 4.2 um past the die, so the last nine ``tap_sum`` pins lay outside it. Placement does not look at pins beyond the die, so nothing failed earlier. The north pitch is now 0.432 um (9 M5 tracks), which fits both groups inside the core with the clock and reset pins still at the centre.

Clock trees
-----------

Each root mux output gets its own tree from ``clock_tree_synthesis``, BUFx12 only, clock wires estimated on M5, 20 sinks to a cluster within 30 um. The ``bf_clock_gate`` outputs are balanced by the builder. Latencies below are from the extracted layout, SS with the 5% derates (the minimum uses the early derate and the maximum the late one).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 243 to 318
     - 75
   * - ``core_clk``
     - FF
     - 129 to 167
     - 38
   * - ``rx_clk``
     - SS
     - 184 to 256
     - 72
   * - ``rx_clk``
     - FF
     - 97 to 135
     - 38

Without the derates the lane view gives ``core_clk`` 246 to 293 ps and ``rx_clk`` 177 to 230 ps at SS, inside the 300 ps and 350 ps of the clock plan.

First sign-off
--------------

The first whole run failed five checks::

   fail slew/func/SS: 3697 pins over; worst u_dsk/g_entry[8].payload[1]$_DFF_P_/SE 125.4 ns (at most 0.32)
   fail hold/shift/FF: -0.003288 ns, u_eb/wr_gray[2]$_SDFF_PP0_/QN to u_eb/g_sync[2].u_wr_sync/stage1$_DFF_P_/D
   fail unlisted/func: 684 crossings with no [[crossing]] entry
   fail input_delay/func: scan_clk, scan_in[1]: [-0.2748, -0.1748] ns against the mean clock arrival at SS
   error run: runs/signoff.csv has no row for bf_lane

* ``scan_en`` drove all 3,697 scan flops from its port with no buffer. ``buffer_ports`` and ``repair_design`` pass by a net under case analysis, and the SDC holds ``scan_en`` at 0 in func. ``flow/scripts/detail_place.tcl`` now lifts the case analysis on ``scan_en`` and ``test_mode`` for the port buffers and the electrical repair, and sets it again after. The repair put 79 buffers on ``scan_en``.
* In shift the Gray pointers into their synchronizers are ordinary scan_clk paths. The shift hold repair left them 15 ps of margin at placement, and the func repairs after it took that away. The shift repair now keeps 30 ps (``shift_hold_margin``), which cost 973 buffers.
* ``signoff/bf_lane.toml`` lists the crossings: the Gray pointers, the lock flag and the stretched lane reset as synchronizers, ``rst_n`` as a reset, and the elastic buffer entries as qualified by the write pointer.
* The func scan ports are written against the chain's clock at its pin, as ``doc/constraints.rst`` gives them, so their entry in ``signoff/bf_lane.toml`` now says ``against = "pin"``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells, taps and fill aside
     - 21,719
     - 22,748
   * - cell area (um2)
     - 3,108
     - 3,212
   * - utilization after routing
     - 53%
     - 55%
   * - hold buffers (func, shift)
     - 1,916, 12
     - 1,913, 973
   * - global route overflow
     - 0
     - 0
   * - setup WNS at global route (ps)
     - +73.6
     - +80.8
   * - detailed route violations
     - 0
     - 0
   * - setup WNS, SS func (ps)
     - +115.8
     - +121.7
   * - hold WNS, FF func (ps)
     - +9.6
     - +9.3
   * - sign-off
     - FAIL
     - PASS

The second run passed every check::

   SIGNOFF PASS bf_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off read 351 ps of clock latency, 99 ps of clock skew and 64 ps of port skew, 29 ps of clock slew, 7.4 mW and 0.20% of static drop. Its worst slacks were +121.7 ps setup (func, SS) and +9.3 ps hold (FF, both modes). The run took 15 minutes with ``-j 8`` and wrote the lane's row of ``runs/signoff.csv`` (``--record``).

Detailed routing took 12 to 14 minutes on 8 threads, every other stage from placement to GDS under 3 minutes.

Not checked here: flat timing of the lane inside the top. The func scan ports still count from the clock at the pin in ``flow/sdc/bf_lane.sdc``, while the top now counts its core chain ports from the mean arrival.
