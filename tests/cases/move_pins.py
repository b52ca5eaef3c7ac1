#!/usr/bin/env python3
"""Placed DEF with its pins on another block's edges"""

import argparse
import os
import re
import sys

# the floorplan check's interfaces and settings reader
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_floorplan import INTERFACES, read_settings  # noqa: E402

HORIZONTAL_EDGES = ("west", "east")
VERTICAL_EDGES = ("south", "north")


def read_pins(lines):
    """Split the PINS section into statements, each a list of lines, with its name and whether it is special."""
    pins = []
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            words = " ".join(current).split()
            pins.append((words[1], "SPECIAL" in words, current))
            current = []
    if current:
        sys.exit("move_pins: the PINS section ends inside a statement")
    return pins


def moved_statement(lines, edge, position, die, layers):
    """Rewrite one signal pin onto an edge, at a position along it in dbu, with its shape turned to suit."""
    text = "".join(lines)
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if shape is None or place is None or text.count("+ LAYER") != 1 or place.group(4) != "N":
        sys.exit(f"move_pins: pin statement not understood: {text.strip()}")
    layer = shape.group(1)
    x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))

    # keep the layer's rank in its list, turning the shape where the edge direction changes
    horizontal, vertical = layers
    was_horizontal = layer in horizontal
    if not was_horizontal and layer not in vertical:
        sys.exit(f"move_pins: pin layer {layer} is in neither pin layer list")
    rank = (horizontal if was_horizontal else vertical).index(layer)
    to_horizontal = edge in HORIZONTAL_EDGES
    layer = (horizontal if to_horizontal else vertical)[rank]
    if was_horizontal != to_horizontal:
        x0, y0, x1, y1 = y0, x0, y1, x1

    # put the shape's outer side on the die edge
    if edge == "west":
        x, y = die[0] - x0, die[1] + position
    elif edge == "east":
        x, y = die[2] - x1, die[1] + position
    elif edge == "south":
        x, y = die[0] + position, die[1] - y0
    else:
        x, y = die[0] + position, die[3] - y1

    text = text[:shape.start()] + f"+ LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )" + text[shape.end():]
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    text = text[:place.start()] + f"+ {place.group(1)} ( {round(x)} {round(y)} ) N" + text[place.end():]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="the other block's settings files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers = (settings["pin_layers_horizontal"].split(), settings["pin_layers_vertical"].split())
    spans = {}
    for interface, _ in INTERFACES:
        edge, start, end = settings[f"pins_{interface}"].split()
        spans[interface] = (edge, float(start), float(end))

    # read the DEF around its PINS section
    with open(arguments.def_path) as stream:
        lines = stream.readlines()
    head = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    tail = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    units = int(next(line for line in lines[:head] if line.startswith("UNITS")).split()[3])
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines[:head]
                                                               if line.startswith("DIEAREA")))]
    pins = read_pins(lines[head + 1:tail])

    # group the signal pins by interface
    members = {interface: [] for interface, _ in INTERFACES}
    for name, special, _ in pins:
        if special:
            continue
        interface = next((interface for interface, pattern in INTERFACES if pattern.match(name)), None)
        if interface is None:
            sys.exit(f"move_pins: pin {name} belongs to no interface")
        members[interface].append(name)

    # spread each interface evenly along its span, cut to this die's edge
    positions = {}
    for interface, names in members.items():
        edge, start, end = spans[interface]
        length = (die[3] - die[1]) if edge in HORIZONTAL_EDGES else (die[2] - die[0])
        start = max(0, round(start * units))
        end = min(length, round(end * units))
        step = (end - start) / max(len(names), 1)
        for index, name in enumerate(names):
            positions[name] = (edge, start + (index + 0.5) * step)
        print(f"move_pins: {len(names)} {interface} pins onto the {edge} edge,"
              f" {start / units:.2f} to {end / units:.2f} um")

    # write the copy
    with open(arguments.out, "w") as stream:
        stream.writelines(lines[:head + 1])
        for name, special, statement in pins:
            if special:
                stream.writelines(statement)
            else:
                edge, position = positions[name]
                stream.write(moved_statement(statement, edge, position, die, layers))
        stream.writelines(lines[tail:])
    print(f"move_pins: {len(positions)} signal pins moved, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
