#!/usr/bin/env python3
"""Spare cell groups of the post-ECO layout"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import instances  # noqa: E402

GROUP = {
    "inv": ("INVx2_ASAP7_75t_L", 3),
    "buf": ("BUFx2_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "and2": ("AND2x2_ASAP7_75t_L", 1),
    "or2": ("OR2x2_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "fa": ("FAx1_ASAP7_75t_L", 1),
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "clk": ("BUFx4_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
}
SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
FEED = re.compile(r"^spare_clk_\d+(_tielo|_tiehi)?$")
FEED_GATE = "ICGx4_ASAP7_75t_L"
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_PORT = "core_clk"


class Cell:
    __slots__ = ("width", "height", "pins")

    def __init__(self):
        self.width = None
        self.height = None
        self.pins = {}


def read_lef_cells(paths):
    """Return the size and pin directions of every macro in the given LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                    cells[name] = Cell()
                elif name is None:
                    continue
                elif words[:1] == ["SIZE"] and len(words) >= 4:
                    cells[name].width = float(words[1])
                    cells[name].height = float(words[3])
                elif words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif pin and words[:1] == ["DIRECTION"] and len(words) > 1:
                    cells[name].pins[pin] = words[1]
                elif pin and words[:1] == ["USE"] and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    cells[name].pins.pop(pin, None)
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", name]:
                    name = None
    if not cells:
        raise instances.ReadError("no cells in " + " ".join(paths))
    return cells


