#!/usr/bin/env python3
"""Release goals of the static drop and of the rail-end feeds."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path
from types import SimpleNamespace

import ir_point

# Goals of this release, with where each comes from
DROP_GOALS = {
    "pnt": (1.8, "release goal for pnt, above the 1.43% (VDD) and 1.66% (VSS) of the trial respin "
                 "in runs/drop_clock_leaf.rst"),
    "pnt_1200": (2.0, "release goal for pnt_1200, which draws 9% more power than pnt"),
}
OVERHANG_GOAL_UM = 2.0
OVERHANG_SOURCE = "release goal, the overhang above which flow/edge_straps.tcl feeds a rail end"
SCALE_SOURCE = "the specification's margin on full-load power for the static drop"

# A rail end stands beside a macro when its halo lies within this distance
BESIDE_UM = 0.6

SPECIAL_LINE = re.compile(
    r"^\s*(?:\+ ROUTED|NEW) M\d \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|DRCFILL) "
    r"\( -?\d+ -?\d+ \)(?: \( (?:-?\d+|\*) (?:-?\d+|\*) \)| \S+)(?: ;)?$")
NET_HEADER = re.compile(r"^\s*- (\S+) \( PIN \1 \) \( \* \1 \) \+ USE (?:POWER|GROUND)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
MACRO = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) "
                   r"\+ HALO (\d+) (\d+) (\d+) (\d+) ;$", re.M)
LEF_SIZE = re.compile(r"^MACRO (\S+)$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", re.M | re.S)


class GoalError(Exception):
    pass


def check_special_nets(text, path):
    """Every line of the supply nets must be a wire or via that the readers know."""
    block = ir_point.section(text, "SPECIALNETS")
    first = text[:text.find(block)].count("\n") + 1
    nets = []
    for number, line in enumerate(block.split("\n")[2:], first + 2):
        if not line.strip() or line.strip() == ";":
            continue
        header = NET_HEADER.match(line)
        if header:
            nets.append(header.group(1))
        elif not SPECIAL_LINE.match(line):
            raise GoalError(f"{path} line {number} of SPECIALNETS is not understood: {line.strip()[:80]}")
    for net in ("VDD", "VSS"):
        if net not in nets:
            raise GoalError(f"{path} has no special net {net}")


def read_floorplan(text, path, lef_paths):
    """Core box from the rows, and each macro's box with its halo, in um."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not units:
        raise GoalError(f"{path} has no UNITS line")
    units = int(units.group(1))
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in ROW.findall(text)]
    if not rows:
        raise GoalError(f"{path} has no rows")
    core = (min(row[0] for row in rows) / units, max(row[2] for row in rows) / units)
    sizes = {}
    for lef in lef_paths:
        for name, width, height in LEF_SIZE.findall(Path(lef).read_text()):
            sizes[name] = (float(width), float(height))
    macros = []
    for name, master, x, y, orient, west, south, east, north in MACRO.findall(ir_point.section(text, "COMPONENTS")):
        if master not in sizes:
            raise GoalError(f"macro {name} is a {master}, which no LEF given defines")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros.append((name, x0 - int(west) / units, y0 - int(south) / units,
                       x0 + width + int(east) / units, y0 + height + int(north) / units))
    if not macros:
        raise GoalError(f"{path} places no macro with a halo")
    return core, macros


def where(x, y, core, macros):
    """What a rail end stands beside."""
    for name, x0, y0, x1, y1 in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        if max(dx, dy) <= BESIDE_UM:
            return f"macro {name}"
    if abs(x - core[0]) < 1e-3 or abs(x - core[1]) < 1e-3:
        return "core edge"
    return "row end"


def rail_ends(net, rails, feeds, core, macros):
    """Every end of every followpin segment of the net, with its overhang past the last via stack."""
    ends = []
    for y, segments in rails.items():
        for x0, x1 in segments:
            inside = [feed for feed in feeds.get(y, []) if x0 <= feed <= x1]
            if not inside:
                ends.append((float("inf"), net, y, x0, "no via stack", where(x0, y, core, macros)))
                continue
            ends.append((inside[0] - x0, net, y, x0, "west", where(x0, y, core, macros)))
            ends.append((x1 - inside[-1], net, y, x1, "east", where(x1, y, core, macros)))
    return ends


