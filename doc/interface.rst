PINEDALE-BF interface
=====================

The block is controlled entirely through its lanes: lane 0 carries configuration packets in its idle slots, and the beams leave on one output bus with no backpressure. The top has no register port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk{k}``, k = 0 to 3
     - in
     - 1
     -
     - recovered clock of lane k
   * - ``rx_valid{k}``
     - in
     - 1
     - ``rx_clk{k}``
     - a block is present
   * - ``rx_header{k}``
     - in
     - 2
     - ``rx_clk{k}``
     - sync header: 2'b01 (``rx_header[0]`` high) data, 2'b10 control
   * - ``rx_data{k}``
     - in
     - 64
     - ``rx_clk{k}``
     - scrambled payload, bit 0 first
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low
   * - ``beam_valid``
     - out
     - 1
     - ``core_clk``
     - one output sample
   * - ``beam_epoch``
     - out
     - 1
     - ``core_clk``
     - undelayed sample index is a multiple of 1,024
   * - ``beam_data``
     - out
     - 32 x ``BEAMS``
     - ``core_clk``
     - ``[32b +: 16]`` X and ``[32b+16 +: 16]`` Y of beam b, signed
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at every tree root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - ``scan_clk``
     - chains: 2k lane k rx, 2k+1 lane k core, 8 and 9 top

In functional mode (``test_mode`` low) ``scan_clk`` must be held low. In scan mode ``core_clk`` and ``rx_clk0`` to ``rx_clk3`` must be held low. The timing of each mode assumes it.

Lane inputs are valid at most 1.10 ns after ``rx_clk{k}`` rises at the pin and held at least 0.30 ns. The beam output has 500 ps of output delay against the mean core clock arrival. Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

