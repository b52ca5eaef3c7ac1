#!/usr/bin/env python3
"""Picture of the global router's congestion map."""

import argparse
import subprocess
import sys


def colour(value):
    # blue at 0 %, green at 50 %, red at 100 % and above
    share = max(0.0, min(value, 100.0)) / 100.0
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="heat map dump: x0,y0,x1,y1,value (%%)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    # read the gcells
    cells = []
    with open(args.csv) as stream:
        next(stream)
        for line in stream:
            x0, y0, x1, y1, value = (float(word) for word in line.split(","))
            cells.append((x0, y0, value))
    if not cells:
        print("congestion: FAIL, the heat map is empty")
        return 1
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    width, height = len(xs) * args.scale, len(ys) * args.scale

    # paint the gcells, north at the top
    pixels = bytearray(width * height * 3)
    for x0, y0, value in cells:
        red, green, blue = colour(value)
        for dy in range(args.scale):
            line = (len(ys) - 1 - row[y0]) * args.scale + dy
            for dx in range(args.scale):
                start = (line * width + column[x0] * args.scale + dx) * 3
                pixels[start:start + 3] = bytes((red, green, blue))
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as stream:
        stream.write(b"P6 %d %d 255\n" % (width, height))
        stream.write(pixels)
    subprocess.run(["magick", ppm, args.out], check=True)
    values = sorted(cell[2] for cell in cells)
    print(f"congestion: {len(cells)} gcells, median {values[len(values) // 2]:.1f} %,"
          f" 90th percentile {values[int(0.9 * (len(values) - 1))]:.1f} %, largest {values[-1]:.1f} %")
    print(f"congestion: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
