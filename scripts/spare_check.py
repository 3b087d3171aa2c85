#!/usr/bin/env python3
"""Spare cells of a layout stage against the list written when they were inserted."""

import argparse
import collections
import csv
import gzip
import re
import sys

REGION_COLUMNS = ("west", "east")
REGION_BANDS = ("north", "upper middle", "lower middle", "south")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_pins(paths):
    """{macro: {pin: direction}} for signal pins."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_def(path):
    """Components {name: (cell, x, y, orient, status)}, die box and net connections."""
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "END COMPONENTS" not in text or "END NETS" not in text:
        raise ValueError(f"{path}: no units, die area, components or nets section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, cell = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components[name] = (cell, int(place.group(2)) / scale, int(place.group(3)) / scale,
                                place.group(4), place.group(1))
        else:
            components[name] = (cell, None, None, None, "UNPLACED")
    section = text[text.index("\nNETS"):text.index("END NETS")]
    connections = {}
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        connections[net] = [(comp.replace("\\", ""), pin) for comp, pin in pins if comp != "PIN"]
    return components, connections, box


def read_verilog(path):
    """Components {name: (cell, None, None, None, None)} and net connections of a flat netlist."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    components = {}
    connections = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        components[name] = (cell, None, None, None, None)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            connections[net.strip().lstrip("\\")].append((name, pin))
    if not components:
        raise ValueError(f"{path}: no cell instances")
    return components, connections, None


def region_of(x, y, box):
    x0, y0, x1, y1 = box
    column = REGION_COLUMNS[0 if x < (x0 + x1) / 2 else 1]
    band = REGION_BANDS[min(3, int((y1 - y) / ((y1 - y0) / 4)))]
    return f"{band} {column}"


