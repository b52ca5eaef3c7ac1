#!/usr/bin/env python3
"""Pin map of the block for the cluster."""

import argparse
import csv
import hashlib
import re
import sys
import textwrap
from collections import OrderedDict

EDGE_TOLERANCE = 0.001


def fail(message):
    sys.exit(f"pin_map: FAIL, {message}")


def read_lef(path):
    size = None
    pins = OrderedDict()
    pin = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
                layer = None
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                if layer is None:
                    fail(f"{path}:{number}: a shape of {pin['name']} has no layer")
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
    if size is None:
        fail(f"{path} gives no block size")
    if not pins:
        fail(f"{path} holds no pins")
    return size, pins


def join_lines(path):
    """SDC commands with their continuation lines joined."""
    commands = []
    pending = ""
    with open(path) as sdc:
        for line in sdc:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    return commands


DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (?:-(min|max) )?(.*)$")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
CLOCK = re.compile(r"^create_clock -name (\w+) .*\[get_ports \{([^}]+)\}\]")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]")
MAX_DELAY = re.compile(r"^set_max_delay .* (\S+)$")


def read_sdc(path):
    """Clock and largest external delay of each port, the clock ports and the exceptions at ports."""
    budgets = {}
    clock_ports = {}
    notes = {}
    for command in join_lines(path):
        if command.startswith("source"):
            fail(f"{path} sources another file: {command}")
        match = DELAY.match(command)
        if match:
            kind, value, clock, side, rest = match.groups()
            ports = PORT.findall(rest)
            if not ports:
                fail(f"{path}: no port in '{command}'")
            for port in ports:
                if side in ("max", None):
                    if port in budgets and budgets[port] != (clock, float(value)):
                        fail(f"{path}: {port} has two largest delays")
                    budgets[port] = (clock, float(value))
            continue
        match = CLOCK.match(command)
        if match:
            clock_ports[match.group(2)] = match.group(1)
            continue
        match = CASE.match(command)
        if match:
            notes[match.group(2)] = f"held at {match.group(1)}"
            continue
        match = MAX_DELAY.match(command)
        if match:
            for port in PORT.findall(command):
                notes[port] = f"at most {float(match.group(1)):g} ps from the pin"
            continue
        if command.startswith("set_false_path") and not re.search(r" -(hold|setup)\b", command):
            for port in PORT.findall(command):
                notes[port] = "not timed"
    return budgets, clock_ports, notes


def pin_place(name, pin, width, height):
    shapes = pin["shapes"]
    if not shapes:
        fail(f"pin {name} has no shape")
    layers = sorted({shape[0] for shape in shapes})
    if len(layers) != 1:
        fail(f"pin {name} lies on {len(layers)} layers")
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    edges = []
    if left <= EDGE_TOLERANCE:
        edges.append("west")
    if right >= width - EDGE_TOLERANCE:
        edges.append("east")
    if bottom <= EDGE_TOLERANCE:
        edges.append("south")
    if top >= height - EDGE_TOLERANCE:
        edges.append("north")
    if len(edges) != 1:
        fail(f"pin {name} touches {len(edges)} die edges")
    return edges[0], layers[0], (left + right) / 2, (bottom + top) / 2


