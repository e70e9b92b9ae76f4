# PINEDALE-BF

PINEDALE-BF is the four-lane tile beamformer of a station digitizer ASIC, in ASAP7 at a 1.0 GHz core clock. It takes four 64b/66b PHY lanes, each with four 8-bit inputs at 800 MSa/s, applies a tracked fractional delay and gain per element and beam inside four identical lane partitions (`bf_lane`, hardened once and placed four times), and forms two beams at the top (`pinedale_bf`) through crossbars, adder trees and a whole-sample station delay buffer in SRAM. The output to the channelizer is two polarizations of 16 bits per beam and sample, with a valid and an epoch marker.

![placed top level](doc/images/pinedale_bf_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and packets are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

STATUS_TABLE

## Targets and results

RESULTS_TABLE

## Running it

The test command, which CI runs, is `make ci`. It needs the tools of the machine image: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and Python 3 with pytest (installed by `.ci/run`).

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench and mutants at both levels; model tests; the lane through global placement with the constraint, macro and supply checks; `signoff run --early` on both levels; the floorplan check and its failing case |
| `make lane`, `make top` | both levels through detailed placement and timing, under `build/flow` |
| `make bf_lane-synth` and the other stage targets | one stage; each stage reads the previous stage's database |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases` (`--check` compares) |

`build/` holds every result and is not committed.
