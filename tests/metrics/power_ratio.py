#!/usr/bin/env python3
"""Idle against sustained standard-cell power"""

import argparse
import json
import sys

LIMIT_PCT = 15.0
GROUPS = ("Sequential", "Combinational", "Clock")


def standard_cells(path):
    with open(path) as stream:
        report = json.load(stream)
    missing = [group for group in GROUPS + ("Macro", "Total") if group not in report]
    if missing:
        raise ValueError(f"{path} lacks the groups {', '.join(missing)}")
    return {group: report[group]["total"] for group in GROUPS}, report["Macro"]["total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--busy", required=True)
    parser.add_argument("--idle", required=True)
    args = parser.parse_args()

    try:
        busy, busy_macros = standard_cells(args.busy)
        idle, idle_macros = standard_cells(args.idle)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"power_ratio: {error}")
        print("RESULT idle_power FAIL the power reports could not be read")
        return 1

    print(f"power_ratio: {'group':17} {'busy mW':>9} {'idle mW':>9}")
    for group in GROUPS:
        print(f"power_ratio: {group:17} {1000 * busy[group]:9.3f} {1000 * idle[group]:9.3f}")
    print(f"power_ratio: {'macros, left out':17} {1000 * busy_macros:9.3f} {1000 * idle_macros:9.3f}")
    busy_total = sum(busy.values())
    idle_total = sum(idle.values())
    if busy_total <= 0:
        print("RESULT idle_power FAIL the busy window has no standard-cell power")
        return 1

    share = 100.0 * idle_total / busy_total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"RESULT idle_power {verdict} idle standard-cell power {1000 * idle_total:.2f} mW is {share:.1f} % of "
          f"sustained {1000 * busy_total:.2f} mW, limit {LIMIT_PCT:.0f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
