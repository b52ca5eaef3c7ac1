#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import os
import re
import sys
import traceback

MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28"}
UNROTATED = {"N", "FN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
INTERFACES = [
    ("descriptor", re.compile(r"(dsc|cpl)_")),
    ("shared_memory", re.compile(r"smem_")),
    ("axi", re.compile(r"axi_")),
    ("control", re.compile(r"(core_clk|fab_clk|\w+_rst_n|test_mode|scan_)")),
]
EDGES = ("west", "east", "south", "north")
PIN_ORIENTATIONS = {"N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)),
                    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0))}
TOLERANCE_DBU = 1
MACRO_SPACING = 0.072


def read_settings(paths):
    """Read the plain set lines of each file in order, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            name = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Yield the words of each statement of a DEF section, up to its ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words
            words = []


def pin_box(words, place, orient):
    """The box around a placed pin's shapes, in die coordinates."""
    if place is None:
        return None
    (xx, xy), (yx, yy) = PIN_ORIENTATIONS[orient]
    xs = []
    ys = []
    for i, word in enumerate(words):
        if word == "LAYER":
            opening = words.index("(", i)
            for offset in (1, 5):
                x, y = int(words[opening + offset]), int(words[opening + offset + 1])
                xs.append(place[0] + xx * x + xy * y)
                ys.append(place[1] + yx * x + yy * y)
    if not xs:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.pin_boxes = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = {}
        sections = {}
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) > 1:
                    current = words[0]
                    sections[current] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif current:
                    sections[current].append(line)
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        for words in statements(sections.get("COMPONENTS", [])):
            name, master = words[1], words[2]
            place = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)
        for words in statements(sections.get("PINS", [])):
            name = words[1]
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            place = None
            orient = "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (int(words[i + 2]), int(words[i + 3]))
                    orient = words[i + 5]
            self.pins[name] = (layers, place, "SPECIAL" in words)
            self.pin_boxes[name] = pin_box(words, place, orient)
        for words in statements(sections.get("BLOCKAGES", [])):
            if words[1] == "PLACEMENT":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.blockages.append(tuple(numbers[-4:]))
        for words in statements(sections.get("NETS", [])):
            name = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            layers = {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
            self.nets[name] = (members, layers)
        for words in statements(sections.get("SPECIALNETS", [])):
            layers = {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.special_layers[words[1]] = (layers, use)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.first_failure = None

    def check(self, name, problems):
        if problems:
            self.failed += 1
            if self.first_failure is None:
                self.first_failure = (name, problems[0])
            print(f"check {name}: FAIL")
            for problem in problems[:10]:
                print(f"  {problem}")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"check {name}: ok")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, place) in design.components.items():
        if master in MACROS:
            if place is None:
                boxes[name] = (master, None, None)
                continue
            width, height = (round(value * design.units) for value in sizes[master])
            x, y, orient = place
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, (x, y, x + width, y + height), orient)
    return boxes


def pin_edge(box, orient):
    """The edge that holds a fakeram's pins: west when unmirrored."""
    return "east" if orient == "FN" else "west"


def size_of(box, units):
    return f"{(box[2] - box[0]) / units:.3f} x {(box[3] - box[1]) / units:.3f} um"


def size_problems(what, box, setting, units):
    expected = [round(float(value) * units) for value in setting.split()]
    if abs(box[2] - box[0] - expected[0]) > TOLERANCE_DBU or abs(box[3] - box[1] - expected[1]) > TOLERANCE_DBU:
        return [f"{what} {size_of(box, units)} is not the setting's {size_of((0, 0, *expected), units)}"]
    return []


def check_outline(floorplan, placed, settings, core):
    if "die_size" not in settings:
        return ["the settings give no die_size"]
    units = floorplan.units
    print(f"  die {size_of(floorplan.die, units)}, setting {settings['die_size'].replace(' ', ' x ')} um")
    problems = size_problems("floorplan die", floorplan.die, settings["die_size"], units)
    problems += size_problems("placed die", placed.die, settings["die_size"], units)
    if placed.die != floorplan.die:
        problems.append(f"die {placed.die} differs from the floorplan's {floorplan.die}")
    if "fixed_core_size" in settings:
        print(f"  core {size_of(core, units)}, fixed at {settings['fixed_core_size'].replace(' ', ' x ')} um")
        problems += size_problems("core", core, settings["fixed_core_size"], units)
    return problems


