#!/usr/bin/env python3
"""Bad inputs for the late kit update and the ECO checks"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
NLDM = os.path.join("lib", "NLDM")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as stream:
        stream.write(text)


def written(path, text):
    write(path, text)
    return path


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def platform_copy(platform, folder, edits):
    """Link the kit's files into a folder, writing edited copies of the files named in edits."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, NLDM))
    for name in ("config.mk", "lef", "rcx_patterns.rules", "setRC.tcl"):
        if name not in edits:
            os.symlink(os.path.join(platform, name), os.path.join(folder, name))
    for name in os.listdir(os.path.join(platform, NLDM)):
        if os.path.join(NLDM, name) not in edits:
            os.symlink(os.path.join(platform, NLDM, name), os.path.join(folder, NLDM, name))
    for relative, edit in edits.items():
        original = read(os.path.join(platform, relative))
        changed = edit(original)
        if changed == original:
            raise RuntimeError(f"the edit of {relative} changed nothing")
        write(os.path.join(folder, relative), changed)
    return folder


def kit_copy(kit, folder, edits):
    """Copy the derived kit files into a folder, with edits applied."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in ("ban_list.txt", "ban_reasons.csv", "rcx_late.rules", "setRC_late.tcl"):
        text = read(os.path.join(kit, name))
        if name in edits:
            changed = edits[name](text)
            if changed == text:
                raise RuntimeError(f"the edit of {name} changed nothing")
            text = changed
        write(os.path.join(folder, name), text)
    return folder


def liberty_name(corner, group, flavour):
    dates = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122"}
    return os.path.join(NLDM, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{dates[group]}.lib.gz")


def scale_tables(text, layer, factor):
    """Scale the capacitance columns of every table of one Metal layer."""
    lines = text.split("\n")
    table = None
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)\b", line)
        if match:
            table = match.groups()
        words = line.split()
        if table and table[0] == str(layer) and table[1] != "RESOVER" and len(words) == 4 \
                and re.match(r"^[\d.]", words[0]):
            words[1] = f"{float(words[1]) * factor:.7g}" if float(words[1]) else words[1]
            words[2] = f"{float(words[2]) * factor:.7g}" if float(words[2]) else words[2]
            lines[index] = " ".join(words)
    return "\n".join(lines)


def restore_first_value(late, kit, layer):
    """Put back the kit's value of the first raised capacitance on one layer."""
    late_lines = late.split("\n")
    kit_lines = kit.split("\n")
    header = f"Metal {layer} OVER"
    start = next(index for index, line in enumerate(late_lines) if line.startswith(header + " "))
    for index in range(start, len(late_lines)):
        if late_lines[index] != kit_lines[index]:
            late_lines[index] = kit_lines[index]
            return "\n".join(late_lines)
    raise RuntimeError(f"no raised value on Metal {layer}")


def drop_row(text, header):
    """Delete the first row of the distance table under a header."""
    lines = text.split("\n")
    start = lines.index(header)
    first_row = next(index for index in range(start, len(lines)) if lines[index].startswith("DIST count")) + 1
    del lines[first_row]
    return "\n".join(lines)


def without_cell(text, cell):
    return "\n".join(line for line in text.split("\n") if line != cell and not line.startswith(cell + ","))


