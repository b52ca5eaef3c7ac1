#!/usr/bin/env python3
"""The window check as a change on spare cells: its logic, then the spares that take it"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import instances  # noqa: E402
import logic  # noqa: E402

SPARE_PREFIX = "spare_"
CHANNEL_REGISTERS = re.compile(r"^u_intake\.g_channel\[\d\]\.packet\[")
FLOPS = ("over", "was_valid", "was_read")
TAP_TYPES = ("BUF", "INV")
PORT = re.compile(r"^(field_in|type_in|valid_in|flop_n|flop_next|valid_out)\[(\d+)\]$|^(read_in|joined_in|joined_out)$")


def center(component):
    return (component.x, component.y)


def inputs_of(points):
    """Each input port of the change with the existing net and polarity behind it."""
    ports = {f"field_in[{bit}]": points["body"][str(bit)] for bit in range(17)}
    for entry in (0, 1):
        ports[f"type_in[{entry}]"] = points["type"][str(entry)]
    ports["read_in"] = points["read"]
    for index, root in enumerate(points["valid"]):
        ports[f"valid_in[{index}]"] = root
    ports["joined_in"] = {"net": points["joined"]["net"], "polarity": 1}
    return ports


def net_name(port):
    return "metal_" + re.sub(r"\W+", "_", port).strip("_")


def write_change(points, taps, path):
    """Write the registered window check of the head packet and the hold on its answer."""
    def polarity(port):
        """1 where the tap's output carries the signal itself, 0 where its complement."""
        return points_polarity[port] ^ (1 if port in taps and taps[port]["inverting"] else 0)

    points_polarity = {port: entry["polarity"] for port, entry in inputs_of(points).items()}
    valids = points["valid"]
    joined = points["joined"]

    def mask(ports):
        return "".join("0" if polarity(port) else "1" for port in reversed(ports))

    field_mask = mask([f"field_in[{bit}]" for bit in range(17)])
    lines = [
        "module metal_change (",
        "  input  [16:0] field_in,",
        "  input  [1:0]  type_in,",
        f"  input  [{len(valids) - 1}:0] valid_in,",
        "  input         read_in,",
        "  input         joined_in,",
        "  input  [2:0]  flop_n,",
        "  output [2:0]  flop_next,",
        f"  output [{len(valids) - 1}:0] valid_out,",
        "  output        joined_out",
        ");",
        "",
        "  // take each net in its own polarity; the spare flops give QN",
        f"  wire [16:0] field = field_in ^ 17'b{field_mask};",
        f"  wire read = read_in ^ 1'b{1 - polarity('read_in')};",
        f"  wire [1:0] type_bits = type_in ^ 2'b{mask(['type_in[0]', 'type_in[1]'])};",
        "  wire type_bit = read ? type_bits[1] : type_bits[0];",
        f"  wire valid = valid_in[0] ^ 1'b{1 - polarity('valid_in[0]')};",
        "  wire over = !flop_n[0];",
        "  wire was_valid = !flop_n[1];",
        "  wire was_read = !flop_n[2];",
        "  wire [1:0] size = field[16:15];",
        "",
        "  // The last 1 KB unit of the window lies at or past 512 when",
        "  // window_base + ((window_blocks_m1 + 1) << block_size) > 512.",
        "  // Block size 3 is malformed anyway, but the register follows the",
        "  // RTL there too.",
        "  wire [8:0] span = size == 2'd0 ? {3'd0, field[14:9]}",
        "                  : size == 2'd1 ? {2'd0, field[14:9], 1'b1}",
        "                  : size == 2'd2 ? {1'd0, field[14:9], 2'b11}",
        "                  : {field[14:9], 3'b111};",
        "  wire [9:0] window_last = {1'b0, field[8:0]} + {1'b0, span};",
        "",
        "  // register the check and the head it was made on",
        "  assign flop_next[0] = window_last[9];",
        "  assign flop_next[1] = valid;",
        "  assign flop_next[2] = read;",
        "  wire checked = was_valid && (was_read == read);",
        "",
    ]
    for index in range(len(valids)):
        port = f"valid_in[{index}]"
        held = f"(valid_in[{index}] ^ 1'b{1 - polarity(port)}) && (checked || !type_bit)"
        if valids[index]["polarity"]:
            lines.append(f"  assign valid_out[{index}] = {held};")
        else:
            lines.append(f"  assign valid_out[{index}] = !({held});")
    lines.append("")
    lines.append(f"  // hold input {joined['pin']} of the gate that makes is_config at {joined['held']} while the window runs over")
    if joined["held"]:
        lines.append("  assign joined_out = joined_in || over;")
    else:
        lines.append("  assign joined_out = joined_in && !over;")
    lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"metal_plan: wrote {path}")


