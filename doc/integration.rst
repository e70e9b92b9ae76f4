PINEDALE-BF integration notes
=============================

PINEDALE-BF is delivered to the chip as one hard block, ``pinedale_bf``. It holds the four ``bf_lane`` partitions (``u_lane0`` to ``u_lane3``), the coefficient SRAM and the two station delay SRAMs, and it runs from one supply pair and three kinds of clock. These notes give what the chip needs to place, power, clock, constrain and test the block.

The views are built by ``make -j 2 handoff`` from the signed-off databases and the sign-off run folders, into ``build/handoff/pinedale_bf`` and ``build/handoff/bf_lane``, and each folder has a ``MANIFEST.tsv`` with the size and SHA-256 of every file. The target stops if a database, GDS or lane view is not the one that its level's sign-off judged. Each figure below names the run that made it, and each is given once, so that a later run can refresh it in one place. The layout is under Outline and Supplies, the clock insertion under Clocks, the scan chains under Scan, and every other result under Figures.

The figures come from r26 on commit 32fa101 (runs/r26_release.rst), release 1.2, one ``make signoff`` from a clean checkout on an empty build folder, in which both levels give SIGNOFF PASS and pass ``signoff run --release``, and every project check passes, unless another run is named. r26's partition is the same as r25's throughout, and its top's floorplan and placement are the same as r25's. Release 1.1 (r24, b5e47d9) had the same outline, pins, supplies and SRAM placement; its LEF abstracts blocked only the occupied area, and its Liberty views gave the supplies as plain pins.

Outline and placement
---------------------

The block is a rectangle of 448.848 x 114.750 um (51,505 um2) in r24 to r26, with its origin at the south-west corner. The lane inputs, the beam outputs, ``core_clk`` and ``rst_n`` are all on the south edge, which should therefore face the PHY lanes and the channelizer. The scan ports are on the west edge.

Inside, the partitions sit in a row along the south edge, all R0, above a strip of 2.16 um that holds the lane input buffers. The top band north of them holds the alignment, tracker and coefficient SRAM at the centre, the crossbars and adder trees east of centre, and the station SRAMs at the east end. The macros are placed as follows, as the floorplan stage placed them in r14 and again, unchanged, in r21 to r26 (``2_floorplan.log``). The partition's outline is fixed in ``flow/bf_lane/settings.tcl``, and the lane of r26 came out at 54.6% utilization within it (56.0% in r24).

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin x, y (um)
     - Size (um)
   * - ``u_lane0``
     - ``bf_lane``
     - 1.296, 2.160
     - 93.744 x 62.910
   * - ``u_lane1``
     - ``bf_lane``
     - 105.408, 2.160
     - 93.744 x 62.910
   * - ``u_lane2``
     - ``bf_lane``
     - 209.520, 2.160
     - 93.744 x 62.910
   * - ``u_lane3``
     - ``bf_lane``
     - 313.632, 2.160
     - 93.744 x 62.910
   * - ``u_tracker/u_coeff_ram/u_sram``
     - ``fakeram7_128x64``
     - 224.640, 78.576
     - 16.720 x 21.600
   * - ``g_beam[0].u_beam/u_station_delay/u_station_ram/u_sram``
     - ``fakeram_256x64``
     - 403.056, 68.352
     - 16.720 x 42.000
   * - ``g_beam[1].u_beam/u_station_delay/u_station_ram/u_sram``
     - ``fakeram_256x64``
     - 428.544, 68.352
     - 16.720 x 42.000

Pins
----

Every signal pin is on the south or the west edge. The order, layer, centre and width of each are in the generated table ``doc/pin_order_pinedale_bf.rst``, which runs west to east along the south edge and then north to south on the west edge. Both tables were written by ``make handoff-doc`` from the databases of r24, the same as from those of r23, and ``make handoff`` checks that they are current, as it found them for r26. ``doc/pin_order_bf_lane.rst`` gives the same for the partition, for reference only, since its pins are inside the block.