def netlist(cells):
    lines = ["module case_top (a, y);", "  input a;", "  output y;", "  wire n0;"]
    for index, (master, name) in enumerate(cells):
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            name = "\\" + name + " "
        lines.append(f"  {master} {name} (.A(a), .Y(n{index}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def layout(components):
    """A DEF with the given (name, master, x um, y um) components, on 1000 units per um."""
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN case_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def base_cells(count):
    masters = ["NAND2xp5_ASAP7_75t_R", "INVx1_ASAP7_75t_L", "AOI22xp5_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"]
    cells = [(f"u_core/g{index}", masters[index % len(masters)], 2.0 + 1.08 * (index % 20), 2.16 + 0.27 * (index // 20))
             for index in range(count)]
    cells += [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 1.0, 2.16 + 0.27 * index) for index in range(4)]
    cells += [(f"FILLER_{index}", "FILLER_ASAP7_75t_R", 30.0, 2.16 + 0.27 * index) for index in range(6)]
    return cells


REPLACED_HEADER = "old_instance,old_master,new_instances,new_masters\n"
BANNED = ("u_core/g_banned", "AOI221xp5_ASAP7_75t_R", 12.0, 8.1)


def change_case(folder, moved, record, replacement_offset=0.0, old_master=None):
    """Pre- and post-ECO layouts of 30 cells and a banned one, and the ECO's record."""
    pre = base_cells(30) + [BANNED]
    post = []
    for name, master, x, y in base_cells(30):
        shift = 0.54 if name in moved else 0.0
        post.append((name, master, x + shift, y))
    post.append(("eco_g_banned_0", "AOI22xp5_ASAP7_75t_R", BANNED[2] + replacement_offset, BANNED[3]))
    post.append(("eco_g_banned_1", "OR2x2_ASAP7_75t_R", BANNED[2] + replacement_offset + 0.54, BANNED[3]))
    write(os.path.join(folder, "pre.def"), layout(pre))
    write(os.path.join(folder, "post.def"), layout(post))
    rows = REPLACED_HEADER
    if record:
        name = BANNED[0] if old_master is None else "u_core/g1"
        master = BANNED[1] if old_master is None else old_master
        rows += f"{name},{master},eco_g_banned_0 eco_g_banned_1,AOI22xp5_ASAP7_75t_R OR2x2_ASAP7_75t_R\n"
    write(os.path.join(folder, "replaced.csv"), rows)
    return folder


def without_record(folder):
    os.remove(os.path.join(folder, "replaced.csv"))
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--kit", default="build/eco/kit")
    parser.add_argument("--out", default="build/eco/kit/cases")
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)
    kit = os.path.abspath(args.kit)
    out = os.path.abspath(args.out)
    kit_rules = os.path.join(platform, "rcx_patterns.rules")
    python = sys.executable
    eco = os.path.join(ROOT, "eco")
    ban_list = os.path.join(kit, "ban_list.txt")

    def ban_list_run(folder):
        return [python, os.path.join(eco, "ban_list.py"), "--platform", folder, "--out", folder + "/out"]

    def late_rc_run(folder, option, path):
        return [python, os.path.join(eco, "late_rc.py"), "--platform", platform, "--out", folder, option, path]

    def check_run(folder):
        return [python, os.path.join(eco, "check_update.py"), "--platform", platform, "--kit", folder]

    def changes_run(folder):
        return [python, os.path.join(eco, "check_changes.py"), "--platform", platform, "--ban-list", ban_list,
                "--pre", folder + "/pre.def", "--post", folder + "/post.def", "--replaced", folder + "/replaced.csv"]

    def banned_run(path):
        return [python, os.path.join(eco, "check_banned.py"), "--ban-list", ban_list, path]

    # each case: name, generator of the command, text the failure must print, or None where the check must pass
    def case_folder(name):
        return os.path.join(out, name)

    cases = [
        ("an xp buffer renamed so that its name carries no drive",
         lambda f: ban_list_run(platform_copy(platform, f, {
             liberty_name(corner, "INVBUF", "RVT"): lambda text: text.replace("HB1xp67_ASAP7_75t_R", "HBLOW_ASAP7_75t_R")
             for corner in ("SS", "TT", "FF")})),
         "carries no drive"),
        ("an inverter that is a buffer at the fast corner only",
         lambda f: ban_list_run(platform_copy(platform, f, {
             liberty_name("FF", "INVBUF", "RVT"): lambda text: re.sub(
                 r'(cell \(INVx2_ASAP7_75t_R\).*?function : )"!A"', r'\1"A"', text, count=1, flags=re.S)})),
         "differs between corners"),
        ("an extraction table one row short",
         lambda f: late_rc_run(f, "--rules", written(f + "/rcx_patterns.rules",
                                                     drop_row(read(kit_rules), "Metal 3 OVER 1 UNDER 5"))),
         "expected a row of 4 numbers"),
        ("a layer RC line of an unknown form",
         lambda f: late_rc_run(f, "--layer-rc", written(f + "/setRC.tcl", read(os.path.join(platform, "setRC.tcl"))
                                                        + "set_layer_rc -layer M2 -capacitance 0.2 -corner late\n")),
         "cannot read"),
        ("late rules with M5 raised too",
         lambda f: check_run(kit_copy(kit, f, {"rcx_late.rules": lambda text: scale_tables(text, 5, 1.1)})),
         "differs from the kit's"),
        ("late rules with one M3 value left as the kit's",
         lambda f: check_run(kit_copy(kit, f, {"rcx_late.rules": lambda text: restore_first_value(text, read(kit_rules), 3)})),
         "is not 1.1 times"),
        ("late rules with a line dropped",
         lambda f: check_run(kit_copy(kit, f, {"rcx_late.rules": lambda text: text.replace("\nEND DIST\n", "\n", 1)})),
         "lines, the kit's rules"),
        ("layer RC with the M2 resistance raised",
         lambda f: check_run(kit_copy(kit, f, {"setRC_late.tcl": lambda text: text.replace(
             "-layer M2 -resistance 4.62311E-02", "-layer M2 -resistance 5.085421E-02")})),
         "differs from the kit's"),
        ("a ban list without one flavour of a cell",
         lambda f: check_run(kit_copy(kit, f, {
             "ban_list.txt": lambda text: without_cell(text, "AOI221xp5_ASAP7_75t_SL"),
             "ban_reasons.csv": lambda text: without_cell(text, "AOI221xp5_ASAP7_75t_SL")})),
         "but not in"),
        ("a netlist with two banned instances",
         lambda f: banned_run(written(f + "/banned.v", netlist([
             ("INVxp33_ASAP7_75t_R", "u_core/g1"), ("INVx2_ASAP7_75t_R", "u_core/g2"),
             ("A2O1A1O1Ixp25_ASAP7_75t_L", "u_core/g3[0]")]))),
         "2 of banned cells"),
        ("a DEF with a banned clock inverter",
         lambda f: banned_run(written(f + "/banned.def", layout(base_cells(8) + [
             ("u_core/ck1", "CKINVDCx5p33_ASAP7_75t_SL", 5.0, 5.13)]))),
         "1 of banned cells"),
        ("a netlist without instances",
         lambda f: banned_run(written(f + "/empty.v", netlist([]))),
         "no instances read"),
        ("a layout with 2 of 31 cells moved",
         lambda f: changes_run(change_case(f, {"u_core/g1", "u_core/g2"}, True)),
         "over 5 %"),
        ("a replacement that the ECO did not record",
         lambda f: changes_run(change_case(f, set(), False)),
         "over 5 %"),
        ("a replacement placed 20 um away",
         lambda f: changes_run(change_case(f, set(), True, replacement_offset=20.0)),
         "more than 10 um"),
        ("a recorded replacement of a cell that is not banned",
         lambda f: changes_run(change_case(f, set(), True, old_master="INVx1_ASAP7_75t_L")),
         "not a banned cell"),
        ("an ECO without its record of replacements",
         lambda f: changes_run(without_record(change_case(f, set(), True))),
         "could not be read"),
        ("control: the derived kit files",
         lambda f: check_run(kit),
         None),
        ("control: a netlist without banned cells",
         lambda f: banned_run(written(f + "/clean.v", netlist([("INVx2_ASAP7_75t_R", "u_core/g2")]))),
         None),
        ("control: a recorded replacement and 1 of 31 cells moved",
         lambda f: changes_run(change_case(f, {"u_core/g4"}, True)),
         None),
    ]

    failures = 0
    for index, (title, command, expected) in enumerate(cases, 1):
        folder = case_folder(f"case{index:02d}")
        if os.path.exists(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        try:
            arguments = command(folder)
        except (OSError, RuntimeError, StopIteration, ValueError) as error:
            print(f"case {index:2d} {title}: FAIL, the bad input could not be made ({error})")
            failures += 1
            continue
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "output.txt"), "w") as stream:
            stream.write(" ".join(arguments) + "\n" + output)
        if expected is None:
            verdict = result.returncode == 0
            detail = "passed as it must" if verdict else "failed on a good input"
        else:
            verdict = result.returncode != 0 and expected in output and "Traceback" not in output
            if verdict:
                detail = "failed as it must: " + next(line for line in output.split("\n") if expected in line).strip()
            elif result.returncode == 0:
                detail = "passed a bad input"
            else:
                detail = f"failed without '{expected}'"
        print(f"case {index:2d} {title}: {'ok' if verdict else 'FAIL'}, the check {detail}")
        if not verdict:
            failures += 1
            print(f"         output in {folder}/output.txt")

    print(f"kit_update cases: {len(cases) - failures} of {len(cases)} ok")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
