Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked only from the requirements and the plan. Each fault below was shown with a concrete failing case. A second review of the plan added cases S1 to S6. The specification has been corrected for every fault, and the last column names the bench run, assertion or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a lane reset or lock loss on one lane, the other lanes catch AM n during its relock and the late lane's first AM is n+1. All heads show an AM, so the lanes are released 1,024 samples apart with ``beam_valid`` high. Staggered locking at power-up fails alike.
     - high
     - No lane hunts until all four are locked. Lock loss, a lane reset, an over-aged head AM or a misplaced AM is an alignment error that flushes every lane. Release needs four AMs with the same epoch.
     - bench runs ``lane_reset``, ``lock_loss``, ``reset`` and ``lane_faults``, bit-exact after each realignment
   * - R2
     - With a pop loop of about 6 cycles and 12 blocks of skew, the early lanes hold 16 blocks, and 17 with one more register. Block 17 is lost and the lanes slip.
     - high
     - The elastic buffer is read only while the deskew FIFO has room, so its 8 entries add to the margin. The specification states the loop depth and the occupancy bound.
     - bench runs ``ppm_slow_late`` and ``ppm_fast_late`` (12 blocks of skew, late lane at each ppm extreme), with the no-slip check
   * - R3
     - A lane reset as a register bit cannot be cleared once lane 0 is reset, and as a 1 ns pulse the rx synchronizer misses it, so the core half resets alone and replays old blocks.
     - medium
     - A self-clearing command, stretched to 16 core cycles in the partition. A packet in flight on lane 0 is dropped.
     - bench run ``lane_reset`` (each lane, at several AM phases, blocks on every rx cycle)
   * - R4
     - d of 15.5 samples gives k = 15, and d wraps from 15.9 to 0.1 or below 0.
     - medium
     - The tracker clamps d to [0, 15 - 2^-60]. The parser drops a packet with d of 15 or more.
     - bench runs ``config_pending`` and ``config_drop`` (clamp trajectories, a d = 15 packet); model tests of the clamps
   * - R5
     - A packet close to its apply epoch swaps a half-written bank, or its apply is missed until the counter wraps.
     - medium
     - The apply epoch is armed after the last word. The swap happens at the first epoch at or after it, by a serial compare.
     - bench runs ``config_pending`` (packet ending just before its deadline) and ``config_drop`` (apply epoch already past)
   * - R6
     - A rate LSB of 2^-20 samples per epoch is far coarser than any real rate, so every rate rounds to zero.
     - high
     - New formats (d Q4.60, rate and accel with an LSB of 2^-72), derived in the specification. This also covers S4.
     - ``tests/test_model.py``, a sidereal trajectory against the closed-form polynomial
   * - R7
     - k is used at tap select and w0 and w1 a stage later, so at a boundary one sample meets old taps with new weights.
     - medium
     - The swap travels as a flag on the first sample of the epoch, and the weights travel with their taps.
     - every bit-exact run crosses epoch boundaries at 2- and 3-cycle pop spacing
   * - R8
     - Partitions sized at 58% of synthesized area end at 70 to 81% once scan, the tree and repair are added.
     - medium
     - The partition is sized from the expected placed area and measured at placement.
     - floorplan check in CI (``make check-floorplan``)
   * - R9
     - ``set_max_delay 0.8`` in an ASAP7 SDC is 0.8 ps.
     - low
     - The SDC states 800 ps.
     - ``signoff run --early`` (sdc, max_delay_ns)
   * - R10
     - The pop rule lets unpack take blocks in consecutive cycles after an AM pop with a backlog, and samples are lost.
     - medium
     - bf_align never pops in two consecutive cycles.
     - bench runs ``ppm_slow_late`` and ``ppm_fast_late``, with the no-slip check
   * - R11
     - The epoch swap lands on a sample that depends on the pop spacing.
     - high
     - ``epoch_swap`` travels with the pop of the block that holds sample 1024E.
     - every bit-exact run, across every epoch boundary
   * - S1
     - A second pointing packet overwrites a shadow bank that waits for its apply epoch, and a bad CRC is found only after its words are steering the beams.
     - high
     - A pointing packet carries all pairs and writes the shadow bank directly. Its apply is armed only after a good CRC, and a packet that starts while an apply is pending is dropped whole.
     - bench runs ``config_pending`` (second packet while pending) and ``config_drop`` (bad CRC)
   * - S2
     - After realignment the tracker lags the sample index by the missed epochs, and a reset lane keeps cleared weights for a whole epoch while ``beam_valid`` is high.
     - high
     - While unaligned the tracker steps every 1,280 cycles. After release it catches up or waits until it is in step, and ``beam_valid`` rises only after weights from a pass in step are active in every partition.
     - bench runs ``lane_reset``, ``lock_loss`` and ``apply_unaligned``, bit-exact after realignment
   * - S3
     - Crossbar maps and station delays change at packet end, on a sample that depends on clock phases, so no model can be bit-exact.
     - medium
     - Maps and delays are staged and change with the coefficients at sample 1024P.
     - bench runs ``ppm_slow_late``, ``ppm_fast_late``, ``config_pending`` and ``apply_unaligned`` (second pointings change maps and delays)
   * - S4
     - The accel LSB of 2^-48 is 27,000 times larger than any sky acceleration.
     - medium
     - Covered by the R6 format change: accel is 12 bits with an LSB of 2^-72.
     - ``tests/test_model.py``
   * - S5
     - New coefficients took effect one epoch after their apply epoch, and the loaded d was never used.
     - medium
     - The pass that prepares epoch P reads the shadow bank and uses its unstepped d.
     - every bench run with a pointing packet, compared from its apply epoch on
   * - S6
     - One ``beam_valid`` and one ``beam_epoch`` serve beams with different station delays, and after alignment a delayed beam reads stale samples while valid.
     - medium
     - ``beam_epoch`` marks the undelayed index, common to all beams. After each release ``beam_valid`` rises only at an epoch start after the delay lines and the longest station delay hold new samples.
     - bench run ``lane_reset`` (station delays 0 and 511 through four realignments)

Noted without a fault: the station delay range is 0 to 511 samples; the core insertion budget of 250 + 300 ps leaves little against 590 ps, so the clock buffers must be fast; lane input hold needs data delay at the slow corner against 350 ps of rx insertion; the top's 2% IR share depends on the bump model.