.. list-table::
   :header-rows: 1

   * - Ports, west to east
     - Edge
     - Layer
     - Pitch (um)
   * - lane 0, then lane 1: ``rx_clk{k}``, ``rx_valid{k}``, ``rx_header{k}``, ``rx_data{k}``, each below its partition
     - south
     - M5
     - 0.96
   * - ``core_clk``, ``rst_n``, in the channel between lanes 1 and 2
     - south
     - M5
     - 0.96
   * - lane 2, then lane 3, as above
     - south
     - M5
     - 0.96
   * - ``beam_valid``, ``beam_epoch``, ``beam_data``, below the east column
     - south
     - M5
     - 0.48
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, south to north
     - west
     - M4
     - about 1.08

Each pin is a 0.024 um wide shape reaching 0.24 um into the die. The lane pins lie under their partition's own south pins, so each lane's bus leaves the block in the same order as it enters the partition.

Supplies and layers
-------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M5
     - partition signals and clocks, partition supply straps on M5
   * - M1 to M7
     - top signals, clocks on M4 to M7
   * - M8, M9
     - supply only

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal, and it is fed from flip-chip bumps with 16 um pads, 40 um apart on each rail. ``VDD`` and ``VSS`` columns alternate every 20 um, and every column has a bump in each row. The grid is drawn for an array centred on the block's die, which gives 22 columns and 3 rows, so 33 bumps a rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - ``VDD``
     - 14.424 + 40k, k = 0 to 10
     - 17.375, 57.375, 97.375
   * - ``VSS``
     - 34.424 + 40k, k = 0 to 10
     - 17.375, 57.375, 97.375

The chip must place the block so that its bumps land on these positions. At any other offset the M9 straps no longer run under the pads, and the grid, the list of bump sources and the IR analysis must all be made again.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width (um)
     - Arrangement
   * - M8
     - horizontal
     - 1.6
     - both nets alternate, 1.04 um apart, 5.28 um for each net
   * - M9
     - vertical
     - 1.6
     - three straps of a column's net, 5.28 um apart, under each bump column, none between the columns

The middle strap of each group lies 1.328 um west of its column's centre, so the whole group stays inside the pad. In r24 (``3_pdn.odb``, the same as in r21 to r23, and with the same supply wires in r26) the ``VDD`` straps are centred at x = 7.816, 13.096 and 18.376 um plus 40k, and the ``VSS`` straps at x = 27.816, 33.096 and 38.376 um plus 40k (k = 0 to 10), 33 a rail. They run the full height of the core, from y = 0.531 to 113.409 um. The 21 M8 straps of each net are centred from y = 2.54 um (``VSS``) and 5.18 um (``VDD``) at 5.28 um. M7 and the layers below keep the pitch of the earlier grid (M7 at 21.6 um for each net), as the specification's power grid section gives them.

The static IR drop is shared out as 2% at the top, 1% in each partition, and 3% summed per rail. Sign-off feeds the top at its bumps, as ``power.sources`` points along the straps of each bump's net under its pad. ``scripts/bump_sources.py`` writes these points into ``signoff/pinedale_bf_bumps.toml`` from the routed DEF, and it must be run again whenever the grid or the die changes. The results are under Figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ns)
     - Source
   * - ``core_clk``
     - func
     - 1.000
     - chip PLL
   * - ``rx_clk0`` to ``rx_clk3``
     - func
     - 2.424 (412.5 MHz +100 ppm)
     - recovered clock of each PHY lane, asynchronous to the others and to the core
   * - ``scan_clk``
     - shift
     - 10.0
     - tester

``scan_clk`` must be held low in func, and ``core_clk`` and ``rx_clk0`` to ``rx_clk3`` in shift, because the timing of each mode assumes it.

The insertion below runs from each clock pin to every register clock pin of the block, partitions included. It is measured by ``flow/scripts/handoff_clocks.tcl`` on the hand-off netlists, SPEF and SDC, with the top read flat with its four partitions, as part of ``make handoff`` (``build/handoff/pinedale_bf/pinedale_bf_clocks.tsv``). Arrivals carry the SDC's 5% derates. Earliest is the least early arrival, mean the average of each register's midpoint between early and late, latest the greatest late arrival, and skew the spread of late arrivals. In shift the measurement releases the case analysis on ``scan_en``, because OpenSTA stops the clock at a clock gate whose test enable is held at 1, and ``test_mode`` still selects ``scan_clk`` at every root.

