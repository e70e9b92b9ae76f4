# PINEDALE-BF

PINEDALE-BF is the four-lane tile beamformer of a station digitizer ASIC, in ASAP7 at a 1.0 GHz core clock. It takes four 64b/66b PHY lanes, each with four 8-bit inputs at 800 MSa/s, applies a tracked fractional delay and gain per element and beam inside four identical lane partitions (`bf_lane`, hardened once and placed four times), and forms two beams at the top (`pinedale_bf`) through crossbars, adder trees and a whole-sample station delay buffer in SRAM. The output to the channelizer is two polarizations of 16 bits per beam and sample, with a valid and an epoch marker.

![routed top level with its four lane partitions](doc/images/pinedale_bf.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and packets are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the bench and its results in [doc/verification.rst](doc/verification.rst) and the constraints in [doc/constraints.rst](doc/constraints.rst). Every decisive run is recorded in [runs/](runs/).

## Status

Both levels give SIGNOFF PASS: `bf_lane` (runs/r11) and `pinedale_bf` on its four placed partitions and three SRAMs (runs/r14). One of the project's own checks still misses: flat timing reads -0.1 ps of hold in shift at FF on a path from a partition into the top, which `signoff/pending` lists, so the design is not yet signed off as a whole, and `make signoff` has not yet been run in one piece from a clean checkout. The RTL is frozen at `BEAMS` = 2, with `rtl/` as at commit ed54441 (doc/specification.rst, "RTL freeze").

| Item | State |
|---|---|
| Specification, interface, review table | written; the RTL follows them |
| RTL, both levels, `BEAMS` = 2 | frozen at ed54441; CI runs coverage from the freeze on |
| Reference model and bench (12 runs) | pass at both levels; mutants 27/30 and 17/20 (top), 29/30 and 17/20 (lane); lines 100%, branches 99.7% (top) and 98.2% (lane) |
| `bf_lane` to GDS, views for the top | done at 58% utilization; `signoff run signoff/bf_lane.toml`: SIGNOFF PASS (runs/r11) |
| `pinedale_bf` clock trunks, routing, ECO, GDS, whole sign-off | done; ECO on the routed database in both modes; `signoff run signoff/pinedale_bf.toml`: SIGNOFF PASS (runs/r14) |
| Own checks: scan shift, four-state reset, Gray buses, targets, flat timing | each seen failing on its bad input; on the routed databases of r11 and r14 the scan shift (every chain of both levels), four-state reset, Gray buses and targets pass, and flat timing passes in func at SS and FF and in shift at SS, and misses hold in shift at FF by 0.1 ps (`signoff/pending`) |
| Cell count | 22,451 placed cells a lane and 28,176 of the top's own, 117,980 in all against the planned 109,000 (two beams; one beam would give about 70,000) |

## Targets and results

Figures come from the whole sign-off runs of both levels on the flow of commit 74fd267 (`bf_lane` as in runs/r11, `pinedale_bf` in runs/r14), recorded in `runs/signoff.csv`, and from `make check-flat` and `make check-targets` on the same runs. Slacks are at SS 0.63 V 100 C with 5% OCV and extracted parasitics, hold also at FF, in both modes. The top is timed with the lane's Liberty views, so its slacks leave out paths inside the partitions; flat timing across both levels comes from `make check-flat` on the same two runs. The IR drop is fed over each level's own supply pins (the top's M9 straps), as sign-off does by default, and not over a model of the chip's 40 um bump grid, so it is the block's own share only. The SRAMs have typical views only, so the paths and power that touch them are estimates.

| Target | Limit | `bf_lane` | `pinedale_bf` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |
| Setup slack, func | 0 or more | +153.8 ps | +92.6 ps |
| Setup slack, shift | 0 or more | +410.9 ps | +682.5 ps |
| Hold slack, func, FF | 0 or more | +8.3 ps | +20.6 ps |
| Hold slack, shift, FF | 0 or more | +8.3 ps | +19.4 ps |
| Flat timing, both levels (setup, hold) | 0 or more | | func SS +92.6, +34.6 ps; func FF +312.5, +8.3 ps; shift SS +535.9, +22.2 ps; shift FF +623.6, -0.1 ps (miss, `signoff/pending`) |
| Throughput | at least 12,780 input samples per 1,000 cycles | 12,800 (bench) | 12,800 (bench) |
| Release latency | at most 24 cycles | 20 (bench) | 20 (bench) |
| rx_clk insertion, skew | 350 ps, 80 ps | | 217.9 ps, 16.9 ps flat at SS |
| core_clk insertion, skew (whole domain, flat) | 590 ps, 100 ps | | 502.9 ps, 75.7 ps flat at SS (313.8 ps, 63.6 ps at FF) |
| Partition utilization | 58% | 57.8% after routing (die 93.744 x 62.910 um, 5,897 um2) | |
| Channels between partitions | at most 12 um | | 10.37 um |
| SLVT cells | at most 32% | 0% | 0% |
| Static IR drop | 1% lane, 2% top, 3% summed | 0.24% | 1.65%; summed with the lane's 0.24%: 1.89% |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass |
| Placed cells | 23,000 lane, 17,000 top, 109,000 in all | 22,451 | 28,176 own; 117,980 in all |

## Flow

Each level runs through its own OpenROAD stages in `flow/scripts`: floorplan, power grid, scan flop swap, global placement, chain stitching by location, detailed placement, clock trees, repair, global and detailed route, an ECO stage on the routed database with its extracted parasitics (func, then shift), fill, extraction and GDS. The lane then writes one timing view per corner for the top. At the top, `flow/pinedale_bf/clock_tree.tcl` builds the `core_clk` and `scan_clk` trunks and H trees to the partitions, and `flow/pinedale_bf/balance.tcl` sizes the delay chain ahead of the top's register tree in each mode. A database is saved after every stage, and a stage is redone when the content of its sources changes (hashes under `build/flow/stamps`), not their dates.

## Running it

The test command, which CI runs through `.ci/run`, is `make -j 2 ci`. It needs the tools of the machine image: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and Python 3 with pytest (installed by `.ci/run`).

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench, mutants and coverage at both levels; model tests and case files; the lane through global placement with the constraint, macro and supply checks and the floorplan check with its failing case; the lane views and `signoff run --early` on both levels |
| `make lane`, `make top` | each level through its flow, under `build/flow` |
| `make signoff` | both levels from a clean checkout to GDS with the ECO stage, `signoff run` on each, then `make checks` on the routed databases |
| `make checks` | the project's own checks, `check-scan`, `check-xprop`, `check-gray`, `check-targets` and `check-flat`, then each `-bad` target, which runs it on a bad input and expects it to fail |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases` (`--check` compares) |

`build/` holds every result and is not committed.
