#!/usr/bin/env python3
"""Bad copies of a layout netlist"""

import argparse
import re
import sys

RVT_CELL = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)", re.M)
ENABLE_PIN = re.compile(r"\.ENA\((\\\S+ |[^()]+)\)")


def rename_to_slvt(text):
    """Give every RVT cell its SLVT name."""
    return RVT_CELL.subn(r"\1SL\2", text)


def open_gates(text):
    """Tie the enable of every clock gate high."""
    statements = text.split(";")
    gates = 0
    tied = 0
    for index, statement in enumerate(statements):
        words = statement.split(None, 1)
        if not words or not words[0].startswith("ICG"):
            continue
        gates += 1
        statements[index], count = ENABLE_PIN.subn(".ENA(1'b1)", statement)
        tied += count
    if tied != gates:
        sys.exit(f"bad_netlist: tied {tied} enables of {gates} clock gates")
    return ";".join(statements), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("slvt", "open-gates"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # change the copy
    if args.kind == "slvt":
        text, count = rename_to_slvt(text)
        print(f"bad_netlist: {count} RVT cells renamed to SLVT")
    else:
        text, count = open_gates(text)
        print(f"bad_netlist: {count} clock gate enables tied high")
    if count == 0:
        sys.exit("bad_netlist: nothing changed")

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"bad_netlist: wrote {args.out}")


if __name__ == "__main__":
    main()