The table is that of r26 (``make handoff``). The skew of ``core_clk`` and of ``scan_clk`` is within the plan's 100 ps at every corner, and that of each ``rx_clk{k}`` within 80 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 15,081
     - 388.2
     - 451.9
     - 518.7
     - 77.6
   * - ``core_clk``
     - TT
     - 15,081
     - 291.1
     - 337.9
     - 388.3
     - 57.6
   * - ``core_clk``
     - FF
     - 15,081
     - 231.3
     - 272.9
     - 315.3
     - 53.1
   * - ``rx_clk{k}``, each
     - SS
     - 817
     - 176.0
     - 198.5
     - 220.9
     - 16.4
   * - ``rx_clk{k}``, each
     - TT
     - 817
     - 128.3
     - 143.3
     - 157.4
     - 9.8
   * - ``rx_clk{k}``, each
     - FF
     - 817
     - 101.3
     - 112.7
     - 124.7
     - 8.3
   * - ``scan_clk``
     - SS
     - 18,349
     - 523.9
     - 602.2
     - 666.8
     - 74.7
   * - ``scan_clk``
     - TT
     - 18,349
     - 401.7
     - 454.9
     - 507.7
     - 53.8
   * - ``scan_clk``
     - FF
     - 18,349
     - 324.0
     - 369.8
     - 418.1
     - 52.7

We suggest that the chip balances ``core_clk`` at the block's pin against the mean insertion. The ``beam_*`` budgets below count from a register near that mean (Port budgets), so a chip register that captures the beams sees that latency on the block's side. The ``rx_clk`` trees are short, because the lane inputs are timed against ``rx_clk{k}`` at the block's pin, and the PHY must launch each lane's data against its own clock. ``scan_clk`` is slow, and only the shift paths between the block and the tester depend on its insertion.

Port budgets
------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into 10 fF. The budgets are the block's side of each transfer, as ``doc/constraints.rst`` derives them. "Pin" counts from the clock at the block's pin. "Mean" counts from the clock at one register of the top, which the hand-off SDC names with ``-reference_pin``. Sign-off picks the register nearest the mean arrival over the top's own registers, with the partitions read as views, while the mean under Clocks counts every register of the block. The two means were 10.2 ps apart for ``core_clk`` at SS and 15 to 28 ps apart for ``scan_clk`` in r16, the top's mean being the later.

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
     - 1100, input
     - 300, input
     - pin
   * - ``beam_valid``, ``beam_epoch``, ``beam_data``
     - func
     - ``core_clk``
     - 500, output
     - 0, output
     - mean
   * - ``rst_n``
     - func, shift
     - ``core_clk``, ``scan_clk``
     - 800 to the first synchronizer stage
     - no hold check
     - pin
   * - ``scan_in``, ``scan_out``
     - shift
     - ``scan_clk``
     - 3000, input and output
     - 0
     - mean
   * - functional inputs
     - shift
     - ``scan_clk``
     - 5000, input
     - 5000, input
     - mean
   * - functional outputs
     - shift
     - ``scan_clk``
     - 100, output
     - 0, output
     - mean
   * - ``scan_in``, ``scan_out``, ``scan_clk``
     - func
     - the chain's clock
     - 100
     - 0
     - pin (rx chains), mean (core chains)

``test_mode`` and ``scan_en`` are static in each mode and carry case analysis, not delays.

Reset
-----

``rst_n`` is asynchronous and active low. Each clock domain of each level synchronizes it with two flops and resets its registers synchronously, since the ASAP7 scan flops have no asynchronous reset. The chip should therefore hold ``rst_n`` low while every clock runs, for at least three cycles of the slowest clock (``rx_clk``, 2.424 ns) so that every domain is reset. Each domain leaves reset two of its own clock edges after ``rst_n`` rises, and the domains may leave reset in any order. ``test_mode`` high holds every domain out of reset, so the scan chains control every flop in test. What the partitions show at their own ports during and after ``rst_n`` and a lane reset is given in ``doc/interface.rst``. It is internal to the block and asks nothing more of the chip.

Scan
----