def port_net(points, taps, port):
    """The net behind a port of the change module: a tap's output, or a new net."""
    if port in taps:
        return taps[port]["net"]
    match = PORT.match(port)
    if not match:
        raise ValueError(f"unexpected port {port}")
    if port == "joined_in":
        return points["joined"]["net"]
    if port in ("read_in", "joined_out"):
        return net_name(port)
    group, index = match.group(1), int(match.group(2))
    if group in ("flop_n", "flop_next"):
        return f"metal_{FLOPS[index]}_{'n' if group == 'flop_n' else 'next'}"
    return net_name(port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--points", required=True, help="JSON of the nets that the change joins")
    parser.add_argument("--def", dest="def_file", required=True, help="post-ECO DEF with the spares")
    parser.add_argument("--netlist", required=True, help="post-ECO netlist")
    parser.add_argument("--change", required=True, help="Verilog of the change, written or read")
    parser.add_argument("--taps", required=True, help="JSON of the taps and flops, written or read")
    parser.add_argument("--types", help="list of the spare types that the change may use, written")
    parser.add_argument("--mapped", help="the change mapped onto spare types")
    parser.add_argument("--reach", type=float, default=40.0, help="um around intake's packet registers")
    parser.add_argument("--plan", help="the edits for the layout session")
    parser.add_argument("--report", help="figures of the change")
    args = parser.parse_args()

    # read the nets to join, the post-ECO layout and netlist
    with open(args.points) as stream:
        points = json.load(stream)
    cells = logic.kit_cells(args.platform)
    units, by_name = instances.read_def(args.def_file)
    components = list(by_name.values())
    design = logic.read(args.netlist)
    drivers = design.drivers(cells)
    loads = design.loads(cells)
    spares = {}
    for component in components:
        # the spare flops' clock buffers are in use
        if component.name.startswith(SPARE_PREFIX) and not component.name.startswith(SPARE_PREFIX + "clk"):
            spares.setdefault(component.master, []).append(component)
    if not spares:
        print(f"metal_plan: FAIL, {args.def_file} holds no spare cell")
        return 1
    registers = [component for component in components if CHANNEL_REGISTERS.match(component.name)]
    if not registers:
        print("metal_plan: FAIL, intake's packet registers are not in the layout")
        return 1
    origin = (sum(c.x for c in registers) / len(registers), sum(c.y for c in registers) / len(registers))

    def net_place(net):
        driver = drivers.get(net)
        if driver is None or driver[0].name not in by_name:
            raise ValueError(f"net {net} has no placed driver")
        return center(by_name[driver[0].name])

    def nearest(masters, place, used):
        free = [spare for master in masters for spare in spares.get(master, []) if spare.name not in used]
        if not free:
            return None
        return min(free, key=lambda item: abs(item.x - place[0]) + abs(item.y - place[1]))

    if not args.mapped:
        # Each of the three registers takes the free spare flop nearest the
        # driver of the net that its output joins. Each existing net that the change reads gains one spare
        # buffer or inverter beside its driver, and the change reads that,
        # so that the net's own paths see one more pin and a short wire.
        used = set()
        flop_masters = [master for master in spares if master.startswith("SDF")]
        flops = []
        homes = {"over": points["joined"]["net"], "was_valid": points["valid"][0]["net"],
                 "was_read": points["valid"][0]["net"]}
        for name in FLOPS:
            flop = nearest(flop_masters, net_place(homes[name]), used)
            if flop is None:
                print(f"metal_plan: FAIL, fewer than {len(FLOPS)} spare flops")
                return 1
            used.add(flop.name)
            flops.append(flop.name)
        tap_masters = sorted(master for master in spares if master.startswith(TAP_TYPES) and "x2_" in master)
        # The joined input is read by one gate alone, which sits beside it.
        taps = {}
        for port, entry in inputs_of(points).items():
            if port == "joined_in":
                continue
            spare = nearest(tap_masters, net_place(entry["net"]), used)
            if spare is None:
                print("metal_plan: FAIL, too few spare buffers and inverters for the taps")
                return 1
            used.add(spare.name)
            taps[port] = {"spare": spare.name, "master": spare.master, "source": entry["net"],
                          "inverting": spare.master.startswith("INV"), "net": net_name("tap " + port)}
        # The spare flops' clock gates are held off: the flops that the
        # change uses need theirs tied high.
        gates = set()
        for flop in flops:
            net = design.instances[flop].pins.get("CLK")
            while net in drivers:
                source, _ = drivers[net]
                if source.master.startswith("ICG"):
                    gates.add(source.name)
                    break
                net = source.pins.get("A")
            else:
                print(f"metal_plan: FAIL, no spare clock gate drives {flop}")
                return 1
        with open(args.taps, "w") as stream:
            json.dump({"flops": flops, "taps": taps, "gates": sorted(gates)}, stream, indent=1)
        write_change(points, taps, args.change)

        # offer every spare gate type, not the flops and ties
        types = sorted({master for master in spares if not master.startswith(("SDF", "DFF", "TIE"))})
        with open(args.types, "w") as stream:
            stream.write("\n".join(types) + "\n")
        print(f"metal_plan: {len(taps)} taps, {len(flops)} flops, {len(types)} spare types to map onto")
        return 0

    with open(args.taps) as stream:
        chosen_first = json.load(stream)
    taps = chosen_first["taps"]
    flops = [by_name[name] for name in chosen_first["flops"]]
    used = set(chosen_first["flops"]) | {tap["spare"] for tap in taps.values()}
    change = logic.read(args.mapped, "metal_change")
    if change.assigns:
        print(f"metal_plan: FAIL, the mapped change joins {change.assigns[0][0]} to {change.assigns[0][1]} "
              "without a gate")
        return 1

    # count each spare type within reach of intake's packet registers
    radius = args.reach * units
    needed = {}
    for instance in change.instances.values():
        needed[instance.master] = needed.get(instance.master, 0) + 1
    report = [f"change: {len(change.instances)} gates, {len(FLOPS)} flops and {len(taps)} taps",
              f"intake packet registers at ({origin[0] / units:.1f}, {origin[1] / units:.1f}) um; "
              f"spares within {args.reach:.0f} um, by type:"]
    short = []
    for master in sorted(set(spares) | set(needed)):
        near = sum(1 for spare in spares.get(master, []) if math.dist(center(spare), origin) <= radius)
        free = sum(1 for spare in spares.get(master, []) if spare.name not in used)
        report.append(f"  {master:24s} {near:4d} within reach, {len(spares.get(master, [])):5d} in all, "
                      f"{needed.get(master, 0):3d} needed for gates")
        if needed.get(master, 0) > free:
            short.append(master)
    if short:
        print("\n".join(report))
        print(f"metal_plan: FAIL, too few spares of {', '.join(short)}")
        return 1

    def place_of(port):
        """Where a port of the change is joined in the layout."""
        if port in taps:
            return [center(by_name[taps[port]["spare"]])]
        if port in ("joined_in", "joined_out"):
            return [center(by_name[points["joined"]["instance"]])]
        match = PORT.match(port)
        group, index = match.group(1), int(match.group(2))
        if group in ("flop_n", "flop_next"):
            return [center(flops[index])]
        root = points["valid"][index]["net"]
        return [center(by_name[reader.name]) for reader, _ in loads.get(root, []) if reader.name in by_name]

    # Choose spares in order from the inputs: each gate takes the free spare
    # of its type nearest the mean place of what drives it and, for gates
    # that drive an output, of what the output reaches.
    change_cells = {}
    for instance in change.instances.values():
        cell = cells[instance.master]
        change_cells[instance.name] = (instance, [p.name for p in cell.inputs()], [p.name for p in cell.outputs()])
    internal_driver = {}
    for name, (instance, inputs, outputs) in change_cells.items():
        for pin in outputs:
            internal_driver[instance.pins[pin]] = name
    chosen = {}
    order = []
    pending = dict(change_cells)
    while pending:
        progress = False
        for name, (instance, inputs, outputs) in list(pending.items()):
            sources = [instance.pins.get(pin) for pin in inputs]
            if any(net in internal_driver and internal_driver[net] not in chosen for net in sources):
                continue
            places = []
            for net in sources + [instance.pins.get(pin) for pin in outputs]:
                if net in internal_driver and internal_driver[net] in chosen:
                    places.append(center(chosen[internal_driver[net]]))
                elif net is not None and PORT.match(net):
                    places.extend(place_of(net))
            target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            spare = nearest([instance.master], target, used)
            used.add(spare.name)
            chosen[name] = spare
            order.append(name)
            del pending[name]
            progress = True
        if not progress:
            print("metal_plan: FAIL, the mapped change has a loop")
            return 1

    # Then move each gate, a few times over, to the free spare of its type
    # nearest the mean place of everything it connects to, where that
    # shortens its wires.
    members = {}
    for name, (instance, inputs, outputs) in change_cells.items():
        for pin in inputs + outputs:
            net = instance.pins.get(pin)
            if net is not None and not PORT.match(net):
                members.setdefault(net, []).append(name)

    def neighbours(name):
        instance, inputs, outputs = change_cells[name]
        places = []
        for pin in inputs + outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if PORT.match(net):
                places.extend(place_of(net))
            else:
                places.extend(center(chosen[other]) for other in members.get(net, []) if other != name)
        return places

    def wire(place, places):
        return sum(abs(place[0] - other[0]) + abs(place[1] - other[1]) for other in places)

    for _ in range(6):
        moved = 0
        for name in order:
            places = neighbours(name)
            if not places:
                continue
            target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            spare = nearest([chosen[name].master], target, used)
            if spare is not None and wire(center(spare), places) < wire(center(chosen[name]), places):
                used.discard(chosen[name].name)
                used.add(spare.name)
                chosen[name] = spare
                moved += 1
        if not moved:
            break

    # Write the edits: the taps, the spares' pins, the flops, and the loads
    # of each joined net moved to the change's output.
    plan = []
    new_nets = set()
    uses = {}
    for instance in change.instances.values():
        for net in instance.pins.values():
            uses[net] = uses.get(net, 0) + 1
    for port, tap in sorted(taps.items()):
        cell = cells[tap["master"]]
        plan.append(("connect", tap["spare"], cell.inputs()[0].name, tap["source"]))
        plan.append(("connect", tap["spare"], cell.outputs()[0].name, tap["net"]))
        new_nets.add(tap["net"])
    for name in order:
        instance, inputs, outputs = change_cells[name]
        for pin in inputs + outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if net.startswith("1'b"):
                print(f"metal_plan: FAIL, {name}/{pin} is tied to {net}")
                return 1
            if PORT.match(net):
                target = port_net(points, taps, net)
                if net == "joined_in":
                    plan.append(("connect", chosen[name].name, pin, target))
                    continue
            elif uses.get(net, 0) < 2:
                # an output that nothing reads, such as a full adder's sum, stays open
                continue
            else:
                target = net_name(net)
            new_nets.add(target)
            plan.append(("connect", chosen[name].name, pin, target))
    for index, flop in enumerate(flops):
        plan.append(("connect", flop.name, "D", port_net(points, taps, f"flop_next[{index}]")))
        plan.append(("connect", flop.name, "QN", port_net(points, taps, f"flop_n[{index}]")))
    skip = " ".join([chosen[n].name for n in order] + [flop.name for flop in flops] +
                    [tap["spare"] for tap in taps.values()])
    for gate in chosen_first["gates"]:
        plan.append(("connect", gate, "ENA", f"{gate}_high"))
    for index, root in enumerate(points["valid"]):
        plan.append(("loads", root["net"], port_net(points, taps, f"valid_out[{index}]"), skip))
    plan.append(("connect", points["joined"]["instance"], points["joined"]["pin"], port_net(points, taps, "joined_out")))
    with open(args.plan, "w") as stream:
        stream.write("# generated by eco/metal_plan.py: net NAME; connect INSTANCE PIN NET; loads FROM TO {SKIP}\n")
        for net in sorted(new_nets):
            stream.write(f"net {net}\n")
        for entry in plan:
            if entry[0] == "loads":
                stream.write(f"loads {entry[1]} {entry[2]} {{{entry[3]}}}\n")
            else:
                stream.write(" ".join(entry) + "\n")

    # report the spares used and their distance from the packet registers
    report.append("spares used, by type:")
    all_used = [chosen[name] for name in order] + flops + [by_name[tap["spare"]] for tap in taps.values()]
    counts = {}
    for spare in all_used:
        counts[spare.master] = counts.get(spare.master, 0) + 1
    for master, count in sorted(counts.items()):
        report.append(f"  {master:24s} {count:4d}")
    report.append(f"spares used: {len(all_used)}")
    farthest = max(math.dist(center(spare), origin) for spare in all_used) / units
    report.append(f"farthest spare used: {farthest:.1f} um from the packet registers")
    report.append(f"spare clock gates tied on: {' '.join(chosen_first['gates'])}")
    report.append(f"new nets: {len(new_nets)}")
    text = "\n".join(report)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    print(f"metal_plan: wrote {args.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
