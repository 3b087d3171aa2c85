#!/usr/bin/env python3
"""Mask comparison of a metal-only change against the released layout.

The change's GDS must equal the release's on every layer below M1 (wells, fins, gates,
active, implants and thresholds, local interconnect, V0, cell boundaries and any other
layer outside the metal stack), and may differ only from M1 up. Each layer is flattened
under the top cell, so every placed cell counts, and the two are XORed; the texts of
each layer are compared as flat lists too, and so are the flat shape counts, so that a
cell placed twice on top of itself is seen although the mask is the same.

Which GDS layer numbers are M1 and up is read from the kit: the order of the layers
from the technology LEF, their GDS numbers from the LEF/DEF layer map of the KLayout
technology file, cross-checked against that file's connectivity symbols and against
the names of the layer properties file. A layer that the kit does not name is held
equal like those below M1.

Exit status: 0 when every layer below M1 is equal, 1 when one differs, 2 when the
comparison could not be made (a missing or unreadable file or kit map, any error).
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

PREFIX = "mask compare:"
TILE_UM = 20.0


class KitError(Exception):
    """The kit's layer files cannot be read or do not agree."""


# The kit's layers

def parse_lef_layers(path):
    """Layers of a technology LEF in their order, as (name, type)."""
    layers = []
    name = None
    with open(path) as lines:
        for line in lines:
            start = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if start:
                name = start.group(1)
                continue
            kind = re.match(r"^\s*TYPE\s+(\S+)\s*;", line)
            if name and kind:
                layers.append((name, kind.group(1)))
                name = None
            elif name and re.match(r"^END\s+" + re.escape(name) + r"\s*$", line):
                layers.append((name, None))
                name = None
    return layers


def parse_layer_map(text):
    """Entries 'NAME : L/D' of a KLayout layer_map() string, as (name, layer, datatype)."""
    return [(name.strip(), int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text or "")]


def parse_symbols(root):
    """Connectivity symbols of a technology file, NAME -> set of GDS layer numbers."""
    symbols = {}
    for element in root.iter("symbols"):
        match = re.match(r"^\s*(\w+)\s*=\s*'([^']*)'\s*$", element.text or "")
        if not match:
            continue
        numbers = set()
        for part in match.group(2).split(","):
            span = [int(value.split("/")[0]) for value in re.findall(r"\d+/\d+", part)]
            if len(span) == 2 and "-" in part:
                numbers.update(range(span[0], span[1] + 1))
            else:
                numbers.update(span)
        symbols[match.group(1)] = numbers
    return symbols


def parse_lyp(path):
    """Layer properties, (layer, datatype) -> (layer name, purpose)."""
    names = {}
    root = ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        words = (properties.findtext("name") or "").split()
        # Names read 'LAYER / DATATYPE NAME PURPOSE', for example '19 / 0 M1 drawing'
        if len(words) >= 4 and words[0] == str(key[0]) and words[1] == "/" and words[2] == str(key[1]):
            names[key] = (words[3], " ".join(words[4:]))
        else:
            names[key] = (None, "")
    return names


