Top IR drop fed from the bump grid
==================================

Up to r14 the top's static IR drop (1.65%) was read with each net fed over all 21 of its M9 straps, end to end. The chip feeds the block from bumps with 16 um pads, 40 um apart on each rail, so that figure left out the drop on M9 and M8 between the bumps. Sign-off now feeds the top at its bumps: ``scripts/bump_sources.py`` reads the M9 straps from the routed DEF and writes the points on the straps of each bump's net under its pad into ``signoff/pinedale_bf_bumps.toml``, which ``signoff/pinedale_bf.toml`` includes. The bump model is given in the specification's power grid section.

Before
------

On the routed top of r14 (``signoff run signoff/pinedale_bf.toml --only grid,power,ir -j 4 --out build/signoff/ir_before``, commit 1888edc)::

   fail drop/VDD: 3.0177 % (at most 2), 21.1 mV at u_tracker/u_coeff_ram/u_sram (233, 89.376)
   pass drop/VSS: 1.9284 % (at most 2), 13.5 mV at clock_sram1 (425.844, 89.1)

With the lane's 0.24%, ``scripts/check_targets.py --only ir`` on that run read 3.25% summed and failed.

The M8 and M9 straps stood at 21.6 um for each net, which does not divide the bump pitch. 15 of the 66 bumps had no strap of their net under the pad: the VDD columns at x = 214.4 and 254.4 um and the VSS columns at 34.4, 274.4 and 314.4 um. The coefficient SRAM at the centre of the band draws 4.3 mW and sits between the two unfed VDD columns, so its current came from the VDD bumps about 60 um to either side, over 1.6 um straps of 0.4 ohm a square. The VSS worst spot is the gap between the two station SRAMs, where the SRAMs' hold buffers crowd the east SRAM's pin edge.

Fix
---

The M9 straps now stand under the bump columns, three 1.6 um straps of the column's net under each pad, and none between the groups. M8 carries no signal at the top, so it is filled with 1.6 um straps of both nets, 1.04 um apart (5.28 um for each net). M7 and the layers below are unchanged, so the top's routing layers keep every track. The script asked first for six M9 straps 2.64 um apart, and pdngen dropped every second one without a message. It now asks for the three that are built, and on the same floorplan it writes the same DEF, byte for byte.

Candidates were judged before the rebuild with an OpenROAD session of our own, not committed. It rebuilt the grid on r14's routed database, set the instance powers of r14's sign-off power report and the layer resistances that sign-off uses, and solved each net with ``analyze_power_grid`` fed at the bump points. On r14's grid it gave sign-off's 3.02% and 1.93% exactly.

.. list-table::
   :header-rows: 1

   * - Grid on r14's database
     - VDD
     - VSS
   * - r14: M8 and M9 at 1.6 um, 21.6 um for each net
     - 3.02%
     - 1.93%
   * - M9 three 2.0 um straps a column, M8 2.0 um at 6.4 um
     - 1.19%
     - 1.19%
   * - the same, with M7 at 10.8 um for each net
     - 0.97%
     - 0.84%
   * - M9 three 1.6 um straps a column, M8 1.6 um at 5.28 um (taken)
     - 1.32%
     - 1.24%

The 2.0 um straps gain 0.13 points, but at 1.805 um and wider M8 falls under the LEF's two-cut rule, which no routed run of ours has yet been checked against. M7 at 10.8 um gains another 0.2 to 0.35 points for twice the M7 tracks under power. Neither was needed for the 2% share.

After
-----

The top was rebuilt from its floorplan (settings changed) to GDS at ``NUM_CORES=4`` on the flow of commit 00e4bc5. The floorplan came out identical to r14's, global routing differed by 9 M7 tracks, and detailed routing and both ECO routes ended with 0 violations. The source list was made again from the new DEF, and ``signoff run signoff/pinedale_bf.toml --only grid,power,ir -j 4 --out build/signoff/ir_after`` read::

   pass drop/VDD: 1.3233 % (at most 2), 9.26 mV at hold7740 (425.871, 88.83)
   pass drop/VSS: 1.2384 % (at most 2), 8.67 mV at clock_sram1 (425.844, 89.1)

Both worst spots are now in the gap between the station SRAMs, where no M7 strap runs and the hold buffers at the east SRAM's pins are fed over M5 and M6 alone. ``make check-targets`` with ``CHECKS_SIGNOFF_DIR`` on a folder that joins the lane's r11 run and ``ir_after`` read::

   ir: partition and top together 1.56% (at most 3% per rail)
   targets passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 grid
     - r17 grid
   * - static drop, VDD, fed at the bumps
     - 3.02%
     - 1.32%
   * - static drop, VSS, fed at the bumps
     - 1.93%
     - 1.24%
   * - summed with the lane's 0.24%
     - 3.25% (fail)
     - 1.56%
   * - bumps with no strap of their net under the pad
     - 15 of 66
     - 0 of 66
   * - source points, VDD and VSS
     - 270, 240
     - 990, 990
   * - setup slack, func SS (ps, ``final_timing.txt``)
     - +92.6
     - +91.8
   * - hold slack, func FF (ps, ``final_timing.txt``)
     - +20.6
     - +20.6
   * - hold slack, shift FF (ps, sign-off ``slack``)
     - +19.4
     - +19.2
   * - V7.M8.AUX.2 markers in the sampled DRC windows (not judged)
     - 7,323
     - 28,457
   * - router violations after the ECO
     - 0
     - 0
   * - placed cells of the top
     - 28,176
     - 28,177
   * - power (mW)
     - 57.28
     - 57.28

A second partial run (``signoff run signoff/pinedale_bf.toml --only routing,drc,lvs,slack -j 4 --out build/signoff/ir_after_layout``) passed all four checks. Its worst slacks are +91.8 ps of setup in func at SS and +19.2 ps of hold in shift at FF. The DRC deck ran, as in r14, on 108 of the die's 540 windows. The markers of the rules that stock blocks break rose from 49,674 to 70,787, and the rise is in V7.M8.AUX.2, since M8 now crosses each M7 strap about four times as often.

Not checked
-----------

The whole sign-off, flat timing and the scan check were not run on the new database, and the DRC windows that the deck did not draw were not checked. ``flow/scripts/pdn.tcl`` is shared with the lane, whose branch of it is unchanged, but its stamp now differs: a build folder that holds a routed lane will redo the lane from its power grid stage. In this run the stamp was dated back to before the lane's power grid stage so that the lane was not rebuilt. The routed database was made by the six-strap request of 00e4bc5, and the three-strap request of 6eb0d48 gives the same DEF from the same floorplan but was not run through the whole flow. The bump array is centred on the die, which stands in for the block's real place in the chip's bump map. The three M9 straps of a column sit 1.32 um west of its centre, inside the pad.