There are ten chains, one a clock domain, each from ``scan_in[n]`` to ``scan_out[n]``. They shift on ``scan_clk`` with ``test_mode`` = 1, which selects ``scan_clk`` at every clock root, and ``scan_en`` = 1, which selects SI at every scan flop and enables every clock gate. Both levels stitch their chains again at the tree stage, leaf by leaf along each clock tree, which keeps most hops inside one clock leaf and saves hold buffers. The lengths below are those of the tree stage of r21 to r24 and of r26 (``7_1_cts.log`` of each level). The top's chains follow the tree's leaves, with the registers that have leaves of their own.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0, 2, 4, 6
     - ``rx_clk`` of lane 0, 1, 2, 3
     - 817 each
   * - 1, 3, 5, 7
     - ``core_clk`` of lane 0, 1, 2, 3
     - 2,851 each
   * - 8
     - top, west half
     - 1,837
   * - 9
     - top, east half
     - 1,837

The longest chain takes 2,851 shifts, 28.5 us at 10 ns. Only shift is timed. Capture with ``test_mode`` = 1 and ``scan_en`` = 0 has no mode of its own in the SDC.

Keep-outs
---------

The LEF abstract blocks M1 to M9 over the whole outline, so the chip must not route across it, and it reaches the pins from outside the south and west edges. Around every pin shape, the supply straps included, each layer's minimum spacing is left free, and each blockage carries ``DESIGNRULEWIDTH`` at the layer's minimum width, so that a router keeps only that spacing from it. ``make handoff`` checks that no part of the outline is open on any layer, and that no blockage lies within that spacing of a pin. Inside the block, the SRAMs have halos of 2.16 um and the partitions of 0.54 um.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/pinedale_bf``
     - For
   * - ``pinedale_bf.odb``
     - the signed-off OpenROAD database, for chip assembly in OpenROAD
   * - ``pinedale_bf.gds``
     - the layout, with the partitions' GDS merged in. The SRAMs are black boxes, because the kit's fakerams have no layout. Streams carry no dates, so one database always gives the same bytes.
   * - ``pinedale_bf.lef``
     - the abstract, for chip placement and routing
   * - ``pinedale_bf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models at SS 0.63 V 100 C, TT and FF, written as the lane's views are (below) in one session a corner, for chip setup and hold timing with the block as a cell
   * - ``pinedale_bf.v``
     - the gate netlist, for chip simulation and flat timing with the partitions' netlist. Its fill and tap cells have no Liberty view and link as black boxes.
   * - ``pinedale_bf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the top's parasitics as sign-off extracted them, for flat timing
   * - ``pinedale_bf_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode as plain SDC, read back clean by ``sta``, for flat timing of the block. They are evaluated on the signed-off database at SS, FF and TT together, so the budgets that count from the mean arrival share one reference register at every corner, where sign-off chose one at each corner.
   * - ``pinedale_bf_pins.csv``
     - the pin order, as in ``doc/pin_order_pinedale_bf.rst``
   * - ``pinedale_bf_clocks.tsv``
     - the clock insertion of the table above
   * - ``MANIFEST.tsv``
     - size and SHA-256 of each file

``build/handoff/bf_lane`` holds the same set for the partition, which flat timing of the block needs (its netlist and SPEF). Its LEF and Liberty views are copies of those that the top was built and signed off on. ``make handoff`` also checks that each level's LEF and Liberty views agree on every pin's name and direction, and ``make handoff-bad`` shows each hand-off check failing on a bad input in ``tests/cases``.

The Liberty views of both levels are written one session a corner by the procs in ``flow/scripts/timing_model.tcl``, called for the lane from ``flow/scripts/views.tcl`` and for the top from ``flow/scripts/handoff_views.tcl``. They read the boundary as flat timing does:

* The clock-to-output arcs leave out the SDC's 10 fF output load, which ``write_timing_model`` otherwise keeps in every arc.
* Each clock-to-output arc is followed by an early twin, the same table less the spread between the latest and the earliest arrival at that pin. The level above takes the twin for hold and the first arc for setup. The twin is marked ``sdf_cond : "early"`` only to keep the two apart, because OpenSTA gives two arcs of the same pins, type and condition the first one's tables.
* The setup and hold checks at the inputs carry the level's own derates, as tables over the slew at the pin from 0 to 400 ps. These are 5% on every cell and net, and at the top 10% on the SRAMs' cells.
* The clock pins carry fixed slews, the larger of rise and fall, measured by ``make clock-slews`` on r24's routed top. The lane's are those at the partitions' clock pins, the worst of the four (``core_clk`` 16.7 ps, ``rx_clk`` 28.5 ps and ``scan_clk`` 13.7 ps at SS). The top's are those that its SDC's driving cell, ``BUFx4_ASAP7_75t_R``, gives at each clock port (16.4 ps at ``core_clk`` and ``scan_clk`` and 28.5 ps at ``rx_clk{k}`` at SS). r26's top gives the same within 0.2 ps at every pin, port and corner.
* ``VDD`` and ``VSS`` are pg_pins at the corner's voltage from the cell libraries (0.63 V at SS, 0.77 V at FF and 0.70 V at TT), and every signal pin is related to them.
* The arcs of a pin against its clocks are listed in order of clock name and then edge. ``write_timing_model`` orders them by where the clock edges lie in memory, so a change elsewhere in the session can rewrite a view that times the same.

