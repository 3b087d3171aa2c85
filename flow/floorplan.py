#!/usr/bin/env python3
"""Outline of the pnt block from its synthesized netlist."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 2.0

# Outline fixed at RTL freeze, sized from the first synthesis at K = 6
DIE_WIDTH = 115.020
UTILIZATION_LIMIT = 0.56

# Row and track grid of the ASAP7 sites
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
CORE_STEP = 0.540
CORE_MARGIN = 1.080

# Bump grid over the block
BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
BUMP_MARGIN = 4.0

# Flops that the scan swap replaces, with the area of their scan twin
SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4", "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3", "DFFLQx4": "SDFLx4",
}


def read_liberty_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as text:
            for line in text:
                found = cell.match(line)
                if found:
                    name = found.group(1)
                    continue
                found = area.match(line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
                    name = None
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def count_instances(netlist, known):
    # Take the first word of each statement that names a known cell.
    counts = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = statement.match(line)
            if found and found.group(1) in known:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def scan_area(master, areas):
    base, _, flavour = master.partition("_ASAP7_75t_")
    twin = SCAN_TWINS.get(base)
    if twin and flavour:
        return areas.get(f"{twin}_ASAP7_75t_{flavour}", areas[master])
    return areas[master]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="generated figures for the floorplan scripts")
    parser.add_argument("--make", required=True, help="generated die and core for the flow")
    args = parser.parse_args()

    # Count cells and macros
    print(f"floorplan: reading {len(args.liberty)} Liberty files")
    areas = read_liberty_areas(args.liberty)
    macro_sizes = read_lef_sizes(args.macro_lef)
    counts = count_instances(args.netlist, set(areas) | set(macro_sizes))
    if not counts:
        sys.exit(f"floorplan: no library cells found in {args.netlist}")

    macro_area = sum(macro_sizes[m] * n for m, n in counts.items() if m in macro_sizes)
    cell_counts = {m: n for m, n in counts.items() if m not in macro_sizes}
    cell_area = sum(areas[m] * n for m, n in cell_counts.items())
    scan_cell_area = sum(scan_area(m, areas) * n for m, n in cell_counts.items())
    macros = sum(n for m, n in counts.items() if m in macro_sizes)
    print(f"floorplan: {sum(cell_counts.values())} cells, {cell_area:.1f} um2 "
          f"({scan_cell_area:.1f} um2 with scan flops), {macros} macros, {macro_area:.1f} um2")

    # Size a die at 2:1, long axis north-south, whose core holds the target utilization
    needed = (scan_cell_area + macro_area) / UTILIZATION
    margin = CORE_MARGIN
    exact = (6 * margin + math.sqrt(36 * margin ** 2 - 8 * (4 * margin ** 2 - needed))) / 4
    sized_width = snap_up(exact, CORE_STEP)
    print(f"floorplan: this netlist alone would give a die {sized_width:.3f} um wide")

    # Keep the frozen outline
    die_width = DIE_WIDTH
    die_height = ASPECT * die_width
    width = die_width - 2 * margin
    height = die_height - 2 * margin
    utilization = (scan_cell_area + macro_area) / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")
    if utilization > UTILIZATION_LIMIT:
        sys.exit(f"floorplan: utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_LIMIT:.0f}% "
                 "in the frozen outline")

    # Lay the bump grid centred on the die, rails alternating
    # A bump whose centre lies on the die feeds it, even where its footprint overhangs the edge
    columns = int((die_width - 2 * BUMP_MARGIN) // BUMP_PITCH) + 1
    rows = int((die_height - 2 * BUMP_MARGIN) // BUMP_PITCH) + 1
    x0 = (die_width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (die_height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH))
    print(f"floorplan: {len(bumps)} bumps on a {BUMP_PITCH:g} um grid, {columns} x {rows}")

    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    Path(args.make).parent.mkdir(parents=True, exist_ok=True)
    with open(args.make, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist; do not edit\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist; do not edit\n")
        out.write(f"set floorplan_cell_area {cell_area:.3f}\n")
        out.write(f"set floorplan_scan_cell_area {scan_cell_area:.3f}\n")
        out.write(f"set floorplan_macro_area {macro_area:.3f}\n")
        out.write(f"set floorplan_utilization {utilization:.4f}\n")
        out.write(f"set floorplan_die {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write("set floorplan_core {" + " ".join(f"{v:.3f}" for v in core) + "}\n")
        out.write(f"set bump_pitch {BUMP_PITCH}\n")
        out.write(f"set bump_size {BUMP_SIZE}\n")
        out.write(f"set bump_origin {{{x0:.3f} {y0:.3f}}}\n")
        out.write("set bumps {\n")
        for net, x, y in bumps:
            out.write(f"  {{{net} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
