#!/usr/bin/env python3
"""Static drop map of one supply net."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

# 3x5 glyphs, one string of three bits a row
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "%": "101 001 010 100 101", "m": "000 110 111 101 101", "V": "101 101 101 101 010",
    "D": "110 101 101 101 110", "S": "111 100 111 001 111", "u": "000 101 101 101 111",
}

BACKGROUND = 0
OUTLINE = 1
MACRO = 2
FEED = 3
WORST = 4
TEXT = 5
RAMP_FIRST = 16
RAMP_STEPS = 240


def ramp_colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 160)), (0.6, (90, 190, 60)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def palette():
    colours = [(40, 40, 40), (255, 255, 255), (200, 200, 200), (255, 0, 255), (255, 255, 255), (255, 255, 255)]
    colours += [(0, 0, 0)] * (RAMP_FIRST - len(colours))
    colours += [ramp_colour(step / (RAMP_STEPS - 1)) for step in range(RAMP_STEPS)]
    return colours


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in palette())))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_def(path):
    """Die area and the placed macros of a DEF, in microns."""
    die = None
    units = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "fakeram" in line:
                match = pattern.match(line)
                if match:
                    components.append(match.groups())
    if units is None or die is None:
        sys.exit(f"ir_map: no UNITS or DIEAREA in {path}")
    die = [value / units for value in die]
    macros = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in components]
    return die, macros


def macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    with open(path) as stream:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
    if not match:
        sys.exit(f"ir_map: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net over the die as a PNG.")
    parser.add_argument("--voltage", required=True, help="voltage CSV of the drop analysis, one row a pin")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die and the macros")
    parser.add_argument("--sources", required=True, help="TOML with sources.NET, the feed points")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis in volts")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--pixel", type=float, default=0.3, help="microns a pixel")
    parser.add_argument("--worst", type=int, default=5, help="worst instances to list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the layout and the feed points
    print(f"ir_map: reading {args.def_file}")
    die, macros = read_def(args.def_file)
    if not macros:
        sys.exit(f"ir_map: no macro in {args.def_file}")
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream).get("sources", {}).get(args.net, [])
    if not sources:
        sys.exit(f"ir_map: no sources.{args.net} in {args.sources}")
    feeds = [(x, y) for _, x, y in sources]

    # read the pin voltages
    print(f"ir_map: reading {args.voltage}")
    reference = args.supply if args.net == "VDD" else 0.0
    pins = []
    with open(args.voltage, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[-1] != "Voltage" or header[3] != "X location":
            sys.exit(f"ir_map: {args.voltage} has no pin voltage header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6 or row[1] != args.net:
                sys.exit(f"ir_map: {args.voltage} line {number} is not a {args.net} pin: {row}")
            pins.append((row[0], float(row[3]), float(row[4]), abs(float(row[5]) - reference)))
    if not pins:
        sys.exit(f"ir_map: {args.voltage} holds no pin")
    worst_drop = max(drop for *_, drop in pins)
    print(f"ir_map: {args.net}: {len(pins)} pins, worst drop {worst_drop * 1000:.2f} mV, "
          f"{100 * worst_drop / args.supply:.2f} % of {args.supply} V, {len(feeds)} feed points")

    # list the worst instances and their nearest feed point
    seen = set()
    for name, x, y, drop in sorted(pins, key=lambda pin: -pin[3]):
        if name in seen:
            continue
        seen.add(name)
        nearest = min(math.hypot(x - feed_x, y - feed_y) for feed_x, feed_y in feeds)
        print(f"ir_map: {drop * 1000:6.2f} mV at {name} ({x:.1f}, {y:.1f}), nearest feed point {nearest:.1f} um")
        if len(seen) >= args.worst:
            break

    # raster of the worst drop in each pixel, with a colour bar on the right
    map_width = math.ceil((die[2] - die[0]) / args.pixel) + 1
    map_height = math.ceil((die[3] - die[1]) / args.pixel) + 1
    bar_left = map_width + 12
    width = bar_left + 60
    height = map_height + 24
    pixels = bytearray([BACKGROUND]) * (width * height)
    cell = [-1.0] * (map_width * map_height)

    def column(x):
        return min(map_width - 1, max(0, int((x - die[0]) / args.pixel)))

    def row(y):
        return min(map_height - 1, max(0, int((die[3] - y) / args.pixel))) + 20

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = colour

    for _, x, y, drop in pins:
        index = (row(y) - 20) * map_width + column(x)
        cell[index] = max(cell[index], drop)
    scale = worst_drop if worst_drop > 0 else 1.0
    for index, drop in enumerate(cell):
        if drop >= 0:
            put(index % map_width, index // map_width + 20, RAMP_FIRST + min(RAMP_STEPS - 1, int(drop / scale * (RAMP_STEPS - 1))))

    # die outline and macro outlines
    def rectangle(x0, y0, x1, y1, colour):
        left, right = column(x0), column(x1)
        top, bottom = row(y1), row(y0)
        for x in range(left, right + 1):
            put(x, top, colour)
            put(x, bottom, colour)
        for y in range(top, bottom + 1):
            put(left, y, colour)
            put(right, y, colour)

    def ramp_index(drop):
        return RAMP_FIRST + min(RAMP_STEPS - 1, int(drop / scale * (RAMP_STEPS - 1)))

    # A macro has one pin row in the report, so its whole outline takes that drop.
    rectangle(*die, OUTLINE)
    macro_drop = {}
    for name, _, _, drop in pins:
        macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
    sizes = {}
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sizes[master] = macro_size(args.lef_dir, master)
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if name in macro_drop:
            for fill_y in range(row(y + size_y), row(y) + 1):
                for fill_x in range(column(x), column(x + size_x) + 1):
                    put(fill_x, fill_y, ramp_index(macro_drop[name]))
        rectangle(x, y, x + size_x, y + size_y, MACRO)

    # feed points as dots, worst pin as a cross
    for feed_x, feed_y in feeds:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(column(feed_x) + dx, row(feed_y) + dy, FEED)
    worst_name, worst_x, worst_y, _ = max(pins, key=lambda pin: pin[3])
    for offset in range(-7, 8):
        put(column(worst_x) + offset, row(worst_y) + offset, WORST)
        put(column(worst_x) + offset, row(worst_y) - offset, WORST)

    # colour bar and labels
    def text(x, y, string, zoom=2):
        for glyph in string:
            rows = GLYPHS.get(glyph, GLYPHS[" "]).split()
            for glyph_row, bits in enumerate(rows):
                for glyph_column, bit in enumerate(bits):
                    if bit == "1":
                        for zx in range(zoom):
                            for zy in range(zoom):
                                put(x + glyph_column * zoom + zx, y + glyph_row * zoom + zy, TEXT)
            x += 4 * zoom

    for y in range(20, 20 + map_height):
        fraction = 1.0 - (y - 20) / max(1, map_height - 1)
        for x in range(bar_left, bar_left + 14):
            put(x, y, RAMP_FIRST + int(fraction * (RAMP_STEPS - 1)))
    text(bar_left + 18, 20, f"{worst_drop * 1000:.1f}")
    text(bar_left + 18, 20 + map_height // 2, f"{worst_drop * 500:.1f}")
    text(bar_left + 18, 20 + map_height - 10, "0")
    text(bar_left, 4, "mV")
    text(2, 4, f"{args.net} {worst_drop * 1000:.2f} mV {100 * worst_drop / args.supply:.2f} %")

    write_png(args.out, width, height, pixels)
    print(f"ir_map: wrote {args.out}, {width} x {height} pixels, {os.path.getsize(args.out)} bytes; "
          f"cross at {worst_name}, dots are feed points, grey outlines are macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