On the signed-off top of r26, every register-to-register row among the 20 worst partition pins of each mode, hold at SS and FF and setup at SS, read within 1.2 ps of flat timing on these views (``make boundary``), as within 1.6 ps on the top of r24, 1.0 ps on the top of r23 and 0.7 ps on the top of r14 (r16). Flat timing of both levels is the check that covers the views' clock slews.

The top's views were checked the same way on a routed trial top built before r21 on the earlier lane views, against flat timing of that top on its lane views with sign-off's SPEF and the model's constraints. At SS and FF, with 50 ps at the data inputs, the 20 worst port arcs of each kind (input setup and hold, clock-to-output latest and earliest) read within 0.001 ps of flat timing, with two exceptions. The views write the 800 ps bound on ``rst_n`` as a setup check against each clock, and the clock gating check of ``test_mode`` at the core clock's root mux as a hold check on the falling edge of ``scan_clk``. The hand-off SDC keeps the bound, and ``test_mode`` is held in each mode.

Estimates
---------

These figures rest on estimates and are less certain than the rest:

* The SRAMs have typical views only. Every path and every power figure that touches them is an estimate. The SDC derates their cell delays by 10% each way, and sign-off takes 3 mW for each ``fakeram_256x64`` and 1.5 mW for the ``fakeram7_128x64``.
* The kit's extraction rules have one RC corner, so the SPEF of SS, TT and FF are the same file, and the corners differ only in their cells.
* Power comes from the activity of the ``workload`` bench run, simulated without cell delays, so glitch power is left out.
* The static IR drop is fed from the bump array of Supplies, centred on the die, which stands in for the block's real place in the chip's bump map. Dynamic drop is not analysed. The chip's own analysis, with its bump map, package and neighbours, must confirm the block's share.
* The clock tree arcs of the top's Liberty views are not the block's insertion, so the clocks are balanced from the table under Clocks and not from the views. In r24 the ``rx_clk{k}`` arcs read 128 ps at SS. In r26's SS view they read 0.13 ps, and the ``core_clk`` arcs 234.3 ps as the maximum and 407.3 ps as the minimum, against 176.0 to 220.9 ps and 388.2 to 518.7 ps in that table; why ``write_timing_model`` gives these values was not traced.

Known weaknesses
----------------