def drop_of(args, net, goal, source):
    """Worst drop of one rail at the scale, from its map, and the point where it stands."""
    map_path = Path(args.maps) / f"voltage_{net}_x{args.scale:.2f}.csv"
    pins = ir_point.read_voltage(map_path, net)
    if not pins:
        raise GoalError(f"{map_path} holds no pin")

    def drop(volts):
        return args.supply - volts if net == "VDD" else volts

    point, volts, percent = ir_point.rail_drop(pins, net, args.supply)
    millivolts, percent_text = ir_point.drop_text(volts, percent)
    verdict = "PASS" if percent <= Decimal(str(goal)) else "FAIL"
    print(f"drop goals: {net} from {map_path}")
    print(f"drop goals: {verdict} {net} drops {millivolts} mV ({percent_text}%) at "
          f"{args.scale:.2f} times full load, goal {goal:.2f}% ({source})")
    return verdict == "PASS", pins, point, drop, millivolts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=sorted(DROP_GOALS))
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each macro master")
    parser.add_argument("--maps", required=True, help="folder of the drop maps of the full-load run")
    parser.add_argument("--power", required=True, help="power of every instance at full load")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on full-load power of the maps")
    parser.add_argument("--supply", type=float, default=float(ir_point.SUPPLY_V))
    args = parser.parse_args()

    goal, goal_source = DROP_GOALS[args.grade]
    print(f"drop goals: grade {args.grade}, {args.scale:.2f} times full load is {SCALE_SOURCE}")
    status = 0
    try:
        print(f"drop goals: reading {args.def_file}")
        text = Path(args.def_file).read_text()
        check_special_nets(text, args.def_file)
        core, macros = read_floorplan(text, args.def_file, args.lef)
        del text
        power = ir_point.read_power(args.power)
        point_args = SimpleNamespace(scale=args.scale, supply=args.supply, loads=6, current=None)
        ends = []
        for net in ("VDD", "VSS"):
            rails, feeds, masters = ir_point.read_def(args.def_file, net)
            if not rails:
                raise GoalError(f"{args.def_file} has no followpin of {net}")
            passed, pins, point, drop, millivolts = drop_of(args, net, goal, goal_source)
            status |= 0 if passed else 1

            # Worst point and what stands there
            name, x, y, volts = point
            print(f"point: {name} ({masters.get(name, 'macro pin')}) at ({x:.3f}, {y:.3f}) um, "
                  f"drop {millivolts} mV")
            segments = [segment for segment in rails.get(y, []) if segment[0] - 0.1 <= x <= segment[1] + 0.1]
            if segments:
                if ir_point.report_segment(point_args, point, segments[0], feeds.get(y, []), pins, power,
                                           masters, drop):
                    status = 1
            else:
                print(f"rail: no {net} followpin at y {y:.3f} um, the point is a pin of {masters.get(name, 'a macro')}")
            ends += rail_ends(net, rails, feeds, core, macros)
    except (OSError, ValueError, GoalError) as error:
        print(f"drop goals: FAIL, {error}")
        return 1

    # Rail ends past their last via stack
    print(f"drop goals: {len(ends)} rail ends of VDD and VSS in {args.def_file}, core x {core[0]:.3f} to {core[1]:.3f} um")
    kinds = {}
    for overhang, net, y, x, side, beside in ends:
        kind = beside.split()[0] if beside != "core edge" else beside
        count, worst = kinds.get(kind, (0, 0.0))
        kinds[kind] = (count + 1, max(worst, overhang))
    for kind, (count, worst) in sorted(kinds.items()):
        print(f"  {kind:10} {count:6d} ends, largest overhang {worst:.2f} um")
    over = sorted((end for end in ends if end[0] > OVERHANG_GOAL_UM), reverse=True)
    shown = over if over else sorted(ends, reverse=True)[:4]
    print(f"  {'net':4} {'y um':>8} {'end um':>8} {'overhang':>8}  beside")
    for overhang, net, y, x, side, beside in shown[:12]:
        print(f"  {net:4} {y:8.3f} {x:8.3f} {overhang:8.2f}  {beside} ({side})")
    if len(shown) > 12:
        print(f"  and {len(shown) - 12} more")
    largest = max(end[0] for end in ends)
    if over:
        status = 1
        print(f"drop goals: FAIL, {len(over)} rail ends run more than {OVERHANG_GOAL_UM:g} um past their last "
              f"via stack, the largest {largest:.2f} um ({OVERHANG_SOURCE})")
    else:
        print(f"drop goals: PASS, every rail end lies within {OVERHANG_GOAL_UM:g} um of its last via stack, "
              f"the largest {largest:.2f} um ({OVERHANG_SOURCE})")

    print(f"drop goals: {'PASS' if status == 0 else 'FAIL'} on {args.grade}")
    return status


if __name__ == "__main__":
    sys.exit(main())
