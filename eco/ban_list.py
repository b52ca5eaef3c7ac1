#!/usr/bin/env python3
"""Banned cells of the late kit update"""

import argparse
import csv
import itertools
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES_T", "TT": "TC_NLDM_LIB_FILES_T", "FF": "BC_NLDM_LIB_FILES_T"}
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<family>.+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*)$")
MAX_COMPOUND_INPUTS = 4
NEAR_MISSES = ("buffer", "inverter", "inverting_compound", "inverting_other", "multiple_outputs")

HEADER = """\
# Cells banned by the late kit update, every threshold flavour, derived from the kit's Liberty files.
# fractional_drive: a buffer or inverter (one input, one output, function A or !A) whose drive in the name is not a whole number.
# compound_inputs: an inverting AND-OR or OR-AND compound (complement of a read-once AND/OR form that holds both) with more than 4 inputs.
"""


class BanError(Exception):
    pass


def library_files(platform):
    """Liberty files by corner and flavour, taken from the platform's own corner lists."""
    config_path = os.path.join(platform, "config.mk")
    with open(config_path) as stream:
        text = stream.read().replace("\\\n", " ")
    library_dir = os.path.join(platform, "lib", "NLDM")
    files = {}
    for corner, variable in CORNER_LISTS.items():
        match = re.search(rf"^export\s+{variable}\s*=\s*(.*)$", text, flags=re.M)
        if not match:
            raise BanError(f"{config_path}: no {variable}")
        templates = match.group(1).split()
        if not templates:
            raise BanError(f"{config_path}: {variable} is empty")
        for tag, name in FLAVOURS.items():
            paths = []
            for template in templates:
                path = template.replace("$(LIB_DIR)", library_dir).replace("PLACEHOLDERVT", name)
                if "$(" in path:
                    raise BanError(f"{config_path}: cannot expand {template}")
                if not os.path.exists(path):
                    raise BanError(f"{path} is listed in {variable} but missing")
                paths.append(path)
            files[(corner, tag)] = paths
    return files


def drive(base):
    """Drive strength in the cell name, as (text, is fractional), or None when the name carries none."""
    match = DRIVE.match(base)
    if not match or (match.group("whole") == "" and match.group("fraction") is None):
        return None
    whole = match.group("whole") or "0"
    fraction = match.group("fraction")
    text = whole + ("." + fraction if fraction else "")
    return text, fraction is not None


def minimal_true_sets(inputs, complement):
    """Minimal input sets whose assertion alone makes the complement true (its prime implicants)."""
    true_sets = []
    for index, value in enumerate(complement):
        if value:
            bits = format(index, f"0{len(inputs)}b")
            true_sets.append(frozenset(name for name, bit in zip(inputs, bits) if bit == "1"))
    return [chosen for chosen in true_sets if not any(other < chosen for other in true_sets)]


def transversals(variables, families):
    """Minimal sets that meet every set of the family."""
    found = []
    for size in range(1, len(variables) + 1):
        for chosen in itertools.combinations(sorted(variables), size):
            chosen = frozenset(chosen)
            if any(earlier <= chosen for earlier in found):
                continue
            if all(chosen & family for family in families):
                found.append(chosen)
    return found


def components(variables, families):
    """Split the variables into groups that no set of the family joins."""
    groups = [{name} for name in variables]
    for family in families:
        joined = [group for group in groups if group & family]
        merged = set().union(*joined)
        groups = [group for group in groups if not (group & family)] + [merged]
    return groups


def read_once(implicants):
    """Factored AND/OR form of a positive function given by its prime implicants, or None if no
    form uses each input once. Returns (text, operators used)."""
    variables = set().union(*implicants)
    if len(variables) == 1:
        return next(iter(variables)), set()

    # split into an OR of parts that share no implicant
    groups = components(variables, implicants)
    if len(groups) > 1:
        parts = []
        operators = {"or"}
        for group in sorted(groups, key=sorted):
            inner = read_once([term for term in implicants if term <= group])
            if inner is None:
                return None
            parts.append(inner[0])
            operators |= inner[1]
        return " + ".join(parts), operators

    # else into an AND of parts that share no clause
    clauses = transversals(variables, implicants)
    groups = components(variables, clauses)
    if len(groups) == 1:
        return None
    parts = []
    operators = {"and"}
    for group in sorted(groups, key=sorted):
        inner_clauses = [clause for clause in clauses if clause <= group]
        inner = read_once(transversals(group, inner_clauses))
        if inner is None:
            return None
        parts.append(f"({inner[0]})" if "+" in inner[0] else inner[0])
        operators |= inner[1]
    return "*".join(parts), operators


