#!/usr/bin/env python3
"""Standard-cell power of pass-1 only and idle against full load."""

import argparse
import re
import sys
from pathlib import Path

# The specification's targets, as shares of full-load standard-cell power
LIMITS = {"pass1": 0.60, "idle": 0.15}

# Testbench run behind each workload
RUNS = {"full": "workload", "pass1": "pass1_qam16", "idle": "idle_apb"}

ROW = re.compile(r"^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
WORKLOAD = re.compile(r"^power: workload (\S+), wires (.*)$", re.M)


def read_report(path):
    """Standard-cell internal, switching, leakage and total power in mW, and the report's workload."""
    text = Path(path).read_text()
    rows = {name: [float(value) for value in values] for name, *values in ROW.findall(text)}
    if "Total" not in rows or "Macro" not in rows:
        raise ValueError(f"{path} has no Total and Macro rows of a power report")
    match = WORKLOAD.search(text)
    if not match:
        raise ValueError(f"{path} names no workload")
    pad = rows.get("Pad", [0.0] * 4)
    cells = [1e3 * (total - macro - other) for total, macro, other in zip(rows["Total"], rows["Macro"], pad)]
    return cells, match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in RUNS:
        parser.add_argument(f"--{name}", required=True, help=f"power report of the {RUNS[name]} run")
    args = parser.parse_args()

    status = 0
    figures = {}
    for name, run in RUNS.items():
        path = getattr(args, name)
        try:
            cells, workload, wires = read_report(path)
        except (OSError, ValueError) as error:
            print(f"power ratio: FAIL, {error}")
            return 1
        if workload != run:
            print(f"power ratio: FAIL, {path} is the power of {workload}, not of {run}")
            status = 1
        figures[name] = cells
        print(f"power ratio: {name} from {path} ({workload}, wires {wires})")
    if status:
        return status

    full = figures["full"][3]
    if full <= 0.0:
        print("power ratio: FAIL, full load draws no standard-cell power")
        return 1

    print()
    print(f"{'workload':10} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'of full':>8} {'limit':>6}")
    for name, (internal, switching, leakage, total) in figures.items():
        share = total / full
        limit = LIMITS.get(name)
        limit_text = f"{100 * limit:.0f}%" if limit else ""
        print(f"{name:10} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} {100 * share:7.1f}% {limit_text:>6}")
    print()

    for name, limit in LIMITS.items():
        share = figures[name][3] / full
        verdict = "PASS" if share <= limit else "FAIL"
        print(f"power ratio: {verdict} {name} at {100 * share:.1f}% of full load, the specification's limit is {100 * limit:.0f}%")
        if share > limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
