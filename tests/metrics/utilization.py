#!/usr/bin/env python3
"""Utilization and outline of the layout"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STARTING_PCT = 52.0
STARTING_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
OUTLINE_TOLERANCE_UM = 0.005


class DefError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Sum the areas of a DEF's cells and macros and find its core from the rows."""
    if not os.path.isfile(path):
        raise DefError(f"missing {path}")
    units = None
    die = None
    rows = []
    cells = 0.0
    macros = 0.0
    components = 0
    declared = None
    in_components = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers
            elif words[0] == "ROW":
                site = words[2]
                x, y = int(words[3]), int(words[4])
                count_x, step_x = int(words[7]), int(words[11])
                rows.append((site, x, y, count_x * step_x))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise DefError(f"{path}: unparsed component {' '.join(statement[:6])}")
                cell = statement[2]
                statement = []
                components += 1
                if cell not in sizes:
                    raise DefError(f"{path}: no LEF size for {cell}")
                width, height = sizes[cell]
                if cell in netlist.MACROS:
                    macros += width * height
                elif not netlist.is_physical(cell):
                    cells += width * height
    if units is None or die is None or len(die) != 4 or not rows:
        raise DefError(f"{path}: no units, die area or rows")
    if declared != components:
        raise DefError(f"{path}: {components} components read of {declared}")
    site_height = sizes[rows[0][0]][1] * units
    left = min(row[1] for row in rows)
    right = max(row[1] + row[3] for row in rows)
    bottom = min(row[2] for row in rows)
    top = max(row[2] for row in rows) + site_height
    core = (right - left) * (top - bottom) / units ** 2
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {"cells": cells, "macros": macros, "core": core, "width": width, "height": height}


def read_outline(text):
    """Width and height from WIDTHxHEIGHT in um."""
    try:
        width, height = (float(value) for value in text.lower().split("x"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"outline {text!r} is not WIDTHxHEIGHT in um") from None
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", help="default: the final DEF, else the placed one")
    parser.add_argument("--floorplan", help="default: build/layout/floorplan.def")
    parser.add_argument("--outline", type=read_outline, metavar="WIDTHxHEIGHT",
                        help="die fixed for the layout, kept from an earlier release or given by its slot; the "
                             "starting utilization and aspect are then reported against the targets, not held to them")
    args = parser.parse_args()
    layout_dir = os.path.join(ROOT, "build", "layout")
    layout = args.layout or os.environ.get("DEF")
    if layout is None:
        layout = next((os.path.join(layout_dir, name) for name in ("final.def", "place.def")
                       if os.path.isfile(os.path.join(layout_dir, name))), os.path.join(layout_dir, "final.def"))
    floorplan = args.floorplan or os.environ.get("FLOORPLAN_DEF") or os.path.join(layout_dir, "floorplan.def")
    outline = args.outline
    if outline is None and os.environ.get("UTILIZATION_OUTLINE"):
        try:
            outline = read_outline(os.environ["UTILIZATION_OUTLINE"])
        except argparse.ArgumentTypeError as error:
            print(f"utilization: {error}")
            print("RESULT utilization FAIL the outline to keep could not be read")
            return 1

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise DefError("FLOW_HOME is not set")
        tech = os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
        sizes = lef_sizes([tech] + netlist.kit_lefs())
        print(f"utilization: reading {floorplan}")
        start = read_def(floorplan, sizes)
        print(f"utilization: reading {layout}")
        end = read_def(layout, sizes)
    except (DefError, netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print(f"utilization: {error}")
        print("RESULT utilization FAIL the layout could not be read")
        return 1

    # compare the outline and both utilizations
    problems = []
    for label, figures in (("floorplan", start), ("layout", end)):
        figures["pct"] = 100.0 * (figures["cells"] + figures["macros"]) / figures["core"]
        print(f"utilization: {label:9} cells without taps {figures['cells']:9.1f} um2, macros {figures['macros']:9.1f} um2, "
              f"core {figures['core']:9.1f} um2, {figures['pct']:.1f} %")
    aspect = end["width"] / end["height"]
    print(f"utilization: die {end['width']:.2f} x {end['height']:.2f} um, aspect {aspect:.2f}")
    if outline is None:
        if abs(start["pct"] - STARTING_PCT) > STARTING_TOLERANCE_PCT:
            problems.append(f"starting utilization {start['pct']:.1f} % is not {STARTING_PCT:.0f} %")
    else:
        # A layout in a fixed outline has its starting utilization as a result.
        print(f"utilization: outline fixed at {outline[0]:.2f} x {outline[1]:.2f} um, starting utilization "
              f"{start['pct']:.1f} % against the {STARTING_PCT:.0f} % target")
        if (abs(end["width"] - outline[0]) > OUTLINE_TOLERANCE_UM
                or abs(end["height"] - outline[1]) > OUTLINE_TOLERANCE_UM):
            problems.append(f"die {end['width']:.2f} x {end['height']:.2f} um is not the fixed outline "
                            f"{outline[0]:.2f} x {outline[1]:.2f} um")
    # A fixed outline sets its own aspect, which the die must then keep.
    if outline is None and abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"aspect {aspect:.2f} is not {ASPECT}")
    if (start["width"], start["height"]) != (end["width"], end["height"]):
        problems.append("the die differs from the floorplan's")
    if end["pct"] >= 100.0:
        problems.append("the cells overfill the core")

    if problems:
        print(f"RESULT utilization FAIL {'; '.join(problems)}")
        return 1
    if outline is not None:
        print(f"RESULT utilization PASS {end['pct']:.1f} % in the layout, {start['pct']:.1f} % at the floorplan "
              f"against {STARTING_PCT:.0f} % (outline {outline[0]:.2f} x {outline[1]:.2f} um fixed), "
              f"aspect {aspect:.2f}")
        return 0
    print(f"RESULT utilization PASS {end['pct']:.1f} % in the layout, {start['pct']:.1f} % at the floorplan "
          f"(target {STARTING_PCT:.0f} %), aspect {aspect:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
