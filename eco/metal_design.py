#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="give a clock another period and target")
    args = parser.parse_args()

    # point every source, bench file and include folder into the copy
    with open(os.path.join(args.copy, "design.json")) as stream:
        design = json.load(stream)

    def moved(path):
        inside = os.path.join(args.copy, path)
        if not os.path.exists(inside):
            raise FileNotFoundError(f"{inside} is not in the patched copy")
        return inside

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        if design.get("model"):
            design["model"] = moved(design["model"])
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench.get(key) or []]
        for setting in args.clock:
            port, period = setting.split("=")
            clock = next(clock for clock in design["clocks"] if clock["port"] == port)
            clock["period_ns"] = clock["target_ns"] = float(period)
    except (KeyError, FileNotFoundError, StopIteration, ValueError) as error:
        print(f"metal_design: FAIL, {error or args.clock}")
        return 1
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"metal_design: wrote {args.out} with {len(design['files'])} sources from {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
