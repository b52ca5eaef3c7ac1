#!/usr/bin/env python3
"""Hold margin of each repair stage from its estimate error at the fast corner."""

import argparse
import csv
import math
import sys

STAGES = [
    ("cts", "clock tree", "placement estimate"),
    ("route", "routing", "global route estimate"),
    ("route_repair", "routed repair", "the flow's extraction"),
]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="hold_estimates.tsv written by flow/hold_margins.tcl")
    parser.add_argument("--window", type=float, default=30.0,
                        help="endpoints whose sign-off hold slack is at most this many ps")
    parser.add_argument("--early-share", type=float, default=0.9,
                        help="share of the endpoints' error that a stage ahead of the routed repair covers")
    args = parser.parse_args()

    # read the endpoints near the limit
    rows = []
    with open(args.table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                signoff = float(row["signoff"])
            except ValueError:
                sys.exit(f"hold_margins: FAIL, unparsed sign-off slack in {row}")
            if signoff > args.window:
                continue
            # The shift mode excepts the D pins of paths between the clocks, so their error sets no margin.
            excepted = (row["scene"] == "shift_fast" and row["launch"] != row["capture"]
                        and row["launch"] != "none" and row["endpoint"].endswith("/D"))
            rows.append((row, signoff, excepted))
    if not rows:
        sys.exit("hold_margins: FAIL, no endpoint within the window")
    print(f"hold_margins: {len(rows)} endpoint checks with sign-off slack of {args.window:g} ps or less, "
          f"{sum(1 for _, _, excepted in rows if excepted)} of them excepted in the shift mode")

    # error of each stage's estimate against sign-off, positive where the estimate is optimistic
    print(f"{'stage':<14} {'estimate':<22} {'checks':>7} {'median':>7} {'p90':>7} {'p99':>7} {'max':>7} {'margin':>7}")
    for key, stage, estimate in STAGES:
        errors = []
        for row, signoff, excepted in rows:
            if excepted:
                continue
            if row[key] == "none":
                sys.exit(f"hold_margins: FAIL, {row['endpoint']} has no {stage} estimate")
            errors.append(float(row[key]) - signoff)
        # The routed repair has no later stage to catch what it misses, so it covers every error.
        cover = max(errors) if key == "route_repair" else percentile(errors, args.early_share)
        margin = max(0, math.ceil(cover))
        print(f"{stage:<14} {estimate:<22} {len(errors):>7} {percentile(errors, 0.5):>7.2f} "
              f"{percentile(errors, 0.9):>7.2f} {percentile(errors, 0.99):>7.2f} {max(errors):>7.2f} {margin:>7}")


if __name__ == "__main__":
    main()
