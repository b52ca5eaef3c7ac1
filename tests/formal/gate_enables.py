#!/usr/bin/env python3
"""Clock gates as clock enables"""

import sys

GATE = "\\ICGx2_ASAP7_75t_R"


def main():
    source, target, root, module = sys.argv[1:5]
    lines = open(source).read().split("\n")

    # find the gates
    gates = {}
    cell = None
    for line in lines:
        words = line.split()
        if words[:1] == ["cell"]:
            cell = {"type": words[1], "ports": {}}
            if words[1] == GATE:
                gates[words[2]] = cell
        elif words[:1] == ["connect"] and cell is not None:
            cell["ports"][words[1]] = " ".join(words[2:])
        elif words[:1] == ["end"]:
            cell = None

    # Refuse a gate whose scan enable is not tied low, because the enable
    # would then not be the only condition for a clock edge.
    by_output = {}
    for name, gate in gates.items():
        scan = gate["ports"].get("\\SE")
        if scan != "1'0":
            sys.exit(f"gate_enables: {name} has scan enable {scan}")
        by_output[gate["ports"]["\\GCLK"]] = gate
    print(f"gate_enables: {len(gates)} clock gates")

    # move each gated flip-flop onto the root clock, and drop the gates
    output = []
    wires = []
    joins = []
    moved = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:2] == ["cell", GATE]:
            while lines[index].split()[:1] != ["end"]:
                index += 1
            index += 1
            continue
        if words[:2] != ["cell", "$dff"]:
            output.append(line)
            index += 1
            continue

        block = [line]
        index += 1
        while lines[index].split()[:1] != ["end"]:
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1

        clock = next(b.split()[2] for b in block if b.split()[:2] == ["connect", "\\CLK"])
        enables = []
        while clock in by_output:
            gate = by_output[clock]
            enables.append(gate["ports"]["\\ENA"])
            clock = gate["ports"]["\\CLK"]
        if clock != root:
            sys.exit(f"gate_enables: flip-flop {words[2]} runs on {clock}, not on {root}")
        if not enables:
            output.extend(block)
            continue

        # join the enables of nested gates
        enable = enables[0]
        for other in enables[1:]:
            wire = f"\\gate_enable_{len(wires)}"
            wires.append(f"  wire {wire}")
            joins.extend([
                f"  cell $and $gate_join_{len(wires)}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {enable}",
                f"    connect \\B {other}",
                f"    connect \\Y {wire}",
                "  end",
            ])
            enable = wire

        moved += 1
        block[0] = block[0].replace("cell $dff", "cell $dffe")
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block = [f"    connect \\CLK {root}" if b.split()[:2] == ["connect", "\\CLK"] else b for b in block]
        block.insert(-1, f"    connect \\EN {enable}")
        output.extend(block)

    # declare the joined enables first and add their gates at the end of the top module
    top = next(i for i, line in enumerate(output) if line.split()[:2] == ["module", module])
    close = next(i for i in range(top, len(output)) if output[i] == "end")
    output = output[:top + 1] + wires + output[top + 1:close] + joins + output[close:]
    open(target, "w").write("\n".join(output))
    print(f"gate_enables: {moved} flip-flops moved onto {root} with enables")


if __name__ == "__main__":
    main()
