#!/usr/bin/env python3
"""Hold estimates of the flow's repair stages against sign-off's extracted read, endpoint by endpoint."""

import argparse
import math
import sys
from pathlib import Path

NEAR_PS = 50.0              # endpoints that sign-off reads within this of zero
REPAIR_PS = 30.0            # endpoints that the judged read puts within this of zero
LEAST_MATCHED = 0.95        # share of sign-off's endpoints that a read must also time


class Failure(Exception):
    pass


def read_slacks(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            pin, slack = fields[0].replace("\\", ""), float(fields[1])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        if len(fields) != 2 or not math.isfinite(slack):
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        slacks[pin] = slack
    if not slacks:
        raise Failure(f"{path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def compare(label, estimate_path, signoff_path, prefix=""):
    estimate = read_slacks(estimate_path)
    signoff = read_slacks(signoff_path)
    if prefix:
        estimate = {prefix + pin: slack for pin, slack in estimate.items()}
        signoff = {pin: slack for pin, slack in signoff.items() if pin.startswith(prefix)}
    common = sorted(set(estimate) & set(signoff))
    if len(common) < LEAST_MATCHED * len(signoff):
        raise Failure(f"{label}: {len(common)} endpoints match of {len(signoff)} in {signoff_path}")
    differences = [estimate[pin] - signoff[pin] for pin in common]
    near = [estimate[pin] - signoff[pin] for pin in common if signoff[pin] < NEAR_PS]
    repaired = [estimate[pin] - signoff[pin] for pin in common if estimate[pin] < REPAIR_PS]
    worst_pin = max(common, key=lambda pin: estimate[pin] - signoff[pin])
    row = {
        "label": label,
        "endpoints": len(common),
        "worst": max(differences),
        "p99": percentile(differences, 0.99),
        "median": percentile(differences, 0.5),
        "near": len(near),
        "near_worst": max(near) if near else float("nan"),
        "near_p99": percentile(near, 0.99) if near else float("nan"),
        "repaired": len(repaired),
        "repaired_worst": max(repaired) if repaired else float("nan"),
        "worst_pin": worst_pin,
        "worst_estimate": estimate[worst_pin],
        "worst_signoff": signoff[worst_pin],
    }
    return row


def table(rows):
    header = ("Read", "Endpoints", "Worst", "99th pct", "Median",
              f"Under {NEAR_PS:.0f} ps", "Worst there", "99th pct there",
              f"Read under {REPAIR_PS:.0f} ps", "Worst there")
    lines = [[row["label"], str(row["endpoints"]), f"{row['worst']:+.1f}", f"{row['p99']:+.1f}",
              f"{row['median']:+.1f}", str(row["near"]), f"{row['near_worst']:+.1f}",
              f"{row['near_p99']:+.1f}", str(row["repaired"]), f"{row['repaired_worst']:+.1f}"] for row in rows]
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in lines]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--row", nargs=3, action="append", required=True, metavar=("LABEL", "ESTIMATE", "SIGNOFF"),
                        help="a label, the read to judge and sign-off's read, each a file of endpoint and slack")
    parser.add_argument("--prefix", nargs=2, action="append", default=[], metavar=("LABEL", "PREFIX"),
                        help="an instance path put ahead of the judged read's endpoints in that row")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    prefixes = dict(args.prefix)
    try:
        rows = [compare(label, estimate, signoff, prefixes.get(label, "")) for label, estimate, signoff in args.row]
    except Failure as failure:
        print(f"FAIL hold correlation: {failure}")
        return 0 if args.expect_fail else 1
    if args.expect_fail:
        print("FAIL hold correlation passed a bad input")
        return 1
    text = table(rows)
    for row in rows:
        text += (f"{row['label']}: worst at {row['worst_pin']}, {row['worst_estimate']:+.1f} ps read "
                 f"against {row['worst_signoff']:+.1f} ps at sign-off\n")
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
