#!/usr/bin/env python3
"""Check of the derived late kit files against the kit"""

import argparse
import csv
import os
import re
import sys

LATE_LAYERS = ("M1", "M2", "M3", "M4")
FACTOR = 1.1
TOLERANCE = 1e-6
FLAVOURS = ("R", "L", "SL")
RULES = ("fractional_drive", "compound_inputs")
NUMBER = re.compile(r"^[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)\b")
CELL_NAME = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        if len(self.faults) <= 10:
            print(f"check_update: {text}")


def read_lines(path):
    with open(path) as stream:
        return stream.read().rstrip("\n").split("\n")


def is_scaled(old, new):
    """True when new is old times the factor, within the rounding of the written digits."""
    old_value = float(old)
    new_value = float(new)
    if old_value == 0.0:
        return new == old
    return abs(new_value / (old_value * FACTOR) - 1.0) <= TOLERANCE


def routing_numbers(tech_lef):
    """Metal numbers of the late layers, counting routing layers in the technology LEF."""
    routing = []
    current = None
    for line in read_lines(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            current = words[1]
        if words[:2] == ["TYPE", "ROUTING"] and current not in routing:
            routing.append(current)
    return {str(routing.index(name) + 1): name for name in LATE_LAYERS if name in routing}


def check_rules(kit_path, late_path, late_numbers, report):
    kit = read_lines(kit_path)
    late = read_lines(late_path)
    print(f"check_update: {late_path} against {kit_path}")
    if len(kit) != len(late):
        report.fault(f"{late_path} has {len(late)} lines, the kit's rules {len(kit)}")
        return
    scaled = {}
    kept = 0
    table = None
    for number, (old, new) in enumerate(zip(kit, late), 1):
        match = TABLE.match(old)
        if match:
            table = match.groups()
        old_words = old.split()
        new_words = new.split()
        numeric = len(old_words) == 4 and all(NUMBER.match(word) for word in old_words)
        if not numeric:
            if old != new:
                report.fault(f"line {number}: '{new}' differs from the kit's '{old}'")
            continue
        if len(new_words) != 4:
            report.fault(f"line {number}: '{new}' is not a row of 4 numbers")
            continue
        late_table = table is not None and table[0] in late_numbers and table[1] != "RESOVER"
        for column, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            capacitance = column in (1, 2)
            if late_table and capacitance:
                if not NUMBER.match(new_word) or not is_scaled(old_word, new_word):
                    report.fault(f"line {number}: {new_word} is not {FACTOR} times {old_word} "
                                 f"(Metal {table[0]} {table[1]})")
                elif float(old_word) != 0.0:
                    layer = late_numbers[table[0]]
                    scaled[layer] = scaled.get(layer, 0) + 1
            elif old_word != new_word:
                what = "capacitance" if capacitance else "distance" if column == 0 else "resistance"
                where = f"Metal {table[0]} {table[1]}" if table else "outside any table"
                report.fault(f"line {number}: {what} {new_word} differs from the kit's {old_word} ({where})")
            else:
                kept += 1
    for layer in LATE_LAYERS:
        print(f"check_update: {layer}: {scaled.get(layer, 0)} capacitance values times {FACTOR}")
        if not scaled.get(layer):
            report.fault(f"no capacitance of {layer} is raised")
    print(f"check_update: {len(kit)} lines matched, {kept} other numbers identical")


def check_layer_rc(kit_path, late_path, report):
    kit = read_lines(kit_path)
    late = read_lines(late_path)
    print(f"check_update: {late_path} against {kit_path}")
    if len(kit) != len(late):
        report.fault(f"{late_path} has {len(late)} lines, the kit's {len(kit)}")
        return
    raised = []
    for number, (old, new) in enumerate(zip(kit, late), 1):
        old_words = old.split()
        new_words = new.split()
        late_layer = old_words[:2] == ["set_layer_rc", "-layer"] and len(old_words) > 2 and old_words[2] in LATE_LAYERS
        if not late_layer:
            if old != new:
                report.fault(f"line {number}: '{new}' differs from the kit's '{old}'")
            continue
        if len(old_words) != len(new_words):
            report.fault(f"line {number}: '{new}' has other words than the kit's '{old}'")
            continue
        for index, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            if index > 0 and old_words[index - 1] == "-capacitance":
                if not NUMBER.match(new_word) or not is_scaled(old_word, new_word):
                    report.fault(f"line {number}: {old_words[2]} capacitance {new_word} is not {FACTOR} times {old_word}")
                else:
                    raised.append(old_words[2])
            elif old_word != new_word:
                report.fault(f"line {number}: '{new_word}' differs from the kit's '{old_word}'")
    print(f"check_update: capacitance raised on {' '.join(raised) or 'no layer'}, every other line identical")
    if sorted(raised) != sorted(LATE_LAYERS):
        report.fault(f"layer capacitance raised on {raised}, expected {list(LATE_LAYERS)}")


def check_ban_list(list_path, reasons_path, platform, report):
    print(f"check_update: {list_path} and {reasons_path}")
    lines = read_lines(list_path)
    header = [line for line in lines if line.startswith("#")]
    names = [line for line in lines if line and not line.startswith("#")]
    if not header or lines[:len(header)] != header:
        report.fault(f"{list_path} does not begin with a comment naming the rule")
    if not names:
        report.fault(f"{list_path} names no cell")
        return
    if names != sorted(set(names)):
        report.fault(f"{list_path} is not sorted or repeats a name")

    # look up every name in its flavour's LEF
    macros = {}
    for flavour in FLAVOURS:
        lef = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        macros[flavour] = {line.split()[1] for line in read_lines(lef) if line.startswith("MACRO ")}
    bases = {}
    for name in names:
        match = CELL_NAME.match(name)
        if not match:
            report.fault(f"{name} is not a cell name of the kit")
            continue
        base, flavour = match.groups()
        if name not in macros[flavour]:
            report.fault(f"{name} is not a cell of the {flavour} library")
        bases.setdefault(base, set()).add(flavour)
    for base, flavours in sorted(bases.items()):
        if flavours != set(FLAVOURS):
            missing = sorted(set(FLAVOURS) - flavours)
            report.fault(f"{base} is banned in {sorted(flavours)} but not in {missing}")

    # match the reasons to the list
    with open(reasons_path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["cell", "flavour", "rule", "inputs", "function"]:
        report.fault(f"{reasons_path} lacks its header row")
        return
    reasoned = set()
    for row in rows[1:]:
        if len(row) != 5:
            report.fault(f"{reasons_path}: row {row} does not have 5 fields")
            continue
        cell, flavour, rule, inputs, function = row
        reasoned.add(cell)
        match = CELL_NAME.match(cell)
        if not match or match.group(2) != flavour:
            report.fault(f"{reasons_path}: {cell} is not of flavour {flavour}")
        if rule not in RULES:
            report.fault(f"{reasons_path}: {cell} has an unknown rule {rule}")
        elif rule == "fractional_drive" and inputs != "1":
            report.fault(f"{reasons_path}: {cell} is banned as a buffer or inverter with {inputs} inputs")
        elif rule == "compound_inputs" and (not inputs.isdigit() or int(inputs) <= 4):
            report.fault(f"{reasons_path}: {cell} is banned as a compound with {inputs} inputs")
        if not function:
            report.fault(f"{reasons_path}: {cell} has no function")
    if reasoned != set(names):
        difference = sorted(reasoned ^ set(names))
        report.fault(f"the list and the reasons differ, such as {difference[0]}")
    for rule in RULES:
        count = len({CELL_NAME.match(row[0]).group(1) for row in rows[1:] if row[2] == rule and CELL_NAME.match(row[0])})
        print(f"check_update: {rule}: {count} cells in each flavour")
    print(f"check_update: {len(names)} banned cells, all of them in the kit's LEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--kit", required=True, help="folder of the derived files")
    parser.add_argument("--rules", help="default: the platform's rcx_patterns.rules")
    parser.add_argument("--layer-rc", help="default: the platform's setRC.tcl")
    args = parser.parse_args()
    rules = args.rules or os.path.join(args.platform, "rcx_patterns.rules")
    layer_rc = args.layer_rc or os.path.join(args.platform, "setRC.tcl")
    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")

    report = Report()
    try:
        late_numbers = routing_numbers(tech_lef)
        if len(late_numbers) != len(LATE_LAYERS):
            report.fault(f"{tech_lef} lacks a routing layer among {' '.join(LATE_LAYERS)}")
        check_rules(rules, os.path.join(args.kit, "rcx_late.rules"), late_numbers, report)
        check_layer_rc(layer_rc, os.path.join(args.kit, "setRC_late.tcl"), report)
        check_ban_list(os.path.join(args.kit, "ban_list.txt"), os.path.join(args.kit, "ban_reasons.csv"),
                       args.platform, report)
    except (OSError, ValueError, IndexError) as error:
        report.fault(str(error))
    if report.faults:
        print(f"check_update: FAIL, {len(report.faults)} faults")
        return 1
    print("check_update: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
