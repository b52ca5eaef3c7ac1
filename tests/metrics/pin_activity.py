#!/usr/bin/env python3
"""Pin activity from net activity"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
UNSAFE = re.compile(r"[\s()\\/]")


class SaifError(Exception):
    pass


def escape(name):
    """Write a name as the timer's SAIF reader matches it, which is without escapes."""
    if UNSAFE.search(name):
        raise SaifError(f"the name {name} cannot be written into SAIF")
    return name


def read_saif(path, scope):
    """Return the duration and the net activities of one instance path of a SAIF file."""
    with open(path) as stream:
        tokens = TOKEN.findall(stream.read())
    position = 0
    duration = None
    path_names = []
    nets = {}
    wanted = [netlist.plain(name) for name in scope.split("/")]
    stack = []

    # walk the nested lists, keeping the instance path
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == ")":
            if not stack:
                raise SaifError(f"{path}: unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                path_names.pop()
            continue
        if token != "(":
            continue
        keyword = tokens[position] if position < len(tokens) else None
        if keyword == "DURATION":
            duration = int(tokens[position + 1])
        if keyword == "INSTANCE":
            path_names.append(netlist.plain(tokens[position + 1]))
            stack.append("INSTANCE")
            position += 2
            continue
        if keyword == "NET" and path_names == wanted:
            stack.append("NET")
            position += 1
            while tokens[position] == "(":
                name = netlist.plain(tokens[position + 1])
                position += 2
                states = {}
                while tokens[position] == "(":
                    states[tokens[position + 1]] = int(tokens[position + 2])
                    if tokens[position + 3] != ")":
                        raise SaifError(f"{path}: unparsed state of net {name}")
                    position += 4
                if tokens[position] != ")":
                    raise SaifError(f"{path}: unparsed entry of net {name}")
                position += 1
                if not {"T0", "T1", "TC"} <= states.keys():
                    raise SaifError(f"{path}: net {name} lacks T0, T1 or TC")
                nets[name] = states
            continue
        stack.append(keyword)
        position += 1
    if stack:
        raise SaifError(f"{path}: unbalanced parentheses")
    if duration is None:
        raise SaifError(f"{path}: no DURATION")
    if not nets:
        raise SaifError(f"{path}: no nets under {scope}")
    return duration, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="net activity written by the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design in that file")
    parser.add_argument("--out", required=True, help="pin activity to write, with the design as its top")
    args = parser.parse_args()

    try:
        design = netlist.read(args.netlist)
        duration, nets = read_saif(args.saif, args.scope)
        return write(design, duration, nets, args.out)
    except (netlist.NetlistError, SaifError, OSError, ValueError, IndexError) as error:
        print(f"pin_activity: {error}")
        return 1


def write(design, duration, nets, out):
    def activity(net):
        while net in design.aliases and net not in nets:
            net = design.aliases[net]
        if net == "1'b0":
            return {"T0": duration, "T1": 0, "TX": 0, "TC": 0}
        if net == "1'b1":
            return {"T0": 0, "T1": duration, "TX": 0, "TC": 0}
        return nets.get(net)

    def entry(name, states):
        return (f"({escape(name)} (T0 {states['T0']}) (T1 {states['T1']}) (TX {states.get('TX', 0)}) "
                f"(TC {states['TC']}))")

    # give each pin its net's activity
    pins = 0
    missing = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {design.module}", "(NET"]
    for port, (_direction, bits) in sorted(design.ports.items()):
        names = [port] if bits is None else [f"{port}[{index}]" for index in range(min(bits), max(bits) + 1)]
        for name in names:
            states = activity(name)
            if states is not None:
                lines.append(entry(name, states))
    lines.append(")")
    for inst in design.instances:
        entries = []
        for pin, net in inst.pins.items():
            pins += 1
            states = activity(net)
            if states is None:
                missing.append(f"{inst.name}/{pin} ({net})")
                continue
            entries.append(entry(pin, states))
        if entries:
            lines.append(f"(INSTANCE {escape(inst.name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.append(")")
    lines.append(")")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"pin_activity: {pins - len(missing)} of {pins} pins annotated over {duration / 1000.0:.1f} ns, "
          f"written to {out}")
    if missing:
        print(f"pin_activity: {len(missing)} pins on nets without activity, such as {missing[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
