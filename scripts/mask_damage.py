#!/usr/bin/env python3
"""Copies of a GDS for the mask comparison's own checks.

--move-cell: one placed standard cell moved by one site in x, which the comparison
must fail on. The site's width is read from the cell library's LEF; the cell is the
logic cell placed nearest the middle of the block.

--add-rect LAYER: one wire added on a metal layer named by the kit (M2, say), which
the comparison must pass while reporting that layer as differing.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mask_compare import KitError, kit_layers  # noqa: E402

PREFIX = "mask damage:"
# Cells that fill rows rather than carry logic
NOT_LOGIC = re.compile(r"^(VIA_|FILLER|DECAP|TAPCELL|TAP_|fake)")


def site_width(lef, site):
    text = Path(lef).read_text()
    match = re.search(r"^\s*SITE\s+" + re.escape(site) + r"\s*$(.*?)^\s*END\s+" + re.escape(site), text, re.M | re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1)) if match else None
    if not size:
        raise KitError(f"no SITE {site} with a SIZE in {lef}")
    return float(size.group(1))


def move_cell(db, layout, step_um):
    top = layout.top_cell()
    centre = top.bbox().center()
    best = None
    for instance in top.each_inst():
        name = instance.cell.name
        if NOT_LOGIC.match(name) or instance.size() != 1 or instance.cell.bbox().empty():
            continue
        distance = instance.bbox().center().distance(centre)
        key = (distance, name, str(instance.trans))
        if best is None or key < best[0]:
            best = (key, instance)
    if best is None:
        raise KitError("no logic cell placed under the top cell")
    instance = best[1]
    step = round(step_um / layout.dbu)
    if abs(step * layout.dbu - step_um) > 1e-9:
        raise KitError(f"a site of {step_um} um is not a whole number of database units of {layout.dbu} um")
    before = instance.trans
    instance.transform(db.Trans(db.Vector(step, 0)))
    print(f"{PREFIX} moved {instance.cell.name} from {before} to {instance.trans} (dbu {layout.dbu} um), "
          f"{step} dbu = {step_um} um in x")


def add_rect(db, layout, kit, name):
    numbers = sorted(number for number, layer in kit["upper"].items() if layer == name)
    if name not in kit["stack"] or not numbers:
        raise KitError(f"{name} is not a layer of the metal stack in {kit['lyt']}")
    # The drawing datatype, the one the routing is written on
    index = layout.layer(numbers[0], 0)
    top = layout.top_cell()
    centre = top.bbox().center()
    width, length = round(0.018 / layout.dbu), round(1.0 / layout.dbu)
    box = db.Box(centre.x, centre.y, centre.x + length, centre.y + width)
    top.shapes(index).insert(box)
    print(f"{PREFIX} added {box.to_dtype(layout.dbu)} um on {numbers[0]}/0 ({name}) in {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--move-cell", action="store_true")
    parser.add_argument("--site-lef", help="cell library LEF that defines the site")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--add-rect", metavar="LAYER")
    parser.add_argument("--platform", help="the flow's platform folder, for --add-rect")
    args = parser.parse_args()
    try:
        import klayout.db as db
        if args.move_cell == bool(args.add_rect):
            raise KitError("give one of --move-cell and --add-rect")
        if not Path(args.gds).is_file():
            raise KitError(f"no GDS {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        if args.move_cell:
            if not args.site_lef:
                raise KitError("--move-cell needs --site-lef")
            move_cell(db, layout, site_width(args.site_lef, args.site))
        else:
            if not args.platform:
                raise KitError("--add-rect needs --platform")
            add_rect(db, layout, kit_layers(args.platform), args.add_rect)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        layout.write(args.out)
        print(f"{PREFIX} wrote {args.out}")
        return 0
    except (KitError, RuntimeError, OSError, ImportError) as error:
        print(f"{PREFIX} ERROR, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
