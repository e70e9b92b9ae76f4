# PINEDALE-BF

PINEDALE-BF is the four-lane tile beamformer of a station digitizer ASIC, in ASAP7 at a 1.0 GHz core clock. It takes four 64b/66b PHY lanes, each with four 8-bit inputs at 800 MSa/s, applies a tracked fractional delay and gain per element and beam inside four identical lane partitions (`bf_lane`, hardened once and placed four times), and forms two beams at the top (`pinedale_bf`) through crossbars, adder trees and a whole-sample station delay buffer in SRAM. The output to the channelizer is two polarizations of 16 bits per beam and sample, with a valid and an epoch marker.

![routed top level: four lane partitions, three SRAMs, the core_clk entry and the beam output](doc/images/pinedale_bf.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and packets are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the bench and its results in [doc/verification.rst](doc/verification.rst), the constraints in [doc/constraints.rst](doc/constraints.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst). Every decisive run is recorded in [runs/](runs/).

## Status

Both levels were taken through one `make -j 2 signoff SIGNOFF_RECORD=--record` in a clean checkout (run r21 on commit dfdaa38, continued to 31a05cc, recorded in [runs/r21_release.rst](runs/r21_release.rst)). `bf_lane` gives SIGNOFF PASS in it. The run stopped four times on faults of the flow, each fixed and carried on in the same checkout, and the top had not reached its sign-off when this README was written: its ECO stage was routing again after the last fix. The top's last whole sign-off is runs/r14 (SIGNOFF PASS, flow of 74fd267), before the changes of this round, so the design as it stands is not signed off, and release 1.0 is not made. The RTL is frozen at `BEAMS` = 2, with one change after the freeze, the response to an invalid sync header while a lane is locked (doc/specification.rst, "RTL freeze").

| Item | State |
|---|---|
| Specification, interface, review table | written; findings T1 to T12 from the implementation are in the review table |
| RTL, both levels, `BEAMS` = 2 | frozen, with the invalid header change; CI runs coverage |
| Reference model and bench (12 runs), extra benches of the lane | pass at both levels; lines 100%, branches 99.7% (top) and 98.3% (lane); mutants 27/30 and 16/20 (top), 30/30 and 20/20 with the extra benches, 28/30 and 17/20 by its own bench (lane) |
| Lane rate and skew deliverable | passes on RTL: lanes at -100, 0, +50 and +100 ppm, up to 12 blocks of skew, 41,216 outputs a run bit-exact, 0 slips (`make bench-lane-rate`, runs/r15); the sign-off's gate simulation passes its ppm runs on both netlists, and the per-lane monitor does not run there |
| Gray bus report on the placed partitions | every bus passes at SS and FF on the routed design of r11 and r14 (`make gray-report`, runs/r19: skew at most 39.4 ps, path delay at most 618.6 ps); not repeated on r21 |
| `bf_lane` to GDS, views for the top | fixed outline of 93.744 x 62.910 um, chains along the clock trees, views with early arcs for hold; `signoff run signoff/bf_lane.toml`: SIGNOFF PASS (runs/r21) |
| `pinedale_bf` to GDS, whole sign-off | bump-fed power grid (r17), clock leaves within 30 um and chains along the tree (r18), ECO with a second route for stranded pins and shorts; last whole sign-off SIGNOFF PASS in runs/r14 on the flow of 74fd267; not yet signed off on the current flow (runs/r21) |
| Own checks: scan shift, four-state reset, Gray buses, targets, flat timing | each seen failing on its bad input; on r11 and r14 all pass except flat timing (shift FF hold -0.1 ps), which passed on the trial top of r18 (+5.2 ps) and whose cause in the views is fixed (r16); not yet run on r21 |
| Hand-off views (`make handoff`) | `make handoff` builds every view of both levels from a signed-off build (11 minutes on r11 and r14); not yet built from r21 |
| Release 1.0 | not made: it needs the top's sign-off of r21 and `make release` on both levels |

## Targets and results

The `bf_lane` figures come from its sign-off in runs/r21 (`runs/signoff.csv`). The top has no sign-off on the current flow yet, so its figures are those of its last whole sign-off, runs/r14 on the flow of 74fd267, except where a later partial run is named (r17 for the IR drop fed from the bumps, r18 for the tree and flat timing). Slacks are at SS 0.63 V 100 C with 5% OCV and extracted parasitics, hold also at FF, in both modes. The SRAMs have typical views only, so the paths and power that touch them are estimates.

| Target | Limit | `bf_lane` | `pinedale_bf` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (r21) | PASS on the old flow (r14); not yet run on the current flow |
| Setup slack, func | 0 or more | +134.0 ps | +92.6 ps (r14); +72.3 ps (r18, timing groups only) |
| Setup slack, shift | 0 or more | +394.5 ps | +682.5 ps (r14) |
| Hold slack, func, FF | 0 or more | +18.6 ps | +20.6 ps (r14); +25.0 ps (r18) |
| Hold slack, shift, FF | 0 or more | +14.2 ps | +19.4 ps (r14); +25.0 ps (r18) |
| Flat timing, both levels (setup, hold) | 0 or more | | r18 on the r11 lane: func SS +72.3, +31.3 ps; func FF +333.4, +8.3 ps; shift SS +540.6, +40.4 ps; shift FF +628.4, +5.2 ps |
| Lane views against flat timing | within 5 ps | | within 0.7 ps on every register-to-register row of the 20 worst pins a mode (r16) |
| Throughput | at least 12,780 input samples per 1,000 cycles | 12,800 (bench) | 12,800 (bench) |
| Release latency | at most 24 cycles | 20 (bench) | 20 (bench) |
| Lane rate and skew run | bit-exact over 40,000 cycles, no slip | | 41,216 outputs a run bit-exact, 0 slips (r15, RTL) |
| rx_clk insertion, skew | 350 ps, 80 ps | | 217.9 ps, 16.9 ps flat at SS (r14) |
| core_clk insertion, skew (whole domain, flat) | 590 ps, 100 ps | | 502.9 ps, 75.7 ps flat at SS (r14) |
| Gray pointers, first stage skew and delay | 150 ps, 800 ps | | 39.4 ps, 618.6 ps at SS in the placed partitions (r19) |
| Partition outline | at most 5,900 um2 | 5,897.4 um2 (93.744 x 62.910 um) | |
| Partition utilization | 58% | 56.0% after routing, on the fixed outline | |
| Channels between partitions | at most 12 um | | 10.37 um |
| SLVT cells | at most 32% | 0% | 0% |
| Static IR drop | 1% lane, 2% top, 3% summed | 0.26% | 1.32% fed from the 40 um bumps (r17); summed with the lane: 1.56% |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass (r14; r17 for the new grid) |
| Placed cells | 23,000 lane, 17,000 top, 109,000 in all | 21,068 | 25,999 own (r18), 110,271 in all with four lanes of r21 |

## Flow

Each level runs through its own OpenROAD stages in `flow/scripts`: floorplan, power grid, scan flop swap, global placement, chain stitching by location, detailed placement, clock trees with the chains stitched again along each tree, repair, global and detailed route, an ECO stage on the routed database with its extracted parasitics (func, then shift), fill, extraction and GDS. The lane then writes one timing view per corner for the top. At the top, `flow/pinedale_bf/clock_tree.tcl` builds the `core_clk` and `scan_clk` trunks and H trees to the partitions, and `flow/pinedale_bf/balance.tcl` sizes the delay chain ahead of the top's register tree in each mode. A database is saved after every stage, and a stage is redone when the content of its sources changes (hashes under `build/flow/stamps`), not their dates.

## Running it

The test command, which CI runs through `.ci/run`, is `make -j 2 ci`. It needs the tools of the machine image: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and Python 3 with pytest (installed by `.ci/run`).

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench, mutants and coverage at both levels; model tests and case files; the lane through global placement with the constraint, macro and supply checks and the floorplan check with its failing case; the lane views and `signoff run --early` on both levels |
| `make lane`, `make top` | each level through its flow, under `build/flow`; a stage can also be named by its path, as in `make build/flow/bf_lane/6_placed.odb` |
| `make -j 2 signoff` | both levels to GDS with the ECO stage, `signoff run` on each (`SIGNOFF_RECORD=--record` adds the figures to `runs/signoff.csv`), then `make checks` on the routed databases |
| `make release` | `signoff run --release` on both levels, after a recorded `make signoff` |
| `make checks` | the project's own checks, `check-scan`, `check-xprop`, `check-gray`, `check-targets` and `check-flat`, then each `-bad` target, which runs it on a bad input and expects it to fail |
| `make gray-report`, `make cell-table`, `make boundary` | the Gray buses of the four placed partitions flat at SS and FF, the placed cells of each level by kind (rewrites the size plan in the specification), and the 20 worst boundary paths of each mode on the lane views against flat timing (`boundary-table` prints the table again); each has a `-bad` target |
| `make bench-lane-rate` | the lane rate and skew deliverable with its per-lane figures and slip count (`-bad` puts one lane past what the FIFOs hold) |
| `make -j 2 handoff` | the hand-off views of both levels under `build/handoff`: database, GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, plain SDC per mode, pin order, clock insertion and a manifest (`make handoff-doc` writes the pin order tables in `doc/`) |
| `make pictures` | the labelled layout pictures in `doc/images` |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases` (`--check` compares) |

`build/` holds every result and is not committed.
