Constraints
===========

Each level has one SDC that serves both modes: ``flow/sdc/bf_lane.sdc`` for the lane partition and ``flow/sdc/pinedale_bf.sdc`` for the top. The mode comes from the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), which sign-off sets and the Makefile exports. Times are in ps and loads in fF, the units of the ASAP7 libraries. Clocks are created on ports, and every exception is found by a query that stops the read if it matches nothing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Port
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - func
     - ``core_clk``
     - ``core_clk``
     - 1000
     - 30
     - 8
   * - func
     - ``rx_clk`` (``rx_clk0`` to ``rx_clk3`` at the top)
     - same name
     - 2424
     - 70
     - 8
   * - shift
     - ``scan_clk``
     - ``scan_clk``
     - 10000
     - 70
     - 8

In func, ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so every root mux (``bf_clock_mux``) passes its functional clock and every scan flop loads D. In shift both are held at 1, so every root passes ``scan_clk`` and every flop loads SI. The clocks of the other mode are not created.

At the top the partitions are Liberty models with three clock pins and no root mux of their own, so a clock port of the other mode would leave those pins as clock pins with no clock. The top therefore also holds the other mode's clock ports at 0 by case analysis: ``scan_clk`` in func, ``core_clk`` and ``rx_clk0`` to ``rx_clk3`` in shift. This is the tester's setting in each mode. Creating every clock in both modes with exclusive groups was tried first, and sign-off counted the partition pins' paths between the groups as crossings with no bound, since it sees no mux between them.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. Port budgets that count from the core clock use ``at_mean_arrival core_clk`` from the sign-off library, which gives ``-clock core_clk`` before the clock tree and adds a reference pin at the register nearest the mean arrival once the tree is built. It is called after the clocks, case analysis and loads are set.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max (ps)
     - Min (ps)
     - Counted from
   * - ``rx_valid{k}``, ``rx_header{k}``, ``rx_data{k}``
     - func
     - ``rx_clk{k}``
     - 1100 in
     - 300 in
     - the clock at its pin
   * - ``beam_valid``, ``beam_epoch``, ``beam_data``
     - func
     - ``core_clk``
     - 500 out
     - 0 out
     - mean arrival
   * - ``scan_in``, ``scan_out``
     - shift
     - ``scan_clk``
     - 3000 in and out
     - 0
     - mean arrival
   * - ``rst_n``
     - func and shift
     - ``core_clk`` (func), ``scan_clk`` (shift)
     - 800 to the first synchronizer stage
     - no hold check
     - the clock at the top's pin (the partition: mean arrival, see Exceptions)

Partition budgets
-----------------

The partition is timed alone, so the top's share of each transfer across its edge becomes a port delay. Every partition port is registered next to its pin on the partition side, and the top registers every partition output next to the partition's north edge. Each transfer is therefore one register-to-register path split between the levels.

North edge (``core_clk``)
   We give the top 600 ps of the 1000 ps period and the partition 400 ps, so the input and output delays are both 600 ps. The partition's side holds one clock-to-output (about 85 ps for SDFHx1 at the slow corner), the port buffer and a few microns of wire, and it met with 130 ps to spare at placement. The top's side holds the longer part: the wire from the alignment and tracker logic at the centre of the top band to each north edge, its repeaters, the register at the other end, and the skew between the levels, which the clock plan holds to 100 ps. Both budgets count from the partition's mean core clock arrival, so the tree latency inside the partition is not charged to either side.

   The minimum input delay is 40 ps, the fastest clock-to-output of a top register at the fast corner with a short wire. The minimum output delay is 0 ps, because the top's capturing register has a hold time close to zero. These minimums assume the levels are balanced by the tree, and flat timing at the top checks what the skew leaves.

