One sign-off run from a clean checkout, with the top's tree fixed
=================================================================

We cloned commit b5e47d9 afresh, pointed ``build/`` at an empty folder on ``/var/cache`` and ran ``make -j 2 signoff SIGNOFF_RECORD=--record``. It ran through without a stop in 1 h 57 min and ended with exit status 0. Both levels give SIGNOFF PASS, and ``make checks`` passed every own check and saw every ``-bad`` case fail as it should. This is the third attempt at the flat ``core_clk`` skew (r22 132.8 ps, r23 102.4 ps), which now reads 63.4 ps at SS and 55.3 ps at FF.

The commit changes the top's tree stage (review T14), writes the lane's views through the procs of ``flow/scripts/timing_model.tcl`` as the top's are written, and moves the six-line timing report of both global-route stages into one proc of ``flow/scripts/load.tcl``. The run repeats r21 to r23 wherever the inputs are the same:

.. list-table::
   :header-rows: 1

   * - File
     - r23
     - r24
   * - ``bf_lane/9_drt.odb``, ``final.gds``, ``final.v``
     - 2b76377b, 7741ff99, ff3a6722
     - the same
   * - ``bf_lane/views/bf_lane_slow.lib``, ``bf_lane.lef``
     - d4b36783, 50baf59f
     - the same
   * - ``bf_lane/views/bf_lane_fast.lib``, ``_typical.lib``
     - 2adb0ce4, 5acde42c
     - ba498fee, 0e315b6f: the same lines, with the arcs of one pin against its clocks in order of clock and edge
   * - ``pinedale_bf/1_synth.v``
     - 5387e0c3
     - the same

Before the run, the tree stage was tried on r23's placement in a scratch build. Its databases from ``7_cts.odb`` to ``9_eco_func.odb`` came out byte-identical to r24's, and the flat probe on its routed top read the same 63.4 ps.

Top clock tree
--------------

Two changes in ``flow/pinedale_bf/clock_tree.tcl``:

* After the tree is built, each group of registers that the builder hung on a branch net, beside the next level's buffers, gets a leaf buffer of its own. The stage moved the same four registers as in r23::

     Clock: centre_sum\[148\]$_DFF_P_ moved from branch net clknet_5_12_0_clk to a leaf of its own
     Clock: g_beam\[1\].u_beam/u_crossbar/slots\[83\]$_DFF_P_ moved from branch net clknet_5_19_0_clk to a leaf of its own
     Clock: g_beam\[0\].u_beam/u_tree_y/total\[1\]$_DFF_P_ moved from branch net clknet_5_30_0_clk to a leaf of its own
     Clock: g_beam\[1\].u_beam/valid_pipe\[3\]$_SDFF_PP0_ moved from branch net clknet_5_31_0_clk to a leaf of its own

* A relay buffer stands halfway along each half of the H's centre run, in both H trees, so that no run of the H is longer than about 52 um.

The H's buffers at SS on the routed top, late arrivals with the SDC's derates and the flow's SPEF (ps):

.. list-table::
   :header-rows: 1

   * - Buffer output
     - r23 west, east
     - r24 west, east
   * - centre
     - 92.4
     - 83.3
   * - relay
     - none
     - 135.1, 137.6
   * - arm
     - 173.8, 191.7
     - 187.7, 192.9
   * - leaf, lanes 0 to 3
     - 219.9, 221.5, 235.6, 234.3
     - 241.1, 240.9, 251.9, 250.3