def check_utilization(design, sizes, settings, core):
    target = float(settings["utilization"])
    area = 0.0
    for master, _ in design.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    utilization = area / core_area
    print(f"  utilization {100 * utilization:.2f} % (cells without taps, and macros), target {100 * target:.0f} %")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    print(f"  core {(core[2] - core[0]) / design.units:.2f} x {(core[3] - core[1]) / design.units:.2f} um,"
          f" ratio {ratio:.3f}")

    # A fixed outline makes the utilization a result, and the outline check holds the core size.
    if "fixed_core_size" in settings:
        print("  the core size is fixed, so the utilization is reported and not held to the target")
        return []

    problems = []
    if abs(utilization - target) > 0.01:
        problems.append(f"utilization {100 * utilization:.2f} % is not within 1 % of {100 * target:.0f} %")
    if abs(ratio - float(settings["aspect_ratio"])) > 0.05:
        problems.append(f"aspect ratio {ratio:.3f} is not near {settings['aspect_ratio']}")
    return problems


def check_macros(design, boxes, core):
    problems = []
    clearance = float(14.0) * design.units
    if len(boxes) != 16:
        problems.append(f"{len(boxes)} macros, not 16")
    for name, (master, box, orient) in boxes.items():
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        if orient not in UNROTATED:
            problems.append(f"{name} has orientation {orient}, which is rotated or flipped upside down")
        for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if distance < -TOLERANCE_DBU:
                problems.append(f"{name} reaches over the {edge} core edge")
            elif TOLERANCE_DBU < distance < clearance:
                problems.append(f"{name} stands {distance / design.units:.3f} um from the {edge} core edge,"
                                " neither flush nor 14 um or more")
        if pin_edge(box, orient) == "east" and core[2] - box[2] <= TOLERANCE_DBU:
            problems.append(f"{name} has its pins against the east core edge")
        if pin_edge(box, orient) == "west" and box[0] - core[0] <= TOLERANCE_DBU:
            problems.append(f"{name} has its pins against the west core edge")
    placed = [(name, box) for name, (_, box, _) in boxes.items() if box]
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
                continue
            gap_x = max(box[0] - other_box[2], other_box[0] - box[2])
            gap_y = max(box[1] - other_box[3], other_box[1] - box[3])
            gap = max(gap_x, gap_y)
            if 0 < gap < MACRO_SPACING * design.units:
                problems.append(f"{name} and {other} stand {gap / design.units:.3f} um apart, under the"
                                f" {MACRO_SPACING} um that their M4 obstructions need")
    return problems


def check_keepouts(design, boxes):
    """A mirrored macro that faces an unmirrored one does so across a channel with placement blockages."""
    problems = []
    channels = 0
    placed = [(name, box, orient) for name, (_, box, orient) in boxes.items() if box]
    for name, box, orient in placed:
        if pin_edge(box, orient) != "east":
            continue
        neighbours = [(other_box[0], other, other_box, other_orient) for other, other_box, other_orient in placed
                      if other_box[0] >= box[2] - TOLERANCE_DBU
                      and min(box[3], other_box[3]) > max(box[1], other_box[1])]
        if not neighbours:
            continue
        west_edge, other, other_box, other_orient = min(neighbours)
        gap = west_edge - box[2]
        if pin_edge(other_box, other_orient) != "west":
            if gap < 14 * design.units:
                problems.append(f"{name} faces the back of {other} from under 14 um")
            continue
        channels += 1
        if gap < 14 * design.units:
            problems.append(f"the channel between {name} and {other} is under 14 um wide")
        inside = [b for b in design.blockages if b[0] >= box[2] and b[2] <= other_box[0]
                  and b[1] < box[3] and box[1] < b[3]]
        if not inside:
            problems.append(f"no placement blockage in the channel between {name} and {other}")
    for name, box, orient in placed:
        if pin_edge(box, orient) != "west":
            continue
        neighbours = [(box[0] - other_box[2], other, pin_edge(other_box, other_orient))
                      for other, other_box, other_orient in placed
                      if other_box[2] <= box[0] + TOLERANCE_DBU
                      and min(box[3], other_box[3]) > max(box[1], other_box[1])]
        if neighbours:
            gap, other, other_edge = min(neighbours)
            if other_edge == "west" and gap < 14 * design.units:
                problems.append(f"{name} faces the back of {other} from under 14 um")
    print(f"  {channels} channels between facing pin edges, {len(design.blockages)} placement blockages")
    if channels == 0:
        problems.append("no channel between facing pin edges found")
    return problems


