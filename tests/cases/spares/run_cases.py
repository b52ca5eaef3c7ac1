#!/usr/bin/env python3
"""Bad layouts for the spare check"""

import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "eco"))
import instances  # noqa: E402

SPARE = re.compile(r"^spare_(g\d+)_")
BANNED_SWAP = ("INVx2_ASAP7_75t_L", "INVxp33_ASAP7_75t_L")


def rewrite(source, target, drop=frozenset(), swap=None):
    """Copy a DEF without the given components and their pins, or with one component's master swapped."""
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    section = None
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "components"
                line = line.replace(words[1], str(int(words[1]) - len(drop)), 1)
            elif words[:1] == ["NETS"]:
                section = "nets"
            elif words[:1] == ["END"]:
                section = None
            elif section == "components" and words[:1] == ["-"]:
                name = instances.plain(words[1])
                if name in drop:
                    continue
                if swap and name == swap[0]:
                    line = line.replace(f" {swap[1]} ", f" {swap[2]} ", 1)
            elif section == "nets" and drop and "(" in line:
                line = pin.sub(lambda match: "" if instances.plain(match.group(1)) in drop else match.group(0), line)
            out.write(line)


def expect_failure(name, command, wanted, log):
    print(f"spares-cases: {name}: running {' '.join(command)}")
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    result = [line for line in text.splitlines() if line.startswith("RESULT spare_cells ")]
    if not result:
        print(f"spares-cases: {name}: FAIL, the check printed no result (exit {status}), see {log}")
        return False
    print(f"spares-cases: {name}: {result[-1]}")
    if status == 0 or not result[-1].startswith("RESULT spare_cells FAIL"):
        print(f"spares-cases: {name}: FAIL, the check passed the bad layout")
        return False
    if wanted not in text:
        print(f"spares-cases: {name}: FAIL, the check failed for another reason, see {log}")
        return False
    print(f"spares-cases: {name}: pass, the check failed on the bad layout")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="post-ECO DEF with the spare groups")
    parser.add_argument("--ban-list", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--pitch", type=float, default=20.0, help="um, the check's reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # find the groups and the die centre
    print(f"spares-cases: reading {args.def_path}")
    units, components = instances.read_def(args.def_path)
    with open(args.def_path) as stream:
        die = next((line.split() for line in stream if line.startswith("DIEAREA")), None)
    if die is None:
        print(f"spares-cases: FAIL, no DIEAREA in {args.def_path}")
        return 1
    middle = ((int(die[2]) + int(die[6])) / 2, (int(die[3]) + int(die[7])) / 2)
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match and component.x is not None:
            groups.setdefault(match.group(1), []).append(component)
    inverters = sorted(name for name, component in components.items()
                       if SPARE.match(name) and component.master == BANNED_SWAP[0])
    if not groups or not inverters:
        print(f"spares-cases: FAIL, {args.def_path} holds no spare groups to spoil")
        return 1

    # a spare inverter swapped for a banned one of the same pins
    passed = 0
    check = [sys.executable, "eco/check_spares.py", "--platform", args.platform, "--ban-list", args.ban_list]
    target = os.path.join(args.out, "banned_spare.def")
    print(f"spares-cases: banned-spare: {inverters[0]} becomes {BANNED_SWAP[1]} in {target}")
    rewrite(args.def_path, target, swap=(inverters[0], *BANNED_SWAP))
    passed += expect_failure("banned-spare", check + ["--def", target], f"is of the banned cell {BANNED_SWAP[1]}",
                             os.path.join(args.out, "banned_spare.log"))

    # a group without its low tie
    tie = sorted(name for name in components if SPARE.match(name) and name.endswith("_tielo_0"))[0]
    target = os.path.join(args.out, "missing_tie.def")
    print(f"spares-cases: missing-tie: {tie} taken out in {target}")
    rewrite(args.def_path, target, drop=frozenset([tie]))
    passed += expect_failure("missing-tie", check + ["--def", target], "is not tied low by the tie cell of group",
                             os.path.join(args.out, "missing_tie.log"))

    # the groups around the die centre taken out, cells and pins
    # One group alone leaves its cells just within reach of the next ones, so
    # every group within 1.5 pitches of the centre goes.
    def centre(members):
        return (sum(component.x for component in members) / len(members),
                sum(component.y for component in members) / len(members))

    middle_group = min(groups, key=lambda name: math.dist(centre(groups[name]), middle))
    hole = [name for name in groups
            if math.dist(centre(groups[name]), centre(groups[middle_group])) <= 1.5 * args.pitch * units]
    drop = frozenset(component.name for name in hole for component in groups[name])
    target = os.path.join(args.out, "missing_groups.def")
    print(f"spares-cases: missing-groups: groups {' '.join(sorted(hole))} ({len(drop)} cells) taken out in {target}")
    rewrite(args.def_path, target, drop=drop)
    passed += expect_failure("missing-groups", check + ["--def", target], "from the nearest group, over",
                             os.path.join(args.out, "missing_groups.log"))

    if passed != 3:
        print(f"spares-cases: FAIL, {3 - passed} of 3 bad layouts passed the check or failed it for another reason")
        return 1
    print("spares-cases: all 3 bad layouts failed the check as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
