#!/usr/bin/env python3
"""Report of the hand-off views: files, fill, clocks, chains and read-backs."""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

VIEWS = [
    ("pnt.gds", "layout, merged, with filler and decap cells"),
    ("pnt.lef", "abstract"),
    ("pnt_slow.lib", "timing model, SS 0.63 V 100 C"),
    ("pnt_fast.lib", "timing model, FF"),
    ("pnt.v", "netlist with scan chains, no physical-only cells"),
    ("pnt_scan.stil", "scan chains, STIL scan structures"),
    ("pnt_scan_chains.csv", "scan chains"),
    ("pnt_scan_cells.csv", "scan cells in shift order"),
    ("pnt.spef", "parasitics, both corners"),
    ("pnt_func.sdc", "constraints, functional mode"),
    ("pnt_shift.sdc", "constraints, scan shift mode"),
    ("pnt_model_check.txt", "port timing of the models against the block"),
]
CHECKS = ["gds", "scan", "model_slow", "block_slow", "model_fast", "block_fast", "ports",
          "sdc_func_slow", "sdc_func_fast", "sdc_shift_slow", "sdc_shift_fast"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def last_line(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    return lines[-1] if lines else "(empty log)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True, help="the final layout that the views come from")
    parser.add_argument("--fill-log", required=True, help="log of the flow's metal fill step")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = Path(args.views)

    root = Path(__file__).resolve().parent.parent
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    lines = ["Hand-off views of pnt", ""]
    lines.append(f"Written at commit {commit} from the final layout {Path(args.layout).name} "
                 f"(sha256 {digest(args.layout)}).")
    lines.append("")

    # Files
    lines.append(f"{'file':22} {'bytes':>11} {'sha256':16}  content")
    for name, content in VIEWS:
        path = views / name
        if not path.exists():
            print(f"hand-off report: FAIL, {path} is missing")
            return 1
        lines.append(f"{name:22} {path.stat().st_size:11d} {digest(path)}  {content}")
    lines.append("")

    # Fill, from the flow's fill step and the GDS read-back
    fill_text = Path(args.fill_log).read_text()
    metal_fill = "density_fill" in fill_text and "exec cp" not in fill_text
    gds_log = (views / "check" / "gds.log").read_text()
    fillers = [line.split(", ")[-1] for line in gds_log.splitlines() if "filler and decap" in line]
    lines.append(f"Fill: {fillers[0] if fillers else 'no count of filler cells'} in the GDS. "
                 + ("The flow's fill step added metal fill." if metal_fill else
                    "The flow's fill step copied the routed layout unchanged, so the GDS holds no metal fill."))
    lines.append("Parasitics: the platform's extraction rules hold one process corner, so one SPEF serves "
                 "both timing corners.")
    lines.append("")

    # Clocks
    lines.append("Mean clock arrival at the registers, from the clock pin, in ps")
    for corner in ("slow", "fast"):
        for line in (views / "work" / f"clocks_{corner}.txt").read_text().splitlines():
            _, clock, _, _, _, value = line.split()
            lines.append(f"  {clock:5} {corner:5} {float(value):7.1f}")
    lines.append("")

    # Scan chains
    lines.append("Scan chains")
    with open(views / "pnt_scan_chains.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            lines.append(f"  chain {row['chain']}: {row['scan_in']} to {row['scan_out']}, {row['length']} cells on "
                         f"{row['clock']}, {'inverting' if row['inversion'] == '1' else 'not inverting'}")
    lines.append("")

    # Read-backs
    lines.append("Read-backs of the views")
    for check in CHECKS:
        lines.append(f"  {check:14} {last_line(views / 'check' / f'{check}.log')}")
    lines.append("")
    lines.append((views / "pnt_model_check.txt").read_text().rstrip())
    lines.append("")

    # Damaged copies, when they have been run
    damaged = views / "damaged" / "results.txt"
    lines.append("Read-backs of damaged copies")
    if damaged.exists():
        lines.extend(f"  {line}" for line in damaged.read_text().splitlines())
    else:
        lines.append("  not run on these views (make handoff-damaged)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"hand-off report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