The relays brought the two halves of the centre run within 2.5 ps of each other, where they were 12 ps apart at the arms' inputs. The east arm still reaches its leaves more slowly: its net climbs to M6 at y = 77 to 83 um, above the H's row, because the band above lanes 2 and 3 is the crowded one (1,373 nets have M4 guides in a box of 120 x 10 um over the H's east arm, 386 in the same box over the west arm), so lanes 2 and 3 still take their clock about 10 ps after lanes 0 and 1. The relays add a stage, and the partitions' pins now take their clock at 241 to 252 ps, against the plan's budget of 250 ps for the trunk and H and 220 to 236 ps in r23. The partitions' own share is at most 271 ps (budget 300), and the whole insertion is 526.8 ps (limit 590).

Global route now lists one trunk net under M4, ``scan_trunk_net``, with six guides on M2 for its three pins (in r23 it was ``scan_h_centre_net``, with five on M3)::

   GRT: clock net scan_trunk_net has 6 guides on routing level 2 for 3 pins
   GRT: 1 clock trunk nets run under M4

The run's own listing also named the three new leaf nets, which reach their registers' pins on M2 like the builder's leaves. ``flow/pinedale_bf/grt.tcl`` leaves them out since, and that stage run again on the same input gave a byte-identical ``8_grt.odb``.

Balance, repair and ECO
-----------------------

The relays made the partitions about 11 ps later at the balance stage's estimate, so the func chain ahead of the top's register tree took four buffers instead of three (gap 115.1 ps, r23 104.0 ps), and the shift chain four instead of three (gap 146.4 ps, r23 136.2 ps). The top's registers now take their clock about 15 ps later against the partitions' than in r23, and that costs hold buffers: the tree stage inserted 1,376 in func (r23 1,053) and 3,578 in shift (3,386).

The repair at global route left +31.7 ps of setup and +12.3 ps of hold, and the full global route after it read -6.2 and +18.6 ps. Detailed routing gave +50.0 and +8.2 ps. The func ECO inserted 73 hold buffers and 17 slew buffers and resized 4 cells, and the shift ECO 12 hold buffers and resized 2. Each ended with every signal net routed again on its guides and no violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bf_lane`` r24
     - ``pinedale_bf`` r23
     - ``pinedale_bf`` r24
   * - verdict, record run
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - verdict, release run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup slack, func SS, shift SS (ps)
     - +134.0, +394.5
     - +61.1, +671.7
     - +59.0, +678.6
   * - hold slack, func FF, shift FF (ps)
     - +18.6, +14.2
     - +25.3, +18.8
     - +20.8, +20.0
   * - placed cells, utilization
     - 21,068, 56.0%
     - 26,573, 57.7%
     - 27,054, 57.8%
   * - static IR drop
     - 0.26%
     - 1.31%
     - 1.33%
   * - power on the workload
     - 7.56 mW
     - 58.1 mW
     - 58.2 mW
   * - clock skew, port skew (sign-off, on the lane views)
     - 77.5 ps, 45.5 ps
     - 79.1 ps, 20.0 ps
     - 58.8 ps, 22.5 ps
   * - DRC markers judged, markers of stock-block rules
     - 0, 11,160
     - 0, 71,682
     - 0, 71,577

The lane's figures are those of r21 to r23, since its databases are the same.

Project checks
--------------

Scan shift (both netlists, every chain), four-state reset, the lane's Gray buses, utilization (56.0%), channels (10.37 um), SLVT share (0%) and the summed IR drop (1.58%) pass, and every ``-bad`` case fails as it should. Flat timing and every flat clock check pass::

   clock core_clk SS registers 15081 insertion_ps  526.8 (at most 590) skew_ps   63.4 (at most 100) pass
   clock core_clk FF registers 15081 insertion_ps  327.6 (at most 590) skew_ps   55.3 (at most 100) pass
   clock rx_clk0  SS registers   817 insertion_ps  217.4 (at most 350) skew_ps   16.2 (at most 80) pass
   flat timing func SS: setup 59.0 ps, hold 45.6 ps
   flat timing func FF: setup 351.7 ps, hold 18.6 ps
   flat timing shift SS: setup 551.2 ps, hold 66.8 ps
   flat timing shift FF: setup 639.6 ps, hold 20.2 ps

.. list-table:: ``core_clk`` arrival at SS by group, flat (ps)
   :header-rows: 1

   * - Registers
     - r23 earliest, latest
     - r24 earliest, latest
   * - top (3,674)
     - 404.6, 490.2
     - 463.4, 526.8
   * - ``u_lane0``, ``u_lane1``
     - 456.8, 493.1
     - 478.0, 512.7
   * - ``u_lane2``, ``u_lane3``
     - 471.2, 507.1
     - 487.4, 523.7
   * - SRAMs
     - 468.0, 482.8
     - 499.2, 515.4

The top's own registers now hold both ends of the spread, 63.4 ps apart, which is the spread of their own tree below the mux.

Lane views against flat timing
------------------------------

``make boundary`` read the 20 worst partition pins of each mode, hold at SS and FF and setup at SS, once on the lane views and once flat. Every register-to-register row agrees within 1.6 ps (``ctl_valid`` of ``u_lane1`` at 25.0 against 26.6 ps, shift hold at FF)::

   limit 5.0 ps: 0 pins over it, 0 pins timed by one read only
   27 pins whose worst path starts or ends at a top port, where each read counts the budget from its own mean

Gray bus report
---------------

``make gray-report`` read the pointer buses of the four placed partitions flat in the routed top, in func at SS and FF. Every bus passes. The write buses are those of r23 (11.6 ps of skew and 493.0 ps of delay at SS). The read buses ride the core clock's tree, which is now later, and read 23.1 ps of skew and up to 663.1 ps of delay at SS (``u_lane2``), 12.2 and 388.0 ps at FF, against 800 ps.

Size plan
---------

``make cell-table`` first stopped on four cells of no kind, the new relays (``clock_h_relay0`` and so on), as it should. ``scripts/cell_kinds.py`` now counts them with the H's buffers, and the table in the specification is that of r24: 21,068 cells a partition, 27,054 at the top, 111,326 in all.

Not run
-------

* The fault-free lane rate runs with their per-lane monitor (``make bench-lane-rate``) were not repeated. The RTL and the bench are those of r15, and sign-off's gate simulation ran the ppm runs on both netlists again.

Hand-off
--------

``signoff run --release`` then ran on both levels on this build, as ``make release`` runs it, and gave SIGNOFF PASS at both (28 and 30 passed). ``make -j 3 handoff`` built every view of both levels in 37 minutes, each manifest listing 14 files, and ``make handoff-doc`` wrote pin order tables identical to those of r23. The top's SS view::

   Views: 1144 checks derated, widened by up to 114.3 ps at an ideal input; 152 early arcs, up to 31.0 ps ahead

The clock insertion table of the hand-off reads ``core_clk`` skew of 63.4, 57.9 and 55.3 ps at SS, TT and FF, and ``scan_clk`` skew of 99.0, 81.8 and 69.9 ps (101.8, 74.9 and 68.7 ps in r23), for which the plan gives no bound.
