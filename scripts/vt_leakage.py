#!/usr/bin/env python3
"""Leakage added by threshold-voltage swaps, from the kit's Liberty at one corner."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*([\w]+)\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*([-\d.eE+]+)\s*;")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"1(\w+)"')
SCALE = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}


def cell_leakage(path):
    """Mean leakage over the states of each cell, both supplies added, in watts."""
    opener = gzip.open if path.suffix == ".gz" else open
    leakage = {}
    scale = None
    cell = None
    in_leakage = False
    states = defaultdict(float)
    value = None
    with opener(path, "rt") as text:
        for line in text:
            if scale is None:
                unit = UNIT.search(line)
                if unit:
                    scale = SCALE[unit.group(1)]
            found = CELL.match(line)
            if found:
                if cell and states:
                    leakage[cell] = sum(states.values()) / len(states) * scale
                cell = found.group(1)
                states = defaultdict(float)
                continue
            if "leakage_power ()" in line:
                in_leakage = True
                value = None
                continue
            if in_leakage:
                found = VALUE.match(line)
                if found:
                    value = float(found.group(1))
                found = WHEN.match(line)
                if found and value is not None:
                    states[found.group(1)] += value
                    in_leakage = False
    if cell and states:
        leakage[cell] = sum(states.values()) / len(states) * scale
    if scale is None:
        sys.exit(f"vt leakage: no leakage unit in {path}")
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--swaps", help="lines of: instance old_cell new_cell")
    parser.add_argument("--netlist", help="a netlist whose standard cells are all added up")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()

    leakage = {}
    files = sorted(Path(args.liberty_dir).glob(f"asap7sc7p5t_*VT_{args.corner}_nldm_*.lib*"))
    files = [path for path in files if "FAKE" not in path.name and "250407" not in path.name]
    if not files:
        sys.exit(f"vt leakage: no {args.corner} Liberty in {args.liberty_dir}")
    for path in files:
        print(f"vt leakage: reading {path.name}")
        leakage.update(cell_leakage(path))

    if args.netlist:
        total = 0.0
        count = 0
        by_vt = defaultdict(float)
        cells = set(leakage)
        for found in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(args.netlist).read_text(), re.M):
            cell = found.group(1)
            if cell not in cells:
                sys.exit(f"vt leakage: no leakage for {cell}")
            total += leakage[cell]
            by_vt[cell.rsplit("_", 1)[1]] += leakage[cell]
            count += 1
        if count == 0:
            sys.exit(f"vt leakage: no standard cell in {args.netlist}")
        shares = ", ".join(f"{vt} {value * 1e3:.4f}" for vt, value in sorted(by_vt.items()))
        print(f"vt leakage: {count} cells of {args.netlist} at {args.corner}, {total * 1e3:.4f} mW ({shares})")
        return
    if not args.swaps:
        sys.exit("vt leakage: give --swaps or --netlist")

    added = 0.0
    before = 0.0
    count = 0
    for line in Path(args.swaps).read_text().splitlines():
        if not line.strip():
            continue
        _, old, new = line.split()
        if old not in leakage or new not in leakage:
            sys.exit(f"vt leakage: no leakage for {old} or {new}")
        before += leakage[old]
        added += leakage[new] - leakage[old]
        count += 1
    if count == 0:
        sys.exit("vt leakage: no swaps listed")
    print(f"vt leakage: {count} cells at {args.corner}, {before * 1e3:.4f} mW before, "
          f"{(before + added) * 1e3:.4f} mW after, {added * 1e3:+.4f} mW")


if __name__ == "__main__":
    main()
