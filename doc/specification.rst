PINEDALE-BF specification
=========================

PINEDALE-BF is the tile beamformer of the station digitizer. It receives four 64b/66b PHY lanes, each carrying four 8-bit inputs at 800 MSa/s, forms ``BEAMS`` beams (2 in this design) from the 16 inputs, and hands the channelizer one 32-bit word per beam and sample. Delay is applied in two steps. This follows the tile-then-station hierarchy and the split of a delay into a whole-sample buffer and a fractional-delay filter described in *High-Time Resolution Astrophysics Using Digital Beamforming* (University of Manchester thesis, 2015, section 2.3.1), and the delay compensation buffer placed ahead of the channelizer in the *High-Level SKA Signal Processing Description* (WP2-040.030.010-TD-001, section 7.1):

* a fractional tile delay per element and beam, inside the four lane partitions (``bf_lane``, instances ``u_lane0`` to ``u_lane3``);
* a whole-sample station delay per beam, in an SRAM buffer at the top (``pinedale_bf``).

The sub-sample part of the station delay is applied by the channelizer as a phase slope. The kit is ASAP7 and the core clock is 1.0 GHz.

Ports and the configuration packets are listed in the interface document. This document gives the behaviour, the number formats and the budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period used for timing
     - Relation
   * - ``core_clk``
     - chip PLL, south pin
     - 1.000 ns
     - master
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the partition)
     - recovered per PHY lane, 412.5 MHz +/-100 ppm
     - 2.424 ns
     - asynchronous to the core and to each other
   * - ``scan_clk``
     - tester
     - 10 ns
     - scan shift only

The design has two modes. In ``func`` (``test_mode`` = 0, ``scan_en`` = 0) every register runs on its functional clock. In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) a clock mux at each tree root selects ``scan_clk`` and every chain shifts.

Lane coding
-----------

Each lane carries one 66-bit block per ``rx_clk`` cycle in which ``rx_valid`` is high. ``rx_header`` is the sync header and ``rx_data`` the 64 payload bits, bit 0 first on the line.

* ``rx_header`` = 2'b01 (``rx_header[0]`` high) marks a data block and 2'b10 a control block. 2'b00 and 2'b11 are invalid.
* The payload of every block is scrambled by the self-synchronizing scrambler of IEEE 802.3 clause 49, with the polynomial x^58 + x^39 + 1. Bit i of the line is descrambled as d(i) = s(i) xor s(i-39) xor s(i-58), where s is the received bit stream, bit 0 of ``rx_data`` first. The descrambler advances on every block with ``rx_valid`` high, whatever its header.
* A data block holds sample 2m of inputs 0 to 3 in bytes 0 to 3 and sample 2m+1 in bytes 4 to 7 (byte j is payload bits 8j+7 to 8j). Samples are 8-bit two's complement.
* In a control block, byte 0 is the block type and bytes 1 to 7 are the control payload, ``ctl_data[55:0]`` with byte 1 in bits 7 to 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Control payload
     - Handling
   * - 0x1E
     - idle
     - ignored
     - dropped at decode
   * - 0x4B
     - alignment marker (AM)
     - bits 31 to 0: epoch number E; bits 55 to 32: zero
     - elastic buffer, then ``ctl_*`` and the deskew FIFO
   * - 0x2D
     - configuration
     - bit 55: start of packet; bit 54: end of packet; bits 53 to 32: zero, not checked; bits 31 to 0: packet word
     - elastic buffer, then ``ctl_*``
   * - others
     -
     -
     - dropped at decode

Samples are numbered by a global sample index n. An epoch is 1,024 samples, and epoch E holds samples 1024E to 1024E+1023. A transmitter sends an AM carrying E immediately ahead of the data block that holds sample 1024E, so every lane carries one AM per epoch.

At 800 MSa/s an epoch lasts 1.28 us, which is 528 lane slots at 412.5 MHz: 512 data blocks, one AM, and 15 slots for idle and configuration blocks. A transmitter whose clock is fast or slow inserts idle blocks to hold the sample rate, so the sample rate is common to all lanes and the lane clocks differ by up to 200 ppm.

Lane partition
--------------

Data moves north through the partition. The rx half runs on ``rx_clk``, the core half on ``core_clk``.

