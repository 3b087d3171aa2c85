#!/usr/bin/env python3
"""Spare cells drawn in a colour of their own over a layout picture of the whole die."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

COLOUR = "#ffffff"


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="picture of the die, drawn with the die as its area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="hand-off list of the spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the die and the picture's size
    with open(args.def_file) as handle:
        head = handle.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        print(f"spare picture: FAIL, no units or die area in {args.def_file}")
        return 1
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # Mark each spare at least two pixels wide
    sizes = cell_sizes(args.lef)
    marks = []
    with open(args.spares, newline="") as handle:
        for row in csv.DictReader(handle):
            cell_width, cell_height = sizes.get(row["cell"], (0.5, 0.27))
            left = (float(row["x_um"]) - x0) * scale_x
            top = height - (float(row["y_um"]) + cell_height - y0) * scale_y
            right = max(left + cell_width * scale_x, left + 2)
            bottom = max(top + cell_height * scale_y, top + 2)
            marks.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    if not marks:
        print(f"spare picture: FAIL, no spares in {args.spares}")
        return 1
    # The marks go as one argument, since the usual security policy bars reading them from a file
    subprocess.run(["magick", args.picture, "-fill", COLOUR, "-stroke", "none", "-draw", " ".join(marks), args.out],
                   check=True)
    print(f"spare picture: {len(marks)} spares drawn in {COLOUR} on {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
