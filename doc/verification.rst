Verification
============

The design is verified at the top level by one self-checking bench, ``tb/pinedale_bf_tb.sv``, written from the specification and the interface document without reading the RTL bodies. The bench drives four lane transmitters on independent rx clocks (clause 49 scrambler, one AM per epoch, idle insertion for rate matching, configuration packets in lane 0's idle slots, per-lane skew and header faults) from a sample source at exactly 800 MSa/s. Every output with ``beam_valid`` high is compared bit for bit with the Python reference model in ``model/``, through hashes of each 64 outputs per beam that the model writes into ``tests/cases``. The lane partition is tested where it stands, through ``dut.u_lane0`` to ``dut.u_lane3``.

The model's own tests are in ``tests/test_model.py`` (CRC against zlib, scrambler round trip, clamps, weights at the mu extremes, a sidereal trajectory against the closed-form polynomial, and that the committed case files are current).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - sustained traffic with two pointed beams; throughput figure and the activity for power
   * - ``ppm_slow_late``, ``ppm_fast_late``
     - lanes at -100, 0, +50 and +100 ppm, 12 blocks of skew with the late lane at each ppm extreme, rx gaps, two pointings, over 42,000 core cycles
   * - ``latency``
     - zero station delay; release latency figure
   * - ``lane_reset``
     - lane reset packets for each lane at several AM phases, bad lane reset packets, station delays 0 and 511 through four realignments
   * - ``reset``
     - ``rst_n`` in mid-traffic and lanes locking at staggered times at power-up
   * - ``lock_loss``
     - lock loss on every lane, a packet cut by lock loss on lane 0, and the bound on ``beam_valid`` falling after the unlocking header
   * - ``config_pending``
     - a packet ending just before its deadline, a short packet, a second pointing while an apply is pending, clamp trajectories
   * - ``config_drop``
     - bad CRC, d = 15, an apply epoch already past
   * - ``apply_unaligned``
     - an apply epoch skipped by a realignment and an apply pass made while the lanes are not aligned
   * - ``wrap``
     - epoch numbers through 2^32
   * - ``lane_faults``
     - pauses followed by a bad idle header on every lane, an elastic buffer overflow behind a silent lane, and a short ``rst_n`` before an AM

Every run checks that ``beam_data`` and ``beam_epoch`` are zero while ``beam_valid`` is low, that ``beam_valid`` rises only with ``beam_epoch``, that each epoch holds exactly 1,024 valid outputs in sequence, that outputs follow their samples by less than half an epoch, and that a minimum number of epochs is compared.

Results
-------

Figures from ``signoff run --only lock,design,bench`` on both levels, at the commit that adds the ``lane_faults`` run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``bench_input_samples_per_kcycle``
     - at least 12,780
     - 12,800
   * - ``bench_release_latency_cycles``
     - at most 24
     - 20 (the maximum over 3,072 blocks; mean 17.8)
   * - mutants, top (all, control)
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
   * - mutants, lane (all, control)
     - 26 of 30, 14 of 20
     - 29 of 30, 16 of 20

The release latency is measured from the input edge of the latest lane to the output, less the specification's minimum front end of 15 core cycles, so it is an upper bound.

Surviving mutants
-----------------

Each survivor was given a better test where a port-level test can see it. These remain:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port-level test sees it
   * - ``bf_align``: ``tap_epoch`` steps at sample 1015 instead of 1023
     - ``tap_epoch`` is read only with the first sample of an epoch, by which time both counts agree or a release has reloaded it
   * - ``bf_fd_mac``: bit 0 of the partial sum inverted
     - bit 0 of the carry word and of the rounding constant is always zero, so the flip never reaches bits 6 and up
   * - ``bf_weight_regs``: a shadow weight resets to 1
     - with no packet applied every crossbar slot is disabled, and after an apply every pass rewrites all shadow sets before a valid epoch uses them
   * - ``bf_beam``: the pending epoch follows the tracker
     - it delays the switch only when the tracker is two epochs ahead of the samples, which happens only in epochs that must stay invalid
   * - ``bf_beam``: switch without ``tap_valid``
     - the switch moves to an idle cycle just ahead of the same sample
   * - ``bf_deskew_fifo``: write pointer reset value
     - the alignment flushes every FIFO from reset before any write
   * - ``bf_elastic_buffer``: write pointer reset value
     - the extra reads land while the FIFOs flush or hunt, and the specification does not fix the release epoch closely enough to see a one-epoch delay
   * - ``bf_lane``: core half not reset by ``rst_n`` (three mutants)
     - weights kept from before the reset are masked by the disabled crossbar map, and everything else is flushed or relocked before any output
   * - ``bf_elastic_buffer``: entry 4 of lane 2 clocked on every write
     - shows only with the buffer exactly full and its oldest block in entry 4; the next block overflows the lane and the flush discards the damaged entry. Reaching it would mean tuning the stimulus to internal pointer phases
   * - ``bf_lane``: rx half not reset by ``rst_n``
     - the short ``rst_n`` in ``lane_faults`` was meant to see it as an early release, but the read side's reset puts the pointers out of step and the lane unlocks, so the release comes at the same epoch. The test stays, since it checks a rule of the specification

Known weaknesses
----------------

* A single invalid header on a data block while locked drops the block, and the lane runs two samples off until the next expected AM pop (specification, "Block lock"). The bench does not inject it, because the outputs of that epoch are then wrong by design.
* The exact epoch at which ``beam_valid`` rises is not visible at the ports, so the bench holds it between a lower and an upper bound.
* The 64-cycle hunt timeout is not reached by any run, since a lane that waits on its head AM overflows its elastic buffer first.
* Scan mode is not run by this bench. ``make check-scan`` shifts every chain of the netlists instead.