def kit_layers(platform):
    """The metal stack from M1 up and the other layers of the kit, with their sources."""
    platform = Path(platform)
    if not platform.is_dir():
        raise KitError(f"no platform folder {platform}")
    lyts = sorted((platform / "KLayout").glob("*.lyt"))
    lyps = sorted((platform / "KLayout").glob("*.lyp"))
    if len(lyts) != 1 or len(lyps) != 1:
        raise KitError(f"{platform}/KLayout holds {len(lyts)} technology and {len(lyps)} layer properties files, "
                       "not one of each")
    lyt, lyp = lyts[0], lyps[0]
    try:
        root = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise KitError(f"cannot read {lyt}: {error}")
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise KitError(f"{lyt} has no LEF/DEF reader options")
    layer_map = parse_layer_map(lefdef.findtext("layer-map"))
    if not layer_map:
        raise KitError(f"{lyt} has no LEF/DEF layer map")
    # The technology LEF that the layer map goes with, named by the technology file
    # relative to the flow's folder, in which the platforms lie
    lef_names = (lefdef.findtext("lef-files") or "").split()
    if len(lef_names) != 1:
        raise KitError(f"{lyt} names {len(lef_names)} technology LEFs, not one")
    lef = Path(lef_names[0])
    if not lef.is_absolute():
        lef = platform.parent.parent / lef
    if not lef.is_file():
        raise KitError(f"{lyt} names the technology LEF {lef_names[0]}, which is not at {lef}")
    lef_layers = parse_lef_layers(lef)
    order = [name for name, _ in lef_layers]
    if "M1" not in order:
        raise KitError(f"{lef} has no layer M1")
    try:
        names = parse_lyp(lyp)
    except (OSError, ElementTree.ParseError) as error:
        raise KitError(f"cannot read {lyp}: {error}")
    if not names:
        raise KitError(f"{lyp} names no layer")
    symbols = parse_symbols(root)

    # The metal stack: the routing and cut layers of the LEF from M1 up, with the GDS
    # layer numbers of the map's entries for them, drawing, pins and labels alike
    stack = {}
    unmapped = []
    for name, kind in lef_layers[order.index("M1"):]:
        if kind not in ("ROUTING", "CUT"):
            continue
        numbers = {layer for entry, layer, _ in layer_map if entry.split(".")[0] == name}
        if numbers:
            stack[name] = numbers
        else:
            unmapped.append(name)
    if "M1" not in stack:
        raise KitError(f"the layer map of {lyt} gives no GDS layer for M1")
    upper = {}
    for name, numbers in stack.items():
        for number in numbers:
            if number in upper and upper[number] != name:
                raise KitError(f"GDS layer {number} is both {upper[number]} and {name} in {lyt}")
            upper[number] = name
    # Cross-checks: the connectivity symbols and the properties file must agree
    for name, numbers in stack.items():
        if name in symbols and not symbols[name] <= numbers:
            raise KitError(f"{lyt}: symbol {name} is {sorted(symbols[name])}, the layer map {sorted(numbers)}")
    for (layer, datatype), (name, _) in names.items():
        if layer in upper and name is not None and name != upper[layer]:
            raise KitError(f"{lyp} names {layer}/{datatype} {name}, the layer map of {lyt} {upper[layer]}")
    # A layer below M1 in the LEF must not map to a number of the stack
    below_lef = set(order[:order.index("M1")])
    for entry, layer, datatype in layer_map:
        if entry.split(".")[0] in below_lef and layer in upper:
            raise KitError(f"{lyt} maps {entry}, below M1 in {lef}, to {layer}/{datatype} of {upper[layer]}")

    # Names of every kit layer for the report, from the properties file, then the map
    label = {}
    for key, (name, purpose) in names.items():
        if name:
            label[key] = f"{name} {purpose}".strip()
    for entry, layer, datatype in layer_map:
        label.setdefault((layer, datatype), entry)
    return {
        "lyt": lyt, "lyp": lyp, "lef": lef, "stack": stack, "upper": upper, "unmapped": unmapped,
        "label": label, "below_lef": [name for name in order[:order.index("M1")]],
    }


def layer_class(kit, layer, datatype):
    """'upper' for M1 and up, 'below' for a kit layer below M1, 'other' for one the kit does not name."""
    if layer in kit["upper"]:
        return "upper"
    if (layer, datatype) in kit["label"] or any(key[0] == layer for key in kit["label"]):
        return "below"
    return "other"


def layer_name(kit, layer, datatype):
    if layer in kit["upper"]:
        return kit["label"].get((layer, datatype), kit["upper"][layer])
    if (layer, datatype) in kit["label"]:
        return kit["label"][(layer, datatype)]
    same = sorted(name for key, name in kit["label"].items() if key[0] == layer)
    return f"({same[0].split()[0]} layer)" if same else "(not in the kit)"