South edge (``rx_clk``)
   The top's lane budget is 1100 ps after ``rx_clk{k}`` at the die pin. Between the die pin and the partition pin each lane signal passes one port buffer in the 2.2 um strip, about 40 ps at the slow corner with its wire. The partition's inputs therefore get a maximum input delay of 1140 ps. ``rx_clk`` takes the same kind of buffer on its way in, so no credit is taken for the hold side and the minimum stays at 300 ps. Both count from ``rx_clk`` at the partition pin, as the top's count from the die pin.

Scan ports
   The partition's ``scan_in``, ``scan_out`` and the top's have the same 3000 ps budgets in shift. The top passes ``scan_in[2k]`` and ``scan_in[2k+1]`` straight to lane k.

Exceptions
----------

Every exception below is a bound by delay alone (``set_max_delay -ignore_clock_latency``) with ``set_false_path -hold`` on the same paths. There are no clock groups and no false paths between domains. The bound is 800 ps, the Gray pointer limit of the specification, and the longest bound that the limits allow.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Reason
   * - both
     - ``rst_n``
     - first stage of each reset synchronizer (``u_core_rst_sync``, ``u_rx_rst_sync``, ``u_rst_sync``)
     - asynchronous reset
   * - top
     - any
     - ``u_lane*/rst_n``
     - the partition synchronizes it in both domains
   * - lane, func
     - Gray write pointer in ``u_eb``
     - ``u_eb/g_sync*.u_wr_sync`` first stages
     - Gray pointer, rx to core
   * - lane, func
     - Gray read pointer in ``u_eb``
     - ``u_eb/g_sync*.u_rd_sync`` first stages
     - Gray pointer, core to rx
   * - lane, func
     - ``u_eb`` entry registers
     - ``core_clk`` registers
     - an entry is written before the pointer that exposes it crosses
   * - lane, func
     - ``u_lock/locked``
     - ``u_locked_sync`` first stage
     - level, rx to core
   * - lane, func
     - ``lane_reset_hold``
     - ``u_rx_lane_reset_sync`` first stage
     - level held 16 core cycles, core to rx

Synthesis merges the top Gray bit with the top bit of the binary count (``wr_gray[3]`` with ``wr_bin[3]``, and the same on the read side). The launch registers of the pointer exceptions are therefore found from the first stages with ``get_fanin``, and the SDC also checks that ``u_eb/wr_gray*`` and ``u_eb/rd_gray*`` exist.

Test ports in func and functional ports in shift carry delays that model the tester. Sign-off wants a delay on every port in every mode, so none is left out.

* In func, ``scan_in``, ``scan_clk`` and ``scan_out`` get a token budget of 100 ps (maximum) and 0 ps (minimum) against the clock of the chain they belong to: ``rx_clk`` for the rx chain, ``core_clk`` for the others. ``scan_en`` is 0, so nothing is captured from ``scan_in`` and ``scan_out`` is not observed. The lane counts them from the clock at its pin. The top counts its ``core_clk`` chains from the mean arrival, because its registers are 400 to 500 ps down the tree and the last flop of chain 9 lies across the die from ``scan_out[9]``.
* In shift, the functional inputs, the functional clocks among them, change 5000 ps after the scan clock edge. The functional outputs get the token 100 ps.
* At the top, ``rst_n`` counts from its clock at the pin, not from the mean arrival. ``set_max_delay -ignore_clock_latency`` does not take a reference register's tree latency out of the bound, and the top's synchronizer sits about 700 ps down the scan tree in shift. The partition counts ``rst_n`` from the mean arrival of ``core_clk`` in func and of ``scan_clk`` in shift, like its other ports, so its bound is tighter than 800 ps by the reference register's clock latency. That errs on the safe side, and the partition's hand-off SDC and views carry it.

