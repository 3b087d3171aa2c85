#!/usr/bin/env python3
"""Damaged copies of the hand-off views, one fault each, for their read-backs to refuse."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def link_views(views, folder):
    """A folder that holds every view as a link, reports aside, and an empty check folder."""
    (folder / "check").mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file() and path.suffix not in (".txt",):
            (folder / path.name).symlink_to(path.resolve())
    return folder


def replace(folder, name, text):
    (folder / name).unlink()
    (folder / name).write_text(text)


def block_end(text, start):
    """Index just past the brace block that opens after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views, out = Path(args.views), Path(args.out)
    cases = []

    # GDS whose top cell has another name
    import klayout.db as kdb
    folder = link_views(views, out / "gds_top_renamed")
    layout = kdb.Layout()
    layout.read(str(views / "pnt.gds"))
    layout.rename_cell(layout.cell("pnt").cell_index(), "pnt_old")
    (folder / "pnt.gds").unlink()
    layout.write(str(folder / "pnt.gds"))
    cases.append("gds_top_renamed:gds")
    print("damage: GDS top cell renamed to pnt_old")

    # Abstract with one pin drawn off its edge
    folder = link_views(views, out / "lef_pin_off_edge")
    text = (views / "pnt.lef").read_text()
    match = re.search(r"(PIN rx_data\[0\].*?RECT\s+)(\S+)( .*?;)", text, re.S)
    moved = f"{match.group(1)}{float(match.group(2)) + 5:.3f}{match.group(3)}"
    replace(folder, "pnt.lef", text[:match.start()] + moved + text[match.end():])
    cases.append("lef_pin_off_edge:model")
    print("damage: LEF pin rx_data[0] moved 5 um off the west edge")

    # Timing model without one pin
    folder = link_views(views, out / "lib_pin_missing")
    text = (views / "pnt_slow.lib").read_text()
    start = text.index('pin("eq1_valid")')
    replace(folder, "pnt_slow.lib", text[:start] + text[block_end(text, start):])
    cases.append("lib_pin_missing:model")
    print("damage: Liberty pin eq1_valid removed from the slow model")

    # Parasitics without one loaded net
    folder = link_views(views, out / "spef_net_missing")
    text = (views / "pnt.spef").read_text()
    match = re.search(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S)
    replace(folder, "pnt.spef", text[:match.start()] + text[match.end():])
    cases.append("spef_net_missing:block")
    print(f"damage: SPEF net {match.group(1)} removed")

    # Chain description with two neighbours swapped, in the STIL and the tables alike
    folder = link_views(views, out / "scan_cells_swapped")
    rows = (views / "pnt_scan_cells.csv").read_text().splitlines()
    first, second = rows[1].split(",")[2], rows[2].split(",")[2]
    swap = {first: second, second: first}
    rows[1], rows[2] = (",".join(swap.get(field, field) for field in row.split(",")) for row in rows[1:3])
    replace(folder, "pnt_scan_cells.csv", "\n".join(rows) + "\n")
    text = (views / "pnt_scan.stil").read_text()
    text = text.replace(f'"{first}"', "\0").replace(f'"{second}"', f'"{first}"').replace("\0", f'"{second}"')
    replace(folder, "pnt_scan.stil", text)
    cases.append("scan_cells_swapped:scan")
    print(f"damage: scan cells {first} and {second} swapped")

    # Model port timing 20 ps off the block's at one port
    folder = link_views(views, out / "model_port_shifted")
    for path in (views / "check").glob("ports_*.txt"):
        shutil.copy(path, folder / "check" / path.name)
    report = folder / "check" / "ports_model_slow.txt"
    lines = report.read_text().splitlines()
    name, delay, value = lines[0].split()[1:]
    lines[0] = f"port {name} {delay} {float(value) + 20:.2f}"
    report.write_text("\n".join(lines) + "\n")
    cases.append("model_port_shifted:ports")
    print(f"damage: model slack of {name} {delay} moved by 20 ps")

    # Shift constraints with the core clock 10% slower
    folder = link_views(views, out / "sdc_clock_period")
    text = (views / "pnt_shift.sdc").read_text()
    match = re.search(r"(create_clock -name clk -period )(\S+)", text)
    period = f"{float(match.group(2)) * 1.1:.4f}"
    replace(folder, "pnt_shift.sdc", text[:match.start(2)] + period + text[match.end(2):])
    cases.append("sdc_clock_period:sdc:shift")
    print(f"damage: clk period in pnt_shift.sdc changed from {match.group(2)} to {period}")

    # Functional constraints without the input delays of the sample port
    folder = link_views(views, out / "sdc_input_delay_dropped")
    lines = (views / "pnt_func.sdc").read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith("set_input_delay") and "{rx_" in line)]
    if len(kept) == len(lines):
        raise ValueError("pnt_func.sdc sets no input delay on rx_*")
    replace(folder, "pnt_func.sdc", "".join(kept))
    cases.append("sdc_input_delay_dropped:sdc:func")
    print(f"damage: {len(lines) - len(kept)} input delays of rx_* removed from pnt_func.sdc")

    # Functional constraints that time hold from clk to pclk
    # Shift can't show it, since the timer finds no path from clk to pclk there.
    folder = link_views(views, out / "sdc_exception_dropped")
    text = (views / "pnt_func.sdc").read_text()
    match = re.search(r"^set_false_path -hold\\\n\s*-from \[get_clocks \{clk\}\]\\\n\s*-to \[get_clocks \{pclk\}\]\n",
                      text, re.M)
    replace(folder, "pnt_func.sdc", text[:match.start()] + text[match.end():])
    cases.append("sdc_exception_dropped:sdc:func")
    print("damage: false hold path from clk to pclk removed from pnt_func.sdc")

    (out / "cases.txt").write_text("\n".join(cases) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
