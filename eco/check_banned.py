#!/usr/bin/env python3
"""Banned cells left in a netlist or DEF"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ban-list", default="build/eco/kit/ban_list.txt")
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files (.def)")
    args = parser.parse_args()

    try:
        banned = instances.read_ban_list(args.ban_list)
    except (instances.ReadError, OSError) as error:
        print(f"check_banned: {error}")
        print("check_banned: FAIL, no ban list")
        return 1
    print(f"check_banned: {len(banned)} banned cells in {args.ban_list}")

    failed = False
    for path in args.files:
        try:
            found = instances.read_instances(path)
        except (instances.ReadError, OSError) as error:
            print(f"check_banned: {error}")
            failed = True
            continue
        if not found:
            print(f"check_banned: {path}: no instances read")
            failed = True
            continue

        # count banned instances by cell
        counts = {}
        for _, master in found:
            if master in banned:
                counts[master] = counts.get(master, 0) + 1
        total = sum(counts.values())
        print(f"check_banned: {path}: {len(found)} instances, {total} of banned cells")
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"check_banned:   {count:7d}  {master}")
        if total:
            failed = True

    print("check_banned: FAIL" if failed else "check_banned: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
