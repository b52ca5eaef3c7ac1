#!/usr/bin/env python3
"""Instances changed by the ECO beyond the replacement of banned cells"""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import instances  # noqa: E402

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
REPLACED_COLUMNS = ["old_instance", "old_master", "new_instances", "new_masters"]
ECO_PREFIX = "eco_"
SPARE_PREFIX = "spare_"


def split_list(text):
    return [word for word in re.split(r"[\s;|]+", text.strip()) if word]


def is_eco_name(name, old_name):
    """A replacing cell keeps the old name (a swap in place) or carries the ECO's prefix."""
    return name == old_name or name.split("/")[-1].startswith(ECO_PREFIX)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--ban-list", default="build/eco/kit/ban_list.txt")
    parser.add_argument("--pre", required=True, help="DEF before the ECO")
    parser.add_argument("--post", required=True, help="DEF after the ECO")
    parser.add_argument("--replaced", required=True, help="the ECO's list of replaced cells (CSV)")
    parser.add_argument("--limit", type=float, default=5.0, help="percent of the pre-ECO standard cells")
    parser.add_argument("--radius", type=float, default=10.0, help="um from a banned cell to its replacement")
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        if len(faults) <= 10:
            print(f"check_changes: {text}")

    # read both layouts, the cell classes and the ECO's record
    try:
        banned = instances.read_ban_list(args.ban_list)
        lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                for flavour in ("R", "L", "SL")]
        classes = instances.read_cell_classes(lefs)
        print(f"check_changes: reading {args.pre}")
        pre_units, pre = instances.read_def(args.pre)
        print(f"check_changes: reading {args.post}")
        post_units, post = instances.read_def(args.post)
        with open(args.replaced, newline="") as stream:
            records = list(csv.reader(stream))
    except (instances.ReadError, OSError, ValueError) as error:
        print(f"check_changes: {error}")
        print("check_changes: FAIL, the inputs could not be read")
        return 1
    if pre_units != post_units:
        print(f"check_changes: FAIL, database units differ ({pre_units} and {post_units} per um)")
        return 1
    if not records or [column.strip() for column in records[0]] != REPLACED_COLUMNS:
        print(f"check_changes: FAIL, {args.replaced} must begin with the columns {','.join(REPLACED_COLUMNS)}")
        return 1

    # Fill, tap and decap cells are left out of the base: they carry no logic, and the ECO's
    # refill redraws them wherever a cell moves, so they would swamp the share.
    def kind(master):
        cell_class = classes.get(master)
        if cell_class is None:
            return "other"
        return "physical" if cell_class in PHYSICAL_CLASSES else "logic"

    base = [name for name, component in pre.items() if kind(component.master) == "logic"]
    if not base:
        print(f"check_changes: FAIL, no standard cells in {args.pre}")
        return 1
    for label, layout in (("pre", pre), ("post", post)):
        counts = {}
        for component in layout.values():
            counts[kind(component.master)] = counts.get(kind(component.master), 0) + 1
        print(f"check_changes: {label}-ECO: {counts.get('logic', 0)} standard cells, "
              f"{counts.get('physical', 0)} fill, tap and decap cells, {counts.get('other', 0)} others")
    others_pre = sorted((name, component.master) for name, component in pre.items() if kind(component.master) == "other")
    others_post = sorted((name, component.master) for name, component in post.items() if kind(component.master) == "other")
    if others_pre != others_post:
        fault("the instances that are not standard cells (macros) differ between the layouts")

    # accept each recorded replacement of a banned cell
    replaced_old = set()
    replacing_new = set()
    radius = args.radius * pre_units
    for line, row in enumerate(records[1:], 2):
        if not row or all(not field.strip() for field in row):
            continue
        if len(row) != 4:
            fault(f"{args.replaced}:{line}: {len(row)} fields, not 4")
            continue
        old_name = instances.plain(row[0].strip())
        old_master = row[1].strip()
        new_names = [instances.plain(name) for name in split_list(row[2])]
        new_masters = split_list(row[3])
        where = f"{args.replaced}:{line}"
        old = pre.get(old_name)
        if old is None:
            fault(f"{where}: {old_name} is not in the pre-ECO layout")
            continue
        if old.master != old_master:
            fault(f"{where}: {old_name} is a {old.master} before the ECO, not a {old_master}")
            continue
        if old_master not in banned:
            fault(f"{where}: {old_name} ({old_master}) is not a banned cell")
            continue
        if old_name in replaced_old:
            fault(f"{where}: {old_name} is replaced twice")
            continue
        if not new_names or len(new_names) != len(new_masters):
            fault(f"{where}: {len(new_names)} new instances for {len(new_masters)} masters")
            continue
        if old_name in post and old_name not in new_names:
            fault(f"{where}: {old_name} is still in the post-ECO layout")
            continue
        good = True
        for new_name, new_master in zip(new_names, new_masters):
            new = post.get(new_name)
            if new is None or new.master != new_master:
                fault(f"{where}: {new_name} is not a {new_master} in the post-ECO layout")
                good = False
            elif new_master in banned:
                fault(f"{where}: {new_name} replaces a banned cell with the banned {new_master}")
                good = False
            elif not is_eco_name(new_name, old_name):
                fault(f"{where}: {new_name} keeps neither the old name nor the prefix {ECO_PREFIX}")
                good = False
            elif new_name in replacing_new:
                fault(f"{where}: {new_name} is claimed by two replacements")
                good = False
            elif new.x is None or old.x is None or math.hypot(new.x - old.x, new.y - old.y) > radius:
                fault(f"{where}: {new_name} is placed more than {args.radius:g} um from {old_name}")
                good = False
        if good:
            replaced_old.add(old_name)
            replacing_new.update(new_names)
    print(f"check_changes: {len(replaced_old)} banned instances replaced by {len(replacing_new)} cells at their places")

    # count what else changed
    removed = []
    resized = []
    moved = []
    for name in base:
        if name in replaced_old:
            continue
        old = pre[name]
        new = post.get(name)
        if new is None:
            removed.append(name)
        elif new.master != old.master:
            resized.append(name)
        elif (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            moved.append(name)
    added = [name for name, component in post.items()
             if kind(component.master) == "logic" and name not in pre and name not in replacing_new]
    spares = [name for name in added if name.startswith(SPARE_PREFIX)]
    added = [name for name in added if not name.startswith(SPARE_PREFIX)]
    changed = len(added) + len(removed) + len(resized) + len(moved) + len(spares)
    share = 100.0 * changed / len(base)
    print(f"check_changes: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"check_changes: spares added {len(spares)} ({100.0 * len(spares) / len(base):.2f} % of the base)")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"check_changes:   {label}, such as {' '.join(sorted(names)[:5])}")
    print(f"check_changes: {changed} of {len(base)} pre-ECO standard cells changed beyond the replacements, "
          f"spares included, {share:.2f} % against a limit of {args.limit:g} %")
    if share > args.limit:
        fault(f"{share:.2f} % of the standard cells changed, over {args.limit:g} %")

    if faults:
        print(f"check_changes: FAIL, {len(faults)} faults")
        return 1
    print("check_changes: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