Block lock (rx)
   Counts headers of valid blocks. The lane is locked after 64 valid headers in a row, and the block with the 64th is not written. While locked, 16 invalid headers within one of the consecutive windows of 64 blocks (as in IEEE 802.3 clause 49) unlock it, and the count of 64 in a row starts again. Up to two blocks already past the lock stage may still be written after an unlock. No block is written into the elastic buffer while the lane is unlocked or its rx half is in reset. An elastic buffer overflow also unlocks the lane.

   While locked, a block with an invalid header (00 or 11) is written into the elastic buffer as an error block. Its kind is unknown, since it may have been a data block, an AM or an idle block, so its slot cannot be kept. The error block reaches the core half in sequence with the blocks around it. It never enters the deskew FIFO or ``ctl_*``, and ``lane_locked`` is low for the one cycle after it is read from the elastic buffer. The top takes this as an alignment error (Lane alignment), which drops ``beam_valid`` at once and realigns the lanes on a later AM. The lane itself stays locked unless the 16-in-64 rule unlocks it. Only lane 0's lock loss, error blocks and reset drop a configuration packet in flight. A realignment caused by another lane drops it only if lane 0's elastic buffer overflows while lane 0 waits on its head AM.

   The alignment sees the error two cycles before the FIFO level that shows the next block of the lane, and no pop can be made without that block. No output made from a sample at or after the lost slot is therefore valid, and no output is valid and wrong because of an invalid header. Every invalid header costs a realignment, even one on an idle block, which carries no sample.

   Let c be the epoch that holds the lost slot, where an AM belongs to the epoch it opens. The lanes are released on the AM of epoch c + 1, or of c + 2 when the error arrives after a lane has already taken in its AM of c + 1, and ``beam_valid`` rises two epochs after the release epoch (Output), or three when a timer pass started before the release has already prepared the epoch after it (Delay and gain tracker), as when a lane's AM of c + 1 arrives after the tracker's timer expires. ``beam_valid`` is therefore back at the latest with the output of undelayed index 1024(c + 5). Since the lost slot lies at or after the start of epoch c, the outage is at most five epochs, 6,400 core cycles, plus the latency from the lane pins to the output.

Descrambler and decode (rx)
   Descrambled data blocks, AMs and configuration blocks are written into the elastic buffer with a 2-bit kind (data 0, AM 1, configuration 2). A block with an invalid header is written with kind 3 (error, see Block lock). Idle and unknown control blocks are dropped.

Elastic buffer
   8 entries of 66 bits (kind and payload), written in ``rx_clk`` and read in ``core_clk``. The read and write pointers are 4-bit Gray counts that cross through ``bf_sync``. Every Gray bus is bounded by ``set_max_delay`` 800 ps and is held to 150 ps of bit-to-bit skew at the first synchronizer stage. An entry is read whenever the buffer is not empty and the deskew FIFO level plus the block waiting in the read register is at most 15. Pops in flight are not counted, which errs on the safe side. A configuration block is read whatever the deskew FIFO holds, because it does not enter it.

Control port
   Every AM and configuration block read from the elastic buffer is presented on ``ctl_valid``, ``ctl_marker`` (1 for an AM) and ``ctl_data`` for one cycle, in the cycle in which it is offered to the deskew FIFO. Only lane 0's configuration blocks are used by the top. ``lane_locked`` rises before the first block written after lock reaches ``ctl_*``.

Deskew FIFO
   16 entries of 65 bits (AM flag and payload). After reset and after ``dsk_flush`` the FIFO is empty and hunting. While ``dsk_flush`` is high every offered block is discarded. While hunting, data blocks are discarded, and the first AM offered after ``dsk_flush`` falls is written and ends the hunt. Blocks behind it are written in order. ``dsk_level`` is the number of entries (0 to 16) and ``dsk_head_am`` is high when the FIFO is not empty and its head entry is an AM. A ``dsk_pop`` removes the head entry, and the pop is ignored if the FIFO is empty. The elastic buffer read rule means the FIFO is never written full, and the top counts the attempt as an alignment error if it happens.

Unpack
   A popped data block gives sample 2m in the cycle after the read and sample 2m+1 in the cycle after that. A popped AM gives no sample. ``epoch_swap`` arrives in the same cycle as ``dsk_pop`` and marks the first sample of the popped block.

Delay line
   Per input, 16 samples of 8 bits, advanced on each sample. Tap j holds the input j samples back, so tap 0 is the current sample.

