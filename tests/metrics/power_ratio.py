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
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BUSY", "IDLE"),
                        help="a corner's power reports of the busy and the idle window")
    args = parser.parse_args()

    # judge every corner, and give the worst share
    verdicts = []
    shares = []
    for name, busy_path, idle_path in args.corner:
        try:
            busy, busy_macros = standard_cells(busy_path)
            idle, idle_macros = standard_cells(idle_path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"power_ratio: {error}")
            print(f"RESULT idle_power FAIL the power reports at {name} could not be read")
            return 1

        print(f"power_ratio: {name} {'group':17} {'busy mW':>9} {'idle mW':>9}")
        for group in GROUPS:
            print(f"power_ratio: {name} {group:17} {1000 * busy[group]:9.3f} {1000 * idle[group]:9.3f}")
        print(f"power_ratio: {name} {'macros, left out':17} {1000 * busy_macros:9.3f} {1000 * idle_macros:9.3f}")
        busy_total = sum(busy.values())
        idle_total = sum(idle.values())
        if busy_total <= 0:
            print(f"RESULT idle_power FAIL the busy window has no standard-cell power at {name}")
            return 1
        share = 100.0 * idle_total / busy_total
        shares.append(share)
        verdicts.append(share <= LIMIT_PCT)
        print(f"power_ratio: {name} idle {1000 * idle_total:.2f} mW is {share:.1f} % of sustained "
              f"{1000 * busy_total:.2f} mW")

    figures = ", ".join(f"{name} {share:.1f} %" for (name, _, _), share in zip(args.corner, shares))
    verdict = "PASS" if all(verdicts) else "FAIL"
    print(f"RESULT idle_power {verdict} idle standard-cell power against sustained: {figures}, limit "
          f"{LIMIT_PCT:.0f} % at each")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
