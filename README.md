# PINEDALE-BF

PINEDALE-BF is the four-lane tile beamformer of a station digitizer ASIC, in ASAP7 at a 1.0 GHz core clock. It takes four 64b/66b PHY lanes, each with four 8-bit inputs at 800 MSa/s, applies a tracked fractional delay and gain per element and beam inside four identical lane partitions (`bf_lane`, hardened once and placed four times), and forms two beams at the top (`pinedale_bf`) through crossbars, adder trees and a whole-sample station delay buffer in SRAM. The output to the channelizer is two polarizations of 16 bits per beam and sample, with a valid and an epoch marker.

![routed top level: four lane partitions, three SRAMs, the core_clk entry and the beam output](doc/images/pinedale_bf.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and packets are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the bench and its results in [doc/verification.rst](doc/verification.rst), the constraints in [doc/constraints.rst](doc/constraints.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst). Every decisive run is recorded in [runs/](runs/).

## Status

Release 1.2 (run r26 on commit 32fa101, [runs/r26_release.rst](runs/r26_release.rst)) is the signed-off release: a fresh clone on an empty build folder, one `make -j 2 signoff SIGNOFF_RECORD=--record` that ended with status 0, both levels SIGNOFF PASS, every own check passing and each of them failing on its bad input, and `make release` (`signoff run --release`) ending SIGNOFF PASS at both levels. It holds 47 hold buffers in a partition and 709 at the top, against 1,111 and 5,039 in release 1.1 (r24). Later commits change documents, run records, `signoff/pending`, the layout picture and the comment at the head of `flow/scripts/cts_shift.tcl`. That comment is the only change to a file the flow reads, and no command changes; since a stage is redone when its sources' content changes, `make` on a build of 32fa101 redoes both levels from the tree stage on. The RTL is frozen at `BEAMS` = 2, with one change after the freeze, the response to an invalid sync header while a lane is locked (doc/specification.rst, "RTL freeze").

| Item | State |
|---|---|
| Specification, interface, review table | written; findings T1 to T21 from the implementation are in the review table |
| RTL, both levels, `BEAMS` = 2 | frozen, with the invalid header change; CI runs coverage |
| Reference model and bench (12 runs), extra benches of the lane | pass at both levels; lines 100%, branches 99.7% (top) and 98.3% (lane); mutants 27/30 and 16/20 (top), 30/30 and 20/20 with the extra benches, 28/30 and 17/20 by its own bench (lane) |
| Lane rate and skew deliverable | passes on RTL: lanes at -100, 0, +50 and +100 ppm, up to 12 blocks of skew, 41,216 outputs a run bit-exact, 0 slips (`make bench-lane-rate`, runs/r15); sign-off's gate simulation of r26 passes the ppm runs, with their injected header errors, on the synthesized and the routed netlists, and the per-lane monitor with its slip count does not run there |
| Gray bus report on the placed partitions | every bus of the four placed partitions passes at SS and FF on r26 (`make gray-report`): at most 24.2 ps of skew and 658.8 ps of delay at SS |
| `bf_lane` to GDS, views for the top | SIGNOFF PASS (r26, the same databases as r25); fixed outline of 93.744 x 62.910 um, chains along the clock trees by arrival bin, `scan_clk` balanced between the two trees, 47 hold buffers, views with early arcs for hold, supply pins as pg_pins and the whole outline blocked in the LEF |
| `pinedale_bf` to GDS, whole sign-off | SIGNOFF PASS (r26); bump-fed power grid, clock leaves within 30 um, every register on a leaf, relays in the H, SRAMs clocked one tree level early, a balance chain trimmed in 7.5 ps steps, chains along the tree by arrival bin, 709 hold buffers, a full global route after repair and a full detailed route in each ECO |
| Repair margins | set from each stage's measured hold correlation with sign-off on r24's databases (`make hold-correlation`, doc/constraints.rst) |
| Own checks: scan shift, four-state reset, Gray buses, targets, flat timing | all pass on r26, each seen failing on its bad input; flat skew at SS 77.6 ps for `core_clk` and 74.7 ps for `scan_clk`, against 100 |
| Hand-off views (`make handoff`) | `make -j 3 handoff` builds every view of both levels from r26, with the whole outline blocked in each LEF and the supplies as pg_pins in each Liberty view; its pin, LEF and pin-order checks pass (66 minutes, alongside the release run); doc/integration.rst follows r26 |

## Releases

| Release | Flow commit | Run | Sign-off state |
|---|---|---|---|
| 1.0 | 220d152 | r23 | SIGNOFF PASS at both levels; the flat `core_clk` skew missed (102.4 ps at SS against 100) |
| 1.1 | b5e47d9 | r24 | SIGNOFF PASS at both levels, release PASS, every own check passes |
| 1.2 | 32fa101 | r26 | SIGNOFF PASS at both levels, release PASS, every own check passes |

r24, r25 and r26 each ran on a clean checkout of their flow commit, and r23 carried r22's build on at 220d152. r25 (eebfd07) gave SIGNOFF PASS at both levels but missed the new flat `scan_clk` skew bound (117.5 ps at SS), so it made no release (runs/r25_release.rst). The run record, figures and notes that name a release come in the commits after it, which change no command of the flow.

Open items:

- The per-lane monitor with its fills and slip count runs on RTL only (r15).
- Mutants of the top's draw survive its bench, 3 of 30 and 4 of 20 (doc/verification.rst gives the reasons).
- 514 of the top's 709 hold buffers lie on lane outputs into the top's registers. A larger lead of the top's registers over the partitions would take them, but the flat skew would then pass 100 ps, since the top's own register tree spreads over about 57 ps at SS and the SRAMs take their clock just before it (runs/r26_release.rst). Narrowing that tree was not tried.
- In r26 the partitions take `core_clk` up to 27 ps apart at SS in func (`u_lane0` first, `u_lane2` last), against 10 ps in r25. The H and its relays are built as before, and the cause was not traced.
- The top holds 22,688 cells against its plan of 17,000 (doc/specification.rst, "Size plan"), and the block 102,696 in all against about 109,000. `BEAMS` = 2 stays the nearest.
- The relays put the partitions' clock pins at 241 to 252 ps at SS in r24, against the plan's budget of 250 ps for the trunk and H (the whole insertion is within its 590 ps limit). The H's east arm still runs over M6 above its row through the crowded band over lanes 2 and 3.
- The views' clock slews are those of r24's routed top (`make clock-slews`). r26's top differs by at most 0.2 ps at any pin or port and corner, so one more pass would move them by that much.
- The repair stages' correlation with sign-off was measured on r24's databases, not again on r26's.

## Targets and results

Every figure comes from r26 (commit 32fa101), from its sign-off reports (`runs/signoff.csv`) and its `make checks`, unless another run is named. Slacks are at SS 0.63 V 100 C with 5% OCV and extracted parasitics, hold also at FF, in both modes. The SRAMs have typical views only, so the paths and power that touch them are estimates.

| Target | Limit | `bf_lane` | `pinedale_bf` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |
| Setup slack, func | 0 or more | +124.2 ps | +72.9 ps |
| Setup slack, shift | 0 or more | +378.1 ps | +673.3 ps |
| Hold slack, func, FF | 0 or more | +8.0 ps | +9.0 ps |
| Hold slack, shift, FF | 0 or more | +8.0 ps | +9.0 ps |
| Flat timing, both levels (setup, hold) | 0 or more | | func SS +72.9, +44.3 ps; func FF +336.4, +8.0 ps; shift SS +540.2, +38.4 ps; shift FF +629.7, +8.0 ps |
| Lane views against flat timing | within 5 ps | | within 1.2 ps on every register-to-register row of the 20 worst partition pins, each mode at SS and FF (`make boundary`); the 26 rows that start or end at a top port count their budget from each read's own mean |
| Throughput | at least 12,780 input samples per 1,000 cycles | 12,800 (bench) | 12,800 (bench) |
| Release latency | at most 24 cycles | 20 (bench) | 20 (bench) |
| Lane rate and skew run | bit-exact over 40,000 cycles, no slip | | 41,216 outputs a run bit-exact, 0 slips (r15, RTL) |
| rx_clk insertion, skew | 350 ps, 80 ps | | 220.9 ps, 16.4 ps flat at SS |
| core_clk insertion, skew (whole domain, flat) | 590 ps, 100 ps | | 518.7 ps, 77.6 ps flat at SS; 315.3 ps, 53.1 ps at FF |
| scan_clk skew (whole domain, flat) | 100 ps | | 74.7 ps at SS, 52.7 ps at FF |
| Gray pointers, first stage skew and delay | 150 ps, 800 ps | | 24.2 ps, 658.8 ps at SS in the placed partitions |
| Partition outline | at most 5,900 um2 | 5,897.4 um2 (93.744 x 62.910 um) | |
| Partition utilization | 58% | 54.6% after routing, on the fixed outline | |
| Channels between partitions | at most 12 um | | 10.37 um |
| SLVT cells | at most 32% | 0% | 0% |
| Static IR drop | 1% lane, 2% top, 3% summed | 0.25% | 1.30% fed from the 40 um bumps; summed with the lane: 1.55% |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass |
| Placed cells | 23,000 lane, 17,000 top, 109,000 in all | 20,002 | 22,688 own, 102,696 in all with four lanes |

The hold-buffer work of releases 1.1 (r24) and 1.2 (r26), with r25 between them, from the recorded sign-off runs and `make cell-table`:

| Figure | Target | `bf_lane` r24, r25 and r26 | `pinedale_bf` r24, r25, r26 |
|---|---|---|---|
| Hold buffers | at most 400 lane, 1,500 top | 1,111, 47 | 5,039, 506, 709 |
| Placed cells | | 21,068, 20,002 | 27,054, 22,477, 22,688 (111,326, 102,485 and 102,696 in all) |
| Cell area | the top's must fall | 3,094.0, 3,016.2 um2 | 3,602.1, 3,268.3, 3,283.5 um2 |
| Power on the workload | the top's must fall | 7.556, 7.461 mW | 58.17, 57.37, 57.40 mW |
| Setup slack, func SS | 0 or more | +134.0, +124.2 ps | +59.0, +73.2, +72.9 ps |
| Hold slack, func FF and shift FF | 0 or more | +18.6 and +14.2, +8.0 and +8.0 ps | +20.8 and +20.0, +12.1 and +6.6, +9.0 and +9.0 ps |
| Flat timing, hold at FF, func and shift | 0 or more | | +18.6 and +20.2, +8.0 and not read, +8.0 and +8.0 ps |
| Flat `core_clk` skew at SS | 100 ps | | 63.4, 96.9, 77.6 ps |
| Flat `scan_clk` skew at SS | 100 ps (new in 1.2) | | 100.5 (r24 rebuilt), 117.5 (missed), 74.7 ps |

Against r24 the top's cell area is 8.8% lower and its power 1.3% lower. r26 has 203 more hold buffers at the top than r25: with the SRAMs clocked one tree level early instead of two, their inputs and the logic ahead of them take about 160 again, and the balance sets the top's registers nearer the partitions to keep the flat skew within the plan (runs/r26_release.rst).

The flat `core_clk` skew took three attempts. r22 read 132.8 ps, with the east arm of the H routed under the clock layers (review T13). r23 routed the top again in full after its repair and read 102.4 ps: four of the top's registers hung on branch nets of their tree and took their clock a buffer early, and the H's east arm was 18 ps slower than its west arm. r24 gives those registers leaves of their own and puts a relay halfway along each half of the H's centre run (review T14), and reads 63.4 ps. The flat `scan_clk` skew of r25, 117.5 ps, came from the SRAMs' clock two tree levels early (review T21); r26 clocks them one level early and trims the balance chain, and reads 74.7 ps.

## Flow

Each level runs through its own OpenROAD stages in `flow/scripts`: floorplan, power grid, scan flop swap, global placement, chain stitching by location, detailed placement, clock trees with the chains stitched again along each tree, repair, global and detailed route, an ECO stage on the routed database with its extracted parasitics (func, then shift), fill, extraction and GDS. The top routes globally again in full after its repair at global route, and its ECO routes every signal net again on its guides after each repair. The lane then writes one timing view per corner for the top. At the top, `flow/pinedale_bf/clock_tree.tcl` builds the `core_clk` and `scan_clk` trunks and H trees to the partitions, with a relay halfway along each half of each H's centre run, and gives every register that the tree builder hung on a branch net a leaf of its own, and `flow/pinedale_bf/balance.tcl` sizes the delay chain ahead of the top's register tree in each mode. It trims that chain in 7.5 ps steps with LVT buffers, to a lead of the top's registers of -10 ps in func and 32 ps in shift. The top's SRAMs take their clock one tree level above their nearest leaf, for their 50 ps input hold, and each lane takes `scan_clk` into its rx tree through a delay chain that brings it to the core tree in shift. Chains run from the latest clock arrival bin of 10 ps to the earliest. Every flow read takes the cell library without the ICG's arc condition, as sign-off does, so that the registers behind clock gates are timed in shift. The hold margins of the repair stages are set from their measured correlation with sign-off (doc/constraints.rst, "Repair margins"). A database is saved after every stage, and a stage is redone when the content of its sources changes (hashes under `build/flow/stamps`), not their dates.

## Running it

The test command, which CI runs through `.ci/run`, is `make -j 2 ci`. It needs the tools of the machine image: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and Python 3 with pytest (installed by `.ci/run`).

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench, mutants and coverage at both levels; model tests and case files; the lane through global placement with the constraint, macro and supply checks and the floorplan check with its failing case; the lane views and `signoff run --early` on both levels |
| `make lane`, `make top` | each level through its flow, under `build/flow`; a stage can also be named by its path, as in `make build/flow/bf_lane/6_placed.odb` |
| `make -j 2 signoff` | both levels to GDS with the ECO stage, `signoff run` on each (`SIGNOFF_RECORD=--record` adds the figures to `runs/signoff.csv`), then `make checks` on the routed databases |
| `make release` | `signoff run --release` on both levels, after a recorded `make signoff` |
| `make checks` | the project's own checks, `check-scan`, `check-xprop`, `check-gray`, `check-targets` and `check-flat`, then each `-bad` target, which runs it on a bad input and expects it to fail |
| `make hold-correlation`, `make hold-groups`, `make clock-slews` | each repair stage's hold at FF against sign-off's read, endpoint by endpoint (`-bad` feeds it a short and an unreadable read); the hold buffers of each level by stage, driver and load; the top's clock slews at its ports and the partitions' pins, which the views take |
| `make gray-report`, `make cell-table`, `make boundary` | the Gray buses of the four placed partitions flat at SS and FF, the placed cells of each level by kind (rewrites the size plan in the specification), and the 20 worst boundary paths of each mode on the lane views against flat timing (`boundary-table` prints the table again); each has a `-bad` target |
| `make bench-lane-rate` | the lane rate and skew deliverable with its per-lane figures and slip count (`-bad` puts one lane past what the FIFOs hold) |
| `make -j 2 handoff` | the hand-off views of both levels under `build/handoff`: database, GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, plain SDC per mode, pin order, clock insertion and a manifest (`make handoff-doc` writes the pin order tables in `doc/`) |
| `make pictures` | the labelled layout pictures in `doc/images` |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases` (`--check` compares) |

`build/` holds every result and is not committed.