Weight registers
   Per input i and beam b, an active and a shadow set of {k, w0, w1}. ``wt_valid`` writes ``wt_data`` = {k[3:0], w0[7:0], w1[7:0]} into the shadow set selected by ``wt_sel`` = {b[1:0], i[1:0]}. The sample that carries the ``epoch_swap`` flag copies every shadow set into the active set as it enters tap select, and uses the new active set. k, w0 and w1 are read together there and w0 and w1 travel down the pipeline beside their taps, so no sample meets old taps with new weights. A shadow write in the same cycle as the copy goes to the shadow set only. Reset and lane reset clear both sets to zero.

Fractional-delay products
   Per input i and beam b, with x the input stream and {k, w0, w1} the active set of the sample::

      sum = x[n-k] * w0 + x[n-k-1] * w1      (signed 8-bit sample times unsigned Q0.8 weight)
      y   = (sum + 32) >>> 6                 (arithmetic shift)

   Because w0 + w1 is at most 255, sum lies in -32,640 to 32,385 and y in -510 to 506, a 10-bit signed stream. ``tap_sum[40b + 10i +: 10]`` carries y for input i and beam b, and ``tap_valid`` is high once per sample.

Every partition input and output is registered inside the partition next to its pin.

Top
---

Elements are numbered e = 4 x lane + input, so lane 0 carries elements 0 to 3.

Lane alignment (``bf_align``)
   The alignment runs in four states.

   .. list-table::
      :header-rows: 1

      * - State
        - Behaviour
        - Leaves when
      * - wait for lock
        - ``dsk_flush`` high to all four lanes, no pops, ``beam_valid`` low
        - all four ``lane_locked`` are high
      * - hunt
        - ``dsk_flush`` low, each lane hunts for an AM
        - every head is an AM and the four AMs carry the same epoch (release); or an error
      * - run
        - pops all four lanes together
        - an error
      * - error
        - one cycle of ``dsk_flush``
        - always, to wait for lock

   The epoch carried by each lane's head AM is the first AM that the lane reports on ``ctl_*`` after the hunt starts. At release the four AMs are popped together and the sample index of the next data block is loaded as 1024E. In run the AMs' numbers are not read, so renumbered epochs take effect at the next realignment (a lane reset packet forces one).

   In run, the four lanes are popped together when every lane holds a block that no pop in flight has claimed, and never in two consecutive cycles, because unpack takes two cycles a block. After 512 data pops the next pop must take an AM from every lane. Before it the alignment waits until no pop is in flight and checks that every head is an AM.

   Any of these is an alignment error, which flushes all four FIFOs, drops ``beam_valid`` at once and starts again from wait for lock:

   * a lane's ``lane_locked`` falls, or a lane reset is issued;
   * at the expected AM pop, a head that is not an AM;
   * with no pop in flight and a data pop due, a head that is an AM;
   * in hunt, a head AM that has waited 64 cycles without a release;
   * in run, a lane that has held no block for 256 cycles while another holds one;
   * ``tap_valid`` differing between the lanes.

   The pop loop is L = 5 core cycles: a pop decided in cycle d passes the alignment's pop register, the lane's input register, the FIFO level, the lane's output register and the top's input register, and is seen by the alignment in cycle d + 5. A lane that leads by s blocks then holds at most 1 + s + ceil(0.4125 L) = 1 + 12 + 3 = 16 blocks at the required 12 blocks of skew, against 16 deskew entries plus the 8 of the elastic buffer, which holds blocks back while the FIFO is full. 16 blocks of skew still align, and 17 overflow the leading lane's elastic buffer. Skew counts the data blocks by which one lane leads the lane that has delivered fewest.

   Release also waits until the last pop of an earlier alignment is at least 16 cycles old, so that its samples have left the lanes before the tap count restarts. Errors are detected in hunt and run. A lane that waits on its head AM can fill its FIFO and elastic buffer before the 64-cycle timeout; the elastic buffer overflow then unlocks the lane, which is an alignment error as well.

   The alignment counts the samples it releases. In the cycle after the pop decision of the block that holds sample 1024E (the first data pop after each AM pop, release included) it raises ``epoch_swap`` to every partition together with that ``dsk_pop``. The first sample to use the weights of epoch E is therefore sample 1024E, in all 16 inputs, whatever the pop spacing.

