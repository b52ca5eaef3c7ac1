#!/usr/bin/env python3
"""Return-to-request latency from the latency bench's log"""

import argparse
import math
import re
import sys

LIMIT_CYCLES = 12.0
MIN_SAMPLES = 100
SAMPLE = re.compile(r"LATENCY sample walk (\d+) depth (\d+) ns (-?[\d.]+)$")
PERIOD = re.compile(r"LATENCY core period ns ([\d.]+)$")
COUNTS = re.compile(r"LATENCY (\d+) samples, (\d+) missing, (\d+) loads with other reads in flight$")
PROGRESS = re.compile(r"LATENCY (\d+ walks .*|\d+ walks done|done)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    samples = []
    period = None
    counts = None
    done = False
    problems = []
    try:
        with open(args.log) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        print(f"latency: {error}")
        print("RESULT return_latency FAIL no log of the latency run")
        return 1

    # read every line of the bench
    for line in lines:
        if not line.startswith("LATENCY"):
            continue
        if match := SAMPLE.match(line):
            samples.append(float(match.group(3)))
        elif match := PERIOD.match(line):
            period = float(match.group(1))
        elif match := COUNTS.match(line):
            counts = tuple(int(group) for group in match.groups())
        elif match := PROGRESS.match(line):
            done = done or match.group(1) == "done"
        else:
            problems.append(line)
    if problems:
        print(f"latency: {problems[0]}")
        print(f"RESULT return_latency FAIL the run reported {len(problems)} unexpected lines")
        return 1
    if not done or period is None or counts is None:
        print("RESULT return_latency FAIL the latency run did not finish")
        return 1
    total, missing, contended = counts
    if total != len(samples) or missing or contended:
        print(f"RESULT return_latency FAIL {missing} nodes without a child read and {contended} loads "
              f"with other reads in flight")
        return 1
    if len(samples) < MIN_SAMPLES:
        print(f"RESULT return_latency FAIL only {len(samples)} samples")
        return 1

    # half-cycle histogram
    cycles = [sample / period for sample in samples]
    bins = {}
    for value in cycles:
        low = math.floor(value * 2) / 2
        bins[low] = bins.get(low, 0) + 1
    for low in sorted(bins):
        print(f"latency: {low:4.1f} to {low + 0.5:4.1f} core cycles: {bins[low]:4} {'#' * (60 * bins[low] // len(cycles))}")

    worst = max(cycles)
    print(f"latency: mean {sum(cycles) / len(cycles):.2f} and worst {worst:.2f} core cycles at {period:.3f} ns")
    verdict = "PASS" if worst <= LIMIT_CYCLES else "FAIL"
    print(f"RESULT return_latency {verdict} {min(cycles):.1f} to {worst:.1f} core cycles over {len(cycles)} nodes "
          f"without contention, limit {LIMIT_CYCLES:.0f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