The delays of every port and mode, as sign-off should hold them, are below. The top's entries for the lanes, the beam output and the scan ports in shift are the specification's limits. The others follow from the partition budgets above and the tester model, and belong in the sign-off configuration of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Mode
     - Input min, max (ns)
     - Output min, max (ns)
     - Against
   * - lane
     - ``rx_*``
     - func
     - 0.30, 1.14
     -
     - pin
   * - lane
     - north-edge ports
     - func
     - 0.04, 0.60
     - 0.00, 0.60
     - mean
   * - both
     - ``scan_*``
     - func
     - 0.00, 0.10
     - 0.00, 0.10
     - chain clock
   * - both
     - ``scan_*``
     - shift
     - 0.00, 3.00
     - 0.00, 3.00
     - mean
   * - both
     - other ports
     - shift
     - 5.00, 5.00
     - 0.00, 0.10
     - mean
   * - top
     - ``rx_*``
     - func
     - 0.30, 1.10
     -
     - pin
   * - top
     - ``beam_*``
     - func
     -
     - 0.00, 0.50
     - mean

The 5% derates, early and late on cells and nets, are set in both SDC files, so that the flow and sign-off read the same ones.

Repair margins
--------------

The SDC's hold uncertainty (8 ps) and derates are sign-off's own margins. The flow's repair stages add a margin of their own only for the error of the parasitics that each stage repairs on. We measured that error on the databases of run r24 (``make hold-correlation``, runs/r25_release.rst): each stage's hold slack at FF against sign-off's extracted read of the final netlist, endpoint by endpoint, in both modes. The margins in ``flow/*/settings.tcl`` follow from it.

* The tree and global-route stages repair on estimated parasitics. Their margin is the 99th percentile of the estimate's optimism over the endpoints that sign-off reads within 50 ps of zero, rounded up. The rest is left to the ECO.
* The ECO repairs on the extraction of the routed database, which sign-off's extraction follows closely, and nothing repairs func hold after it. Its margin is the worst optimism over the endpoints that its own read puts within 30 ps of zero, the range in which it repairs. At the top this covers the full route that follows each repair (5.0 ps in r24), and the margin adds the gap between the lane views and flat timing at the boundary (1.6 ps in r24).
* Inside a partition the flat read and the lane's own read give the same hold, to 0.1 ps, at every register that the top does not feed (r24), so the lane's ECO carries no flat term.

.. list-table:: Hold margins at FF (ps)
   :header-rows: 1

   * - Stage
     - Parasitics
     - ``bf_lane``
     - ``pinedale_bf``
   * - tree, func (``hold_margin``)
     - placement estimate
     - 7
     - 15
   * - tree, shift (``shift_hold_margin``)
     - placement estimate
     - 7
     - 15
   * - global route (``grt_hold_margin``)
     - global-route estimate
     - 8
     - 12
   * - ECO, func and shift (``eco_hold_margin``)
     - extraction of the routed stage
     - 2
     - 7

Until r24 the margins were 15 ps at the tree and at global route, 30 ps for shift, 8 ps in the lane's ECO and 25 ps in the top's, set before any correlation. The shift margin alone put a hold buffer on nearly every scan hop within a clock leaf, which reads about 20 to 30 ps of hold at FF.

Known gaps
----------

* In shift, OpenSTA passes no clock edge through an ASAP7 ICG whose SE is held at 1, because of the condition on the cell's falling output arc. Up to r24 the registers behind ``bf_clock_gate`` (2,148 of the lane's 3,668) were therefore untimed in the flow's shift reads, and only sign-off, which reads the library without that condition, timed them. The flow and the project's own reads now take a copy of the cell library without the condition (``flow/scripts/liberty.tcl``, under ``build/liberty``), as sign-off does.
* The lane views used at the top are written from the routed and extracted partition, one OpenROAD session per corner (SS, FF and TT), because with several corners loaded every view takes the slow clock-to-output. They are written from a copy of ``flow/sdc/bf_lane.sdc`` without ``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc, and the clock tree path arcs are kept, so the top balances its tree to them.
* One lane model serves both of the top's modes. The copy of the SDC also drops the case analysis on ``test_mode`` and ``scan_en`` and creates ``scan_clk`` beside ``core_clk`` and ``rx_clk``, so the model has setup, hold and clock tree arcs against all three clock pins. The top's case analysis on the clock ports of the other mode picks each mode's arcs from the same file.
