#!/usr/bin/env python3
"""How much of a past change a spare set could take in metal only, and how far each part would travel."""

import argparse
import csv
import math
import re
import statistics
import sys

# Spare kinds that can stand for each kind of added cell, as two-input parts
PARTS = {
    "OR2": [("or2",)], "AND2": [("and2",)], "NAND2": [("nand2",)], "NOR2": [("nor2",)],
    "XOR2": [("xor2",)], "INV": [("inv",)], "BUF": [("buf", "delay")], "HB": [("delay", "buf")],
    "AOI21": [("aoi21",)], "OAI21": [("oai21",)], "AO22": [("ao22",)],
}


def parts_of(cell):
    """The spare parts that build one cell: a gate of n inputs takes n - 1 two-input gates."""
    base = cell.split("_ASAP7")[0]
    found = re.match(r"(AND|OR|NAND|NOR)(\d)", base)
    if found and int(found.group(2)) > 2:
        kind, inputs = found.group(1), int(found.group(2))
        inner = {"AND": "and2", "OR": "or2", "NAND": "and2", "NOR": "or2"}[kind]
        last = {"AND": "and2", "OR": "or2", "NAND": "nand2", "NOR": "nor2"}[kind]
        return [(inner,)] * (inputs - 2) + [(last,)]
    for prefix, parts in PARTS.items():
        if base.startswith(prefix):
            return parts
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="cells that the change added, with their places")
    parser.add_argument("--spares", required=True, help="hand-off list of the spares")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    with open(args.change, newline="") as handle:
        cells = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    with open(args.spares, newline="") as handle:
        spares = [row for row in csv.DictReader(handle)]
    if not cells or not spares:
        print("spare coverage: FAIL, no cells or no spares read")
        return 1

    # Give each part the nearest free spare of a kind that serves, logic first, then hold buffers
    free = {row["name"]: row for row in spares}
    results = []
    unknown = []
    ordered = sorted(cells, key=lambda row: (row["cell"].startswith("HB") or row["cell"].startswith("BUF"), row["name"]))
    for cell in ordered:
        parts = parts_of(cell["cell"])
        if parts is None:
            unknown.append(cell["cell"])
            continue
        x, y = float(cell["x_um"]), float(cell["y_um"])
        repair = cell["cell"].startswith(("HB", "BUF"))
        for kinds in parts:
            best = min((row for row in free.values() if row["kind"] in kinds),
                       key=lambda row: math.hypot(float(row["x_um"]) - x, float(row["y_um"]) - y), default=None)
            if best is None:
                results.append((repair, math.inf))
                continue
            del free[best["name"]]
            results.append((repair, math.hypot(float(best["x_um"]) - x, float(best["y_um"]) - y)))

    # Report
    print(f"spare coverage: {args.label}")
    print(f"spare coverage: {len(cells)} cells added, {len(results)} two-input parts, {len(spares)} spares")
    for label, repair in (("logic", False), ("hold and repair buffers", True)):
        distances = sorted(distance for flag, distance in results if flag == repair)
        if not distances:
            continue
        within = [sum(1 for distance in distances if distance <= reach) for reach in (10, 20, 30)]
        finite = [distance for distance in distances if math.isfinite(distance)]
        print(f"spare coverage: {label}, {len(distances)} parts: {within[0]} within 10 um, {within[1]} within 20 um, "
              f"{within[2]} within 30 um, median {statistics.median(finite):.1f} um, largest {max(finite):.1f} um, "
              f"{len(distances) - len(finite)} without a spare")
    if unknown:
        print(f"spare coverage: FAIL, no spare part for {', '.join(sorted(set(unknown)))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