def describe_kit(kit):
    stack = ", ".join(f"{name} {'/'.join(str(n) for n in sorted(numbers))}" for name, numbers in kit["stack"].items())
    below = {}
    for (layer, datatype), name in sorted(kit["label"].items()):
        if layer not in kit["upper"]:
            below.setdefault(layer, []).append(f"{datatype} {name}" if name else str(datatype))
    below_text = "; ".join(f"{layer}: {', '.join(parts)}" for layer, parts in sorted(below.items()))
    lines = [
        f"{PREFIX} kit layers from {kit['lef']} (order), the LEF/DEF layer map and connectivity of "
        f"{kit['lyt']} (GDS numbers) and {kit['lyp']} (names)",
        f"{PREFIX} M1 and up, any datatype: {stack}"
        + (f"; no GDS layer in the map for {', '.join(kit['unmapped'])}" if kit["unmapped"] else ""),
        f"{PREFIX} below M1 in the LEF: {', '.join(kit['below_lef'])}",
        f"{PREFIX} below M1 or outside the stack in the kit, held equal: {below_text}",
        f"{PREFIX} a GDS layer that the kit does not name is held equal too",
    ]
    return lines


# The layouts

def read_gds(db, path, role):
    if not os.path.isfile(path):
        raise KitError(f"no {role} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise KitError(f"cannot read the {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise KitError(f"the {role} GDS {path} has {len(tops)} top cells, not one")
    return layout


def multiplicities(layout):
    """Number of placements of each cell under the top cell, arrays counted in full."""
    top = layout.top_cell()
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


def flat_counts(db, layout, counts, index):
    """Flat shape count of one layer, and of its texts alone."""
    shapes = texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        size = cell_shapes.size()
        if size:
            shapes += size * count
            texts += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(db, layout, index):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def placements(db, layout, held):
    """Placements under the top cell of cells that hold a layer held equal, as (cell, transformation)."""
    holds = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        holds[index] = any(not cell.shapes(layer).is_empty() for layer in held) or \
            any(holds.get(child, False) for child in cell.each_child_cell())
    found = Counter()
    top = layout.top_cell()
    for instance in top.each_inst():
        if not holds.get(instance.cell_index, False):
            continue
        name = instance.cell.name
        if instance.size() == 1:
            found[(name, str(instance.trans))] += 1
        else:
            array = instance.cell_inst
            for a in range(max(array.na, 1)):
                for b in range(max(array.nb, 1)):
                    trans = db.Trans(array.a * a + array.b * b) * array.trans
                    found[(name, str(trans))] += 1
    return found


def xor_layers(db, base, change, pairs, threads, tile_um):
    """Flat XOR of each (base index, change index) pair, tiled over threads; regions of the differences."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    empty = db.Region()
    results = []
    for number, (index_base, index_change) in enumerate(pairs):
        processor.input(f"a{number}", base.top_cell().begin_shapes_rec(index_base) if index_base is not None else empty)
        processor.input(f"b{number}", change.top_cell().begin_shapes_rec(index_change)
                        if index_change is not None else empty)
        region = db.Region()
        results.append(region)
        processor.output(f"o{number}", region)
        # A block smaller than one tile runs untiled, with no _tile
        processor.queue(f"var x = a{number} ^ b{number}; _output(o{number}, _tile ? (_tile & x) : x)")
    processor.execute("mask XOR")
    return results


def compare(args):
    start = time.time()
    kit = kit_layers(args.platform)
    for line in describe_kit(kit):
        print(line)
    try:
        import klayout.db as db
    except ImportError as error:
        raise KitError(f"no KLayout Python module in {sys.executable}: {error}")

    base = read_gds(db, args.base, "base")
    change = read_gds(db, args.change, "change")
    read_s = time.time() - start
    for role, path, layout in (("base", args.base, base), ("change", args.change, change)):
        print(f"{PREFIX} {role} {path}: top {layout.top_cell().name}, {layout.cells()} cells, dbu {layout.dbu} um")
    if abs(base.dbu - change.dbu) > 1e-12:
        raise KitError(f"the database units differ: {base.dbu} um in the base, {change.dbu} um in the change")
    faults = []
    if base.top_cell().name != change.top_cell().name:
        faults.append(f"the top cells differ: {base.top_cell().name} in the base, "
                      f"{change.top_cell().name} in the change")

    # Every layer of either file, with its index in each (None where a file lacks it)
    keys = {}
    for role, layout in ((0, base), (1, change)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[role] = index
    ordered = sorted(keys, key=lambda key: (layer_class(kit, *key) == "upper", key))

    xor_start = time.time()
    regions = xor_layers(db, base, change, [tuple(keys[key]) for key in ordered], args.threads, args.tile_um)
    xor_s = time.time() - xor_start

    counts_base, counts_change = multiplicities(base), multiplicities(change)
    rows = []
    differing = {"below": [], "other": [], "upper": []}
    for key, region in zip(ordered, regions):
        index_base, index_change = keys[key]
        kind = layer_class(kit, *key)
        name = layer_name(kit, *key)
        shapes_base, texts_base = flat_counts(db, base, counts_base, index_base) if index_base is not None else (0, 0)
        shapes_change, texts_change = flat_counts(db, change, counts_change, index_change) \
            if index_change is not None else (0, 0)
        reasons = []
        if index_base is None:
            reasons.append("only in the change")
        if index_change is None:
            reasons.append("only in the base")
        xor_count = region.count()
        xor_area = region.area() * base.dbu * base.dbu
        if xor_count:
            reasons.append(f"XOR {xor_count} polygons, {xor_area:.4f} um2")
        text_diff = 0
        if texts_base or texts_change:
            found_base = flat_texts(db, base, index_base) if index_base is not None else Counter()
            found_change = flat_texts(db, change, index_change) if index_change is not None else Counter()
            text_diff = sum(((found_base - found_change) + (found_change - found_base)).values())
            if text_diff:
                reasons.append(f"{text_diff} texts differ")
        if shapes_base != shapes_change:
            reasons.append(f"flat shapes {shapes_base} against {shapes_change}")
        status = "differs" if reasons else "same"
        where = ""
        if xor_count:
            box = region.bbox().to_dtype(base.dbu)
            where = f"{box.left:.3f},{box.bottom:.3f} {box.right:.3f},{box.top:.3f}"
        rows.append((key, name, kind, shapes_base, shapes_change, xor_count, xor_area, text_diff, status,
                     "; ".join(reasons), where))
        if reasons:
            differing[kind].append(f"{key[0]}/{key[1]} {name}")

    # The table
    header = ("layer", "name", "class", "base_shapes", "change_shapes", "xor_polygons", "xor_um2", "texts_differing",
              "status", "why", "xor_bbox_um")
    classes = {"below": "below M1", "other": "not in kit", "upper": "M1 and up"}
    print(f"{PREFIX} {'layer':<8} {'name':<22} {'class':<10} {'base shapes':>12} {'change shapes':>13} "
          f"{'XOR polys':>9} {'texts':>6}  status")
    for key, name, kind, shapes_base, shapes_change, xor_count, _, text_diff, status, why, where in rows:
        print(f"{PREFIX} {key[0]:>3}/{key[1]:<4} {name[:22]:<22} {classes[kind]:<10} {shapes_base:>12} "
              f"{shapes_change:>13} {xor_count:>9} {text_diff:>6}  {status}"
              + (f" ({why}{'; XOR within ' + where + ' um' if where else ''})" if why else ""))
    absent = sorted(key for key in kit["label"] if key not in keys and key[0] not in kit["upper"])
    if absent:
        print(f"{PREFIX} kit layers below M1 or outside the stack in neither file: "
              + ", ".join(f"{layer}/{datatype} {kit['label'][(layer, datatype)]}" for layer, datatype in absent))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\t".join(header) + "\n")
            for key, name, kind, shapes_base, shapes_change, xor_count, xor_area, text_diff, status, why, where \
                    in rows:
                out.write("\t".join([f"{key[0]}/{key[1]}", name, classes[kind], str(shapes_base), str(shapes_change),
                                     str(xor_count), f"{xor_area:.6f}", str(text_diff), status, why, where]) + "\n")

    # A block without cells below M1 is no layout to sign off, whatever the two files share
    below_shapes = [sum(row[3 + role] for row in rows if row[2] == "below") for role in (0, 1)]
    if not all(below_shapes):
        raise KitError(f"no shape below M1 in the {'base' if not below_shapes[0] else 'change'}: "
                       "the cells' own layers are missing")

    held = differing["below"] + differing["other"]
    if held:
        # Which placed cells differ, to name the cause
        held_indexes = [[keys[key][role] for key in ordered if layer_class(kit, *key) != "upper"
                         and keys[key][role] is not None] for role in (0, 1)]
        found_base = placements(db, base, held_indexes[0])
        found_change = placements(db, change, held_indexes[1])
        gone, new = found_base - found_change, found_change - found_base
        print(f"{PREFIX} placed cells under the layers held equal: {sum(found_base.values())} in the base, "
              f"{sum(found_change.values())} in the change, {sum(gone.values())} only in the base, "
              f"{sum(new.values())} only in the change")
        for label, found in (("only in the base", gone), ("only in the change", new)):
            for (name, trans), count in sorted(found.items())[:5]:
                print(f"{PREFIX}   {label}: {name} at {trans} (dbu)" + (f" x{count}" if count > 1 else ""))
    total_s = time.time() - start
    print(f"{PREFIX} {len(rows)} layers compared with {args.threads} threads on tiles of {args.tile_um} um "
          f"in {total_s:.1f} s "
          f"(reading {read_s:.1f} s, XOR {xor_s:.1f} s)")
    upper = ", ".join(differing["upper"]) if differing["upper"] else "none"
    if held:
        faults.append(f"{len(held)} layers below M1 or outside the metal stack differ: {', '.join(held)}")
    if faults:
        for fault in faults:
            print(f"{PREFIX} {fault}")
        print(f"{PREFIX} FAIL, {args.change} against {args.base}; from M1 up differing: {upper}")
        return 1
    held_count = sum(1 for row in rows if row[2] != "upper")
    print(f"{PREFIX} PASS, {args.change} equals {args.base} on all {held_count} layers below M1 or outside the "
          f"metal stack; from M1 up differing: {upper}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", help="GDS of the release")
    parser.add_argument("--change", help="GDS of the metal-only change")
    parser.add_argument("--platform", required=True, help="the flow's platform folder, e.g. .../platforms/asap7")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--tile-um", type=float, default=TILE_UM, help="side of the square tiles of the XOR")
    parser.add_argument("--report", help="table of the layers, tab separated")
    parser.add_argument("--kit-only", action="store_true", help="print the kit's layer classes and stop")
    args = parser.parse_args()
    try:
        if args.kit_only:
            for line in describe_kit(kit_layers(args.platform)):
                print(line)
            return 0
        if not args.base or not args.change:
            raise KitError("give the GDS of the release with --base and that of the change with --change")
        return compare(args)
    except KitError as error:
        print(f"{PREFIX} ERROR, {error}")
        print(f"{PREFIX} FAIL, no comparison made")
        return 2
    except Exception as error:  # noqa: BLE001, any error fails the check
        print(f"{PREFIX} ERROR, {type(error).__name__}: {error}")
        print(f"{PREFIX} FAIL, no comparison made")
        return 2


if __name__ == "__main__":
    sys.exit(main())
