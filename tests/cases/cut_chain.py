#!/usr/bin/env python3
"""Broken copies of a netlist for the scan check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "metrics"))
import netlist  # noqa: E402


def follow(design, chain):
    """List the flops and latches of one chain from its scan input."""
    loads = {}
    for inst in design.instances:
        for pin, net in inst.pins.items():
            if design.direction(inst.cell, pin) == "INPUT":
                loads.setdefault(net, []).append((inst, pin))
    net = f"scan_in[{chain}]"
    members = []
    while True:
        step = next_stage(loads, net)
        if step is None:
            return members
        members.append(step)
        net = step.pins.get("QN") or step.pins.get("Q")


def next_stage(loads, net, depth=64):
    """Find the scan flop or lockup latch that a net reaches, through buffers and inverters, clock inverters included."""
    nets = [net]
    for _level in range(depth):
        following = []
        for current in nets:
            for inst, pin in loads.get(current, []):
                if (inst.cell.startswith("SDF") and pin == "SI") or (inst.cell.startswith("DLL") and pin == "D"):
                    return inst
                if inst.cell.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    following.append(inst.pins["Y"])
        nets = following
    return None


def rewrite(text, name, pin, net):
    """Connect one pin of one instance to another net in the netlist text."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        sys.exit(f"cut_chain: instance {name} not found in the text")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]+)\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"cut_chain: pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3, help="chain to cut in the middle")
    parser.add_argument("--bypass-lockup", action="store_true", help="wire around the lockup latch instead")
    args = parser.parse_args()

    design = netlist.read(args.netlist)
    with open(args.netlist) as stream:
        text = stream.read()

    # find the chain and break it
    members = follow(design, args.chain)
    print(f"cut_chain: chain {args.chain} has {len(members)} flops and latches")
    if args.bypass_lockup:
        index = next((index for index, inst in enumerate(members) if inst.cell.startswith("DLL")), None)
        if index is None or index + 1 >= len(members):
            sys.exit(f"cut_chain: chain {args.chain} has no lockup latch")
        latch = members[index]
        text = rewrite(text, members[index + 1].name, "SI", latch.pins["D"])
        print(f"cut_chain: {members[index + 1].name} now takes its scan input from before {latch.name}")
    else:
        victim = members[len(members) // 2]
        text = rewrite(text, victim.name, "SI", "1'b0")
        print(f"cut_chain: scan input of {victim.name} tied low")
    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
