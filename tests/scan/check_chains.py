#!/usr/bin/env python3
"""Scan chain lengths and data from the shift simulation"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "metrics"))
import netlist  # noqa: E402

CHAINS = 8
MARGIN_CYCLES = 256
WINDOW = 128
STREAM = re.compile(r"SCAN (in|out) (\d+) ([01xzXZ]+)$")
PROGRESS = re.compile(r"SCAN (shifting .*|cycle \d+|done)$")
SPARE_PREFIX = "spare_"


def count_cells(design):
    """Count scan flops, other flops and latches of the netlist."""
    counts = {"scan": 0, "spare": 0, "plain": 0, "lockup": 0, "latch": 0}
    for inst in design.instances:
        # spare flops stay out of the chains, used or not
        if inst.cell.startswith("SDF") and inst.name.startswith(SPARE_PREFIX):
            counts["spare"] += 1
        elif inst.cell.startswith("SDF"):
            counts["scan"] += 1
        elif inst.cell.startswith("DFF"):
            counts["plain"] += 1
        elif inst.cell.startswith(("DLL", "DHL")):
            counts["lockup" if inst.name.startswith("scan_lockup") else "latch"] += 1
    return counts


def measure(sent, seen):
    """Find how many cycles and with which polarity the input reappears at the output."""
    inverted = sent.translate(str.maketrans("01", "10"))
    tail = seen[-WINDOW:]
    if len(seen) < WINDOW or any(bit not in "01" for bit in tail):
        return None, None, "the output is unknown at the end of the shift"
    found = []
    for polarity, pattern in ((False, sent), (True, inverted)):
        position = pattern.find(tail)
        if position >= 0:
            found.append((len(seen) - WINDOW - position, polarity, pattern))
    if not found:
        return None, None, "no shifted copy of the input reaches the output"
    if len(found) > 1:
        return None, None, "the output matches the input in both polarities"
    length, polarity, pattern = found[0]
    if seen[length:] != pattern[:len(seen) - length]:
        wrong = sum(1 for got, want in zip(seen[length:], pattern) if got != want)
        return length, polarity, f"{wrong} bits differ after {length} cycles"
    return length, polarity, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", help="simulation log to judge; without it, print the cycles to shift")
    args = parser.parse_args()

    try:
        design = netlist.read(args.netlist)
    except (netlist.NetlistError, OSError) as error:
        print(f"scan: {error}")
        print("RESULT scan_chains FAIL the netlist could not be read")
        return 1
    counts = count_cells(design)
    flops = counts["scan"]
    shortest = flops // CHAINS
    longest = math.ceil(flops / CHAINS)
    if args.log is None:
        print(longest + MARGIN_CYCLES)
        return 0
    print(f"scan: {flops} scan flops, {counts['spare']} spare flops out of the chains, {counts['plain']} other flops, "
          f"{counts['lockup']} lockup latches, {counts['latch']} other latches")
    if flops == 0 or counts["plain"]:
        print("RESULT scan_chains FAIL the netlist is not fully scanned")
        return 1

    # read both streams of every chain
    streams = {}
    done = False
    try:
        with open(args.log) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if not line.startswith("SCAN"):
                    continue
                if match := STREAM.match(line):
                    streams[(match.group(1), int(match.group(2)))] = match.group(3).lower()
                elif match := PROGRESS.match(line):
                    done = done or match.group(1) == "done"
                else:
                    print(f"scan: unexpected line: {line[:120]}")
                    print("RESULT scan_chains FAIL the simulation reported an unexpected line")
                    return 1
    except OSError as error:
        print(f"scan: {error}")
        print("RESULT scan_chains FAIL no simulation log")
        return 1
    if not done or len(streams) != 2 * CHAINS:
        print("RESULT scan_chains FAIL the shift simulation did not finish")
        return 1

    # judge each chain
    problems = []
    lengths = []
    for chain in range(CHAINS):
        sent = streams[("in", chain)]
        seen = streams[("out", chain)]
        length, polarity, problem = measure(sent, seen)
        if length is not None:
            first_known = next((index for index, bit in enumerate(seen) if bit in "01"), len(seen))
            print(f"scan: chain {chain}: {length} cycles, data {'inverted' if polarity else 'kept'}, "
                  f"output known from cycle {first_known}")
        if problem is None and polarity != (length % 2 == 1):
            problem = (f"data {'inverted' if polarity else 'kept'} after {length} cycles, which no chain of "
                       f"inverting flops gives (a skipped flop or an added inverter)")
        if problem is None and not shortest <= length <= longest:
            problem = f"{length} flops, not {shortest} to {longest}"
        if problem:
            problems.append(f"chain {chain}: {problem}")
            print(f"scan: chain {chain}: {problem}")
        else:
            lengths.append(length)
    if not problems and sum(lengths) != flops:
        problems.append(f"the chains hold {sum(lengths)} of {flops} scan flops")

    if problems:
        print(f"RESULT scan_chains FAIL {'; '.join(problems)}")
        return 1
    print(f"RESULT scan_chains PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift every bit "
          f"({flops} scan flops, {counts['lockup']} lockup latches)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
