"""GDS of pnt, read back: top cell, outline and layers."""

import sys

import klayout.db as kdb

# Layers of the platform's LEF-to-GDS map that a routed block must hold
NAMES = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6",
         (70, 0): "M7", (80, 0): "M8", (90, 0): "M9", (21, 0): "V1", (25, 0): "V2", (35, 0): "V3",
         (45, 0): "V4", (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8", (100, 0): "BOUNDARY",
         (235, 0): "DIEAREA"}
REQUIRED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


def main():
    gds, width, height = gds_path, float(die_width), float(die_height)  # noqa: F821, set by -rd
    faults = []
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff gds: {gds} read, top cells {tops}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != ["pnt"]:
        faults.append(f"the top cells are {tops}, not pnt alone")
    top = layout.cell("pnt")
    if top is not None:
        box = top.dbbox()
        print(f"handoff gds: pnt spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > layout.dbu:
            faults.append(f"pnt spans {box}, not the die of {width} x {height} um")

        # Layers with shapes anywhere under the top cell
        present = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.begin_shapes_rec(index).at_end():
                present.append((info.layer, info.datatype))
        names = [f"{layer}/{datatype}" + (f" ({NAMES[(layer, datatype)]})" if (layer, datatype) in NAMES else "")
                 for layer, datatype in sorted(present)]
        print(f"handoff gds: layers {', '.join(names)}")
        for name in REQUIRED:
            if not any(NAMES.get(key) == name for key in present):
                faults.append(f"no shape on {name}")

        # Cells placed under the top, and those that arrive empty
        used = {}
        for instance in top.each_inst():
            name = instance.cell.name
            used[name] = used.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
        empty = sorted(name for name in used if layout.cell(name).bbox().empty())
        fillers = sum(count for name, count in used.items() if name.startswith(("FILLER", "DECAP")))
        print(f"handoff gds: {sum(used.values())} instances of {len(used)} cells, {fillers} filler and decap cells")
        print(f"handoff gds: empty cells {', '.join(empty) if empty else 'none'}")

    for fault in faults:
        print(f"handoff gds: {fault}")
    if faults:
        print(f"handoff gds: FAIL, {len(faults)} faults in {gds}")
        sys.exit(1)
    print(f"handoff gds: PASS, {gds}")


main()
