#!/usr/bin/env python3
"""Wire capacitance of the late kit update"""

import argparse
import os
import re
import sys

LATE_LAYERS = ("M1", "M2", "M3", "M4")
FACTOR = 1.1
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# rules file lines
TITLE = re.compile(r"^Extraction Rules for OpenRCX$")
SETTING = re.compile(rf"^(DIAGMODEL (?:ON|OFF)|LayerCount \d+|DensityRate(?:\s+{NUMBER})+|DensityModel \d+|END DensityModel \d+)$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
WIDTHS = re.compile(rf"^WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)\s*$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$|^Metal (\d+) OVER (\d+) UNDER (\d+)$")
DIST = re.compile(rf"^DIST count (\d+) width ({NUMBER})$")
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
END_DIST = re.compile(r"^END DIST$")

# layer RC lines
LAYER_RC = re.compile(rf"^set_layer_rc -layer (\S+) -resistance ({NUMBER}) -capacitance ({NUMBER})$")
VIA_RC = re.compile(rf"^set_layer_rc -via (\S+) -resistance ({NUMBER})$")
WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})$")


class RuleError(Exception):
    pass


def routing_layers(tech_lef):
    """Routing layer names in the order of the technology LEF, which is the rules' Metal numbering."""
    layers = []
    name = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
    if not layers:
        raise RuleError(f"{tech_lef}: no routing layers")
    return layers


def scaled(text):
    """Capacitance times the factor, with one digit more than the kit writes."""
    value = float(text)
    if value == 0.0:
        return text
    return f"{value * FACTOR:.7g}"


def late_rules(source, layers):
    """Rewrite the extraction rules with the capacitance of wires on the late layers raised."""
    late_numbers = {str(layers.index(name) + 1) for name in LATE_LAYERS}
    output = []
    table = None
    rows_left = 0
    layer_count = None
    counts = {"rows": 0, "scaled": 0, "tables": 0}
    with open(source) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{source}:{number}"

        # scale the rows of a distance table
        if rows_left:
            match = ROW.match(text)
            if not match:
                raise RuleError(f"{where}: expected a row of 4 numbers, found '{text}'")
            rows_left -= 1
            counts["rows"] += 1
            layer, kind = table
            if layer in late_numbers and kind != "RESOVER":
                distance, coupling, fringe, resistance = match.groups()
                line = f"{distance} {scaled(coupling)} {scaled(fringe)} {resistance}"
                counts["scaled"] += (coupling != "0") + (fringe != "0")
            output.append(line)
            continue
        if text == "" or TITLE.match(text) or SECTION.match(text) or WIDTHS.match(text) or END_DIST.match(text):
            output.append(line)
            continue
        setting = SETTING.match(text)
        if setting:
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
            output.append(line)
            continue
        match = TABLE.match(text)
        if match:
            layer = match.group(1) or match.group(4)
            kind = match.group(2) or "OVERUNDER"
            table = (layer, kind)
            counts["tables"] += 1
            output.append(line)
            continue
        match = DIST.match(text)
        if match:
            if table is None:
                raise RuleError(f"{where}: a distance table outside any Metal table")
            rows_left = int(match.group(1))
            output.append(line)
            continue
        raise RuleError(f"{where}: cannot read '{text}'")
    if rows_left:
        raise RuleError(f"{source}: the last distance table is {rows_left} rows short")
    if layer_count != len(layers):
        raise RuleError(f"{source}: LayerCount {layer_count}, but the technology has {len(layers)} routing layers")
    return output, counts


def late_layer_rc(source):
    """Rewrite the layer RC estimates with the late layers' capacitance raised."""
    output = []
    counts = {"layers": 0, "scaled": 0}
    with open(source) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text == "" or text.startswith("#") or VIA_RC.match(text) or WIRE_RC.match(text):
            output.append(line)
            continue
        match = LAYER_RC.match(text)
        if not match:
            raise RuleError(f"{source}:{number}: cannot read '{text}'")
        counts["layers"] += 1
        layer, resistance, capacitance = match.groups()
        if layer in LATE_LAYERS:
            line = f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {float(capacitance) * FACTOR:.6E}"
            counts["scaled"] += 1
        output.append(line)
    if counts["scaled"] != len(LATE_LAYERS):
        raise RuleError(f"{source}: {counts['scaled']} of the layers {' '.join(LATE_LAYERS)} have a capacitance")
    return output, counts


def main():
    platform_default = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=platform_default)
    parser.add_argument("--rules", help="default: the platform's rcx_patterns.rules")
    parser.add_argument("--layer-rc", help="default: the platform's setRC.tcl")
    parser.add_argument("--tech-lef", help="default: the platform's technology LEF")
    parser.add_argument("--out", required=True, help="folder for rcx_late.rules and setRC_late.tcl")
    args = parser.parse_args()
    rules = args.rules or os.path.join(args.platform, "rcx_patterns.rules")
    layer_rc = args.layer_rc or os.path.join(args.platform, "setRC.tcl")
    tech_lef = args.tech_lef or os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")

    try:
        # number the layers as the extractor does
        layers = routing_layers(tech_lef)
        print(f"late_rc: {len(layers)} routing layers in {tech_lef}: {' '.join(layers)}")
        missing = [name for name in LATE_LAYERS if name not in layers]
        if missing:
            raise RuleError(f"{tech_lef}: no routing layer {missing[0]}")

        # raise the extraction rules and the layer estimates
        print(f"late_rc: reading {rules}")
        rule_lines, rule_counts = late_rules(rules, layers)
        print(f"late_rc: reading {layer_rc}")
        rc_lines, rc_counts = late_layer_rc(layer_rc)
    except (RuleError, OSError) as error:
        print(f"late_rc: {error}")
        print("late_rc: FAIL")
        return 1

    # write both
    os.makedirs(args.out, exist_ok=True)
    rules_out = os.path.join(args.out, "rcx_late.rules")
    with open(rules_out, "w") as stream:
        stream.write("\n".join(rule_lines) + "\n")
    rc_out = os.path.join(args.out, "setRC_late.tcl")
    with open(rc_out, "w") as stream:
        stream.write("\n".join(rc_lines) + "\n")
    print(f"late_rc: {rules_out}: {rule_counts['tables']} tables, {rule_counts['rows']} rows, "
          f"{rule_counts['scaled']} capacitance values on {' '.join(LATE_LAYERS)} times {FACTOR}")
    print(f"late_rc: {rc_out}: {rc_counts['layers']} layers, {rc_counts['scaled']} capacitances times {FACTOR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
