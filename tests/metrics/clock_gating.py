#!/usr/bin/env python3
"""Share of flip-flops behind clock gates"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 90.0
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def trace(design, drivers, net):
    """Follow a clock net back through buffers and inverters to a clock gate or a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in design.aliases:
            net = design.aliases[net]
            continue
        source = drivers.get(net)
        if source is None:
            port = net.split("[")[0]
            return ("port", net) if port in design.ports else ("undriven", net)
        inst, _pin = source
        if GATE.match(inst.cell):
            enable = inst.pins.get("ENA", "")
            tie = drivers.get(enable)
            if enable == "1'b1" or (tie is not None and tie[0].cell.startswith("TIEHI")):
                return "open gate", inst.name
            return "gate", inst.name
        if BUFFER.match(inst.cell) and "A" in inst.pins:
            net = inst.pins["A"]
            continue
        return "logic", inst.cell
    return "loop", net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="default: the layout's final netlist, else the placed one")
    args = parser.parse_args()

    try:
        path = args.netlist or os.environ.get("NETLIST") or netlist.default_netlist(ROOT)
        print(f"clock_gating: reading {path}")
        design = netlist.read(path)
        drivers = design.drivers()
    except (netlist.NetlistError, OSError) as error:
        print(f"clock_gating: {error}")
        print("RESULT clock_gating FAIL the netlist could not be read")
        return 1

    # trace every flop's clock pin
    gated = 0
    flops = 0
    ungated = {}
    problems = []
    for inst in design.instances:
        if not FLOP.match(inst.cell):
            continue
        flops += 1
        if "CLK" not in inst.pins:
            problems.append(f"{inst.name} has no clock connection")
            continue
        kind, where = trace(design, drivers, inst.pins["CLK"])
        if kind == "gate":
            gated += 1
        elif kind == "port":
            ungated[where] = ungated.get(where, 0) + 1
        elif kind == "open gate":
            ungated["clock gates that are always enabled"] = ungated.get("clock gates that are always enabled", 0) + 1
        else:
            problems.append(f"{inst.name}: clock reaches {kind} {where}")
    if flops == 0:
        print("RESULT clock_gating FAIL no flip-flops found")
        return 1
    if problems:
        for problem in problems[:10]:
            print(f"clock_gating: {problem}")
        print(f"RESULT clock_gating FAIL {len(problems)} clock pins reach neither a clock gate nor a clock port")
        return 1

    for port in sorted(ungated):
        print(f"clock_gating: {ungated[port]} flops not gated, clocked from {port}")
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"RESULT clock_gating {verdict} {share:.1f} % of {flops} flip-flops are behind clock gates, "
          f"at least {LIMIT_PCT:.0f} % needed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