Configuration parser (``bf_config_parser``)
   Packets come from lane 0's configuration blocks only, one 32-bit word a block, framed by the start and end flags. A packet's last word is a CRC-32 over the bytes of all its earlier words, each word least significant byte first (the CRC of IEEE 802.3, as computed by zlib's crc32). A packet is used at its end only if its CRC, type and length are right. Packets are described in the interface document.

   A pointing packet carries the apply epoch P, and per beam its crossbar map, its station delay and the coefficient words of all 16 elements. The coefficient words are written straight into the shadow bank of the coefficient memory as they arrive, and the map and station delay into shadow registers. The packet is dropped whole if:

   * its CRC, type or length is wrong, or a start flag arrives before its end;
   * any delay d is 15 samples or more (d[63:60] = 15);
   * it starts while an earlier packet's apply is pending (its words are then not written at all);
   * lane 0 loses lock, reads an error block or is reset before its end (another lane's realignment drops it only through an overflow of lane 0's elastic buffer, Block lock).

   A start flag inside a packet drops the earlier packet and begins a new one, and a word that carries both flags is dropped. Reserved bits are not checked. Words of a packet that is later dropped may already have been written to the shadow bank and shadow registers, which is harmless because nothing applies them. While lane 0 is unlocked the packet state is cleared and arriving words are ignored. A lane reset packet is accepted while an apply is pending.

   A good pointing packet arms its apply epoch at its end. Coefficients, maps and station delays then all change together, at sample 1024P, or for a late packet at the first epoch it can reach. A lane reset packet pulses ``lane_reset`` into every partition named in its mask at its end. Each partition stretches the pulse to 16 core cycles so that its rx half sees it.

Delay and gain tracker (``bf_tracker``)
   Each element-beam pair has a second-order delay polynomial, stepped once per epoch by forward differences. The formats are:

   .. list-table::
      :header-rows: 1

      * - Field
        - Bits
        - Format
        - LSB
      * - d, delay
        - 64
        - unsigned Q4.60 samples
        - 2^-60 samples
      * - rate
        - 44
        - signed
        - 2^-72 samples per epoch
      * - accel
        - 12
        - signed
        - 2^-72 samples per epoch squared
      * - g, gain
        - 8
        - unsigned Q0.8
        - 1/256

   The LSBs follow from the tracking range. A tile of 16 elements spans at most 15 samples of delay, which turns with the sky at up to 1.2e-3 samples/s, or 1.5e-9 samples per 1.28 us epoch, and changes that rate by at most 8.0e-8 samples/s^2, or 1.3e-19 samples per epoch squared. rate reaches +/-2^-29 = +/-1.9e-9 samples per epoch and accel +/-4.3e-19 samples per epoch squared, each above its need. Coefficients are reloaded at least every 10 minutes (4.7e8 epochs). Over that interval the rounding of accel adds at most 1.2e-5 samples and the truncation of d at most 4.1e-10 samples, both far below the 1/256 sample of mu.

   Step for one epoch::

      d'    = clamp(d + (rate >>> 12), 0, 15 * 2^60 - 1)
      rate' = clamp(rate + accel, -2^43, 2^43 - 1)

   Weights from d::

      k  = d[63:60]          (0 to 14)
      mu = d[59:52]
      w1 = (g * mu + 128) >> 8
      w0 = g - w1

   The coefficient memory holds two words per pair and bank at address {bank, beam, element[3:0], word}: word 0 is d, and word 1 holds rate in bits 63 to 20, accel in bits 19 to 8 and g in bits 7 to 0. ``BEAMS`` = 2 fills all 128 words. The tracker and the parser share the single port in alternate cycles, so neither waits more than one cycle.

   The tracker keeps the epoch of the values in its active bank. A pass prepares the weights of one epoch and writes them into every partition's shadow sets, one pair a write. A pass that prepares epoch e works as follows:

   * If an apply is pending and e - P, taken modulo 2^32, is below 2^31, the pass reads the shadow bank, makes the weights from the unstepped d, and then makes the shadow bank the active one. The loaded values are those of epoch e, so a packet that arrives late applies at the first epoch it can reach.
   * Otherwise, if a pointing packet has ever applied, the pass reads the active bank, steps every pair, writes the words back and makes the weights from the stepped d.
   * With no packet applied since reset, every weight is zero.

   While the lanes are aligned, the pop that starts epoch c asks for epoch c + 1. The tracker runs passes back to back until its epoch is c + 1, or runs none if it is already there or ahead. While the lanes are not aligned it runs one pass every 1,280 core cycles, timed from the last epoch start, so the delays keep moving at the nominal epoch rate. The tracker is in step once a pass made while aligned ends at epoch c + 1. A pass takes 32 pairs of four memory accesses on alternate cycles, under 300 cycles, against at least 1,024 cycles between epoch starts.

   The apply decision is taken two cycles before a pass starts, so a pointing packet must end before the first block of epoch P - 1 is popped. We advise station control to send it at least two epochs ahead. Timer passes apply nothing until the lanes have been aligned once since reset, because the tracker's epoch has no meaning before then.

   With no packet applied the tracker reads no memory and writes no weights (the partitions already hold zero), and its epoch follows the target directly. A pass of the usual length still runs at each epoch start unless the tracker's epoch already equals the target, and it is in step. A loaded tracker catches up at one epoch per 270 cycles, so the realignment after an outage of t seconds, with 100 ppm between the timer and the lanes, costs about 2.7e-5 t seconds of extra invalid output. Station control must not renumber epochs while coefficients are loaded: a jump of more than 2^31 epochs reads as a tracker ahead of the lanes, and ``beam_valid`` would stay low until the lanes catch up.

Beams (``bf_beam``)
   Per beam, ``bf_crossbar`` maps the 16 element streams onto 16 slots, each with a 4-bit source element and an enable (a disabled slot gives 0). Slots 0 to 7 feed the X ``bf_adder_tree`` and slots 8 to 15 the Y tree. Each tree gives a 13-bit signed sum (-4,096 to 4,088), sign-extended to 16 bits. The map in force changes at the first epoch start at or after the epoch whose weights the applying pass prepared (the apply epoch, or for a late packet the first epoch it can reach), so the map, the station delay and the weights change together, also after a realignment that skips past the apply epoch.

Station delay (``bf_station_delay``)
   Per beam, a ``fakeram_256x64`` holds two 32-bit samples a word (512 samples, 640 ns). With delay D_b (0 to 511 samples) the output at undelayed index n carries beam b's sum of sample n - D_b. Each pair must be written before it is read, so 511 is the largest delay. The new delay takes effect with the same epoch start as the map. An even sample reads the word that holds its source and an odd sample writes the pair, so a delay change needs one idle input cycle ahead of the epoch start when the old delay is odd. The AM pop always leaves at least two. The station delay takes 3 cycles at every delay, and D = 0 is served from registers without enabling the SRAM.

Output (``bf_output``)
   One output per released sample, registered next to the pins. ``beam_valid`` marks it, ``beam_epoch`` is high when its undelayed index n is a multiple of 1,024 (one marker common to both beams), and ``beam_data[32b +: 16]`` is X and ``beam_data[32b+16 +: 16]`` is Y of beam b. ``beam_data`` and ``beam_epoch`` are zero while ``beam_valid`` is low. There is no backpressure.

   After each release ``beam_valid`` stays low until the delay lines and the longest station delay hold only samples made with weights from a tracker pass in step. Let E_v be the first epoch whose weights came from a pass in step, started after the release. ``beam_valid`` then rises with ``beam_epoch`` at the output whose undelayed index is 1024(E_v + 1), and falls at the next alignment error.

Resets
------

``rst_n`` is asynchronous. Each clock domain of each level synchronizes it through ``bf_sync`` and uses it synchronously, because ASAP7 scan flops have no asynchronous reset. A domain leaves reset two of its own clock edges after ``rst_n`` rises, so the domains leave reset in any order. The rx half accepts its first block at the third ``rx_clk`` edge after ``rst_n`` rises, and after a lane reset sampled at core edge c at the third ``rx_clk`` edge after core edge c + 17.

.. list-table::
   :header-rows: 1

   * - Event
     - What is reset
     - Behaviour
   * - ``rst_n`` low
     - every domain
     - no rx block is accepted and no core register changes until the domain's synchronizer releases it; coefficient memory and station buffers keep their contents but are taken as empty
   * - rx half leaves reset first
     - one lane's rx domain
     - blocks are locked and written, and wait in the elastic buffer until the core half leaves reset
   * - core half leaves reset first
     - one lane's core domain
     - the elastic buffer reads empty until the rx half writes
   * - lane reset packet
     - one lane's core half (16 cycles) and rx half (until its synchronizer releases)
     - the lane unlocks, the top sees an alignment error, flushes every lane and realigns; the lane's weights are cleared and rewritten by the next pass in step before ``beam_valid`` rises
   * - lock loss on a lane
     - nothing
     - alignment error and realignment; only lane 0's lock loss drops a configuration packet in flight (Block lock)

No port accepts a transfer while the logic behind it is in reset: rx blocks are ignored while the rx half is in reset, and ``dsk_pop``, ``wt_valid`` and ``epoch_swap`` are ignored while the core half is in reset.

Latency
-------

Cycle 0 is the deskew read. The budget is 24 core cycles at zero station delay, identical for every lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
   * - deskew read, unpack (second sample one cycle later)
     - lane
     - 2
   * - delay line, tap select
     - lane
     - 2
   * - two products, sum and round, output register
     - lane
     - 3
   * - top input register, transport to centre
     - top
     - 2
   * - crossbar, adder tree
     - top
     - 4
   * - transport east, station buffer at zero delay, output register
     - top
     - 6
   * - total
     -
     - 19

From the ``rx_clk`` edge that registers a block at the partition's input to the deskew read of that block takes at least 3 ``rx_clk`` cycles and 8 core cycles (input register, lock and descramble, decode and elastic buffer write; two synchronizer stages, read, deskew write, level, pop). The bench measures the release latency as the time from the latest lane's input edge to the output, less this minimum of 15 core cycles.

Floorplan and clocking
----------------------

* The four partitions, all R0, sit in a row along the south edge with plain channels of 12 um at most between them. A strip of 2.2 um between the die's south edge and the partitions holds the lane input port buffers.
* Inside a partition the lane pins and rx logic take a south strip about 10 um deep. The elastic buffer's read mux and the Gray synchronizers sit just north of it, the deskew FIFO, delay lines and products fill the middle, and the tap output registers line the north edge.
* The top band spans the die north of the partitions. ``bf_align``, the tracker and the coefficient SRAM sit at the centre, the crossbars and adder trees east of centre, and the station SRAMs at the east end, each with its pin edge facing its logic. An east column beside lane 3 carries the output stage down to the beam pins.
* Partitions route on M1 to M5 with power pins on M5 straps. The top routes on M1 to M7, and M8 and M9 carry power only. The chip feeds the block from bumps on a 40 um pitch per rail.
* Each partition's die is 93.744 x 62.910 um (5,897 um2), sized at the RTL freeze for 58% of its core under cells and taps after routing. Release 1.2 (r26) puts 54.6% under them.
* ``core_clk`` enters mid-south between lanes 1 and 2 and runs up that channel as a trunk, then in a symmetric H to the four partition ``core_clk`` pins at their north-edge centres. The top's own registers are balanced to the partitions' latency by a delay chain ahead of their tree in each mode, sized in buffers of 34 ps and trimmed in steps of 7.5 ps at SS, so that at the tree stage's estimate they take their clock 10 ps after the partitions' mean in func and 32 ps before it in shift. The SRAMs take their clock one tree level above their nearest leaf, about 35 ps early at SS, for their 50 ps input hold. The budget is 250 ps for the trunk and 300 ps inside a partition, against 590 ps of insertion and 100 ps of skew across the whole domain. ``scan_clk`` reaches the partitions' ``scan_clk`` pins through an H of the same shape, so the balance holds in shift too. In shift both root muxes of a partition pass ``scan_clk``, and a delay chain ahead of the rx mux's scan input brings the shallower rx tree to the core tree. Measured flat over every register of the block, like ``core_clk``, ``scan_clk`` is held to 100 ps of skew. Its insertion has no bound, since shift runs at 100 MHz.
* Each ``rx_clk`` goes straight from its pin into its partition, 350 ps at most to any register and 80 ps of skew. The shallow tree also keeps the 0.30 ns input hold.
* Scan clock muxes (``bf_clock_mux``) sit at each tree root. One chain per domain: ``scan_in[2k]`` is lane k's rx chain, ``scan_in[2k+1]`` its core chain, and 8 and 9 are the top's. Clock gates are ``bf_clock_gate`` over the kit's ICG with its test enable on ``scan_en``.

Power grid
----------

The chip feeds the block from flip-chip bumps with 16 um pads, 40 um apart on each rail. VDD and VSS columns alternate every 20 um, every column has a bump in each row, and the array is centred on the top's die. The top's die of 448.848 x 114.750 um holds 22 columns and 3 rows, so 33 bumps a rail.

The top's M9 straps stand under the bump columns, and a filled M8 spreads the bumps' current across the die. M7 and the layers below keep their earlier pitch, so that the top's routing layers lose no tracks to the grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width (um)
     - Pitch for each net (um)
     - Notes
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - vias down to the rails; reaches the SRAMs' M4 pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - lands on the partitions' M5 pins
   * - M7
     - vertical
     - 0.544
     - 21.6
     -
   * - M8
     - horizontal
     - 1.6
     - 5.28
     - both nets alternate, 1.04 um apart
   * - M9
     - vertical
     - 1.6
     - 40
     - three straps 5.28 um apart under each bump column of the net, none between the columns

Static IR drop is shared as 1% in each partition and 2% at the top, against 3% per rail, with 3 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeram7_128x64``. Sign-off feeds the top at its bumps. ``scripts/bump_sources.py`` reads the M9 straps from the routed DEF and writes, for each bump, points along the straps of its net under the pad into ``signoff/pinedale_bf_bumps.toml``. The list must be made again whenever the grid or the die changes, since sign-off refuses a point that lies on no strap.

Size plan
---------

The plan gave each partition 23,000 placed cells and the top's own logic 17,000, 109,000 in all. The routed design of r26 holds 20,002 in a partition and 22,688 at the top, 102,696 in all (r24: 21,068, 27,054 and 111,326). Cells are counted as sign-off counts them: every standard cell of the routed database, fill, well taps and decap left out (there is no decap). The partitions and the SRAMs are macros and are not cells of the top. The tables below correct the plan with the cells by kind.

* Each cell is of exactly one kind. Synthesis keeps every module, so a cell of the netlist carries its instance path, and its module comes from the RTL. Flops, clock gates and clock muxes are counted apart from the logic of their modules.
* A cell added by the flow is dated by the first stage database that holds it, and its name gives the step. Hold buffers are func or shift by their stage. In r26 each stage's count of hold buffers equals the count in its log (466 and 239 at the tree stage, 1 at global route and 3 in the func ECO at the top).
* Timing-driven global placement leaves buffers of its own (425 in the lane and 1,217 at the top in r24). Setup repair found no violation at any stage and added no cell.

In r26 the partition is 13% under its plan. The top is 5,688 cells over its plan, against 10,054 in r24: its hold buffers fell from 5,039 to 709 once the repair margins were set from their correlation with sign-off, the chains followed the clock's arrival and the SRAMs took an earlier clock (runs/r25_release.rst, runs/r26_release.rst). Of the 709, 514 sit on lane outputs into the top's registers: a larger lead of the top's registers over the partitions would take them, but would widen the flat skew past the clock plan's 100 ps. 48 sit on SRAM inputs and 131 on runs between the top's own cells (22 in r25), a rise that came with the SRAMs' later clock, one tree level early instead of two; those runs were not traced through the logic to their SRAM pins.

.. cell-table start, written by scripts/cell_kinds.py

Placed cells in runs/r26, on the flow of commit 32fa101, as ``make cell-table`` counts them from each level's routed database (``final.odb``, sha256 9c4b28e01438 and 41f311efdb68). Area is the cells' footprint in um2.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``bf_lane``
     - ``pinedale_bf`` own
     - Block, four partitions and top
   * - RTL logic
     - 14,850
     - 16,141
     - 75,541
   * - scan flops
     - 3,668
     - 3,674
     - 18,346
   * - clock cells
     - 679
     - 467
     - 3,183
   * - port and repair buffers
     - 758
     - 1,697
     - 4,729
   * - hold buffers
     - 47
     - 709
     - 897
   * - **placed cells**
     - **20,002**
     - **22,688**
     - **102,696**

.. list-table::
   :header-rows: 1

   * - RTL logic
     - Level
     - Instances
     - Cells
     - Area
   * - ``bf_fd_mac``
     - bf_lane
     - 8
     - 9,214
     - 998.1
   * - ``bf_deskew_fifo``
     - bf_lane
     - 1
     - 2,176
     - 179.5
   * - ``bf_elastic_buffer``
     - bf_lane
     - 1
     - 1,068
     - 91.7
   * - ``bf_weight_regs``
     - bf_lane
     - 1
     - 1,019
     - 89.7
   * - ``bf_delay_line``
     - bf_lane
     - 4
     - 512
     - 37.3
   * - ``bf_descrambler``
     - bf_lane
     - 1
     - 309
     - 34.3
   * - ``bf_lane``
     - bf_lane
     - 1
     - 283
     - 14.4
   * - ``bf_unpack``
     - bf_lane
     - 1
     - 104
     - 8.1
   * - ``bf_block_decode``
     - bf_lane
     - 1
     - 82
     - 4.4
   * - ``bf_block_lock``
     - bf_lane
     - 1
     - 59
     - 5.5
   * - ``bf_sync``
     - bf_lane
     - 12
     - 24
     - 1.8
   * - ``bf_crossbar``
     - pinedale_bf
     - 2
     - 5,278
     - 551.0
   * - ``bf_tracker``
     - pinedale_bf
     - 1
     - 2,930
     - 299.6
   * - ``bf_beam``
     - pinedale_bf
     - 2
     - 2,028
     - 195.0
   * - ``bf_config_parser``
     - pinedale_bf
     - 1
     - 1,662
     - 176.3
   * - ``bf_adder_tree``
     - pinedale_bf
     - 4
     - 1,252
     - 163.4
   * - ``bf_align``
     - pinedale_bf
     - 1
     - 1,115
     - 105.4
   * - ``pinedale_bf``
     - pinedale_bf
     - 1
     - 928
     - 46.8
   * - ``bf_station_delay``
     - pinedale_bf
     - 2
     - 798
     - 73.0
   * - ``bf_output``
     - pinedale_bf
     - 1
     - 148
     - 10.8
   * - ``bf_sync``
     - pinedale_bf
     - 1
     - 2
     - 0.1

.. list-table::
   :header-rows: 1

   * - Kind
     - ``bf_lane`` cells
     - Area
     - ``pinedale_bf`` cells
     - Area
   * - RTL logic, by module above
     - 14,850
     - 1,464.8
     - 16,141
     - 1,621.5
   * - scan flops
     - 3,668
     - 1,337.0
     - 3,674
     - 1,339.2
   * - flops without scan
     - 0
     - 0.0
     - 0
     - 0.0
   * - clock gates
     - 29
     - 7.6
     - 0
     - 0.0
   * - clock muxes
     - 6
     - 0.5
     - 3
     - 0.2
   * - clock tree buffers
     - 411
     - 95.9
     - 289
     - 67.4
   * - clock tree dummy loads
     - 231
     - 16.4
     - 143
     - 28.4
   * - clock trunk buffers
     - 0
     - 0.0
     - 2
     - 0.5
   * - clock H buffers
     - 0
     - 0.0
     - 18
     - 4.2
   * - delay chain, func (clock_delay)
     - 0
     - 0.0
     - 4
     - 0.4
   * - delay chain, shift (scan_delay)
     - 2
     - 0.2
     - 5
     - 0.5
   * - SRAM clock buffers
     - 0
     - 0.0
     - 3
     - 0.7
   * - clock leaf splits, ECO
     - 0
     - 0.0
     - 0
     - 0.0
   * - port buffers
     - 250
     - 18.3
     - 352
     - 25.8
   * - buffers of timing-driven placement
     - 425
     - 36.7
     - 1,212
     - 101.7
   * - electrical repair buffers
     - 83
     - 35.4
     - 133
     - 41.3
   * - setup repair buffers
     - 0
     - 0.0
     - 0
     - 0.0
   * - hold buffers, func
     - 45
     - 3.3
     - 470
     - 34.3
   * - hold buffers, shift
     - 2
     - 0.1
     - 239
     - 17.4
   * - **placed cells**
     - **20,002**
     - **3,016.2**
     - **22,688**
     - **3,283.5**
   * - not counted: fill
     - 89,998
     - 2,524.5
     - 692,334
     - 20,067.3
   * - not counted: well taps
     - 790
     - 23.0
     - 4,311
     - 125.7
   * - not counted: decap
     - 0
     - 0.0
     - 0
     - 0.0
   * - not counted: partitions
     - 0
     - 0.0
     - 4
     - 23,589.7
   * - not counted: SRAMs
     - 0
     - 0.0
     - 3
     - 1,765.6

.. cell-table end

RTL freeze
----------

The RTL is frozen with ``BEAMS`` = 2. The files in ``rtl/`` are those of commit ed54441, and sign-off of both levels runs on them. From the freeze on, every change to ``rtl/`` names its reason (a report line, a review finding or a failing test), and CI runs coverage at both levels.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Files
   * - An invalid sync header while locked is passed on as an error block, and the lane drops ``lane_locked`` for one cycle when it reads it (Block lock).
     - A single invalid header on a data block dropped the block, so the lane ran one block off the others until the next AM pop, with up to an epoch of wrong output while ``beam_valid`` was high. Bench runs ``ppm_fast_late``, ``lock_loss`` and ``lane_faults`` fail on the frozen RTL with the stimulus of this change.
     - ``rtl/bf_pkg.sv``, ``rtl/bf_block_lock.sv``, ``rtl/bf_block_decode.sv``, ``rtl/bf_lane.sv``
