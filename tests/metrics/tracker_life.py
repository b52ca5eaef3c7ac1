#!/usr/bin/env python3
"""Life of a tracker entry from probed workload runs"""

import argparse
import math
import re
import sys

SIZING = re.compile(r"PROBE sizing depth (\d+) engine_entries (\d+) core_period_ns ([\d.]+)$")
ENTRY = re.compile(r"PROBE entry (\d+) allocated (-?[\d.]+) request (-?[\d.]+) last_beat (-?[\d.]+) "
                   r"popped (-?[\d.]+) freed (-?[\d.]+) window ([01])$")
RATE = re.compile(r"FIGURE nodes_per_1000_cycles (\d+)$")
STEPS = [
    ("allocation to the AR handshake", "request", "allocated"),
    ("AR handshake to the last R beat", "last_beat", "request"),
    ("last R beat to the pop of beat 1", "popped", "last_beat"),
    ("pop of beat 1 to the free entry", "freed", "popped"),
]


def read_log(path):
    sizing = None
    rate = None
    lives = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := SIZING.match(line):
                sizing = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
            elif match := RATE.match(line):
                rate = int(match.group(1))
            elif match := ENTRY.match(line):
                if match.group(7) != "1":
                    continue
                times = dict(zip(["allocated", "request", "last_beat", "popped", "freed"],
                                 (float(match.group(index)) for index in range(2, 7))))
                if min(times.values()) < 0:
                    raise ValueError(f"entry {match.group(1)} freed at {times['freed']} ns missed an event")
                lives.append(times)
    if sizing is None or rate is None or not lives:
        raise ValueError("no sizing line, no rate or no entry freed in the window")

    # The probe stamps each core event with the edge that ends its cycle. Allocation and the
    # pop of beat 1 count from the start of their cycles, and the free entry from the end of
    # its last one. The AXI handshakes count at the fabric edge that completes them.
    for times in lives:
        times["allocated"] -= sizing[2]
        times["popped"] -= sizing[2]
    return sizing, rate, lives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # read every run
    runs = []
    for path in args.logs:
        try:
            runs.append((path,) + read_log(path))
        except (OSError, ValueError) as error:
            print(f"tracker-life: {path}: {error}")
            return 1
    sizings = {run[1] for run in runs}
    if len(sizings) != 1:
        print(f"tracker-life: the runs differ in sizing or period: {sorted(sizings)}")
        return 1
    depth, engine_entries, period = sizings.pop()
    print(f"tracker-life: TRACKER_DEPTH {depth}, TRACKER_ENGINE_ENTRIES {engine_entries}, core period {period} ns, "
          f"{len(runs)} runs")

    # step means over the entries freed in each run's measured window
    sums = {name: 0.0 for name, _, _ in STEPS}
    count = 0
    for path, _, rate, lives in runs:
        means = {}
        for name, end, start in STEPS:
            values = [(life[end] - life[start]) / period for life in lives]
            means[name] = sum(values) / len(values)
            sums[name] += sum(values)
        count += len(lives)
        print(f"tracker-life: {path}: {rate} nodes per 1,000 cycles, {len(lives)} entries, "
              + ", ".join(f"{means[name]:.2f}" for name, _, _ in STEPS))
    means = {name: total / count for name, total in sums.items()}
    for name, _, _ in STEPS:
        print(f"tracker-life: {name:34} {means[name]:6.2f} core cycles")

    # entries by Little's law at one node every two cycles
    engine = means[STEPS[0][0]] + means[STEPS[2][0]] + means[STEPS[3][0]]
    late = means[STEPS[1][0]] - 2 * depth
    life = engine + means[STEPS[1][0]]
    print(f"tracker-life: engine's own share {engine:.2f} core cycles, {engine / 2:.2f} entries")
    print(f"tracker-life: reads end {late:.2f} core cycles after the round trip of {2 * depth}, {late / 2:.2f} entries")
    print(f"tracker-life: whole life {life:.2f} core cycles, {life / 2:.2f} entries in use at 500 nodes per "
          f"1,000 cycles")
    print(f"tracker-life: TRACKER_ENGINE_ENTRIES derived {math.ceil((engine + late) / 2 - 1e-9)} "
          f"({(engine + late) / 2:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
