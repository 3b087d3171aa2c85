#!/usr/bin/env python3
"""The mask comparison on small layouts made here, with the platform's own layer files.

Each case writes a base and a changed GDS and runs scripts/mask_compare.py on them, which
must end with the status given: 0 passes, 1 fails on a layer held equal, 2 cannot compare.
"""

import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "mask_compare.py"
SITE = 216  # 0.054 um in database units of 0.00025 um


def cell_library(layout):
    """Two small cells with layers below M1 and an M1 pin, and a V1 via cell."""
    cells = {}
    for name, width in (("INV", 3), ("NAND", 4)):
        cell = layout.create_cell(name)
        w = width * SITE
        cell.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, w, 1080))
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 540, w, 1080))
        for fin in range(4):
            cell.shapes(layout.layer(2, 0)).insert(db.Box(0, 100 + 240 * fin, w, 130 + 240 * fin))
        for gate in range(1, width):
            cell.shapes(layout.layer(7, 0)).insert(db.Box(gate * SITE - 32, 0, gate * SITE + 32, 1080))
        cell.shapes(layout.layer(18, 0)).insert(db.Box(SITE // 2, 400, SITE // 2 + 72, 472))
        cell.shapes(layout.layer(19, 0)).insert(db.Box(SITE // 2 - 36, 200, SITE // 2 + 108, 880))
        cell.shapes(layout.layer(19, 251)).insert(db.Text("A", db.Trans(SITE // 2, 500)))
        cell.shapes(layout.layer(1, 251)).insert(db.Text("VDD", db.Trans(10, 1000)))
        cells[name] = cell
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(19, 0)).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(21, 0)).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(20, 0)).insert(db.Box(-36, -36, 36, 36))
    cells["VIA"] = via
    return cells


def block(change=None):
    """A block of two rows of cells, wires on M2 and M3 and a die outline; change(layout, top, cells) alters it."""
    layout = db.Layout()
    layout.dbu = 0.00025
    cells = cell_library(layout)
    top = layout.create_cell("pnt")
    x = 0
    for number in range(20):
        name = "INV" if number % 3 else "NAND"
        top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(x, 0)))
        top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(db.Trans.M0, db.Vector(x, 2160))))
        x += (3 if name == "INV" else 4) * SITE
    for number in range(5):
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, 300 + 200 * number, x, 336 + 200 * number))
        top.insert(db.CellInstArray(cells["VIA"].cell_index(), db.Trans(SITE * (2 + 3 * number), 318 + 200 * number)))
    top.shapes(layout.layer(30, 0)).insert(db.Box(500, 0, 536, 2160))
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, x, 2160))
    if change:
        change(layout, top, cells)
    return layout


def first_instance(top, name):
    return next(instance for instance in top.each_inst() if instance.cell.name == name)


CASES = [
    ("the block against itself", None, 0, []),
    ("a wire added on M2", lambda ly, top, c: top.shapes(ly.layer(20, 0)).insert(db.Box(0, 1500, 4000, 1536)), 0,
     ["M2 drawing .* differs", "PASS"]),
    ("a new layer M4 only in the change", lambda ly, top, c: top.shapes(ly.layer(40, 0)).insert(db.Box(0, 0, 80, 80)),
     0, ["M4 drawing .* differs \\(only in the change"]),
    ("a V1 via moved", lambda ly, top, c: first_instance(top, "VIA_VIA12").transform(db.Trans(db.Vector(SITE, 0))),
     0, ["V1 drawing .* differs"]),
    ("one cell moved by one site", lambda ly, top, c: first_instance(top, "NAND").transform(
        db.Trans(db.Vector(SITE, 0))), 1, ["fin drawing .* differs \\(XOR", "Gate drawing .* differs",
                                           "only in the change: NAND at r0 216,0", "FAIL"]),
    ("one cell mirrored in place", lambda ly, top, c: first_instance(top, "INV").transform(
        db.Trans(db.Trans.M90, db.Vector(3 * SITE + 2 * 4 * SITE, 0))), 1, ["V0 drawing .* differs", "FAIL"]),
    ("one cell placed twice on itself", lambda ly, top, c: top.insert(db.CellInstArray(c["INV"].cell_index(),
     first_instance(top, "INV").trans)), 1, ["fin drawing .* differs \\(flat shapes", "FAIL"]),
    ("one cell removed", lambda ly, top, c: first_instance(top, "INV").delete(), 1,
     ["well drawing .* differs", "FAIL"]),
    ("a gate changed inside a cell", lambda ly, top, c: c["INV"].shapes(ly.layer(7, 0)).insert(
        db.Box(0, 0, 10, 1080)), 1, ["Gate drawing .* differs", "FAIL"]),
    ("a layer below M1 only in the change", lambda ly, top, c: top.shapes(ly.layer(97, 0)).insert(
        db.Box(0, 0, 800, 800)), 1, ["SLVT drawing .* differs \\(only in the change", "FAIL"]),
    ("a layer that the kit does not name only in the change", lambda ly, top, c: top.shapes(ly.layer(200, 0)).insert(
        db.Box(0, 0, 800, 800)), 1, ["200/0 .*not in the kit.* differs", "FAIL"]),
    ("a text moved on a layer below M1", lambda ly, top, c: c["NAND"].shapes(ly.layer(1, 251)).each().__next__()
     .transform(db.Trans(db.Vector(4, 0))), 1, ["well pin .* differs \\(.*texts differ", "FAIL"]),
    ("the die outline changed", lambda ly, top, c: top.shapes(ly.layer(235, 0)).insert(db.Box(0, 0, 10, 3000)), 1,
     ["DIEAREA .* differs", "FAIL"]),
]