def side_of(design, place):
    x, y = place
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def pin_spans(settings, units):
    """Each interface's edge and span in dbu, from its pins_ setting."""
    spans = {}
    problems = []
    for interface, _ in INTERFACES:
        words = settings.get(f"pins_{interface}", "").split()
        if len(words) != 3 or words[0] not in EDGES:
            problems.append(f"the settings give no edge and span as pins_{interface}")
            continue
        spans[interface] = (words[0], round(float(words[1]) * units), round(float(words[2]) * units))
    return spans, problems


def check_pins(design, settings):
    top_layer = settings["top_signal_layer"]
    spans, problems = pin_spans(settings, design.units)
    edge_layers = {edge: settings[f"pin_layers_{direction}"].split()
                   for edge, direction in (("west", "horizontal"), ("east", "horizontal"),
                                           ("south", "vertical"), ("north", "vertical"))}
    limit = LAYER_ORDER.index(top_layer)
    counted = 0
    for name, (layers, place, special) in design.pins.items():
        if special:
            continue
        counted += 1
        if place is None:
            problems.append(f"pin {name} is not placed")
            continue
        for layer in layers:
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit:
                problems.append(f"pin {name} is on {layer}, above {top_layer}")
        side = side_of(design, place)
        wrong = sorted(set(layers) - set(edge_layers[side]))
        if wrong:
            problems.append(f"pin {name} on the {side} edge is on {', '.join(wrong)},"
                            f" not {' or '.join(edge_layers[side])}")
        interface = next((interface for interface, pattern in INTERFACES if pattern.match(name)), None)
        if interface is None:
            problems.append(f"pin {name} belongs to no interface")
            continue
        if interface not in spans:
            continue
        edge, start, end = spans[interface]
        if side != edge:
            problems.append(f"pin {name} is on the {side} edge, not the {edge}")
            continue

        # measure along the edge from its south or west end
        box = design.pin_boxes[name]
        if box is None:
            problems.append(f"pin {name} has no shape")
            continue
        if side in ("west", "east"):
            position = (box[1] + box[3]) / 2 - design.die[1]
            width = box[3] - box[1]
        else:
            position = (box[0] + box[2]) / 2 - design.die[0]
            width = box[2] - box[0]
        if not start - width / 2 <= position <= end + width / 2:
            problems.append(f"pin {name} lies at {position / design.units:.3f} um along the {side} edge,"
                            f" outside pins_{interface} {start / design.units:.2f} to {end / design.units:.2f} um")
    print(f"  {counted} signal pins")
    for interface, (edge, start, end) in spans.items():
        print(f"  pins_{interface}: {edge} edge, {start / design.units:.2f} to {end / design.units:.2f} um")
    return problems