def classify(cell):
    """Return (kind, inputs used, form) for one cell."""
    if cell.sequential:
        return "sequential", 0, ""
    outputs = [pin for pin in cell.outputs() if pin.function]
    if len(cell.outputs()) != 1 or len(outputs) != 1:
        kind = "multiple_outputs" if len(cell.outputs()) > 1 else "no_function"
        return kind, len(cell.inputs()), ""
    function = liberty.Expression(outputs[0].function)
    input_names = [pin.name for pin in cell.inputs()]
    unknown = [name for name in function.variables if name not in input_names]
    if unknown:
        raise BanError(f"cell {cell.name}: function '{function.text}' names {unknown[0]}, which is not an input")
    used = function.variables
    if not used:
        return "constant", 0, function.text
    table = function.truth_table(used)

    # find buffers and inverters
    if len(input_names) == 1 and len(used) == 1:
        if table == (False, True):
            return "buffer", 1, used[0]
        if table == (True, False):
            return "inverter", 1, "!" + used[0]

    # An inverting compound falls with every input that rises, so its complement is a positive
    # function. That complement must be read-once and hold both AND and OR; plain NAND, NOR,
    # majority and XOR forms are left out.
    complement = tuple(not value for value in table)
    positive = True
    for position in range(len(used)):
        step = 1 << (len(used) - 1 - position)
        for index in range(len(table)):
            if not index & step and complement[index] and not complement[index | step]:
                positive = False
    if positive:
        implicants = minimal_true_sets(used, complement)
        form = read_once(implicants) if implicants else None
        if form is None:
            return "inverting_other", len(used), function.text
        text, operators = form
        if operators == {"and"}:
            return "nand", len(used), f"!({text})"
        if operators == {"or"}:
            return "nor", len(used), f"!({text})"
        return "inverting_compound", len(used), f"!({text})"
    rising = True
    for position in range(len(used)):
        step = 1 << (len(used) - 1 - position)
        for index in range(len(table)):
            if not index & step and table[index] and not table[index | step]:
                rising = False
    return "non_inverting" if rising else "binate", len(used), function.text


def read_flavour(job):
    corner, tag, paths = job
    records = {}
    for path in paths:
        for name, cell in liberty.read(path).items():
            match = CELL_NAME.match(name)
            if not match:
                raise BanError(f"{path}: cell {name} does not end in _ASAP7_75t_<flavour>")
            if match.group("flavour") != tag:
                raise BanError(f"{path}: cell {name} is not of flavour {tag}")
            if name in records:
                raise BanError(f"{path}: cell {name} appears in two files of corner {corner}")
            pins = tuple(sorted((pin.name, pin.direction, pin.function or "") for pin in cell.pins.values()))
            kind, inputs, form = classify(cell)
            records[name] = (kind, inputs, form, pins)
    return corner, tag, records


def decide(name, kind, inputs):
    """Return the rule that bans a cell, or None."""
    base = CELL_NAME.match(name).group("base")
    if kind in ("buffer", "inverter"):
        size = drive(base)
        if size is None:
            raise BanError(f"cell {name} is a {kind} but its name carries no drive (such as x2 or xp33)")
        if size[1]:
            return "fractional_drive"
        return None
    if kind == "inverting_compound" and inputs > MAX_COMPOUND_INPUTS:
        return "compound_inputs"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder for ban_list.txt and ban_reasons.csv")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        files = library_files(args.platform)
        print(f"ban_list: {sum(len(paths) for paths in files.values())} Liberty files, "
              f"corners {' '.join(CORNER_LISTS)}, flavours {' '.join(FLAVOURS)}")

        # read every corner and flavour
        jobs = [(corner, tag, paths) for (corner, tag), paths in sorted(files.items())]
        with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(read_flavour, jobs))
        by_flavour = {}
        for corner, tag, records in results:
            print(f"ban_list: {corner} {tag:2} {len(records)} cells")
            by_flavour.setdefault(tag, {})[corner] = records

        # check that the corners agree on cells, pins and functions
        for tag, corners in sorted(by_flavour.items()):
            reference = corners["SS"]
            for corner, records in corners.items():
                if set(records) != set(reference):
                    extra = sorted(set(records) ^ set(reference))
                    raise BanError(f"flavour {tag}: cells differ between corners SS and {corner}, such as {extra[0]}")
                for name in reference:
                    if records[name] != reference[name]:
                        raise BanError(f"flavour {tag}: cell {name} differs between corners SS and {corner}")

        # decide every cell of every flavour
        rows = []
        left_out = {}
        for tag in FLAVOURS:
            for name, (kind, inputs, form, _) in sorted(by_flavour[tag]["SS"].items()):
                rule = decide(name, kind, inputs)
                if rule:
                    rows.append((name, tag, rule, inputs, form))
                elif inputs > MAX_COMPOUND_INPUTS or kind in NEAR_MISSES:
                    left_out.setdefault((kind, inputs), set()).add(CELL_NAME.match(name).group("base"))
        if not rows:
            raise BanError("no cell is banned, which cannot be right for this kit")

        # check that every flavour bans the same cells
        bases = {}
        for name, tag, *_ in rows:
            bases.setdefault(CELL_NAME.match(name).group("base"), set()).add(tag)
        for base, tags in sorted(bases.items()):
            if tags != set(FLAVOURS):
                raise BanError(f"{base} is banned in flavours {sorted(tags)} only")
    except (BanError, liberty.LibertyError, OSError) as error:
        print(f"ban_list: {error}")
        print("ban_list: FAIL")
        return 1

    # write the list and the reasons
    os.makedirs(args.out, exist_ok=True)
    list_path = os.path.join(args.out, "ban_list.txt")
    with open(list_path, "w") as stream:
        stream.write(HEADER)
        for name in sorted(row[0] for row in rows):
            stream.write(name + "\n")
    reasons_path = os.path.join(args.out, "ban_reasons.csv")
    with open(reasons_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("cell", "flavour", "rule", "inputs", "function"))
        for row in sorted(rows):
            writer.writerow(row)

    # summarize by rule
    for rule in ("fractional_drive", "compound_inputs"):
        names = sorted({CELL_NAME.match(row[0]).group("base") for row in rows if row[2] == rule})
        print(f"ban_list: {rule}: {len(names)} cells in each of {len(FLAVOURS)} flavours: {' '.join(names)}")
    for (kind, inputs), names in sorted(left_out.items()):
        print(f"ban_list: kept, {kind} with {inputs} input{'' if inputs == 1 else 's'}: {' '.join(sorted(names))}")
    print(f"ban_list: wrote {len(rows)} cells to {list_path} and {reasons_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