Partition ports (``bf_lane``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``, ``rx_valid``, ``rx_header``, ``rx_data``
     - in
     - 1, 1, 2, 64
     - the lane, as at the top
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous reset
   * - ``lane_locked``
     - out
     - 1
     - block lock, in ``core_clk``; low for one cycle when a block with an invalid header is read from the elastic buffer
   * - ``dsk_level``
     - out
     - 5
     - deskew FIFO entries, 0 to 16
   * - ``dsk_head_am``
     - out
     - 1
     - the head entry is an AM
   * - ``dsk_pop``
     - in
     - 1
     - remove the head entry
   * - ``dsk_flush``
     - in
     - 1
     - discard all entries and hunt once it falls
   * - ``lane_reset``
     - in
     - 1
     - one-cycle lane reset command, stretched to 16 cycles inside
   * - ``ctl_valid``, ``ctl_marker``, ``ctl_data``
     - out
     - 1, 1, 56
     - an AM (marker 1) or configuration block leaving the elastic buffer
   * - ``wt_valid``, ``wt_sel``, ``wt_data``
     - in
     - 1, 4, 20
     - shadow weight write: ``wt_sel`` = {beam[1:0], input[1:0]}, ``wt_data`` = {k[3:0], w0[7:0], w1[7:0]}
   * - ``epoch_swap``
     - in
     - 1
     - with ``dsk_pop``: the popped block starts an epoch
   * - ``tap_valid``, ``tap_sum``
     - out
     - 1, 40 x ``BEAMS``
     - ``tap_sum[40b + 10i +: 10]``: input i, beam b, 10-bit signed
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 1, 2, 2
     - chain 0 rx, chain 1 core

Every partition port is registered next to its pin, so each crossing of the partition edge costs one cycle on each side.

Reset behaviour at the partition ports
--------------------------------------

The partition's outputs follow from the reset rules of the specification, two synchronizer stages on ``rst_n`` in each domain, and the registers at every pin. Edges below are rising edges of ``core_clk``.

* ``rst_n`` falling is seen by the core half at the second edge, so every output register holds its reset value from the third edge after ``rst_n`` falls.
* The core half leaves reset at the second edge after ``rst_n`` rises. An input sampled at that edge is the first one accepted, so the cycle that ends there is the first cycle after reset. An input sampled one edge earlier is ignored. The rx half leaves reset at the second ``rx_clk`` edge after ``rst_n`` rises, drops the block sampled at that edge, and accepts its first block at the third. A ``rst_n`` that arrives during a lane reset ends the lane reset as well.
* ``lane_reset`` sampled at edge c resets every output register at edge c + 2 and holds the core half in reset for 16 cycles. The input sampled at edge c + 17 is the first one accepted. The rx half leaves reset at the second ``rx_clk`` edge after edge c + 17 and accepts its first block at the third.
* The deskew FIFO comes out of either reset empty and hunting, with no ``dsk_flush`` needed. The elastic buffer comes out empty on both sides, and both weight sets are zero.

.. list-table::
   :header-rows: 1

   * - Output
     - During ``rst_n`` or a lane reset
     - First cycle after
     - Afterwards
   * - ``lane_locked``
     - low
     - low
     - low until the rx half has seen 64 valid headers in a row, so for at least 64 ``rx_clk`` cycles
   * - ``dsk_level``
     - 0
     - 0
     - 0 until the first AM written after the lane has locked
   * - ``dsk_head_am``
     - low
     - low
     - high once that AM is written, since it is then the head entry
   * - ``ctl_valid``
     - low
     - low
     - low until the first AM or configuration block written after the lane has locked; no block written before the reset is ever shown
   * - ``ctl_marker``, ``ctl_data``
     - no meaning
     - no meaning
     - meaningful only with ``ctl_valid`` high
   * - ``tap_valid``
     - low
     - low
     - low until the first data block popped after the reset
   * - ``tap_sum``
     - no meaning
     - no meaning
     - meaningful only with ``tap_valid`` high; zero for every sample until a weight written after the reset has been swapped in

Configuration packets
---------------------

A packet is a sequence of 32-bit words, one per configuration block of lane 0. The first word has the start flag and the last the end flag. The last word is the CRC-32 of the bytes of all earlier words, least significant byte first.

.. list-table:: Pointing packet, 2 + 69 x ``BEAMS`` + 1 words (141 at two beams)
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - type 0x01; bits 23 to 0 zero
   * - 1
     - 31:0
     - apply epoch P
   * - per beam b = 0 to ``BEAMS`` - 1, from word 2 + 69b:
     -
     -
   * - +0 to +3
     - 8s+7:8s
     - crossbar slot 4j + s of word j: bit 7 enable, bits 3 to 0 source element
   * - +4
     - 8:0
     - station delay D_b, 0 to 511 samples
   * - +5 to +68
     - 31:0
     - element e = 0 to 15, four words each: d[31:0], d[63:32], word1[31:0], word1[63:32], with word 1 = {rate[43:0], accel[11:0], g[7:0]}
   * - last
     - 31:0
     - CRC-32

.. list-table:: Lane reset packet, 3 words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - type 0x02
   * - 1
     - 3:0
     - lane mask, bit k resets lane k
   * - 2
     - 31:0
     - CRC-32

Any other type is dropped.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - coefficient memory port
     - tracker and parser in one cycle
     - the tracker owns even cycles and the parser odd cycles of a free-running phase bit; each waits at most one cycle and neither is lost
   * - shadow bank
     - a pointing packet and a pending apply
     - a pointing packet that starts while an apply is pending is dropped, and none of its words are written
   * - shadow bank
     - the tracker's apply pass and a new packet
     - the bank swap takes effect at the end of the apply pass; the apply stays pending until then, so a packet starting during the pass is dropped
   * - partition weight sets
     - ``wt_valid`` and the ``epoch_swap`` copy in one cycle
     - the active set takes the old shadow value, and the shadow set the written value
   * - station SRAM
     - write of a sample pair and read of a delayed pair
     - an even sample reads the word that holds its source and an odd sample writes the pair; with D_b odd the odd sample's source is read in the next free cycle; D_b = 0 is served from registers, and D_b = 1 reads the pair in the cycle after it is written
   * - apply epoch
     - an apply due and the lanes not aligned
     - the pass made by the 1,280-cycle timer applies it, in the same way as an aligned pass
