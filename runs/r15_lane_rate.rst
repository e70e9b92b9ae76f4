Lane rate and skew, slips, and resets at the lane ports
======================================================

The requirement for the lanes asks for a run at -100, 0, +50 and +100 ppm with up to 12 blocks of skew, bit-exact to the model over 40,000 core cycles with no slip. ``ppm_slow_late`` and ``ppm_fast_late`` drive it, but the bench gave only a pass and the outputs compared, with no figure per lane and no count of slips. Four mutants of ``bf_lane`` also survived (three with the core half not reset by ``rst_n``, one with the elastic buffer's write pointer reset to 8), because the top's disabled crossbar map and its flush after reset hide what a lane shows at its own ports.

Per-lane figures and the slip check
-----------------------------------

``make bench-lane-rate`` builds the bench with ``tb/lane_monitor.sv`` bound into every lane and reads the logs with ``scripts/lane_rate.py``. The slip count is the monitor's own check, as doc/verification.rst defines it. On the RTL, at commit f922ecf::

   | ppm_slow_late | 0 | -100 | 12 | 41920 | 41307 | 30976 | 30 | 33 | 0 | 0 to 2 | 1 to 4 |
   | ppm_fast_late | 0 | -100 | 0 | 41920 | 41306 | 30976 | 30 | 33 | 0 | 0 to 3 | 13 to 16 |
   slip check: PASS, 0 slips

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - ppm
     - Skew (blocks)
     - Slips
     - Elastic buffer fill
     - Deskew FIFO fill
   * - ``ppm_slow_late``
     - 0, 1, 2, 3
     - -100, 0, +50, +100
     - 12, 0, 5, 9
     - 0, 0, 0, 0
     - 0 to 2 on every lane
     - 1 to 4, 13 to 16, 8 to 12, 4 to 7
   * - ``ppm_fast_late``
     - 0, 1, 2, 3
     - -100, 0, +50, +100
     - 0, 4, 8, 12
     - 0, 0, 0, 0
     - 0 to 3, 0 to 2, 0 to 2, 0 to 2
     - 13 to 16, 9 to 12, 5 to 8, 1 to 4

Each run lasts 41,920 core cycles from the release of ``rst_n``, of which every lane is aligned for 41,307 (``ppm_slow_late``) or 41,306 (``ppm_fast_late``). Each compares 30,976 outputs and 30 whole epochs against the model, and every lane pops 33 AMs and delivers 33,045 samples in sequence. The leading lane's deskew FIFO reaches all 16 entries at 12 blocks of skew, and no elastic buffer holds more than 3 of its 8 entries. The elastic buffer's fill counts blocks from the write to the read, including those whose write pointer is still crossing.

``make bench-lane-rate-bad`` puts lane 3 of ``ppm_fast_late`` 20 blocks behind lane 0, and separately gives lane 1 of ``ppm_slow_late`` one bad sync header on a data block at 20 us. The slip check fails on both, as it must::

   SLIP lane 0: elastic buffer overflow at 671.134 ns
   | late_lane | 0 | -100 | 0 | 41920 | 150 | 0 | 0 | 33 | 33 | 5 to 8 | 15 to 15 |
   slip check: FAIL, 33 slips
   FAIL late_lane: lane 0 slipped 33 times (33 elastic buffer overflows)

   SLIP lane 1: sample 158 of epoch 17 out of sequence at 20051.500 ns
   BENCH FAIL at 20106.000 ns: epoch 17 (+15) beam 0: outputs 128 to 191 hash to eb27acc1, model 5f016979
   slip check: FAIL, 1 slips

On the netlists
---------------

``signoff run signoff/pinedale_bf.toml --only gatesim -j 2 --out build/signoff/bench_gates_top`` at f922ecf passed 24 of 24 items. Both ppm runs pass on the synthesized and the final netlist of the top from seeds 1 to 3 and from all ones, and each of the eight logs reads ``30 epochs compared whole, 30976 outputs compared in all``. The monitor is not part of that build, so we repeated the final netlist's build command from ``gatesim/final/build.log.cmd`` with ``tb/lane_monitor.sv`` added, and ran both cases from seed 1. At the top the partitions are simulated from their RTL, so the monitor can read them. The per-lane table is identical to the RTL's in every figure, with 0 slips.

At the lane level, ``signoff run signoff/bf_lane.toml --only gatesim -j 2 --out build/signoff/bench_gates_lane`` at 5354ac8 (the sign-off bench as at f922ecf) also passed 24 of 24 items, with the lane's netlists in place of the partitions, and its 16 logs of the ppm runs read the same 30 epochs and 30,976 outputs. The monitor cannot read the lane's netlist, so there are no per-lane fills from it.

Resets at the lane ports
------------------------

doc/interface.rst now states what each north-edge output shows during ``rst_n`` and a lane reset, in the first cycle after, and afterwards, from the specification's reset rules. ``tb/bf_lane_tb.sv`` checks it on one lane driven directly, as an extra bench of ``signoff/bf_lane.toml``. The RTL agrees with every rule. Hand-made copies of the RTL with each surviving change (core synchronizer stuck released, ``core_por`` stuck low, elastic buffer write pointer reset to 8, deskew write pointer reset to 2, shadow weights reset to 1) each failed the bench before it went into sign-off::

   dsk_wr2: BENCH FAIL at 278.000 ns: the deskew FIFO hunts and holds 1 blocks with no AM at its head
   eb_wr8: BENCH FAIL at 1145.000 ns: during or just after a reset: dsk_level 0, dsk_head_am 0, ctl_valid 1, tap_valid 0
   sync_stuck: BENCH FAIL at 288.000 ns: tap_sum e000000000000000005b, expected 0000000000000000005b
   por_stuck: BENCH FAIL at 3462.000 ns: tap_sum 00000000000000000000, expected 0000000000e000000000

A second extra bench runs the top's bench through ``reset``, ``lane_reset``, ``lane_faults`` and ``lock_loss`` with ``tb/lane_port_checker.sv`` bound into every lane, which holds the same rules at ``u_lane0`` to ``u_lane3`` from their ports alone (commit 82890fc).

``signoff run signoff/bf_lane.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/bench_lane`` at 82890fc, with the same draw as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (doc/verification.rst, with the fill episodes)
     - With the lane bench
   * - mutants, lane, all
     - 29 of 30
     - 30 of 30 (29 by the top's bench alone)
   * - mutants, lane, control
     - 17 of 20
     - 20 of 20 (17 by the top's bench alone)
   * - line coverage, lane
     - 100% (201 of 201)
     - 100% (201 of 201)
   * - branch coverage, lane
     - 98.2% (56 of 57)
     - 98.2% (56 of 57)

The tool records one catching run for each mutant, here always ``bf_lane_tb``. Running the checker's build (``mutants/bench2``) by hand with ``+signoff_mutant=N`` from all ones, it fails mutant 29 in all four runs and mutant 90 in ``reset`` and ``lane_faults``, and passes 105 and 107, which need an access in the first cycle after ``rst_n``::

   29,all,caught,bf_lane_tb.rx_ppm=100,"rtl/bf_elastic_buffer.sv:66: bit 3 of a constant inverted in 'if (wr_rst) begin' ..."
   90,control,caught,bf_lane_tb.rx_ppm=100,rtl/bf_sync.sv:11: u_core_rst_sync.stage2 stuck at 1
   105,control,caught,bf_lane_tb.rx_ppm=100,"rtl/bf_lane.sv:96: '~core_rst_n_sync' stuck at 0 in '~core_rst_n_sync & ~test_mode' ..."
   107,control,caught,bf_lane_tb.rx_ppm=100,"rtl/bf_lane.sv:96: '~test_mode' inverted, in the logic of core_por"

``signoff run signoff/pinedale_bf.toml --only lock,design,bench,mutants,coverage -j 1 --out build/signoff/bench_top`` at 5354ac8, whose sources for the top are those of 82890fc, gave the same figures as before: mutants 27 of 30 and 17 of 20, lines 100% (780 of 780), branches 99.7% (315 of 316), and 13.1 s for the 12 runs. Its survivors in the lanes (a shadow weight reset to 1 and the deskew write pointer reset to 2, both in ``u_lane1``) stay, since the top's draw flattens the partitions and no extra bench of the lane runs in it.

The model's tests (``python3 -m pytest -q tests``, 30 passed) and ``python3 -m model.make_cases --check`` (12 case files match) pass.

Lane rate runs without faults
-----------------------------

Since the invalid header change, ``ppm_slow_late`` and ``ppm_fast_late`` each carry eight single invalid headers and last 114,880 core cycles. Every header realigns the lanes, and during the hunt a lane that waits at its head AM overflows its elastic buffer. The monitor counts each such overflow as a slip, so ``make bench-lane-rate`` failed with 11 slips::

   | ppm_slow_late | 0 | -100 | 12 | 114880 | 103896 | 64256 | 55 | 82 | 4 | 0 to 2 | 0 to 4 |
   | ppm_fast_late | 3 | 100 | 12 | 114880 | 109123 | 68544 | 62 | 89 | 1 | 0 to 2 | 0 to 4 |
   slip check: FAIL, 11 slips

The requirement asks for a run without such faults, so the model now writes two more case files, ``lane_rate_slow`` and ``lane_rate_fast``. They take the seeds, lanes (ppm, skew, gaps, phases) and both pointings of the ppm runs, with no event of any kind, and last 42 epochs so that more than 40,000 outputs are compared. The twelve case files of the sign-off bench are unchanged, and the bench picks the new ones by ``+test`` alone. ``make bench-lane-rate`` at commit 47a3503::

   | lane_rate_slow | 0 | -100 | 12 | 54720 | 54107 | 41216 | 40 | 43 | 0 | 0 to 2 | 1 to 4 |
   | lane_rate_fast | 0 | -100 | 0 | 54720 | 54106 | 41216 | 40 | 43 | 0 | 0 to 3 | 13 to 16 |
   slip check: PASS, 0 slips

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - ppm
     - Skew (blocks)
     - Slips
     - Elastic buffer fill
     - Deskew FIFO fill
   * - ``lane_rate_slow``
     - 0, 1, 2, 3
     - -100, 0, +50, +100
     - 12, 0, 5, 9
     - 0, 0, 0, 0
     - 0 to 2 on every lane
     - 1 to 4, 13 to 16, 8 to 12, 4 to 7
   * - ``lane_rate_fast``
     - 0, 1, 2, 3
     - -100, 0, +50, +100
     - 0, 4, 8, 12
     - 0, 0, 0, 0
     - 0 to 3, 0 to 2, 0 to 2, 0 to 2
     - 13 to 16, 9 to 12, 5 to 8, 1 to 4

Each run lasts 54,720 core cycles from the release of ``rst_n``, of which every lane is aligned for 54,107 (``lane_rate_slow``) or 54,106 (``lane_rate_fast``). Each compares 41,216 outputs and 40 whole epochs against the model, and every lane pops 43 AMs. The fills are those of the earlier 32-epoch runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppm_slow_late``, ``ppm_fast_late`` (with invalid headers)
     - ``lane_rate_slow``, ``lane_rate_fast``
   * - Core cycles run
     - 114,880
     - 54,720
   * - Outputs compared
     - 64,256 and 68,544
     - 41,216 and 41,216
   * - Slips
     - 10 and 1
     - 0 and 0

The bad single header no longer serves ``make bench-lane-rate-bad``. With ``+fault_lane=1 +fault_ns=20000`` the lanes realign on it and the monitor counts no slip. On ``lane_rate_slow`` the slip check passes and the bench fails only because epochs 17 to 19 are not compared. On ``ppm_slow_late`` the check still failed, but only on the 10 overflows of the scheduled headers. The target now pushes the late lane of each new run 8 blocks further back, 20 blocks behind the earliest lane, and passes because the slip check fails on both::

   | late_fast | 0 | -100 | 0 | 54720 | 190 | 0 | 0 | 43 | 43 | 5 to 8 | 15 to 15 |
   slip check: FAIL, 43 slips
   | late_slow | 1 | 0 | 0 | 54720 | 198 | 0 | 0 | 43 | 43 | 5 to 8 | 15 to 15 |
   slip check: FAIL, 43 slips

``python3 -m pytest -q tests`` (40 passed, with a new test that the lane rate runs match the ppm runs and carry no fault) and ``python3 -m model.make_cases --check`` (14 case files match) pass. The new runs have not been run on a netlist, and the sign-off was not run again, since neither its bench nor its runs changed.

Not checked
-----------

* The sign-off rules keep a bench at the design's ports, with no hierarchical name and no ``bind``. The sign-off bench, which is what counts at a release, therefore still does not check the lane ports of ``u_lane0`` to ``u_lane3``. Both benches that do are extra benches, which count for the lane's mutants and coverage but not at a release.
* Extra benches are not run by ``gatesim``, so neither has been run on a netlist.
* The monitor reads the elastic buffer's binary pointers from both domains in the core clock, so its fill is the instantaneous count and not what the synchronized pointers show.
* The monitor has not been run on the lane's netlist, where the nets that it reads no longer exist.
* ``lane_rate_slow`` and ``lane_rate_fast`` have been run on the RTL only, from seed 1.
* The monitor counts an elastic buffer overflow during a hunt as a slip, so it gives no slip count for the sign-off ppm runs.
