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

Findings from implementation
----------------------------

The routed design was checked against the plan once both levels signed off, by flat timing across the levels, the bump model of the power grid, the size plan and the link's error cases. Each finding below was shown with a failing case, and each fix has a run or test of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - One invalid sync header on a data block of a locked lane dropped the block. The lane then ran two samples behind the others until the next expected AM pop, so up to an epoch of wrong output left with ``beam_valid`` high.
     - high
     - The slot goes on through the elastic buffer as an error block (kind 3). Reading it drops ``lane_locked`` for one cycle, an alignment error that the top sees before any later block of that lane can be popped. ``beam_valid`` returns within five epochs. This is the one RTL change after the freeze.
     - bench runs ``ppm_fast_late`` (data blocks), ``ppm_slow_late`` (AMs), ``lock_loss`` (idle blocks), ``lane_faults`` and ``wrap``, with the check that no valid output carries a sample from the lost slot on
   * - T2
     - The lane views read the hold of a lane output into the top about 20 ps kinder than flat timing (``u_lane1/tap_sum[19]`` into ``tap_sum_q[99]``, shift at FF: +19.4 ps on the views, -0.1 ps flat).
     - high
     - ``write_timing_model`` kept the delay into the SDC's output load in every arc, only the latest arrival at each output, no derate on the checks at the inputs and ideal slews. The views are written without the load, with an early twin of each clock-to-output arc for hold, with the checks derated as tables over input slew, and with the top's clock slews at the pins.
     - runs/r16 (``make boundary-table``: every register-to-register row of the 20 worst pins a mode within 0.7 ps of flat), and ``make check-flat`` on the routed design
   * - T3
     - Fed at the 40 um bumps instead of over every M9 strap, the top dropped 3.02% on VDD at the coefficient SRAM. 15 of the 66 bumps had no strap of their own net under the pad, because the M8 and M9 straps ran at 21.6 um.
     - high
     - M9 carries three straps of a column's net under each bump column, and M8 is filled with straps of both nets. The sign-off reads the bumps as sources, generated by ``scripts/bump_sources.py`` from the floorplan.
     - runs/r17 (1.32% VDD, 1.24% VSS; 1.56% summed with the lane by ``make check-targets``)
   * - T4
     - The top's clock leaves spanned up to 139 um against the 30 um asked for. The tree builder scales the cluster diameter by the short side of the sinks' box, and the top's registers fill a band of 412 by 54 um.
     - medium
     - The diameter is given at the band's aspect ratio. The ECO's split of long leaves stays as a safety net and finds none.
     - runs/r18 (longest leaf 26.3 um, no leaf split by the ECO)
   * - T5
     - The top had 6,401 hold buffers and 28,176 cells of its own against 17,000 planned. 2,473 of its 3,672 chain hops crossed clock leaves, and each such hop carried the skew between its leaves.
     - medium
     - The top's chains are stitched again along the tree, leaf by leaf, and in shift the top's registers lead the partitions by 30 ps. The specification gives the size plan by cell kind (``make cell-table``).
     - runs/r18 (3,999 hold buffers, 25,999 cells)
   * - T6
     - A GDS carried its date, so streaming an unchanged lane again failed the top's ``levels`` check until the lane's own sign-off was repeated.
     - low
     - The stream writes no dates. Two streams of the routed lane gave one SHA-256 (157b475a...).
     - ``flow/scripts/stream.py``, two streams of one DEF
   * - T7
     - The Gray report judged the lane alone. Placed in the top, the read pointer's path is 201 to 213 ps longer (618.6 ps against 405.6 ps at SS), which leaves 181 ps to the 800 ps bound.
     - medium
     - ``make gray-report`` reads every Gray bus of the four placed partitions flat, at SS and FF.
     - runs/r19
   * - T8
     - The ppm runs gave no per-lane figures, and a slip would have been seen only as a mismatch at the output.
     - low
     - A lane monitor reports fills, epochs and slips per lane, and a slip check of its own fails on a lane 20 blocks late.
     - ``make bench-lane-rate`` and ``make bench-lane-rate-bad`` (runs/r15)
   * - T9
     - The partition's reset behaviour at its ports was not specified, and four lane mutants (resets of the core half and of the write pointers) survived because the top's crossbar map masked them.
     - medium
     - doc/interface.rst gives each north-edge output during and after ``rst_n`` and a lane reset. A bench of the lane at its ports and a port checker at every ``u_laneK`` assert it.
     - extra benches ``tb/bf_lane_tb.sv`` and ``tb/lane_port_checker.sv`` in the lane's mutant runs
   * - T10
     - Make's stage targets were absolute paths, so ``make build/flow/bf_lane/6_placed.odb`` found no rule.
     - low
     - A pattern rule passes each path under ``build/flow`` to its absolute target.
     - ``make -q build/flow/bf_lane/6_placed.odb``
   * - T11
     - With the lane's outline sized from the synthesized area, the invalid header change brought one more row (a die of 93.744 x 63.180 um, 5,922.7 um2), which broke the partition's 5,900 um2 goal that chip integration plans its slots on.
     - medium
     - The outline is fixed at 93.744 x 62.910 um in ``flow/bf_lane/settings.tcl``, and the floorplan reports the utilization that it expects.
     - the ``goals`` check of ``signoff run signoff/bf_lane.toml`` (runs/r21)
   * - T12
     - The top's ECO stopped in detailed routing on a pin of an untouched net (DRT-1231, ``u_parser/shadow_map[32]``), which had lost its access point to a new hold buffer beside it.
     - medium
     - The ECO stage captures the router's messages, destroys the wires of such pins' nets, and routes again. The second route then left 14 shorts on M2 between new hold-buffer nets and old nets whose wires the router keeps, unchanged through 60 passes. After its repair the top now routes every signal net again on the guides that the database keeps, as its first route did, and a route that still leaves violations frees their nets for another, at most three routes in all.
     - the top's func ECO on the routed top of r21, routed again in full: 0 violations after five passes; runs/r22
   * - T13
     - The flat ``core_clk`` skew of the whole domain read 132.8 ps at SS against 100 ps in the one sign-off run r22, with both levels at SIGNOFF PASS. Lanes 2 and 3 took their clock 60 to 67 ps after lanes 0 and 1, because the incremental global route after the repair at global route moved the east arm of the top's H onto M2 and M3, in a staircase through the crowded band above lane 2.
     - medium
     - The top routes again in full after that repair (``flow/pinedale_bf/grt.tcl``), which keeps every clock net on M4 to M7, and lists each clock trunk net with more guides under M4 than its pins bring.
     - ``make check-flat`` (runs/r22, runs/r23)
   * - T14
     - After T13 the flat ``core_clk`` skew still read 102.4 ps at SS in r23. Four of the top's registers hung on branch nets of their tree, beside the next level's buffers, and took their clock a buffer early (16 to 22 ps before the next earliest register). The H's centre drove 208 um of wire to both arms, with 108 to 134 ps of slew at their inputs, so the router's choice of M4 on the crowded east half set the two arms 18 ps apart, and lanes 2 and 3 took their clock 14 ps after lanes 0 and 1.
     - medium
     - After the tree is built, each group of registers on a branch net gets a leaf buffer of its own beside it, and a relay buffer halfway along each half of the H's centre run cuts every run of the H to about 52 um (``flow/pinedale_bf/clock_tree.tcl``).
     - ``make check-flat`` (runs/r24: 63.4 ps at SS, 55.3 ps at FF)

   * - T15
     - The repair stages' hold margins (15 ps at the tree and at global route, 30 ps for shift, 8 ps in the lane's ECO and 25 ps in the top's) were set without measuring how far each stage's parasitics sit from sign-off's. In r24 they cost 9,483 hold buffers, 1,111 in each partition and 5,039 at the top. 1,026 of the lane's and 2,716 of the top's sat on scan chain hops, nearly all within one clock leaf, where a hop reads 20 to 30 ps of hold at FF, and the routed design ended with 14 to 21 ps of hold at FF in every mode.
     - medium
     - ``make hold-correlation`` compares every stage's hold read with sign-off's, endpoint by endpoint, and each margin is set from that table (doc/constraints.rst, "Repair margins").
     - runs/r25_release.rst (r25: 47 hold buffers in a partition and 506 at the top)
   * - T16
     - In shift OpenSTA passes no clock edge through an ASAP7 ICG whose SE is held at 1, because of a condition on the cell's falling output arc. Every flow read in shift, and the shift read of ``check-flat``, left the registers behind ``bf_clock_gate`` untimed (2,148 of the lane's 3,668 in r24's tree stage), and only sign-off timed them.
     - medium
     - The flow and the project's own reads take a copy of the cell library without that condition, as sign-off reads it (``flow/scripts/liberty.tcl``).
     - the flow's shift read times the same 7,511 endpoints of the lane as sign-off's (``make hold-correlation``)
   * - T17
     - The chains followed each tree depth first, so a hop between two leaves could be captured later than it was launched. In the lane's core chain of r24 one hop was captured 28.4 ps late at SS on the tree's estimate.
     - low
     - Each chain runs from the latest arrival bin of 10 ps to the earliest, sweeping each bin along x, so that a hop between leaves is captured earlier than it is launched or within one bin (``flow/scripts/scan_tree.tcl``). The worst hop of that chain is captured 6.9 ps late.
     - the tree stage's shift repair (r25: 2 hold buffers in the lane and 11 at the top)
   * - T18
     - ``scan_clk`` had no bound in the clock plan, and r24's flat read gives it 100.5 ps of skew at SS over all 18,349 registers. In shift both root muxes of a partition pass ``scan_clk``, and the rx tree below its mux is 56 ps shallower than the core tree at SS.
     - low
     - A chain of delay buffers ahead of the rx mux's scan input brings the rx registers to the core registers in shift (``flow/bf_lane/clock_tree.tcl``). The clock plan holds ``scan_clk`` to 100 ps of skew, measured flat by ``check-flat`` in shift, with a bad case of its own.
     - ``make check-flat`` (r25: 117.5 ps at SS, missed, with the SRAMs' early clock of T19 as the earliest arrival, T21; r26: 74.7 ps at SS, 52.7 ps at FF)
   * - T19
     - Grouped by driver and load, r24's tree stage put 489 func hold buffers on lane outputs into the top's registers, 277 on SRAM inputs and 606 on runs between the top's own cells. Each SRAM took its clock with its nearest leaf's registers, so every SRAM input missed the macro's 50 ps hold by up to 30 ps at FF before repair. The lane outputs follow the balance chain, which sizes in steps of 32 ps at SS: r24's chain of four set the top's registers 13 ps after the partitions' mean.
     - medium
     - Each SRAM takes its clock from its own buffer above its leaf's feed, two tree levels up in r25 and one from r26 on (T21), which the inputs' setup slack of at least 154 ps at the tree stage allows (``flow/pinedale_bf/clock_tree.tcl``). The balance chain is trimmed in 7.5 ps steps from r26 on (T21).
     - ``make hold-groups`` (r25: no buffer on SRAM inputs, 471 of the top's 506 on lane outputs, with the chain again at four; r26: 48 on SRAM inputs and 514 of the top's 709 on lane outputs)
   * - T20
     - The hand-off LEF abstracts blocked only the occupied area, which left strips along the outline open to a chip router (1.3 um along the top's east and north edges), and the Liberty views listed ``VDD`` and ``VSS`` as plain input pins.
     - low
     - Every abstract blocks its whole outline on each routing layer that it uses, with the layer's spacing kept free around every pin shape (``flow/scripts/abstract_obs.py``), and every view declares its supplies as pg_pins with the corner's voltage.
     - the pin check of ``make handoff`` and its bad case in ``make handoff-bad``
   * - T21
     - In r25 the SRAMs took their clock two tree levels above their leaf's feed, about 70 ps early at SS, and their clock pins were the earliest of both clock domains by up to 39 ps: the flat skew at SS read 117.5 ps for ``scan_clk`` and 96.9 ps for ``core_clk``, against 100. The balance chain sized in whole buffers of about 34 ps at SS, so the lead of the top's registers over the partitions fell anywhere within 17 ps of the one asked for. Moving the SRAMs one level up alone, on r25's placement, took the shift chain from four buffers to five and the shift lead from 37 to 8 ps at the tree stage's estimate, and the shift repair then put 438 hold buffers on lane outputs into the top's registers (none in r25). Partition-to-top hold wants a large lead and the flat skew a small one, since the top's own tree spreads over about 50 ps and the SRAMs come about 10 ps before its earliest register.
     - medium
     - Each SRAM takes its clock one tree level above its leaf's feed (``sram_clock_levels`` 1). The balance chain takes the fewest RVT ``BUFx4`` that reach the delay wanted and makes its last ones LVT, 7.5 ps faster each, until it comes within half a step; the leads are -10 ps in func and 32 ps in shift, where r25's flat arrivals put the flat skew about 15 ps inside 100 (``flow/pinedale_bf/balance.tcl``, ``flow/scripts/clock_balance.tcl``). Tree-stage trials on r25's placement: 984 hold buffers with the SRAMs alone moved, 606 at leads of 5 and 38 ps (flat skew estimated at 96 and 92 ps), 705 at the leads chosen.
     - ``make check-flat`` and ``make hold-groups`` (r26: flat skew 77.6 ps for ``core_clk`` and 74.7 ps for ``scan_clk`` at SS, 709 hold buffers at the top)