def bus_name(port):
    match = re.match(r"^(\w+)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def format_budget(value):
    return "" if value is None else f"{value:g}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="functional mode")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--clocks", required=True, help="clock reference of each mode and corner")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that the views come from")
    parser.add_argument("--title", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)
    budgets, clock_ports, notes = read_sdc(args.sdc)
    shift_budgets, _, _ = read_sdc(args.shift_sdc)

    # one row for each signal pin
    rows = []
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
            continue
        if pin["direction"] not in ("input", "output"):
            fail(f"pin {name} has direction {pin['direction']}")
        edge, layer, x, y = pin_place(name, pin, width, height)
        clock, budget = budgets.get(name, (clock_ports.get(name, ""), None))
        shift = shift_budgets.get(name, (None, None))[1]
        rows.append({"port": name, "direction": pin["direction"], "edge": edge, "layer": layer,
                     "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "clock": clock,
                     "budget_ps": format_budget(budget), "note": notes.get(name, ""),
                     "shift_budget_ps": format_budget(shift)})
    rows.sort(key=lambda row: (bus_name(row["port"])[0], bus_name(row["port"])[1] or 0))
    if set(budgets) - {row["port"] for row in rows}:
        fail(f"the constraints time ports that the LEF lacks: {sorted(set(budgets) - {row['port'] for row in rows})}")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            fail(f"the LEF has no supply pin {name}")
    print(f"pin_map: {len(rows)} signal pins, {len(budgets)} with a functional budget")

    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # group the bits of each bus for the short table
    groups = OrderedDict()
    for row in rows:
        base, index = bus_name(row["port"])
        groups.setdefault(base, []).append((index, row))
    table = []
    for base, members in groups.items():
        indices = [index for index, _ in members if index is not None]
        label = f"``{base}[{max(indices)}:{min(indices)}]``" if indices else f"``{base}``"
        first = members[0][1]
        for field in ("direction", "edge", "clock", "budget_ps", "note", "shift_budget_ps"):
            if any(row[field] != first[field] for _, row in members):
                fail(f"the bits of {base} differ in {field}")
        along = "y_um" if first["edge"] in ("west", "east") else "x_um"
        places = [float(row[along]) for _, row in members]
        span = f"{min(places):.2f}" if len(places) == 1 else f"{min(places):.2f} to {max(places):.2f}"
        layers = ", ".join(sorted({row["layer"] for _, row in members}))
        budget = first["note"] or first["budget_ps"] or "--"
        table.append([label, first["direction"], first["edge"], f"{along[0]} {span}", layers,
                      first["clock"] or "--", budget, first["shift_budget_ps"] or "--"])

    # clock reference of each mode and corner
    clock_rows = []
    with open(args.clocks) as clocks:
        for row in csv.DictReader(clocks):
            clock_rows.append([row["mode"], row["corner"], f"``{row['clock']}``", row["mean_ps"],
                               f"``{row['reference_pin']}``", row["early_ps"], row["late_ps"]])
    if not clock_rows:
        fail(f"{args.clocks} holds no clock")

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    supply_text = " and ".join(
        f"``{name}`` on {', '.join(sorted({shape[0] for shape in supplies[name]['shapes']}))} "
        f"({len(supplies[name]['shapes'])} shapes)" for name in ("VDD", "VSS"))

    title = f"Pin map of the {args.title}"
    paragraphs = [
        f"The block is {width:g} x {height:g} um, with its origin at the lower-left corner. Every signal pin "
        f"lies on the die edge, and the supply pins are {supply_text}. The CSV file beside this one gives "
        "every port on its own line, with the centre of its pin shape. The views come from the routed "
        f"layout whose DEF has the SHA-256 digest ``{digest.hexdigest()[:16]}``.",
        "The budget is the largest external delay that the constraints give a port in the functional mode, "
        "and the shift budget the same in the scan shift mode. The smallest external delay is 0 ps for "
        "every timed port. Where the functional mode holds a port constant, bounds its path by a largest "
        "delay or does not time it, the table says so in place of the budget, and the CSV file in its note "
        "column.",
    ]
    reference = [
        "Every budget counts from the arrival of its clock at one reference register, the one nearest the "
        "mean arrival at the block's registers. The Liberty views have no register inside, so when you time "
        "them you add the reference register's late arrival to the largest input delay and its early arrival "
        "to the smallest, and subtract its early arrival from the largest output delay and its late arrival "
        "from the smallest. The SDC views name the register that the slow corner chooses. Sign-off chooses "
        "the register again at each corner, and the table gives the one that it takes.",
    ]
    text = "\n\n".join([
        f"{title}\n{'=' * len(title)}",
        *[textwrap.fill(paragraph, 78) for paragraph in paragraphs],
        rst_table(["Port", "Direction", "Edge", "Place (um)", "Layers", "Clock", "Budget (ps)",
                   "Shift budget (ps)"], table),
        "Clock reference\n---------------",
        *[textwrap.fill(paragraph, 78) for paragraph in reference],
        rst_table(["Mode", "Corner", "Clock", "Mean (ps)", "Reference register clock pin", "Early (ps)",
                   "Late (ps)"], clock_rows),
    ]) + "\n"
    with open(args.rst, "w") as out:
        out.write(text)
    print(f"pin_map: wrote {args.csv} and {args.rst}")


if __name__ == "__main__":
    main()
