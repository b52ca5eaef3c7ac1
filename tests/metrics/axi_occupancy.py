#!/usr/bin/env python3
"""AXI read data bus occupancy over the workload's measured window"""

import argparse
import re
import sys

LIMIT_PCT = 95.0
FABRIC = re.compile(r"PROBE fabric ([\d.]+) ([01])$")
FIGURE = re.compile(r"FIGURE (busy_start_ns|busy_end_ns|nodes_per_1000_cycles) (\d+)$")
SIZING = re.compile(r"PROBE sizing depth (\d+) engine_entries (\d+) core_period_ns ([\d.]+)$")


def fail(reason):
    print(f"RESULT axi_read_occupancy FAIL {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    figures = {}
    edges = []
    period = None
    try:
        with open(args.log) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if match := FABRIC.match(line):
                    edges.append((float(match.group(1)), match.group(2) == "1"))
                elif match := FIGURE.match(line):
                    figures[match.group(1)] = int(match.group(2))
                elif match := SIZING.match(line):
                    period = float(match.group(3))
    except OSError as error:
        print(f"occupancy: {error}")
        return fail("no log of the workload run")
    if "busy_start_ns" not in figures or "busy_end_ns" not in figures or period is None:
        return fail("the workload run printed no measured window")

    # count the fabric edges inside the window and those with an R handshake
    start = figures["busy_start_ns"]
    end = figures["busy_end_ns"]
    window = [handshake for time, handshake in edges if start <= time < end]
    if len(window) < 0.9 * (end - start):
        return fail(f"only {len(window)} fabric cycles probed in {end - start} ns")
    beats = sum(window)
    share = 100.0 * beats / len(window)
    print(f"occupancy: window {start} to {end} ns at a core period of {period:.3f} ns, "
          f"{figures.get('nodes_per_1000_cycles', '?')} nodes per 1,000 core cycles")
    print(f"occupancy: {beats} R handshakes in {len(window)} fabric cycles")
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"RESULT axi_read_occupancy {verdict} {share:.2f} % of {len(window)} fabric cycles carry an R beat, "
          f"limit {LIMIT_PCT:.0f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
