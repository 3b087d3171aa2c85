#!/usr/bin/env python3
"""Power and static drop of the three workloads, collected from the power and drop runs."""

import argparse
import hashlib
import re
import subprocess
from decimal import ROUND_HALF_UP, Decimal
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_check import RUNS, read_drops  # noqa: E402
from ir_point import drop_text  # noqa: E402
from power_ratio import read_report  # noqa: E402

ESTIMATE = re.compile(r"^ir: (\d+) macros at ([\d.]+) mW with the estimates, standard cells ([\d.]+) mW$", re.M)
LIBERTY_MACROS = re.compile(r"^power: macros from Liberty ([\d.]+) mW$", re.M)
SRAM = re.compile(r"^sram power: (\S+) enabled ([\d.]+) clock ([\d.]+) leakage ([\d.]+) total ([\d.]+) mW$", re.M)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", required=True, help="folder of the power and drop runs, one folder a run")
    parser.add_argument("--limits", required=True, help="the locked limits, whose ir_drop_pct holds at full load")
    parser.add_argument("--sram", required=True, help="SRAM power of each workload from the macros' enabled cycles")
    parser.add_argument("--layout", help="the layout that the runs read, named by its hash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    power_dir = Path(args.power_dir)

    # Read each workload's power report and drop log
    figures = {}
    drops = {}
    for name, run in RUNS.items():
        report = power_dir / run / "power.rpt"
        log = power_dir / run / "ir.log"
        try:
            cells, workload, wires = read_report(report)
            text = log.read_text()
            run_drops = read_drops(log, run)
        except (OSError, ValueError) as error:
            print(f"hand-off figures: FAIL, {error}")
            return 1
        if workload != run:
            print(f"hand-off figures: FAIL, {report} is the power of {workload}, not of {run}")
            return 1
        estimate = ESTIMATE.search(text)
        liberty = LIBERTY_MACROS.search(text)
        if not estimate or not liberty:
            print(f"hand-off figures: FAIL, {log} gives no macro power")
            return 1
        figures[name] = {"cells": cells, "wires": wires, "macros_liberty": float(liberty.group(1)),
                         "macros": float(estimate.group(2)), "macro_count": int(estimate.group(1))}
        for (scale, net), drop in run_drops.items():
            drops[(name, scale, net)] = drop
        print(f"hand-off figures: {name} from {report}, {log} and its drop maps")

    # SRAM power of each workload from the macros' enabled cycles
    try:
        sram_text = Path(args.sram).read_text()
    except OSError as error:
        print(f"hand-off figures: FAIL, {error}")
        return 1
    sram = {name: float(total) for name, _, _, _, total in SRAM.findall(sram_text)}
    if set(sram) != set(RUNS):
        print(f"hand-off figures: FAIL, {args.sram} gives the SRAM power of {sorted(sram)}, not of {sorted(RUNS)}")
        return 1
    print(f"hand-off figures: SRAM power from {args.sram}")

    # The full-load factor is the scale other than 1 in the full-load drop run
    scales = sorted({scale for (name, scale, _) in drops if name == "full" and scale != 1.0})
    if len(scales) != 1:
        print(f"hand-off figures: FAIL, the full-load drop run has scales {scales}, not one besides 1")
        return 1
    factor = scales[0]
    wanted = [(name, 1.0, net) for name in RUNS for net in ("VDD", "VSS")]
    wanted += [("full", factor, net) for net in ("VDD", "VSS")]
    missing = [key for key in wanted if key not in drops]
    if missing:
        print(f"hand-off figures: FAIL, no drop for {missing[0]}")
        return 1
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    locked = limits["limits"]["ir_drop_pct"]
    macro_mw = limits["power"]["macro_mw"]
    budget = locked * factor

    # Name the run
    root = Path(__file__).resolve().parent.parent
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    full_cells = figures["full"]["cells"][3]

    lines = ["Power and static drop of pnt", ""]
    lines.append(f"Collected at commit {commit}{' with local changes' if changed else ''} from the power and "
                 f"drop runs in {power_dir}.")
    if args.layout:
        lines.append(f"The runs read the layout {Path(args.layout).name} (sha256 {digest(args.layout)}).")
    lines.append(f"Wires: {figures['full']['wires']}. Standard-cell power is at the typical corner (TT, 0.70 V).")
    lines.append("")
    lines.append("Power in mW")
    lines.append(f"{'workload':10} {'run':12} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells':>9} "
                 f"{'of full':>8} {'SRAM estimate':>14} {'SRAM Liberty':>13} {'SRAM for drop':>14}")
    for name, run in RUNS.items():
        internal, switching, leakage, total = figures[name]["cells"]
        lines.append(f"{name:10} {run:12} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} "
                     f"{100 * total / full_cells:7.1f}% {sram[name]:14.3f} {figures[name]['macros_liberty']:13.3f} "
                     f"{figures[name]['macros']:14.3f}")
    lines.append("")
    lines.append(f"SRAM estimate: each macro at {macro_mw['fakeram_256x64']:g} mW (256x64) or "
                 f"{macro_mw['fakeregfile_64x64']:g} mW (log) for its share of enabled cycles in the window, plus its "
                 "clock pin's Liberty energy per toggle and its Liberty leakage "
                 f"({Path(args.sram).name}). SRAM for drop: the Liberty power of the "
                 f"{figures['full']['macro_count']} macros plus the same figures in every cycle, which the drop "
                 "analysis assumes in every workload. Both are estimates, since the macro models carry no power.")
    lines.append("")
    lines.append("Static drop per rail, fed at the bump footprints, with the SRAMs always enabled")
    lines.append(f"{'workload':10} {'scale':>5} {'rail':>4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} "
                 f"{'of budget':>10}")
    for name, scale, net in wanted:
        power, volts, percent = drops[(name, scale, net)]
        millivolts, percent_text = drop_text(volts, percent)
        share = ""
        if name == "full":
            of_budget = 100 * percent / (Decimal(str(locked)) * Decimal(str(scale)))
            share = f"{of_budget.quantize(Decimal(1), ROUND_HALF_UP):>9}%"
        lines.append(f"{name:10} {scale:5.2f} {net:>4} {power:9.2f} {millivolts:>8} {percent_text:>7} {share:>10}")
    lines.append("")
    worst_volts, worst = max((drops[("full", factor, net)][1:] for net in ("VDD", "VSS")), key=lambda item: item[1])
    worst_text = drop_text(worst_volts, worst)[1]
    left = f"{budget - float(worst_text):.2f}"
    lines.append(f"At {factor:g} times full-load power the block takes {worst_text}% of the specification's "
                 f"{budget:.2f}% per rail, leaving {left}% to the levels above it.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"hand-off figures: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
