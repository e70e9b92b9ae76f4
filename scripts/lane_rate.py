#!/usr/bin/env python3
"""Per-lane table of the lane rate runs, from logs of the bench built with tb/lane_monitor.sv."""

import argparse
import re
import sys
from pathlib import Path

FIELDS = ["ppm", "skew", "cycles", "aligned_cycles", "am_pops", "samples", "slips", "overflows", "wrong",
          "eb_min", "eb_max", "dsk_min", "dsk_max"]
LANE = re.compile(r"^LANE (\d) " + " ".join(rf"{name} (-?\d+)" for name in FIELDS) + r"$", re.M)
COMPARED = re.compile(r"^(\d+) epochs compared whole, (\d+) outputs compared in all$", re.M)


def read(path):
    text = Path(path).read_text(errors="replace")
    lanes = {int(match[1]): dict(zip(FIELDS, map(int, match.groups()[1:]))) for match in LANE.finditer(text)}
    problems = []
    if sorted(lanes) != [0, 1, 2, 3]:
        problems.append(f"lane lines for {sorted(lanes)} only")
    compared = COMPARED.search(text)
    if not compared:
        problems.append("no line of outputs compared")
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failure or not re.search(r"^BENCH PASS$", text, re.M):
        problems.append(f"the bench did not pass ({failure[0] if failure else 'no verdict'})")
    return lanes, compared, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = []
    slips = 0
    print("| Run | Lane | ppm | Skew, blocks | Cycles run | Cycles aligned | Outputs compared | Epochs compared | AM pops "
          "| Slips | Elastic buffer fill | Deskew FIFO fill |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for log in args.logs:
        name = Path(log).stem
        lanes, compared, problems = read(log)
        failures += [f"{name}: {problem}" for problem in problems]
        for lane, row in sorted(lanes.items()):
            slips += row["slips"]
            print(f"| {name} | {lane} | {row['ppm']} | {row['skew']} | {row['cycles']} | {row['aligned_cycles']} "
                  f"| {compared[2] if compared else '?'} | {compared[1] if compared else '?'} | {row['am_pops']} | {row['slips']} "
                  f"| {row['eb_min']} to {row['eb_max']} | {row['dsk_min']} to {row['dsk_max']} |")
            if row["slips"]:
                failures.append(f"{name}: lane {lane} slipped {row['slips']} times ({row['overflows']} elastic buffer overflows)")
            if row["wrong"]:
                failures.append(f"{name}: lane {lane} delivered {row['wrong']} samples that were never sent")
            if row["am_pops"] == 0:
                failures.append(f"{name}: lane {lane} never aligned")

    print(f"slip check: {'FAIL' if slips else 'PASS'}, {slips} slips")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