def run(base, change, platform, tile=None):
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(base), "--change", str(change),
                             "--platform", str(platform), "--threads", "2"]
                            + (["--tile-um", str(tile)] if tile else []), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check(name, status, output, want_status, patterns, results):
    import re
    faults = []
    if status != want_status:
        faults.append(f"status {status}, not {want_status}")
    for pattern in patterns:
        if not re.search(pattern, output):
            faults.append(f"no line matches '{pattern}'")
    results.append(not faults)
    print(f"{'ok  ' if not faults else 'FAIL'} {name}" + (f": {'; '.join(faults)}" if faults else ""))
    if faults:
        print("\n".join("     " + line for line in output.splitlines()[-25:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    results = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        base = folder / "base.gds"
        block().write(str(base))
        for number, (name, change, want_status, patterns) in enumerate(CASES):
            changed = folder / f"case{number}.gds"
            block(change).write(str(changed))
            check(name, *run(base, changed, platform), want_status, patterns, results)
            # The same on tiles smaller than a cell, as the XOR of a whole block runs
            check(name + ", on tiles of 0.3 um", *run(base, changed, platform, 0.3), want_status, patterns, results)

        metal = db.Layout()
        metal.dbu = 0.00025
        metal.create_cell("pnt").shapes(metal.layer(20, 0)).insert(db.Box(0, 0, 1000, 36))
        metal_gds = folder / "metal.gds"
        metal.write(str(metal_gds))
        check("two files with metal alone", *run(metal_gds, metal_gds, platform), 2, ["ERROR, no shape below M1"],
              results)
        check("a change with metal alone", *run(base, metal_gds, platform), 2,
              ["ERROR, no shape below M1 in the change"], results)
        check("a missing change GDS", *run(base, folder / "none.gds", platform), 2, ["ERROR, no change GDS"], results)
        broken_gds = folder / "broken.gds"
        broken_gds.write_bytes(base.read_bytes()[:300])
        check("a cut-off change GDS", *run(base, broken_gds, platform), 2, ["ERROR, cannot read"], results)

        # The platform's layer files, copied for the run alone, then spoilt one at a time
        copy = folder / "flow" / "platforms" / platform.name
        (copy / "lef").mkdir(parents=True)
        shutil.copytree(platform / "KLayout", copy / "KLayout")
        for lef in (platform / "lef").glob("*tech*.lef"):
            shutil.copy(lef, copy / "lef")
        check("the platform's files copied", *run(base, base, copy), 0, ["PASS"], results)
        lyt = next((copy / "KLayout").glob("*.lyt"))
        text = lyt.read_text()
        lyt.write_text(text[: len(text) // 2])
        check("a technology file cut off", *run(base, base, copy), 2, ["ERROR, cannot read"], results)
        lyt.write_text(text.replace("'M1 : 19/0';", "").replace("'M1.LABEL : 19/2';", "")
                       .replace("'M1.PIN : 19/251';", ""))
        check("no M1 in the layer map", *run(base, base, copy), 2, ["ERROR, .*no GDS layer for M1"], results)
        lyt.write_text(text.replace("'M2 : 20/0'", "'M2 : 7/0'"))
        check("a layer map at odds with the layer names", *run(base, base, copy), 2, ["ERROR"], results)
        lyt.write_text(text)
        for lef in (copy / "lef").glob("*.lef"):
            lef.unlink()
        check("no technology LEF", *run(base, base, copy), 2, ["ERROR, .*technology LEF"], results)
        check("no platform", *run(base, base, folder / "nowhere"), 2, ["ERROR, no platform"], results)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