def read_def_nets(path):
    """Return the pins of every net of a DEF, as (instance, pin) pairs, with PIN for a port."""
    nets = {}
    name = None
    connecting = False
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if name is None:
                if not text.startswith("- "):
                    continue
                name = instances.plain(text.split()[1])
                nets[name] = []
                connecting = True
                text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
            if connecting:
                head = text.split("+", 1)[0].split(";", 1)[0]
                for first, second in CONNECTION.findall(head):
                    nets[name].append((instances.plain(first), instances.plain(second)))
                if "+" in text:
                    connecting = False
            if text.endswith(";"):
                name = None
    raise instances.ReadError(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--ban-list", default="build/eco/kit/ban_list.txt")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--pitch", type=float, default=20.0, help="um, the farthest any cell may be from a group")
    parser.add_argument("--limit", type=float, default=2.5, help="percent of the post-ECO standard cells")
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        if len(faults) <= 10:
            print(f"check_spares: {text}")

    def finish(summary):
        if faults:
            print(f"RESULT spare_cells FAIL {len(faults)} faults, first: {faults[0]}")
            return 1
        print(f"RESULT spare_cells PASS {summary}")
        return 0

    # read the layout, the cells and the ban list
    try:
        banned = instances.read_ban_list(args.ban_list)
        lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                for flavour in ("R", "L", "SL")]
        cells = read_lef_cells(lefs)
        classes = instances.read_cell_classes(lefs)
        print(f"check_spares: reading {args.def_path}")
        units, components = instances.read_def(args.def_path)
        nets = read_def_nets(args.def_path)
    except (instances.ReadError, OSError, ValueError) as error:
        print(f"check_spares: {error}")
        print("RESULT spare_cells FAIL the inputs could not be read")
        return 1

    # sort the spares into groups
    groups = {}
    feeds = []
    logic = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            if classes.get(component.master) in LOGIC_CLASSES:
                logic.append(component)
            continue
        if FEED.match(name):
            feeds.append(component)
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in GROUP:
            fault(f"{name} ({component.master}) is named like no spare of a group")
            continue
        groups.setdefault(match.group(1), []).append((match.group(2), component))
    spares = sum(len(members) for members in groups.values()) + len(feeds)
    if not groups:
        fault(f"no spare groups in {args.def_path}")
        return finish("")
    for component in [member for members in groups.values() for _, member in members] + feeds:
        if component.master in banned:
            fault(f"{component.name} is of the banned cell {component.master}")
        if component.master not in cells or component.x is None:
            fault(f"{component.name} ({component.master}) is unplaced or has no LEF view")

    # count each type in each group and in all
    totals = {}
    for group, members in sorted(groups.items()):
        counts = {}
        for kind, component in members:
            counts[kind] = counts.get(kind, 0) + 1
            totals[kind] = totals.get(kind, 0) + 1
            if component.master != GROUP[kind][0]:
                fault(f"{component.name} is a {component.master}, not a {GROUP[kind][0]}")
        for kind, (master, count) in GROUP.items():
            if counts.get(kind, 0) != count:
                fault(f"group {group} holds {counts.get(kind, 0)} {kind} ({master}), not {count}")
    print(f"check_spares: {len(groups)} groups of {sum(count for _, count in GROUP.values())} cells, "
          f"{sum(1 for feed in feeds if FEED.match(feed.name).group(1) is None)} clock gates for the spare flops, "
          f"each with a tie cell of each value")
    for kind, (master, count) in GROUP.items():
        print(f"check_spares:   {kind:6} {master:22} {totals.get(kind, 0):6}")
    share = 100.0 * spares / max(1, len(logic) + spares)
    print(f"check_spares: {spares} spares in {len(logic) + spares} standard cells, {share:.2f} % against a limit of "
          f"{args.limit:g} %")
    if share > args.limit:
        fault(f"the spares are {share:.2f} % of the standard cells, over {args.limit:g} %")

    # tie every input to its own group's low tie
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            component = components.get(inst)
            if component is not None and cells.get(component.master, Cell()).pins.get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
    for group, members in sorted(groups.items()):
        ties = {component.name for kind, component in members if kind == "tielo"}
        for kind, component in members:
            for pin, direction in cells.get(component.master, Cell()).pins.items():
                if direction != "INPUT" or (kind == "flop" and pin == "CLK") or kind == "clk":
                    continue
                net = pin_net.get((component.name, pin))
                driven = drivers.get(net, [])
                if net is None or len(driven) != 1 or driven[0][0] not in ties:
                    fault(f"{component.name}/{pin} is not tied low by the tie cell of group {group}")

    # trace each spare flop's clock back to the clock port
    levels = []
    for group, members in sorted(groups.items()):
        for kind, component in members:
            if kind != "flop":
                continue
            net = pin_net.get((component.name, "CLK"))
            depth = 0
            while net is not None and ("PIN", CLOCK_PORT) not in nets.get(net, []) and depth < 64:
                driven = drivers.get(net, [])
                source = components.get(driven[0][0]) if len(driven) == 1 else None
                if source is not None and source.master == FEED_GATE and FEED.match(source.name):
                    # the leaf's spare clock gate, which must be held off
                    enable = drivers.get(pin_net.get((source.name, "ENA")), [])
                    if len(enable) != 1 or enable[0][0] != source.name + "_tielo":
                        fault(f"{source.name}/ENA is not tied low by {source.name}_tielo")
                    net = pin_net.get((source.name, "CLK"))
                    depth += 1
                    continue
                if source is None or not source.master.startswith("BUF"):
                    net = None
                    break
                net = pin_net.get((source.name, "A"))
                depth += 1
            if net is None or depth >= 64:
                fault(f"{component.name}/CLK does not reach {CLOCK_PORT} through buffers and a spare clock gate")
            else:
                levels.append(depth)
    if levels:
        print(f"check_spares: every spare flop reaches {CLOCK_PORT} through {min(levels)} to {max(levels)} cells, "
              f"buffers and its leaf's spare clock gate, held off")

    # measure the distance from each cell to the nearest group
    def centre(component):
        cell = cells[component.master]
        return (component.x / units + cell.width / 2, component.y / units + cell.height / 2)

    centres = []
    for group, members in sorted(groups.items()):
        points = [centre(component) for _, component in members if component.master in cells and component.x is not None]
        if points:
            centres.append((group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    if not centres:
        fault("no spare group is placed")
        return finish("")
    size = args.pitch
    buckets = {}
    for group, x, y in centres:
        buckets.setdefault((int(x // size), int(y // size)), []).append((group, x, y))
    farthest = (0.0, None, None)
    for component in logic:
        if component.x is None or component.master not in cells:
            continue
        x, y = centre(component)
        column, row = int(x // size), int(y // size)
        nearest = None
        ring = 1
        while nearest is None or nearest[0] > (ring - 1) * size:
            nearest = None
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    for group, group_x, group_y in buckets.get((column + dx, row + dy), ()):
                        distance = math.hypot(x - group_x, y - group_y)
                        if nearest is None or distance < nearest[0]:
                            nearest = (distance, group)
            ring += 1
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], component.name, nearest[1])
    print(f"check_spares: largest distance from a standard cell to a group {farthest[0]:.2f} um "
          f"({farthest[1]} to group {farthest[2]}), against a pitch of {args.pitch:g} um")
    if farthest[0] > args.pitch:
        fault(f"{farthest[1]} is {farthest[0]:.2f} um from the nearest group, over {args.pitch:g} um")

    return finish(f"{len(groups)} groups, {spares} spares ({share:.2f} %), every cell within "
                  f"{farthest[0]:.1f} um of a group, inputs tied in their groups, flops on {CLOCK_PORT}")


if __name__ == "__main__":
    sys.exit(main())