* Inside the block, the ``core_clk`` trunk and H reach the partitions' pins at 241 to 252 ps at SS in r24, over the plan's budget of 250 ps for that part by up to 2.3 ps, since the H has a relay stage that keeps its halves alike. The partitions' own share is at most 271 ps against 300, and the whole insertion, 526.8 ps, is within its 590 ps limit. The H's east arm still runs over M6 above its row, through the crowded band over lanes 2 and 3, so those lanes took their clock about 10 ps after lanes 0 and 1 in r24. In r26 the partitions' registers take ``core_clk`` up to 27 ps apart at SS (``u_lane0`` first, ``u_lane2`` last, flat), against 10 ps in r25; the cause was not traced, and the whole-domain skew of 77.6 ps stays within 100.
* Every invalid sync header on a locked lane realigns all four lanes, even one on an idle block, which carries no sample. ``beam_valid`` falls at once and is back within five epochs (6,400 core cycles) plus the latency from the lane pins to the output, as the specification's block lock section derives. The bench saw 2,638 to 3,908 core cycles from the header to the rise of ``beam_valid`` over 24 hits (doc/verification.rst, commit 238360c). No output is valid and wrong because of an invalid header, but the output lost grows with the link's bit error rate.
* A bit error in a block's payload is not detected, because 64b/66b carries no check. The descrambler turns it into three wrong bits, 39 and 58 bits apart. It can give wrong samples with ``beam_valid`` high, a configuration word that the packet's CRC then rejects, or a wrong AM epoch, which matters only while the lanes hunt. No run injects payload errors.
* A lane that pauses ``rx_valid``, or sends idle blocks, ahead of an invalid header in epoch c can deliver its AM of c + 1 after the tracker's timer, timed from the last epoch start, expires. The lanes still release on that AM, but the timer's pass has already prepared epoch c + 2, so ``beam_valid`` rises three epochs after the release epoch instead of two (specification, Block lock), one epoch later than after the header alone. The outage stays within the five epochs above. One surviving mutant of the top's draw acts only in such a case (in ``u_lane3`` the block lock's count of invalid headers also counts cycles with ``rx_valid`` low), and no run separated it from the RTL. For the other survivors, ``doc/verification.rst`` gives why the block's outputs cannot show them.
* The top's Liberty views take fixed slews at the clock ports, those of the SDC's driving cell. A chip clock driver with another slew shifts the arcs of that clock by the difference's share of the first stage's delay, which the views do not show.
* The bench does not run scan mode. ``make check-scan`` shifts every chain of both netlists instead, and capture with ``test_mode`` = 1 and ``scan_en`` = 0 is not timed.
* The bench does not reach the 64-cycle hunt timeout of the lane alignment.
* The DRC deck runs on a sample of the die's windows, and markers of the rules that stock blocks break too are not judged. ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and at the top each partition is traced to its pins only. The figures are under Figures.
* In a flat read of the block with its partitions, the top SDC's bound on ``u_lane*/rst_n`` names hierarchical pins, which sta ignores with a warning. The project's flat reads (``scripts/flat_read.tcl``) put the same bound on the partitions' first reset synchronizer stages instead.
* The top's Liberty views give the cell area of the top's own cells, not the outline.

Figures
-------

Every figure comes from r26, from the sign-off reports of both levels and from ``make checks``. The lane's databases are the same as in r25.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict, ``bf_lane``, record and release runs
     - SIGNOFF PASS, SIGNOFF PASS
   * - sign-off verdict, ``pinedale_bf``, record and release runs
     - SIGNOFF PASS, SIGNOFF PASS
   * - setup slack, partition, func at SS
     - +124.2 ps
   * - hold slack, partition, at FF in func and shift
     - +8.0 ps, +8.0 ps
   * - setup slack, block, func at SS (on the lane views)
     - +72.9 ps
   * - hold slack, block, at FF in func and shift (on the lane views)
     - +9.0 ps, +9.0 ps
   * - flat timing of both levels, worst setup at SS and hold at FF, func and shift (``make check-flat``)
     - +72.9 ps, +8.0 ps; +540.2 ps, +8.0 ps
   * - flat ``core_clk`` insertion and skew over the whole domain, SS and FF (``make check-flat``)
     - 518.7 ps and 77.6 ps, 315.3 ps and 53.1 ps
   * - flat ``scan_clk`` skew over the whole domain, SS and FF (``make check-flat``)
     - 74.7 ps, 52.7 ps
   * - static IR drop, partition, ``VDD`` and ``VSS``
     - 0.20% (1.41 mV), 0.25% (1.76 mV)
   * - static IR drop, top, fed at the bumps, ``VDD`` and ``VSS``
     - 1.30% (9.11 mV), 1.21% (8.46 mV)
   * - static IR drop, summed (top and partition, worst rail of each, ``make check-targets``)
     - 1.55%
   * - DRC, partition: windows checked, unjudged markers of the stock-block rules
     - 36 of 70, 10,857
   * - DRC, top: windows checked, unjudged markers of the stock-block rules
     - 108 of 540, 71,580
   * - placed cells, partition, against 23,000 planned
     - 20,002
   * - placed cells, top's own, against 17,000 planned
     - 22,688 (102,696 in all with four partitions)
   * - hold buffers, partition and top
     - 47, 709
   * - mutants caught, partition's draw, all and control
     - 100%, 100%
   * - mutants caught, top's draw, all and control
     - 90%, 80%
   * - power of one partition on the workload activity
     - 7.46 mW
   * - power of the block on the workload activity
     - 57.4 mW, of which 45.9 mW in the partitions and SRAMs
