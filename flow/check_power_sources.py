#!/usr/bin/env python3
# Power feed points in the sign-off configuration

import argparse
import sys
import tomllib


def points(sources):
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in places} for net, places in sources.items()}


def main():
    parser = argparse.ArgumentParser(description="Check that sign-off feeds the grid where the power grid stage does.")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power].sources")
    parser.add_argument("written", nargs="+", help="feed point files of the power grid stage, one a net")
    args = parser.parse_args()

    # read both sides, the configuration with the files it includes
    def sources(path):
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        found = dict(config.get("power", {}).get("sources", {}))
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            found.update(sources(name))
        return found

    configured = points(sources(args.config))
    written = {}
    for path in args.written:
        with open(path, "rb") as stream:
            written.update(points(tomllib.load(stream)["sources"]))

    # compare net by net
    failed = False
    for net in sorted(written.keys() | configured.keys()):
        missing = written.get(net, set()) - configured.get(net, set())
        extra = configured.get(net, set()) - written.get(net, set())
        if missing or extra:
            print(f"power sources: {net} differs, {len(missing)} points missing from {args.config} and {len(extra)} not in the grid's files")
            failed = True
        else:
            print(f"power sources: {net}, {len(written[net])} points as the power grid stage wrote them")
    if failed:
        print(f"power sources: FAIL, copy the lines of {' '.join(args.written)} into [power] of {args.config}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
