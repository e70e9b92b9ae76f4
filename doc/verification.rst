Verification
============

The design is verified at the top level by one self-checking bench, ``tb/pinedale_bf_tb.sv``, written from the specification and the interface document without reading the RTL bodies. The bench drives four lane transmitters on independent rx clocks (clause 49 scrambler, one AM per epoch, idle insertion for rate matching, configuration packets in lane 0's idle slots, per-lane skew and header faults) from a sample source at exactly 800 MSa/s. Every output with ``beam_valid`` high is compared bit for bit with the Python reference model in ``model/``, through hashes of each 64 outputs per beam that the model writes into ``tests/cases``. The lane partition is tested where it stands, through ``dut.u_lane0`` to ``dut.u_lane3``.

The model's own tests are in ``tests/test_model.py`` (CRC against zlib, scrambler round trip, clamps, weights at the mu extremes, a sidereal trajectory against the closed-form polynomial, the schedules of the lane events, and that the committed case files are current).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - sustained traffic with two pointed beams; throughput figure and the activity for power
   * - ``ppm_slow_late``, ``ppm_fast_late``
     - lanes at -100, 0, +50 and +100 ppm, 12 blocks of skew with the late lane at each ppm extreme, rx gaps, two pointings, over 42,000 core cycles; then eight single invalid headers seven epochs apart, on AMs in ``ppm_slow_late`` and on data blocks at phases 0.02 to 0.995 of an epoch in ``ppm_fast_late``
   * - ``latency``
     - zero station delay; release latency figure
   * - ``lane_reset``
     - lane reset packets for each lane at several AM phases, bad lane reset packets, station delays 0 and 511 through four realignments
   * - ``reset``
     - ``rst_n`` in mid-traffic and lanes locking at staggered times at power-up
   * - ``lock_loss``
     - lock loss on every lane, a packet cut by lock loss on lane 0, and the bound on ``beam_valid`` falling after the unlocking header; then eight single invalid headers on idle blocks, seven epochs apart
   * - ``config_pending``
     - a packet ending just before its deadline, a short packet, a second pointing while an apply is pending, clamp trajectories
   * - ``config_drop``
     - bad CRC, d = 15, an apply epoch already past
   * - ``apply_unaligned``
     - an apply epoch skipped by a realignment and an apply pass made while the lanes are not aligned
   * - ``wrap``
     - epoch numbers through 2^32, eight pauses that fill lane 2's elastic buffer exactly, then a pause that overflows lane 2 alone and one that overflows lane 0 alone
   * - ``lane_faults``
     - pauses followed by a bad idle header on every lane, which realigns the lanes without unlocking any, an elastic buffer overflow behind a silent lane, a short ``rst_n`` before an AM, and ``rst_n`` while lane 0 is dark

Every run checks that ``beam_data`` and ``beam_epoch`` are zero while ``beam_valid`` is low, that ``beam_valid`` rises only with ``beam_epoch``, that each epoch holds exactly 1,024 valid outputs in sequence, that outputs follow their samples by less than half an epoch, and that a minimum number of epochs is compared.

Lane stimulus
-------------

Three lane events are aimed at mutants that the other runs cannot see (see Surviving mutants).

* A fill pauses every lane for 27 cycles and one lane (lane 2 in ``wrap``) 21 cycles after the others. That lane keeps sending while no pop can be made, so its deskew FIFO fills and its elastic buffer takes the rest. It is still paused when the pops resume. Every lane comes back with the same backlog, so the skew is as before, and the outputs of the epoch are compared as usual. A lead of 21 cycles leaves the buffer full for 11 cycles, 20 never fill it and 22 overflow it. The episodes are 1.5 epochs apart, so the oldest entry of the full buffer moves on by five each time and every entry is the oldest once.
* A fill with a longer lead overflows the lane's elastic buffer. The lane unlocks alone and writes no error block, so only its own ``lane_locked`` tells the top. Lane 2 takes a lead of 26 in ``wrap``, and lane 0, four blocks behind it, a lead of 32.
* In an outage a lane holds ``rx_valid`` low and loses the blocks due meanwhile, so it comes back on schedule. After an outage across ``rst_n``, lane 0 of ``lane_faults`` sends bad headers on its idle blocks until 20 slots before the next AM. Idle blocks come every 33 slots at 0 ppm, and 66 around an AM, so the lane cannot finish 64 good headers before that AM has gone by. The release must then wait for the AM after it. The bad headers stop before the AM because a lane that kept its lock across ``rst_n`` would realign the lanes at each of them, and one after the AM would hide it. The outage keeps lane 0 from writing while the core half comes out of reset.

Invalid headers
---------------

A single invalid header goes on the next data, idle or AM block of one lane after a given time. ``ppm_fast_late`` hits data blocks, ``ppm_slow_late`` AMs and ``lock_loss`` idle blocks, eight times each and seven epochs apart, so every lane takes one 00 and one 11 on every kind. The bench fails if the lane is not locked or ``beam_valid`` has not been high in the last 100 ns when the header is sent, so every hit lands on a running stream. From then on, no valid output of that stream may carry a sample at or after the hit slot (for an idle block or an AM, the next data block). This check is stricter than the output hashes, which compare only whole groups of 64 outputs. The model leaves the epochs up to c + 4 open, where c is the latest epoch the hit slot can be in, so the run fails unless epoch c + 5 is compared whole, which is the bound of the specification ("Block lock").

Bench clock fault
-----------------

Under Verilator 5.046, ``longint'($realtime * 1000.0)`` in ``now_ps()`` truncated ``$realtime`` to whole nanoseconds before scaling it. Every time the bench took from ``now_ps()`` was up to 1 ns early. Each rx clock edge is scheduled from it, so the rx clocks ran with up to 1 ns of jitter, and the workload run had a mean rx period of 2.398 ns instead of 2.424 ns. Every run of the bench before commit ca304ec ran the rx clocks with that jitter. This includes the figures that this document gave before (a mean release latency of 17.8 cycles).

``now_ps()`` now reads ``$realtime`` into a ``realtime`` variable and scales that. Every rx period is then 2.424 or 2.425 ns at 0 ppm, and all 12 runs pass.

Results
-------

Figures from ``signoff run signoff/pinedale_bf.toml`` and ``signoff run signoff/bf_lane.toml``, each with ``--only lock,design,bench,mutants,coverage -j 4``. The first column is commit ca304ec. The second adds the fill episodes to ``wrap`` and the dark lane reset to ``lane_faults``. The mutant draw is the same in both. The third column is the invalid header change with its runs, with ``-j 3`` (``--out build/signoff/hdr_top`` and ``hdr_lane``). Its draw differs in the lines that the change touched, because the draw follows the text of each expression.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ca304ec
     - with the new episodes
     - invalid headers
   * - ``bench_input_samples_per_kcycle`` (``workload``)
     - at least 12,780
     - 12,800
     - 12,800
     - 12,800
   * - release latency, cycles (``latency``, 3,072 blocks)
     - at most 24
     - min 17, mean 17.27, max 20
     - min 17, mean 17.27, max 20
     - min 17, mean 17.27, max 20
   * - mutants, top (all, control)
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - mutants, lane (all, control)
     - 26 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - line coverage, top
     - at least 90%
     - 100% (780 of 780)
     - 100% (780 of 780)
     - 100% (783 of 783)
   * - branch coverage, top
     - at least 90%
     - 99.7% (315 of 316)
     - 99.7% (315 of 316)
     - 99.7% (316 of 317)
   * - line coverage, lane
     - at least 90%
     - 100% (201 of 201)
     - 100% (201 of 201)
     - 100% (204 of 204)
   * - branch coverage, lane
     - at least 90%
     - 98.2% (56 of 57)
     - 98.2% (56 of 57)
     - 98.3% (57 of 58)
   * - simulation time of the 12 runs, top
     - under 40 s
     - 12.3 s
     - 13.3 s
     - 21.5 s

The branch that no run reaches at either level is the ``scan_clk`` arm of ``bf_clock_mux`` (``test_mode`` high), because the bench does not run scan.

The release latency is measured from the input edge of the latest lane to the output, less the specification's minimum front end of 15 core cycles, so it is an upper bound.

Surviving mutants
-----------------

Each survivor was given a better test where a port-level test can see it. These remain, at ca304ec and with the new episodes alike:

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
     - weights kept from before the reset are masked by the disabled crossbar map, and everything else is flushed or relocked before any output. The dark lane reset in ``lane_faults`` does not see them either

The invalid header change left three mutants alive in its first runs that the earlier runs caught. Each was seen through an unlock that an invalid header now pre-empts with a realignment of its own:

* lane 2's ``lane_locked`` synchronizer held at 1 (top). The overflow episodes in ``wrap`` catch it again, since an overflow unlocks a lane without an error block and the bench now expects ``beam_valid`` low after it.
* the rx half not reset by ``rst_n`` (lane). The dark lane reset in ``lane_faults`` hid it once lane 0's bad idle headers ran past the AM, because a lane that kept its lock realigned the lanes at each of them. They now end before the AM, and the mutant releases one epoch early again.
* lane 3's ``bad_count`` counting cycles with ``rx_valid`` low (top, control). It still survives. The extra unlock it causes comes only with an invalid header, whose own realignment hides it, and it can at most move the release to the next AM, which the bench bounds but does not fix.

One survivor of the lane's draw is new with the change: ``bf_block_lock`` with the window count held while locked (bit 0 of its increment inverted). Windows then never end, so 16 invalid headers over any span unlock the lane. No run puts 16 invalid headers on one lane while it stays locked. Each now costs a realignment of about three epochs, so such a run would take some 50 epochs.

Two former survivors are now caught:

* ``bf_elastic_buffer``, entry 4 of lane 2 clocked on every write. It damages the entry only while the buffer is exactly full with its oldest block in entry 4 and no block is written. The overflow in ``lane_faults`` reaches full, but the next block overflows the lane and the flush discards the damaged entry. The fill episodes in ``wrap`` hold the buffer full with every entry oldest in turn, and the outputs of epoch +29 then differ from the model.
* ``bf_lane``, rx half not reset by ``rst_n``. With the short ``rst_n`` in ``lane_faults`` the core half's reset puts the pointers out of step, the next write overflows the buffer and the lane unlocks, so the release comes at the same epoch. That test stays, since it checks a rule of the specification. In the dark lane reset no block is written until the pointers agree again, so the lane stays locked. The release then comes at epoch +31 instead of +32, and ``beam_valid`` rises in epoch +33, which the model forbids.

Known weaknesses
----------------

* A bit error in a block's payload is not detected, because 64b/66b carries no check. The descrambler turns it into three wrong bits, 39 and 58 bits apart, so it can give wrong samples with ``beam_valid`` high, a configuration word that the CRC then rejects, or a wrong AM epoch, which matters only during a hunt. No run injects payload errors.
* Every invalid header realigns all four lanes, even one on an idle block. The outage from the header to the rise of ``beam_valid`` was 2,638 to 3,908 core cycles over the 24 hits in ``ppm_fast_late``, ``ppm_slow_late`` and ``lock_loss``, against five epochs in the specification, so the output lost follows the link's bit error rate.
* The exact epoch at which ``beam_valid`` rises is not visible at the ports, so the bench holds it between a lower and an upper bound.
* The 64-cycle hunt timeout is not reached by any run, since a lane that waits on its head AM overflows its elastic buffer first.
* The fill lead of 21 cycles was set by watching lane 2's elastic buffer from a debug copy of the bench, so this stimulus, unlike the rest, rests on the RTL. So do the overflow leads: a lead of 26 did not overflow lane 0, as ``wrap`` showed by failing, and 32 was taken instead. A change that makes it overflow lane 2 shows as missing epochs in ``wrap``, but a change that leaves the buffer one block short of full passes without filling it.
* Only lane 2's elastic buffer is filled, and only lane 0 is held out of lock after ``rst_n``.
* Scan mode is not run by this bench. ``make check-scan`` shifts every chain of the netlists instead.
