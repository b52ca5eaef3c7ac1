#!/usr/bin/env python3
"""LEF abstract and pin map against an earlier release's."""

import argparse
import csv
import filecmp
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import read_lef  # noqa: E402


def place(shapes):
    return "; ".join(f"{layer} {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}" for layer, box in shapes)


def read_pins(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        return reader.fieldnames, rows


def compare_lef(lef, reference):
    faults = []
    size, pins, obstructions = read_lef(lef)
    old_size, old_pins, old_obstructions = read_lef(reference)
    print(f"release_check: {lef} against {reference}")

    # outline, pin order, pin shapes and blockages
    if size != old_size:
        faults.append(f"the abstract is {size}, not {old_size}")
    if list(pins) != list(old_pins):
        missing = [name for name in old_pins if name not in pins][:5]
        extra = [name for name in pins if name not in old_pins][:5]
        faults.append(f"the pins or their order differ: missing {missing}, extra {extra}")
    moved = [name for name in old_pins if name in pins and pins[name] != old_pins[name]]
    for name in moved[:5]:
        faults.append(f"pin {name} is {place(pins[name]['shapes'])}, was {place(old_pins[name]['shapes'])}")
    if moved:
        faults.append(f"{len(moved)} of {len(old_pins)} pins differ in use, layer or shape")
    for layer in sorted(set(obstructions) | set(old_obstructions)):
        if obstructions.get(layer) != old_obstructions.get(layer):
            faults.append(f"the obstructions on {layer} differ")
    if not faults and not filecmp.cmp(lef, reference, shallow=False):
        faults.append("the files differ, though not in size, pins or obstructions")
    print(f"release_check: {len(pins)} pins, {len(moved)} of them different")
    return faults


def compare_pins(pins, reference):
    faults = []
    header, rows = read_pins(pins)
    old_header, old_rows = read_pins(reference)
    print(f"release_check: {pins} against {reference}")

    # every port with every column
    if header != old_header:
        return [f"the pin map's columns are {header}, not {old_header}"]
    ports = [row["port"] for row in rows]
    if ports != [row["port"] for row in old_rows]:
        return ["the pin map lists other ports or another order"]
    columns = {}
    for row, old_row in zip(rows, old_rows):
        for column in header:
            if row[column] != old_row[column]:
                columns[column] = columns.get(column, 0) + 1
    changed = sum(1 for row, old_row in zip(rows, old_rows) if row != old_row)
    if changed:
        counts = ", ".join(f"{column} in {count}" for column, count in columns.items())
        faults.append(f"{changed} of {len(rows)} ports differ in the pin map ({counts})")
    print(f"release_check: {len(rows)} ports, {changed} of them different")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin map, one port on each line")
    parser.add_argument("--reference", required=True, help="views of the release, with npe.lef and npe_pins.csv")
    args = parser.parse_args()

    faults = []
    for path in (args.lef, args.pins, os.path.join(args.reference, "npe.lef"),
                 os.path.join(args.reference, "npe_pins.csv")):
        if not os.path.isfile(path):
            faults.append(f"no {path}")
    if not faults:
        faults += compare_lef(args.lef, os.path.join(args.reference, "npe.lef"))
        faults += compare_pins(args.pins, os.path.join(args.reference, "npe_pins.csv"))

    if faults:
        for fault in faults[:20]:
            print(f"release_check: {fault}")
        sys.exit(f"release_check: FAIL, the LEF abstract or the pin map is not that of {args.reference}")
    print(f"release_check: pass, the LEF abstract and the pin map are those of {args.reference}, byte for byte "
          "in the abstract")


if __name__ == "__main__":
    main()
