#!/usr/bin/env python3
"""Held-net routing of a change on a routed layout: DEF conversions around the router."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def layer_widths(lef_path, units):
    """Default wire width of every routing layer, in DEF units."""
    widths = {}
    layer = None
    routing = False
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    if not widths:
        sys.exit(f"route held: FAIL, no routing layer width in {lef_path}")
    return widths


def split_sections(text):
    """Text before NETS, the NETS section's statements, and the text after it."""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("route held: FAIL, the DEF has no NETS section")
    body = text[start.end():end.start()]
    statements = [s.strip() for s in body.split(";") if s.strip()]
    return text[:start.start()], statements, text[end.end():]


def net_name(statement):
    if not statement.startswith("-"):
        sys.exit(f"route held: FAIL, unparsed NETS statement: {statement[:80]}")
    return statement.split()[1]


def special_wiring(routing, widths):
    """Regular wiring (the part after + ROUTED) as special wiring with the same shapes."""
    if "+" in routing:
        sys.exit(f"route held: FAIL, an attribute follows the wiring: {routing[:80]}")
    lines = []
    rects = []
    for element in re.split(r"\sNEW\s", " " + routing):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            sys.exit(f"route held: FAIL, no width for layer {layer}")
        width = widths[layer]
        rest = " ".join(w for w in words[1:] if w != "TAPER")
        if "STYLE" in rest or "MASK" in rest or "VIRTUAL" in rest:
            sys.exit(f"route held: FAIL, unsupported wiring: {element[:80]}")
        points = []
        via = None
        x = y = None
        tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        for token in tokens:
            if token.startswith("RECT"):
                numbers = [int(n) for n in re.findall(r"-?\d+", token)]
                if len(numbers) != 4 or x is None:
                    sys.exit(f"route held: FAIL, unparsed patch: {element[:80]}")
                rects.append(f"+ RECT {layer} ( {x + numbers[0]} {y + numbers[1]} ) ( {x + numbers[2]} {y + numbers[3]} )")
            elif token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    sys.exit(f"route held: FAIL, unparsed point: {token}")
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                extension = match.group(3)
                points.append((x, y, int(extension) if extension else width // 2))
            else:
                via = token
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            text = f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"
            if via:
                text += f" {via}"
            lines.append(text)
        elif len(points) == 1 and via:
            lines.append(f"{layer} {width} ( {points[0][0]} {points[0][1]} ) {via}")
        elif len(points) == 1:
            continue
        else:
            sys.exit(f"route held: FAIL, unparsed wiring: {element[:80]}")
    wiring = ""
    if lines:
        wiring = "\n      + ROUTED " + "\n      NEW ".join(lines)
    if rects:
        wiring += "\n      " + "\n      ".join(rects)
    return wiring


def hold(args):
    """Every net but the changed ones becomes special, with its wires as special wiring."""
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef, units)
    changed = set(Path(args.nets).read_text().split())
    head, statements, tail = split_sections(text)
    kept = []
    held = []
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            kept.append(statement)
            continue
        connection, _, routing = statement.partition("+ ROUTED")
        attributes = re.sub(r"\+ NONDEFAULTRULE \S+", "", connection).rstrip()
        wiring = special_wiring(routing, widths) if routing else ""
        held.append(attributes + wiring)
    missing = changed - {net_name(s) for s in kept}
    if missing:
        sys.exit(f"route held: FAIL, changed nets not in the DEF: {', '.join(sorted(missing)[:5])}")
    special = re.search(r"^SPECIALNETS (\d+) ;$", head, re.M)
    if not special:
        sys.exit("route held: FAIL, the DEF has no SPECIALNETS section")
    end_special = head.index("END SPECIALNETS", special.end())
    head = (head[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;"
            + head[special.end():end_special] + "".join(f"    {s} ;\n" for s in held) + head[end_special:])
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(kept)} ;\n" + "".join(f"    {s} ;\n" for s in kept) + "END NETS" + tail)
    print(f"route held: {len(held)} nets held as special wiring, {len(kept)} left to route, written to {args.out}")


def extract(args):
    """The routed nets' wiring as Tcl paths for the database's wire encoder."""
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    _, statements, _ = split_sections(text)
    changed = set(Path(args.nets).read_text().split())
    found = set()
    with open(args.out, "w") as out:
        out.write(f"# Written by eco/route_held.py from {Path(args.def_file).name}\n")
        out.write(f"set held_route_units {units}\n")
        for statement in statements:
            name = net_name(statement)
            if name not in changed:
                continue
            found.add(name)
            _, _, routing = statement.partition("+ ROUTED")
            paths = []
            for element in re.split(r"\sNEW\s", " " + routing):
                words = element.split()
                if not words:
                    continue
                layer = words[0]
                rest = " ".join(w for w in words[1:] if w != "TAPER")
                items = []
                x = y = None
                for token in re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest):
                    if token.startswith("RECT"):
                        items.append("rect " + " ".join(re.findall(r"-?\d+", token)))
                    elif token.startswith("("):
                        match = POINT.fullmatch(token)
                        if not match:
                            sys.exit(f"route held: FAIL, unparsed point {token} on {name}")
                        x = x if match.group(1) == "*" else int(match.group(1))
                        y = y if match.group(2) == "*" else int(match.group(2))
                        items.append(f"point {x} {y}" + (f" {match.group(3)}" if match.group(3) else ""))
                    else:
                        items.append(f"via {token}")
                paths.append(f"{{{layer} {{{' '.join('{' + item + '}' for item in items)}}}}}")
            out.write(f"dict set held_routes {{{name}}} {{{' '.join(paths)}}}\n")
    missing = changed - found
    if missing:
        sys.exit(f"route held: FAIL, the routed DEF lacks {', '.join(sorted(missing)[:5])}")
    print(f"route held: wiring of {len(found)} nets written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    hold_parser = sub.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--nets", required=True, help="file of the nets to route, one per line")
    hold_parser.add_argument("--out", required=True)
    extract_parser = sub.add_parser("extract")
    extract_parser.add_argument("--def", dest="def_file", required=True)
    extract_parser.add_argument("--nets", required=True)
    extract_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        extract(args)


if __name__ == "__main__":
    main()