def check_used(name, cell, row, entry, pins, pin_net, connections, ties, faults):
    """A used spare must be rewired: a gate or flop has no input left on a tie and
    drives a load, a spare tie drives a load, and a released version tie drives none."""
    if entry["cell"] != cell:
        faults.append(f"{name} is listed as used as {entry['cell']}, inserted as {cell}")
    outputs = [pin for pin, direction in pins[cell].items() if direction == "OUTPUT"]
    inputs = [pin for pin, direction in pins[cell].items() if direction == "INPUT"]
    loads = 0
    for pin in outputs:
        net = pin_net.get((name, pin))
        loads += len([member for member in connections.get(net, []) if member[0] != name])
    if row["kind"] == "version":
        if loads:
            faults.append(f"{name} is listed as released but still drives {loads} pins")
        print(f"spare check: released {name} ({cell}), {entry['role']}")
        return
    tied = [pin for pin in inputs
            if any(comp in ties for comp, _ in connections.get(pin_net.get((name, pin)), []))]
    if tied and len(tied) == len(inputs):
        faults.append(f"{name} is listed as used but every input is still tied")
    if not loads:
        faults.append(f"{name} is listed as used but drives nothing")
    print(f"spare check: used {name} ({entry['kind']}) as {entry['role']}, "
          f"{entry['distance_um']} um from its logic, {loads} loads")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inserted", required=True, help="list written when the spares were inserted")
    parser.add_argument("--def", dest="def_file", help="layout of the stage")
    parser.add_argument("--netlist", help="netlist of the stage, in place of a layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--chains", help="scan chain list of the flow")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--write-list", help="hand-off list of the spares with their places")
    parser.add_argument("--used", help="spares that a change on the routed layout took, as it lists them")
    args = parser.parse_args()

    faults = []
    print(f"spare check: stage {args.stage}")
    with open(args.inserted, newline="") as handle:
        inserted = list(csv.DictReader(handle))
    if not inserted:
        print(f"spare check: FAIL, {args.inserted} lists no spares")
        return 1
    pins = read_lef_pins(args.lef)
    if args.def_file:
        components, connections, box = read_def(args.def_file)
    elif args.netlist:
        components, connections, box = read_verilog(args.netlist)
    else:
        print("spare check: FAIL, give --def or --netlist")
        return 1

    # Nets of each spare pin, and the loads of each net
    pin_net = {}
    for net, members in connections.items():
        for comp, pin in members:
            pin_net[(comp, pin)] = net

    chained = set()
    if args.chains:
        with open(args.chains) as handle:
            chained = set(handle.read().replace("\\", "").split())

    used = {}
    if args.used:
        with open(args.used, newline="") as handle:
            used = {row["name"]: row for row in csv.DictReader(handle)}
        if not used:
            print(f"spare check: FAIL, {args.used} lists no spares")
            return 1
        unknown = sorted(set(used) - {row["name"] for row in inserted})
        if unknown:
            faults.append(f"{', '.join(unknown[:3])} listed as used but never inserted")

    kinds = collections.Counter()
    regions = collections.Counter()
    ties = {row["name"] for row in inserted if row["kind"] == "tie"}
    versions = sum(1 for row in inserted if row["kind"] == "version")
    listed = []
    for row in inserted:
        name, cell = row["name"], row["cell"]
        found = components.get(name)
        if found is None:
            faults.append(f"{name} ({cell}) is missing")
            continue
        if found[0] != cell:
            faults.append(f"{name} is {found[0]}, inserted as {cell}")
        if box is not None and found[4] != "FIXED":
            faults.append(f"{name} is {found[4]}, not fixed")
        if cell not in pins:
            faults.append(f"{name}: no pins for {cell} in the LEFs")
            continue
        if name in used:
            check_used(name, cell, row, used[name], pins, pin_net, connections, ties, faults)
            continue
        if name in chained:
            faults.append(f"{name} is in a scan chain")
        if row["kind"] == "tie":
            continue

        # A version tie drives one gate of the read path, with its group's spare ties beside it
        if row["kind"] == "version":
            outputs = [pin for pin, direction in pins[cell].items() if direction == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if outputs else None
            loads = [member for member in connections.get(net, []) if member[0] != name]
            if len(loads) != 1:
                faults.append(f"{name} drives {len(loads)} pins, not one gate of the read path")
            if box is not None:
                for other in inserted:
                    place = components.get(other["name"])
                    if other["group"] != row["group"] or other["kind"] == "version" or place is None:
                        continue
                    distance = abs(place[1] - found[1]) + abs(place[2] - found[2])
                    if distance > 5.0:
                        faults.append(f"{other['name']} stands {distance:.1f} um from {name}, more than 5 um")
            continue

        # Inputs on the group's own tie, outputs open
        for pin, direction in sorted(pins[cell].items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                drivers = [comp for comp, other in connections.get(net, []) if comp in ties]
                if net is None or not drivers:
                    faults.append(f"{name}/{pin} is not tied (net {net})")
                elif not drivers[0].startswith(row["group"] + "_tie"):
                    faults.append(f"{name}/{pin} is tied by {drivers[0]}, not by its group's tie")
            elif net is not None and len(connections.get(net, [])) > 1:
                loads = [f"{comp}/{other}" for comp, other in connections[net] if comp != name]
                faults.append(f"{name}/{pin} drives {', '.join(loads[:3])}")
        kinds[row["kind"]] += 1
        if box is not None and found[1] is not None:
            region = region_of(found[1], found[2], box)
            regions[region] += 1
            listed.append((name, cell, row["kind"], row["group"], found[1], found[2], found[3], region))

    # Report
    spare_total = sum(1 for row in inserted if row["kind"] not in ("tie", "version"))
    print(f"spare check: {sum(kinds.values())} spares of {spare_total} inserted, {len(ties)} group ties, "
          f"{versions} version ties")
    print("spare check: by kind, " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if box is not None:
        print("spare check: by region, " + ", ".join(f"{region} {regions[region]}"
                                                    for region in (f"{band} {column}" for band in REGION_BANDS
                                                                   for column in REGION_COLUMNS)))
    else:
        print("spare check: a netlist has no places, so regions are not counted at this stage")

    if args.write_list:
        if box is None:
            faults.append("a hand-off list needs a layout")
        else:
            with open(args.write_list, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["name", "cell", "kind", "group", "x_um", "y_um", "orientation", "region"])
                for item in listed:
                    writer.writerow([*item[:4], f"{item[4]:.3f}", f"{item[5]:.3f}", *item[6:]])
            print(f"spare check: wrote {len(listed)} spares to {args.write_list}")

    for fault in faults[:20]:
        print(f"spare check: {fault}")
    if faults:
        print(f"spare check: FAIL, {len(faults)} faults at stage {args.stage}")
        return 1
    if used:
        print(f"spare check: PASS, {len(used)} spares used by the change, every other spare present, fixed, "
              f"tied by its group and unloaded at stage {args.stage}")
        return 0
    print(f"spare check: PASS, every spare present, fixed, tied by its group and unloaded at stage {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
