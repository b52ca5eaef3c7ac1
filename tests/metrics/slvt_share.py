#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 32.0
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="default: the layout's final netlist, else the placed one")
    args = parser.parse_args()

    try:
        path = args.netlist or os.environ.get("NETLIST") or netlist.default_netlist(ROOT)
        print(f"slvt_share: reading {path}")
        design = netlist.read(path)
    except (netlist.NetlistError, OSError) as error:
        print(f"slvt_share: {error}")
        print("RESULT slvt_share FAIL the netlist could not be read")
        return 1

    # count standard cells by threshold flavour
    counts = {}
    unknown = []
    for inst in design.instances:
        if inst.cell in netlist.MACROS or netlist.is_physical(inst.cell):
            continue
        flavour = netlist.flavour(inst.cell)
        if flavour is None:
            unknown.append(inst.cell)
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    if unknown:
        print(f"slvt_share: {len(unknown)} instances of cells without a flavour, such as {unknown[0]}")
        print("RESULT slvt_share FAIL cells of unknown threshold flavour")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("RESULT slvt_share FAIL no standard cells found")
        return 1
    for flavour in sorted(counts):
        print(f"slvt_share: {flavour:4} {counts[flavour]:7} cells, {100.0 * counts[flavour] / total:5.1f} %")

    share = 100.0 * counts.get("SL", 0) / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"RESULT slvt_share {verdict} {share:.1f} % of {total} standard cells are SLVT, limit {LIMIT_PCT:.0f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
