#!/usr/bin/env python3
"""LEF abstract against its layout."""

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def read_def_head(path):
    """Database units, die box and pin names of a DEF, read up to its components."""
    units = die = None
    pins = set()
    in_pins = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [number / units for number in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "-":
                pins.add(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
    if units is None or die is None or not pins:
        sys.exit(f"lef_check: FAIL, {path} has no units, die area or pins before its components")
    return die, pins


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and section is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    sys.exit(f"lef_check: FAIL, {path}:{number}: a shape outside a pin or the obstructions")
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] in pins:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    die, def_pins = read_def_head(args.def_file)
    size, pins, obstructions = read_lef(args.lef)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"lef_check: {args.lef} against the die of {args.def_file}, {width:g} x {height:g} um")

    # outline and pins
    if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        faults.append(f"the abstract's size {size} is not the die's {width:g} x {height:g} um")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if signals != def_pins - supplies:
        missing = sorted(def_pins - supplies - signals)[:5]
        extra = sorted(signals - def_pins)[:5]
        faults.append(f"the signal pins differ from the layout's: missing {missing}, extra {extra}")
    for name in sorted(signals):
        for layer, box in pins[name]["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"signal pin {name} has a shape on {layer}")
            touches = box[0] <= 0.001 or box[1] <= 0.001 or box[2] >= width - 0.001 or box[3] >= height - 0.001
            if not touches:
                faults.append(f"signal pin {name} does not reach the die edge")
        if not pins[name]["shapes"]:
            faults.append(f"signal pin {name} has no shape")

    # supply on the top two layers, and on M9 where the cluster meets it
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pins[name]["shapes"]}
        if not layers <= set(SUPPLY_LAYERS):
            faults.append(f"{name} has shapes on {sorted(layers - set(SUPPLY_LAYERS))}, beyond M8 and M9")
        if "M9" not in layers:
            faults.append(f"{name} has no shape on M9")
        print(f"lef_check: {name} on {', '.join(sorted(layers))}, {len(pins[name]['shapes'])} shapes")

    # every signal layer blocked over the whole die
    for layer in SIGNAL_LAYERS:
        whole = any(box[0] <= 0.001 and box[1] <= 0.001 and box[2] >= width - 0.001 and box[3] >= height - 0.001
                    for box in obstructions.get(layer, []))
        if not whole:
            faults.append(f"{layer} is not blocked over the whole die")
    print(f"lef_check: {len(signals)} signal pins, obstructions on {', '.join(sorted(obstructions))}")

    if faults:
        for fault in faults[:20]:
            print(f"lef_check: {fault}")
        sys.exit(f"lef_check: FAIL, {len(faults)} faults in {args.lef}")
    print(f"lef_check: pass, {args.lef} matches the layout's die and pins, with the supply on M8 and M9 only "
          "and M1 to M7 blocked")


if __name__ == "__main__":
    main()
