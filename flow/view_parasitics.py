#!/usr/bin/env python3
"""Parasitics of a sign-off run for the views."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def fail(message):
    sys.exit(f"views: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the views")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the run must have judged this very layout
    report = os.path.join(args.run, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing; run the sign-off on the layout first, or leave the run out to extract")
    with open(report) as file:
        inputs = json.load(file).get("inputs", {})
    judged = [digest for path, digest in inputs.items() if path.endswith(".def")]
    if len(judged) != 1:
        fail(f"{report} names {len(judged)} DEF files, not one")
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != judged[0]:
        fail(f"the sign-off run in {args.run} judged another layout than {args.def_file}")

    spef = os.path.join(args.run, "parasitics", f"{args.corner}.spef")
    if not os.path.isfile(spef):
        fail(f"the sign-off run in {args.run} has no parasitics at {args.corner}")
    shutil.copyfile(spef, args.out)
    print(f"views: took {spef}, extracted by the sign-off run of this layout")


if __name__ == "__main__":
    main()