def check_layers(design, settings):
    problems = []
    top = settings["top_signal_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    for name, value in (("signal", signal_top), ("clock", clock_top)):
        if LAYER_ORDER.index(value) > LAYER_ORDER.index(top):
            problems.append(f"the flow routes {name} nets up to {value}, above {top}")
    if top != "M7":
        problems.append(f"the flow's top signal layer is {top}, not M7")
    for name, (_, layers) in design.nets.items():
        high = [layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
        if high:
            problems.append(f"net {name} is routed on {', '.join(sorted(high))}")
    for name, (layers, use) in design.special_layers.items():
        if use not in ("POWER", "GROUND") and any(layer in ("M8", "M9") for layer in layers):
            problems.append(f"special net {name} of use {use} is on M8 or M9")
    return problems


def check_chains(design, chains):
    """Trace each chain from scan_in[i] to scan_out[i] through buffers, inverters and lockup latches."""
    problems = []
    pin_net = {}
    loads = {}
    for net, (members, _) in design.nets.items():
        for instance, pin in members:
            if instance == "PIN":
                pin_net[pin] = net
            else:
                pin_net[(instance, pin)] = net
                loads.setdefault(net, []).append((instance, pin))
    repeater = re.compile(r"(BUF|HB|INV|CKINV)")

    def reach(net):
        """The loads beyond buffers and inverters of a net, with the number of inversions to each."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop()
            for pin in [pin for instance, pin in design.nets[current][0] if instance == "PIN"]:
                found.append(("PIN", pin, inversions))
            for instance, pin in loads.get(current, []):
                master = design.components[instance][0]
                output = pin_net.get((instance, "Y"))
                if pin == "A" and repeater.match(master) and output:
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + ("INV" in master)))
                else:
                    found.append((instance, pin, inversions))
        return found

    # Spare flops are held off by their own clock gates and stay out of the chains.
    spare_flop = re.compile(r"spare_g\d+_flop_\d+$")
    scan_flops = {name for name, (master, _) in design.components.items()
                  if master.startswith("SDF") and not spare_flop.match(name)}
    enabled = {instance for instance, pin, inversions in reach(pin_net["scan_en"])
               if pin == "SE" and inversions % 2 == 0} if "scan_en" in pin_net else set()
    unenabled = sorted(scan_flops - enabled)
    if unenabled:
        problems.append(f"{len(unenabled)} scan flops have SE off scan_en, such as {unenabled[0]}")

    seen = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get(f"scan_in[{chain}]")
        count = 0
        lockups = 0
        reached = False
        while net is not None and not reached:
            following = None
            for instance, pin, _ in reach(net):
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    reached = True
                elif pin == "SI" and instance in scan_flops:
                    if instance in seen:
                        problems.append(f"chain {chain} passes {instance} a second time")
                        break
                    seen.add(instance)
                    count += 1
                    following = pin_net.get((instance, "QN"))
                elif pin == "D" and design.components[instance][0].startswith("DLL"):
                    lockups += 1
                    following = pin_net.get((instance, "Q"))
            if reached or following is None:
                break
            net = following
        if not reached:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] after {count} flops")
        if lockups > 1:
            problems.append(f"chain {chain} has {lockups} lockup latches")
        lengths.append(count)
    print(f"  chain lengths {lengths}, {len(scan_flops)} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains differ by {max(lengths) - min(lengths)} flops")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain = [name for name, (master, _) in design.components.items() if re.match(r"DFF", master)]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed block")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(os.path.dirname(__file__), "settings.tcl")],
                        help="settings files, a later one overriding an earlier one")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    print(f"settings: {' '.join(arguments.settings)}")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    checker = Checker()

    print(f"floorplan: {arguments.floorplan}")
    floorplan = Def(arguments.floorplan)
    print(f"placed: {arguments.placed}")
    placed = Def(arguments.placed)
    margin = round(float(settings["core_margin"]) * floorplan.units)
    core = (floorplan.die[0] + margin, floorplan.die[1] + margin, floorplan.die[2] - margin, floorplan.die[3] - margin)
    checker.check("outline", check_outline(floorplan, placed, settings, core))
    checker.check("utilization", check_utilization(floorplan, sizes, settings, core))

    boxes = macro_boxes(placed, sizes)
    checker.check("macros", check_macros(placed, boxes, core))
    checker.check("keepouts", check_keepouts(placed, boxes))
    checker.check("pins", check_pins(placed, settings))
    checker.check("layers", check_layers(placed, settings))
    checker.check("chains", check_chains(placed, int(settings["scan_chains"])))

    print(f"{checker.passed} passed, {checker.failed} failed")
    if checker.first_failure:
        name, problem = checker.first_failure
        print(f"RESULT floorplan FAIL {name} check: {problem}")
        return 1
    print(f"RESULT floorplan PASS all {checker.passed} checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        traceback.print_exc()
        print(f"RESULT floorplan FAIL the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
