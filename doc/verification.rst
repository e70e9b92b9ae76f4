Verification
============

The design is verified at the top level by one self-checking bench, ``tb/pinedale_bf_tb.sv``, written from the specification and the interface document without reading the RTL bodies. The bench drives four lane transmitters on independent rx clocks (clause 49 scrambler, one AM per epoch, idle insertion for rate matching, configuration packets in lane 0's idle slots, per-lane skew and header faults) from a sample source at exactly 800 MSa/s. Every output with ``beam_valid`` high is compared bit for bit with the Python reference model in ``model/``, through hashes of each 64 outputs per beam that the model writes into ``tests/cases``. The lane partition is tested where it stands, through ``dut.u_lane0`` to ``dut.u_lane3``, and its own ports are tested by a second bench, ``tb/bf_lane_tb.sv`` (see Partition ports and resets).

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
   * - ``lane_rate_slow``, ``lane_rate_fast``
     - the lanes and pointings of the two ppm runs with no fault, over 42 epochs, for ``make bench-lane-rate`` and not in the sign-off bench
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

Lane rate and skew
------------------

The requirement is a run with the lanes at -100, 0, +50 and +100 ppm and up to 12 blocks of skew, bit-exact to the model over 40,000 core cycles with no slip. The sign-off bench sees only the top's ports, so the figures per lane come from ``make bench-lane-rate``. It builds the same bench with ``tb/lane_monitor.sv`` bound into every ``bf_lane``, runs ``lane_rate_slow`` and ``lane_rate_fast`` and reads the logs with ``scripts/lane_rate.py``. The monitor reads the lane's own nets, which the sign-off bench must not do, so it is never part of the sign-off build.

The two lane rate runs have the seeds, lanes and pointings of ``ppm_slow_late`` and ``ppm_fast_late``, with the late lane at each ppm extreme, but no fault of any kind. They are not sign-off runs. The ppm runs of the sign-off bench carry invalid headers, and during the hunt after each one a lane waiting at its head AM overflows its elastic buffer, which the monitor cannot tell from a slip. Each lane rate run lasts 42 epochs, so that 40 epochs and 41,216 outputs are compared after the release.

We count a slip when a lane loses or repeats a block against the others. The monitor counts two kinds:

* a block refused by a full elastic buffer while the lane is locked and the run is being judged;
* a sample at the output of unpack that is not the next one in the sequence started by the lane's last popped AM, or an AM popped when that count does not stand at the first sample of the AM's epoch.

A sample that is neither the expected one nor two samples off counts as wrong, which fails the run as well. The fills are the least and most entries of the elastic buffer (write pointer less read pointer, both read in the core domain) and of the deskew FIFO (``dsk_level``), taken every core cycle from the AM pop of a release to the next flush.

On the RTL at commit 47a3503 both runs give 0 slips on every lane over 54,720 core cycles. The leading lane's deskew FIFO reaches all 16 entries at 12 blocks of skew, and no elastic buffer holds more than 3 blocks (runs/r15_lane_rate.rst).

``make bench-lane-rate-bad`` passes only if the slip check fails on both of its runs:

* ``lane_rate_fast`` with ``+late_lane=3 +late_blocks=8`` puts lane 3 (+100 ppm) 20 blocks behind lane 0, past the 16 that the alignment can absorb (specification, "Lane alignment"). Lane 0 overflows 43 times, once in each epoch, and no epoch is compared.
* ``lane_rate_slow`` with ``+late_lane=0 +late_blocks=8`` does the same with lane 0 (-100 ppm), and lane 1 overflows 43 times.

A single bad header (``+fault_lane``) used to be the second case, because the lane dropped the block and ran two samples behind. The lanes now realign on it, so the monitor counts no slip. On ``lane_rate_slow`` the bench fails only because three required epochs are not compared.

Partition ports and resets
--------------------------

The top's bench cannot see what a lane shows at its own ports. After a reset every crossbar slot is disabled until a pointing applies, and the alignment flushes every FIFO before the first write, so a lane that keeps stale weights or stale entries gives the same beams. ``tb/bf_lane_tb.sv`` drives one ``bf_lane`` directly, in the way the top would, and checks its outputs against the reset rules of the interface document. It runs as an ``[[extra_bench]]`` of ``signoff/bf_lane.toml``, once with the lane at -100 ppm and once at +100 ppm. Extra benches count for mutants and coverage but not at a release, and ``gatesim`` runs only the sign-off bench, so this bench has not been run on a netlist.

The lane carries an AM every 32 data blocks and an idle after every eighth. Every weight is {k = 0, w0, w1 = 0} with w0 = 64 (beam 0) or 128 (beam 1), so every ``tap_sum`` field is the sample itself or twice it, and each sample is checked against the sequence sent. The pops follow the top's rules (no pops in consecutive cycles, none for a block that a pop in flight has claimed, an AM only after 32 data pops and with no pop in flight). The run goes through four resets in mid-traffic:

* a power-up ``rst_n``;
* ``rst_n`` for 30 cycles;
* a lane reset;
* a lane reset with a six-cycle ``rst_n`` three cycles after it, which must end the lane reset as well.

After the last reset the bench puts invalid headers on the locked lane. The top realigns the lanes at every invalid header, so a run at the top would spend about three epochs on each. At the partition's ports they cost nothing, and the block lock can be held to the 16-in-a-window rule of the specification ("Block lock"). Each episode starts at a given position in the 64-block window, counted from the rise of ``lane_locked``, and every invalid header goes on an idle block, so no data is lost:

.. list-table::
   :header-rows: 1

   * - Episode
     - Expected
   * - 15 slots with ``rx_valid`` low and invalid headers on the bus, then one idle block with an invalid header, twice, in windows of their own
     - lane stays locked
   * - one invalid header in each of 17 windows in a row
     - lane stays locked
   * - 15 invalid headers in a row, inside one window
     - lane stays locked
   * - 16 invalid headers in a row, inside one window, then 100 idle blocks
     - lane unlocks and locks again on the idle blocks

While the lane stays locked, every invalid header read from the elastic buffer must take ``lane_locked`` low for exactly one cycle, and the count of such cycles must equal the count of headers sent. Samples must keep flowing and match the sequence. After the last episode ``lane_locked`` must stay low for at least 100 cycles (156 were seen at both ppm values) and then rise again.

The window position of the block sent as ``lane_locked`` rises (two) was read from a debug copy of the bench that printed the lock's window count, so this stimulus rests on the RTL. The episodes keep at least 16 blocks clear of a window boundary, which covers an error of a block or two. A change that moves the boundary further makes the last episode straddle two windows and fail.

Each reset after the first follows a burst of ten configuration blocks and a pause, so that every elastic buffer entry holds a control block when it comes. Each is checked as follows:

* From the third edge after ``rst_n`` falls, or the second after ``lane_reset`` is sampled, until 150 cycles after the reset ends, ``dsk_level``, ``dsk_head_am``, ``ctl_valid`` and ``tap_valid`` are zero. ``lane_locked`` stays low for at least 60 ``rx_clk`` cycles after the reset ends.
* A weight write sampled one edge before the first cycle after reset is ignored, and one in the first cycle is kept. The first cycle also carries a pop with ``epoch_swap``, which the empty FIFO must ignore.
* The FIFO hunts without a flush. Whenever it holds blocks before its first pop, the head is an AM.
* ``ctl_*`` shows exactly the AMs and configuration blocks sent after the lane has locked again, in order.
* Every sample uses the weights that the reset left, all zero except the set written in the first cycle, until the next full write has been swapped in.

A second extra bench of ``bf_lane`` runs the top's bench through ``reset``, ``lane_reset``, ``lane_faults`` and ``lock_loss`` with ``tb/lane_port_checker.sv`` bound into every ``bf_lane``. The checker reads only the partition's ports, so it holds the same rules at ``u_lane0`` to ``u_lane3`` while the top drives them:

* reset values on every output while the core half is in reset, which the checker works out from ``rst_n`` through two stages and from ``lane_reset`` through its input register and the 16-cycle stretch;
* ``lane_locked`` low for 60 ``rx_clk`` cycles after each reset, and no ``dsk_level``, ``dsk_head_am``, ``ctl_valid`` or ``tap_valid`` before it has risen again;
* ``tap_sum`` zero on every sample while no weight other than zero has been written since the reset.

The top makes no access in the first cycle after a reset, so that rule rests on ``tb/bf_lane_tb.sv`` alone. The checker is bound, and the sign-off bench may hold neither a ``bind`` nor a hierarchical name, so it stays out of the sign-off bench and out of ``gatesim``.

Bench clock fault
-----------------

Under Verilator 5.046, ``longint'($realtime * 1000.0)`` in ``now_ps()`` truncated ``$realtime`` to whole nanoseconds before scaling it. Every time the bench took from ``now_ps()`` was up to 1 ns early. Each rx clock edge is scheduled from it, so the rx clocks ran with up to 1 ns of jitter, and the workload run had a mean rx period of 2.398 ns instead of 2.424 ns. Every run of the bench before commit ca304ec ran the rx clocks with that jitter. This includes the figures that this document gave before (a mean release latency of 17.8 cycles).

``now_ps()`` now reads ``$realtime`` into a ``realtime`` variable and scales that. Every rx period is then 2.424 or 2.425 ns at 0 ppm, and all 12 runs pass.

Results
-------

Figures from ``signoff run signoff/pinedale_bf.toml`` and ``signoff run signoff/bf_lane.toml``, each with ``--only lock,design,bench,mutants,coverage``. The first column is commit ca304ec. The second adds the fill episodes to ``wrap`` and the dark lane reset to ``lane_faults`` (both with ``-j 4``). The third adds the two extra benches of ``bf_lane``, at commit 5354ac8 for the top (``-j 1``) and 82890fc for the lane (``-j 2``). The top's sources are the same in both commits. The mutant draw is the same in all three. At the lane level the figures with the extra benches are given first, and those of the top's bench alone, which is what counts at a release, in parentheses.

The fourth column is the invalid header change with its runs (``-j 3``), without the extra benches. Its draw differs in the lines that the change touched, because the draw follows the text of each expression.

The fifth column adds the invalid header episodes to ``tb/bf_lane_tb.sv``, at commit 238360c for both levels (``build/signoff/mut_lane`` and ``build/signoff/mut_top``, ``-j 3``, run one after the other). The top's sources and draw are those of the fourth column, so its figures differ only in the simulation time. The lane's figures again include the extra benches, with those of the top's bench alone in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ca304ec
     - with the new episodes
     - with the lane benches
     - invalid headers
     - lane header episodes
   * - ``bench_input_samples_per_kcycle`` (``workload``)
     - at least 12,780
     - 12,800
     - 12,800
     - 12,800
     - 12,800
     - 12,800
   * - release latency, cycles (``latency``, 3,072 blocks)
     - at most 24
     - min 17, mean 17.27, max 20
     - min 17, mean 17.27, max 20
     - min 17, mean 17.27, max 20
     - max 20
     - max 20
   * - mutants, top (all, control)
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - mutants, lane (all, control)
     - 26 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
     - 30 of 30, 20 of 20 (29 of 30, 17 of 20)
     - 28 of 30, 17 of 20
     - 30 of 30, 20 of 20 (28 of 30, 17 of 20)
   * - line coverage, top
     - at least 90%
     - 100% (780 of 780)
     - 100% (780 of 780)
     - 100% (780 of 780)
     - 100% (783 of 783)
     - 100% (783 of 783)
   * - branch coverage, top
     - at least 90%
     - 99.7% (315 of 316)
     - 99.7% (315 of 316)
     - 99.7% (315 of 316)
     - 99.7% (316 of 317)
     - 99.7% (316 of 317)
   * - line coverage, lane
     - at least 90%
     - 100% (201 of 201)
     - 100% (201 of 201)
     - 100% (201 of 201)
     - 100% (204 of 204)
     - 100% (204 of 204)
   * - branch coverage, lane
     - at least 90%
     - 98.2% (56 of 57)
     - 98.2% (56 of 57)
     - 98.2% (56 of 57)
     - 98.3% (57 of 58)
     - 98.3% (57 of 58)
   * - simulation time of the 12 runs, top
     - under 40 s
     - 12.3 s
     - 13.3 s
     - 13.1 s
     - 21.5 s
     - 19.7 s

The branch that no run reaches at either level is the ``scan_clk`` arm of ``bf_clock_mux`` (``test_mode`` high), because no bench runs scan.

The release latency is measured from the input edge of the latest lane to the output, less the specification's minimum front end of 15 core cycles, so it is an upper bound.

Surviving mutants
-----------------

Each survivor was given a better test where a test at some port can see it. These remain, all in the top's draw. The lane's draw has none left.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port-level test of the top sees it
   * - ``bf_align``: ``tap_epoch`` steps at sample 1015 instead of 1023
     - ``tap_epoch`` is read only with the first sample of an epoch, by which time both counts agree or a release has reloaded it
   * - ``bf_fd_mac``: bit 0 of the partial sum inverted
     - bit 0 of the carry word and of the rounding constant is always zero, so the flip never reaches bits 6 and up
   * - ``bf_weight_regs`` in ``u_lane1``: a shadow weight resets to 1
     - with no packet applied every crossbar slot is disabled, and after an apply every pass rewrites all shadow sets before a valid epoch uses them. At the lane's ports the change is seen: a copy of the RTL with every shadow set reset to 1 fails ``tb/bf_lane_tb.sv`` and the lane port checker in every one of its four runs
   * - ``bf_beam``: the pending epoch follows the tracker
     - it delays the switch only when the tracker is two epochs ahead of the samples, which happens only in epochs that must stay invalid
   * - ``bf_beam``: switch without ``tap_valid``
     - the switch moves to an idle cycle just ahead of the same sample
   * - ``bf_block_lock`` in ``u_lane3``: ``bad_count`` also counts on cycles with ``rx_valid`` low
     - the extra count unlocks the lane only at a counted invalid header, which realigns the lanes anyway, and the lost lock costs 64 more blocks. That moves the release only if the header lands within 64 blocks of an AM, after 15 cycles of ``rx_valid`` low in the same window. In every such case we tried, the mutant's ``beam_valid`` rose in the same epoch as the RTL's. At the lane's ports the change is seen (see below)
   * - ``bf_deskew_fifo`` in ``u_lane1``: write pointer reset value
     - the alignment flushes every FIFO from reset before any write. At the lane's ports the change is seen: a copy of the RTL with the write pointer reset to 2 fails ``tb/bf_lane_tb.sv``, where the FIFO hunts from reset without a flush and its head is then not the AM

The top's draw flattens the partitions into the top, so neither extra bench of ``bf_lane`` can run in it, and the lane survivors stay.

For lane 3's ``bad_count`` we tried the episodes below in ``lock_loss``, at epoch +87 of a run lengthened to 92 epochs, with the mutant build of the top's draw. The case files came from a scratch copy of the model that required the third epoch after the hit. None of this is committed, because no episode separated the mutant from the RTL. The figure is the first epoch with ``beam_valid`` high again.

.. list-table::
   :header-rows: 1

   * - Episode on lane 3 (start phase)
     - RTL
     - mutant
   * - invalid header on the next data block (0.92), no pause
     - +90
     - not run
   * - every lane paused for 15 cycles, then a bad idle header (0.80, 0.84, 0.88, 0.92)
     - +91
     - +91
   * - lane 3 paused for 15 cycles, then an invalid header on its next data block (0.85, 0.90, 0.94)
     - +91
     - +91
   * - lane 3 in a 15-cycle outage, then an invalid header on its next data block (0.86, 0.90, 0.94)
     - +91
     - +91
   * - lane 3 in a 15-cycle outage (0.84, 0.88), invalid header at 0.92, or outage at 0.86 and header at 0.94
     - +91
     - +91

The same pause of every lane at phase 0.92 of epoch +36 gave +40 for both. A 15-cycle pause or outage in the last sixth of an epoch thus already costs the RTL an epoch, and the mutant's longer relock changes nothing after it. As read from ``bf_tracker`` and ``bf_align``, with no run since, the RTL's release stays on the AM of c + 1: the paused lane's AM comes after the tracker's timer expires, and the timer's pass has already prepared the epoch after the release, so ``beam_valid`` rises three epochs after the release epoch (specification, Block lock).

These former survivors of the lane's draw are now caught by the extra benches (``build/signoff/bench_lane/mutants/mutants.csv``):

* ``bf_elastic_buffer`` write pointer reset to 8 (mutant 29). After a reset the first write shows the read side nine entries, eight of them stale, and ``ctl_*`` shows the configuration blocks written before the reset. ``tb/bf_lane_tb.sv`` and the port checker both fail.
* ``bf_sync`` stage 2 of the core reset synchronizer stuck at 1 (mutant 90), so ``rst_n`` never resets the core half. ``lane_locked`` and ``tap_valid`` stay high into the reset, and the weights survive it. Both extra benches fail.
* ``core_por`` stuck low (mutants 105 and 107), so ``rst_n`` does not end a lane reset that is still being stretched. Only ``tb/bf_lane_tb.sv`` sees it, with a ``rst_n`` six cycles long three cycles after a lane reset: the weight written in the first cycle after ``rst_n`` is lost.


The invalid header change left three mutants alive in its first runs that the earlier runs caught. Each was seen through an unlock that an invalid header now pre-empts with a realignment of its own:

* lane 2's ``lane_locked`` synchronizer held at 1 (top). The overflow episodes in ``wrap`` catch it again, since an overflow unlocks a lane without an error block and the bench now expects ``beam_valid`` low after it.
* the rx half not reset by ``rst_n`` (lane). The dark lane reset in ``lane_faults`` hid it once lane 0's bad idle headers ran past the AM, because a lane that kept its lock realigned the lanes at each of them. They now end before the AM, and the mutant releases one epoch early again.
* lane 3's ``bad_count`` counting cycles with ``rx_valid`` low (top, control). It still survives in the top's draw (see the table above). ``tb/bf_lane_tb.sv`` now sees the same change at the lane's ports, but the lane's draw does not hold it, so we checked it with a copy of ``bf_block_lock`` in which ``bad_count`` alone is updated on every cycle. Both runs of the lane bench fail at the first pause with invalid headers on the bus, where the lane unlocks at the idle block after it.

One survivor of the lane's draw was new with the change: ``bf_block_lock`` with the window count held while locked (bit 0 of its increment inverted, lane mutant 7). Windows then never end, so 16 invalid headers over any span unlock the lane. At the top each invalid header costs a realignment of about three epochs, so a run with 16 of them would take some 50 epochs. ``tb/bf_lane_tb.sv`` now puts one invalid header in each of 17 windows on a locked lane (see Partition ports and resets), and the mutant unlocks in that episode, at the 16th invalid header since the lane locked. The sign-off caught it in the run at -100 ppm (``build/signoff/mut_lane/mutants/mutants.csv``), and a run of the mutant build at +100 ppm failed at the same point. A copy of ``bf_block_lock`` that never unlocks fails the same bench at the 16 headers in one window.


Two former survivors were caught earlier:

* ``bf_elastic_buffer``, entry 4 of lane 2 clocked on every write. It damages the entry only while the buffer is exactly full with its oldest block in entry 4 and no block is written. The overflow in ``lane_faults`` reaches full, but the next block overflows the lane and the flush discards the damaged entry. The fill episodes in ``wrap`` hold the buffer full with every entry oldest in turn, and the outputs of epoch +29 then differ from the model.
* ``bf_lane``, rx half not reset by ``rst_n``. With the short ``rst_n`` in ``lane_faults`` the core half's reset puts the pointers out of step, the next write overflows the buffer and the lane unlocks, so the release comes at the same epoch. That test stays, since it checks a rule of the specification. In the dark lane reset no block is written until the pointers agree again, so the lane stays locked. The release then comes at epoch +31 instead of +32, and ``beam_valid`` rises in epoch +33, which the model forbids.

Known weaknesses
----------------

* A bit error in a block's payload is not detected, because 64b/66b carries no check. The descrambler turns it into three wrong bits, 39 and 58 bits apart, so it can give wrong samples with ``beam_valid`` high, a configuration word that the CRC then rejects, or a wrong AM epoch, which matters only during a hunt. No run injects payload errors.
* Every invalid header realigns all four lanes, even one on an idle block. The outage from the header to the rise of ``beam_valid`` was 2,638 to 3,908 core cycles over the 24 hits in ``ppm_fast_late``, ``ppm_slow_late`` and ``lock_loss``, against five epochs in the specification, so the output lost follows the link's bit error rate.
* The exact epoch at which ``beam_valid`` rises is not visible at the ports, so the bench holds it between a lower and an upper bound.
* 15 cycles of ``rx_valid`` low in the last sixth of an epoch, followed by an invalid header, delay the rise of ``beam_valid`` by one epoch against a header alone (scratch runs of ``lock_loss``, see Surviving mutants). The release stays on the AM of c + 1, and the later rise comes from the tracker's timer pass (specification, Block lock). The bench's bound of c + 5 allows it, and the bench accepts either rise.
* The 64-cycle hunt timeout is not reached by any run, since a lane that waits on its head AM overflows its elastic buffer first.
* The fill lead of 21 cycles was set by watching lane 2's elastic buffer from a debug copy of the bench, so this stimulus, unlike the rest, rests on the RTL. So do the overflow leads: a lead of 26 did not overflow lane 0, as ``wrap`` showed by failing, and 32 was taken instead. A change that makes it overflow lane 2 shows as missing epochs in ``wrap``, but a change that leaves the buffer one block short of full passes without filling it.
* Only lane 2's elastic buffer is filled, and only lane 0 is held out of lock after ``rst_n``.
* Scan mode is not run by this bench. ``make check-scan`` shifts every chain of the netlists instead.
* CI does not run ``make bench-lane-rate`` or ``make bench-lane-rate-bad``, and the lane rate runs are not in the sign-off bench. The slip count and the fills are only as current as the last run of those targets.
* The monitor counts an elastic buffer overflow during a hunt as a slip, so it gives no slip count for runs with faults that realign the lanes.
* The rules of the lane ports bind at a release only as far as the top's bench sees them, because both benches that check them are extra benches.
