# PINEDALE-BF

PINEDALE-BF is the four-lane tile beamformer of a station digitizer ASIC, in ASAP7 at a 1.0 GHz core clock. It takes four 64b/66b PHY lanes, each with four 8-bit inputs at 800 MSa/s, applies a tracked fractional delay and gain per element and beam inside four identical lane partitions (`bf_lane`, hardened once and placed four times), and forms two beams at the top (`pinedale_bf`) through crossbars, adder trees and a whole-sample station delay buffer in SRAM. The output to the channelizer is two polarizations of 16 bits per beam and sample, with a valid and an epoch marker.

![routed top level with its four lane partitions](doc/images/pinedale_bf.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and packets are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), the bench and its results in [doc/verification.rst](doc/verification.rst) and the constraints in [doc/constraints.rst](doc/constraints.rst). Every decisive run is recorded in [runs/](runs/).

## Status

The design is not signed off. The lane partition gives SIGNOFF PASS. The top is routed and streamed, and its whole sign-off run leaves the misses listed in `signoff/pending`.

| Item | State |
|---|---|
| Specification, interface, review table | written; the RTL follows them |
| RTL, both levels, `BEAMS` = 2 | complete, not frozen |
| Reference model and bench (12 runs) | pass at both levels; mutants 27/30 and 16/20 (top), 29/30 and 16/20 (lane) |
| `bf_lane` to GDS, views for the top | done; `signoff run signoff/bf_lane.toml`: SIGNOFF PASS |
| `pinedale_bf` placed on the designed floorplan | done; WNS +69.0 ps at placement (run r07) |
| `pinedale_bf` clock trunk, routing, GDS, whole sign-off | routed with no router violations and streamed; open: hold at FF and in shift behind the partitions' outputs, a slew at the core clock mux, one port at 53.4 ps of skew against 50, a lane view per mode, the workload's rx period, and IR not yet run (`signoff/pending`) |
| Own checks: scan shift, four-state reset, Gray buses, targets | written, each seen failing on a bad input; the scan shift passed on the lane's stitched netlist, the four-state and Gray checks on the placed design; the summed IR drop waits for the top's IR run |
| Flat timing and clock insertion across both levels | `make check-flat` run (runs/r10_flat_timing.rst): fails, mostly on the top's late register tree |
| Partition outline at 58% utilization | open: the routed lane is at 54.8%; a core of about 5,580 um2 gives 58% |
| Cell count | 22,748 placed cells a lane and 26,963 of the top's own after routing, 117,955 in all against the planned 109,000 (two beams; one beam would give about 70,000) |

## Targets and results

Figures for `bf_lane` come from `signoff run signoff/bf_lane.toml` at commit 0b7dad3, and those for `pinedale_bf` from its whole sign-off run on the flow of commit 7b0c0b0, before that commit added the test-port budgets to `signoff/pinedale_bf.toml` (both recorded in `runs/signoff.csv`; the runs are described in runs/r08_lane_routed.rst and runs/r09_top_routed.rst). Slacks are at SS 0.63 V 100 C with 5% OCV and extracted parasitics, hold also at FF. The top is timed with the lane's Liberty views, so its slacks leave out paths inside the partitions; flat timing across both levels is in runs/r10_flat_timing.rst.

| Target | Limit | `bf_lane` | `pinedale_bf` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL (misses in `signoff/pending`) |
| Setup slack, func | 0 or more | +121.7 ps | +40.9 ps |
| Setup slack, shift | 0 or more | +349.2 ps | -100 ps (`rst_n` budget) |
| Hold slack, func, FF | 0 or more | +9.3 ps | -7.3 ps |
| Hold slack, shift | 0 or more | +9.3 ps | -202 ps |
| Throughput | at least 12,780 input samples per 1,000 cycles | 12,800 (bench) | 12,800 (bench) |
| Release latency | at most 24 cycles | 20 (bench) | 20 (bench) |
| rx_clk insertion, skew | 350 ps, 80 ps | 256 ps, 72 ps (SS, lane alone) | 257 ps, 41 ps flat at SS |
| core_clk insertion, skew | 590 ps, 100 ps (whole domain) | 318 ps, 75 ps inside the lane (SS) | 624 ps and 104 ps flat over the whole domain at SS (over both) |
| Partition utilization | 58% | 54.8% after routing | |
| Channels between partitions | at most 12 um | | 10.37 um |
| SLVT cells | at most 32% | 0% | 0% |
| Static IR drop | 1% lane, 2% top, 3% summed | 0.20% | not run (workload's rx period) |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass |
| Placed cells | 23,000 lane, 17,000 top, 109,000 in all | 22,748 | 26,963 own; 117,955 in all |

## Running it

The test command, which CI runs through `.ci/run`, is `make -j 2 ci`. It needs the tools of the machine image: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and Python 3 with pytest (installed by `.ci/run`).

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench and mutants at both levels; model tests and case files; the lane through global placement with the constraint, macro and supply checks and the floorplan check with its failing case; the lane views and `signoff run --early` on both levels |
| `make lane`, `make top` | each level through its flow, under `build/flow` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each |
| `make check-scan`, `check-xprop`, `check-gray`, `check-targets` | the project's own checks; each has a `-bad` target that runs it on a bad input and expects it to fail |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases` (`--check` compares) |

`build/` holds every result and is not committed.
