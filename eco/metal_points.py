#!/usr/bin/env python3
"""Nets of the post-ECO netlist that the window check joins"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

CHANNEL = "u_intake.g_channel[{entry}].packet[{bit}]"
CHANNEL_VALID = "u_intake.channel_valid[{entry}]"
CHANNEL_READ = "u_intake.channel_read"
FIELD_BITS = range(17)
KIND_BITS = range(53, 57)
TYPE_BIT = 54
ROUNDS = 4


def register_name(instance_name):
    return instance_name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="JSON file of the nets found")
    args = parser.parse_args()

    # read the netlist and the kit's cell functions
    print(f"metal_points: reading {args.netlist}")
    cells = logic.kit_cells(args.platform)
    design = logic.read(args.netlist)
    simulator = logic.Simulator(design, cells)
    drivers = design.drivers(cells)
    outputs = {}
    for instance, pin, net in simulator.sources:
        outputs.setdefault(register_name(instance.name), []).append((pin, net))
    registers = [CHANNEL.format(entry=entry, bit=bit) for entry in (0, 1)
                 for bit in list(FIELD_BITS) + list(KIND_BITS)] + \
        [CHANNEL_VALID.format(entry=entry) for entry in (0, 1)] + [CHANNEL_READ]
    missing = [name for name in registers if name not in outputs]
    if missing:
        print(f"metal_points: FAIL, {len(missing)} registers are not in the netlist, such as {missing[0]}")
        return 1

    read_pin, read_net = outputs[CHANNEL_READ][0]
    read_polarity = 0 if read_pin.startswith("QN") else 1

    # Simulate random register states. A net is a candidate for a signal
    # when it equals the signal, or its complement, in every round.
    generator = random.Random(7)
    mask = simulator.mask
    candidates = None
    rounds = []
    for round_index in range(ROUNDS):
        state = {name: generator.getrandbits(simulator.width) for name in registers}
        values = {}
        for name in registers:
            for pin, net in outputs[name]:
                values[net] = mask ^ state[name] if pin.startswith("QN") else state[name]
        nets = simulator.run(values)
        read = state[CHANNEL_READ]

        def head(name):
            return (read & state[name.format(entry=1)]) | ((mask ^ read) & state[name.format(entry=0)])

        signals = {"head_valid": head(CHANNEL_VALID)}
        for bit in FIELD_BITS:
            signals[f"body[{bit}]"] = head(CHANNEL.replace("{bit}", str(bit)))
        kind = [head(CHANNEL.replace("{bit}", str(bit))) for bit in KIND_BITS]
        signals["is_config"] = (mask ^ kind[3]) & (mask ^ kind[2]) & kind[1] & (mask ^ kind[0]) \
            & (mask ^ (signals["body[16]"] & signals["body[15]"]))
        rounds.append((nets, signals["is_config"]))
        found = {signal: set() for signal in signals}
        for net, value in nets.items():
            if net.startswith("1'b"):
                continue
            for signal, target in signals.items():
                if value == target:
                    found[signal].add((net, 1))
                elif value == mask ^ target:
                    found[signal].add((net, 0))
        candidates = found if candidates is None else {key: candidates[key] & found[key] for key in found}

    # A signal is taken where it is made: at each candidate net whose driver
    # reads no other candidate, so that copies behind it follow. Where that
    # net feeds a single buffer or inverter, the net behind it serves as
    # well and has the stronger driver.
    readers = design.loads(cells)

    def made_here(signal):
        nets = dict(candidates[signal])
        roots = []
        for net, polarity in sorted(candidates[signal], key=lambda item: (-item[1], item[0])):
            driver = drivers.get(net)
            if driver is None:
                continue
            instance, _ = driver
            reads = {instance.pins.get(pin.name) for pin in cells[instance.master].inputs()}
            if reads & set(nets):
                continue
            while len(readers.get(net, [])) == 1:
                reader, _ = readers[net][0]
                if not reader.master.startswith(("BUF", "INV")):
                    break
                output = reader.pins.get("Y")
                if output not in nets:
                    break
                net, polarity, instance = output, nets[output], reader
            roots.append({"net": net, "polarity": polarity, "driver": instance.name})
        return roots

    # A field bit is read at the first gate of full drive behind where it
    # is made: most are made by weak multiplexers, and the hold buffers
    # further on delay them.
    def drive(net):
        match = re.search(r"x(\d+)(?:p(\d+))?f?_ASAP7", drivers[net][0].master) if net in drivers else None
        if not match:
            return 0.0
        return float(f"{match.group(1)}.{match.group(2) or 0}")

    def strongest(signal):
        """The candidates nearest where the signal is made, weak drivers last."""
        nets = {net for net, _ in candidates[signal]}
        level = {}
        for net in nets:
            depth, current = 0, net
            while current in drivers and depth < 20:
                instance, _ = drivers[current]
                upstream = [instance.pins.get(pin.name) for pin in cells[instance.master].inputs()]
                upstream = [other for other in upstream if other in nets]
                if not upstream:
                    break
                current = upstream[0]
                depth += 1
            level[net] = depth
        options = [{"net": net, "polarity": polarity, "driver": drivers[net][0].name}
                   for net, polarity in candidates[signal] if net in drivers]
        return sorted(options, key=lambda item: (drive(item["net"]) < 1, level[item["net"]],
                                                 -drive(item["net"]), -item["polarity"], item["net"]))

    found = {}
    for signal in ["is_config", "head_valid"] + [f"body[{bit}]" for bit in FIELD_BITS]:
        roots = made_here(signal) if signal in ("is_config", "head_valid") else strongest(signal)[:1]
        print(f"metal_points: {signal}: {len(candidates[signal])} nets, {len(roots)} where it is made")
        for root in roots:
            print(f"metal_points:   {root['net']} ({'true' if root['polarity'] else 'inverted'}), "
                  f"from {root['driver']}")
        if not roots:
            print(f"metal_points: FAIL, no net carries {signal}")
            return 1
        found[signal] = roots
    print(f"metal_points: channel_read: {read_net} ({'true' if read_polarity else 'inverted'})")

    # bit 1 of each entry's type, at its register
    def type_output(entry):
        pin, net = outputs[CHANNEL.format(entry=entry, bit=TYPE_BIT)][0]
        return {"net": net, "polarity": 0 if pin.startswith("QN") else 1}

    # The check joins is_config at an input of the gate that makes it: an
    # input that, held at one value, holds is_config low. That gate then
    # keeps its loads and wires, and the check adds its delay to that input
    # alone. The input with the fewest gates behind it is taken.
    level = {}
    for instance in simulator.order:
        cell = cells[instance.master]
        depth = 1 + max((level.get(instance.pins.get(pin.name), 0) for pin in cell.inputs()), default=0)
        for pin in cell.outputs():
            if instance.pins.get(pin.name) is not None:
                level[instance.pins[pin.name]] = depth
    root = found["is_config"][0]
    gate = design.instances[root["driver"]]
    cell = cells[gate.master]
    output_pin = next(pin.name for pin in cell.outputs() if gate.pins.get(pin.name) == root["net"])
    function = simulator._function(gate.master, output_pin)
    options = []
    for pin in cell.inputs():
        for held in (0, 1):
            blocks = True
            for nets, is_config in rounds:
                inputs = {other.name: nets.get(gate.pins.get(other.name), 0) for other in cell.inputs()}
                inputs[pin.name] = mask if held else 0
                value = function(inputs, mask)
                if value != (0 if root["polarity"] else mask):
                    blocks = False
                    break
            if blocks:
                net = gate.pins.get(pin.name)
                options.append({"instance": gate.name, "pin": pin.name, "net": net, "held": held,
                                "level": level.get(net, 0)})
    if not options:
        print(f"metal_points: FAIL, no input of {gate.name} holds is_config low")
        return 1
    joined = min(options, key=lambda item: (item["level"], item["pin"]))
    print(f"metal_points: is_config joined at {joined['instance']}/{joined['pin']} ({joined['net']}, "
          f"held at {joined['held']}, {joined['level']} gates deep), of {len(options)} such inputs")

    with open(args.out, "w") as stream:
        json.dump({"netlist": args.netlist, "config": found["is_config"], "joined": joined,
                   "valid": found["head_valid"],
                   "body": {str(bit): found[f"body[{bit}]"][0] for bit in FIELD_BITS},
                   "type": {str(entry): type_output(entry) for entry in (0, 1)},
                   "read": {"net": read_net, "polarity": read_polarity}}, stream, indent=1)
    print(f"metal_points: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
