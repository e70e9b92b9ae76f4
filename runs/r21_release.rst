One sign-off run from a clean checkout
=====================================

``make -j 2 signoff SIGNOFF_RECORD=--record`` was started in a fresh clone of commit dfdaa38 with an empty build folder on ``/var/cache``. It stopped four times on faults of the flow. Each fix was committed, pulled into the same checkout, and ``make`` went on from the stages whose inputs had changed. Synthesis of both levels was never repeated. The run had not reached the top's sign-off when this record was written.

Stops and fixes
---------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stop
     - Fix
   * - dfdaa38
     - ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. ``--release`` and ``--record`` cannot share a run.
     - ``make signoff`` records, and ``make release`` applies the release bars afterwards (0156b88).
   * - 0156b88
     - ``bf_lane``: ``FAIL goals``, die 5,922.7 um2 against the goal of 5,900. The invalid header change added 12 um2 of synthesized area, and the outline sized from it took one more row (93.744 x 63.180 um).
     - The outline is fixed at 93.744 x 62.910 um (a48e439, review T11).
   * - a48e439
     - ``pinedale_bf``, ECO in func: ``[ERROR DRT-1231] Pin u_parser/shadow_map\[32\]$_DFFE_PP_/SI does not have access point``, on a net that the ECO had not touched.
     - The stage reads such pins from its log, destroys their nets' wires and routes again (9ee808e). The log is not yet written out when the retry reads it, so the top's ECO hook captures the router's messages instead (bac67c0, review T12).
   * - bac67c0
     - ``pinedale_bf``, ECO in func: the second route ended with 14 shorts on M2, each between a net of a new hold buffer and an old net (``9_eco_func_drc.rpt``).
     - The hook reads the router's violation report, frees both nets of every violation and routes again, at most three routes in all (31a05cc).

The lane's views changed content when its ECO stage was repeated with no edit, so the top was placed and routed again from its floorplan at bac67c0. This was not traced.

bf_lane
-------

``signoff run signoff/bf_lane.toml -j 6 --record`` on the lane of 9ee808e (the later commits leave it unchanged)::

   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS bf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r21
   * - die (um)
     - 93.744 x 62.910
     - 93.744 x 62.910
   * - placed cells, utilization
     - 22,451, 57.8%
     - 21,068, 56.0%
   * - hold buffers, tree func, tree shift
     - 1,614, 1,007
     - 55, 1,056
   * - setup slack, func SS, shift SS (ps)
     - +153.8, +410.9
     - +134.0, +394.5
   * - hold slack, func FF, shift FF (ps)
     - +8.3, +8.3
     - +18.6, +14.2
   * - static IR drop
     - 0.24%
     - 0.26%
   * - power on the workload
     - 7.5 mW
     - 7.56 mW
   * - mutants with the extra benches, own bench alone
     - 29 of 30, 17 of 20
     - 30 of 30, 20 of 20; 28 of 30, 17 of 20
   * - line, branch coverage
     - 100%, 98.2%
     - 100%, 98.3%

Setup is 20 ps lower than in r11. The chains along the tree lengthen the ``QN`` net of registers that drive output ports (r20), and the invalid header change moved the synthesized netlist.

pinedale_bf
-----------

On the new lane views the top's tree stage inserted 1,053 hold buffers in func and 3,386 in shift, against 772 and 3,179 on the old views of r18, because the views now show hold at the lane's outputs as flat timing does (r16). Global route read +60.9 ps of setup. The ECO inserted 68 hold buffers in func, and its route stopped as above. Neither the top's sign-off, ``make checks`` nor ``make release`` had run when this record was written, and the top's last whole sign-off is r14, on the flow of 74fd267.

Not run
-------

* The top's sign-off, flat timing, the summed IR drop, the Gray report on the placed partitions, the size plan by kind and the hand-off views on this run.
* ``make release`` at either level. A lane release run was started twice and stopped each time, because the lane's stages were about to be rebuilt under it.
