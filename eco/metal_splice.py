#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the changed layout's DEF"""

import argparse
import sys


def nets_section(path):
    """Return (lines before NETS, entries by net name in order, lines from END NETS on)."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError(f"{path}: no NETS section")
    entries = {}
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-" and current is None:
            current = [words[1], [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise ValueError(f"{path}: cannot read '{line.strip()[:60]}' in NETS")
        if line.rstrip().endswith(";") and current is not None:
            entries[current[0]] = current[1]
            current = None
    if current is not None:
        raise ValueError(f"{path}: net {current[0]} does not end")
    return lines[:start], entries, lines[end:]


def routed(entry):
    return any("ROUTED" in line for line in entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF of the change with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    try:
        head, edited, tail = nets_section(args.edited)
        _, scratch, _ = nets_section(args.routed)
    except (OSError, ValueError) as error:
        print(f"metal_splice: FAIL, {error}")
        return 1

    # The scratch holds only the changed nets and nets without wires as
    # ordinary nets; the router must have routed no other.
    faults = []
    wanted = {name for name in edited if any(name == net or name.replace("\\", "") == net for net in changed)}
    if len(wanted) != len(changed):
        faults.append(f"{len(changed)} changed nets listed, {len(wanted)} found in {args.edited}")
    for name, entry in scratch.items():
        if name not in wanted and routed(entry):
            faults.append(f"the router also routed {name}")
    for name in wanted:
        if name not in scratch or not routed(scratch[name]):
            faults.append(f"changed net {name} is not routed")
        elif routed(edited[name]):
            faults.append(f"changed net {name} still holds its old wiring")
    if faults:
        for fault in faults[:10]:
            print(f"metal_splice: {fault}")
        print(f"metal_splice: FAIL, {len(faults)} faults")
        return 1

    # The DEF lists the supply pins first, and a database read from it
    # keeps that order, where the post-ECO database holds them last. Move
    # them to the end of PINS, so that the LEF abstract of the changed block
    # lists its pins in the same order as the post-ECO block's.
    start = next(i for i, line in enumerate(head) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(head) if line.startswith("END PINS"))
    pins, supplies, current = [], [], None
    for line in head[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = supplies if "+ SPECIAL" in line else pins
        current.append(line)
    head = head[:start + 1] + pins + supplies + head[end:]

    # replace the changed nets' entries and keep every other line as it was
    with open(args.out, "w") as stream:
        stream.writelines(head)
        stream.write(f"NETS {len(edited)} ;\n")
        for name, entry in edited.items():
            stream.writelines(scratch[name] if name in wanted else entry)
        stream.writelines(tail)
    print(f"metal_splice: {len(wanted)} changed nets routed into {args.out}, "
          f"{len(edited) - len(wanted)} nets kept as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
