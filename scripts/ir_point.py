#!/usr/bin/env python3
"""Worst point of a rail's drop map, with its rail segment, feeds and loads."""

import argparse
import bisect
import re
import statistics
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

# Rail resistance per um of the 18 nm followpins, from the platform's layer values
RAIL_OHMS_PER_UM = {"M1": 70.4175, "M2": 46.2311}

SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \)"
                          r"(?: \( ([\d*]+) ([\d*]+) \)| (\w+))")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def read_def(path, net):
    """Followpin segments and M2 via stacks of the net by rail line, and every cell's master."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = section(text, "SPECIALNETS")
    match = re.search(rf"\n\s*- {net} .*?(?=\n\s*- |\Z)", special, re.S)
    if not match:
        raise ValueError(f"{path} has no special net {net}")
    rails = {}
    feeds = {}
    for layer, width, shape, x0, y0, x1, y1, via in SPECIAL_WIRE.findall(match.group(0)):
        y = round(int(y0) / units, 3)
        if shape == "FOLLOWPIN" and layer == "M2" and x1:
            end = int(x0) if x1 == "*" else int(x1)
            rails.setdefault(y, []).append((min(int(x0), end) / units, max(int(x0), end) / units))
        elif via and layer == "M2":
            feeds.setdefault(y, []).append(int(x0) / units)
    masters = {name.replace("\\", ""): master for name, master, _, _ in COMPONENT.findall(section(text, "COMPONENTS"))}
    for y in feeds:
        feeds[y] = sorted(set(feeds[y]))
    return rails, feeds, masters


def read_voltage(path, net):
    pins = []
    with open(path) as lines:
        header = lines.readline()
        if not header.startswith("Instance,Terminal"):
            raise ValueError(f"{path} is not a voltage map")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                name, terminal, layer, x, y, volts = fields
                pin = (name.replace("\\", ""), float(x), round(float(y), 3), float(volts))
            except ValueError:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()[:80]}") from None
            if terminal != net:
                raise ValueError(f"{path} holds pins of {terminal}, not of {net}")
            pins.append(pin)
    return pins


# Supply of the typical corner that the drop maps are solved at
SUPPLY_V = Decimal("0.70")


def pin_drop(volts, net, supply=SUPPLY_V):
    """Drop at a pin of the map in V, in the map's own decimal digits."""
    volts = Decimal(str(volts))
    return Decimal(str(supply)) - volts if net == "VDD" else volts


def rail_drop(pins, net, supply=SUPPLY_V):
    """Worst pin of a rail's map, its drop in V and that drop in % of the supply.

    The one figure of a map's worst drop that every report gives: the drop is taken
    in the map's own decimal digits and the share of the supply is exact, so that
    each report rounds the same number once (drop_text) and none rounds a rounded one.
    """
    point = max(pins, key=lambda pin: pin_drop(pin[3], net, supply))
    volts = pin_drop(point[3], net, supply)
    return point, volts, 100 * volts / Decimal(str(supply))


def drop_text(volts, percent):
    """The drop in mV and in % of the supply, each to two places, halves rounded up."""
    hundredth = Decimal("0.01")
    return (f"{(1000 * volts).quantize(hundredth, ROUND_HALF_UP)}",
            f"{percent.quantize(hundredth, ROUND_HALF_UP)}")


def read_power(path):
    """Total power of each instance in W, from a per-instance power report or table."""
    power = {}
    with open(path) as lines:
        first = lines.readline()
        if first.startswith("instance\t"):
            columns = first.rstrip("\n").split("\t")
            total = columns.index("total_w")
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = float(fields[total])
        else:
            for line in lines:
                fields = line.split()
                if len(fields) == 5 and re.match(r"^-?[\d.]+e[-+]\d+$", fields[3]):
                    power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        raise ValueError(f"{path} holds no instance power")
    return power


def read_stack_current(path, x, y):
    """Current through the M2 to M3 via of the stack at x, y, from the solver's segment currents."""
    with open(path) as lines:
        lines.readline()
        for line in lines:
            layer0, x0, y0, layer1, x1, y1, amps = line.rstrip("\n").split(",")
            if {layer0, layer1} == {"M2", "M3"} and abs(float(y0) - y) < 1e-3 and abs(float(x1) - x) < 0.06:
                return float(amps)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--voltage", required=True, help="voltage of every pin, from the drop analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--power", required=True, help="power of every instance at the map's workload")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on that power which the map was run at")
    parser.add_argument("--supply", type=float, default=float(SUPPLY_V))
    parser.add_argument("--current", help="segment currents of the same run, for the current of the feed's via stack")
    parser.add_argument("--point", nargs=2, type=float, metavar=("X", "Y"), help="look at this pin, not the worst")
    parser.add_argument("--square", type=float, default=10.0, help="side in um of the square around the point")
    parser.add_argument("--loads", type=int, default=12, help="cells on the span to list, largest current first")
    parser.add_argument("--ends", type=int, default=8, help="rail ends to list")
    args = parser.parse_args()

    try:
        print(f"ir point: reading {args.def_file}")
        rails, feeds, masters = read_def(args.def_file, args.net)
        pins = read_voltage(args.voltage, args.net)
        power = read_power(args.power)
    except (OSError, ValueError) as error:
        print(f"ir point: FAIL, {error}")
        return 1

    def drop(volts):
        return args.supply - volts if args.net == "VDD" else volts

    print(f"ir point: {args.net} from {args.voltage}, {len(pins)} pins, power x{args.scale:g} from {args.power}")

    # Point and its square
    if args.point:
        point = min(pins, key=lambda pin: (pin[1] - args.point[0]) ** 2 + (pin[2] - args.point[1]) ** 2)
    else:
        point = rail_drop(pins, args.net, args.supply)[0]
    name, x, y, volts = point
    half = args.square / 2
    square = [drop(pin[3]) for pin in pins if abs(pin[1] - x) <= half and abs(pin[2] - y) <= half]
    millivolts = drop_text(pin_drop(volts, args.net, args.supply), Decimal(0))[0]
    print(f"point: {name} at ({x:.3f}, {y:.3f}) um, drop {millivolts} mV")
    print(f"square: {len(square)} pins within {half:g} um, mean {1e3 * statistics.mean(square):.2f} mV, "
          f"map mean {1e3 * statistics.mean(drop(pin[3]) for pin in pins):.2f} mV")

    # Rail segment under the point
    segments = [segment for segment in rails.get(y, []) if segment[0] - 0.1 <= x <= segment[1] + 0.1]
    if segments:
        status = report_segment(args, point, segments[0], feeds.get(y, []), pins, power, masters, drop)
        if status:
            return status
    else:
        print(f"rail: no {args.net} followpin at y {y:.3f} um, the point is a pin of {masters.get(name, 'a macro')}")
    report_ends(args, rails, feeds, pins, power, drop)
    return 0


def report_segment(args, point, segment, line_feeds, pins, power, masters, drop):
    """Rail segment under the point, its via stacks, and the cells between the point and its feed."""
    name, x, y, volts = point
    rail_x0, rail_x1 = segment
    line_feeds = [feed for feed in line_feeds if rail_x0 <= feed <= rail_x1]
    if not line_feeds:
        print(f"ir point: FAIL, no via stack on the rail at y {y:.3f} um")
        return 1
    pitches = [b - a for a, b in zip(line_feeds, line_feeds[1:])]
    pitch = statistics.median(pitches) if pitches else 0.0
    print(f"rail: M1 and M2 followpins at y {y:.3f} um from x {rail_x0:.3f} to {rail_x1:.3f} um, "
          f"{len(line_feeds)} via stacks to M5 at a pitch of {pitch:.2f} um")
    index = bisect.bisect_left(line_feeds, x)
    west = line_feeds[index - 1] if index > 0 else None
    east = line_feeds[index] if index < len(line_feeds) else None
    for side, feed in (("west", west), ("east", east)):
        text = f"{feed:.3f} um, {abs(x - feed):.2f} um away" if feed is not None else "none, the rail ends"
        print(f"rail: nearest feed to the {side}: {text}")

    # Loads on the span around the point: between two feeds, or from one feed to the rail end
    ohms_per_um = 1.0 / sum(1.0 / value for value in RAIL_OHMS_PER_UM.values())
    if west is not None and east is not None:
        low, high = west, east
        print(f"segment: span of {east - west:.2f} um between the feeds at {west:.3f} and {east:.3f} um, "
              f"rail {ohms_per_um:.1f} ohm/um (M1 and M2 in parallel)")

        def share(position):
            near, far = sorted((x, position))
            return (near - west) * (east - far) / (east - west)
    else:
        feed = west if east is None else east
        low, high = (feed, rail_x1) if east is None else (rail_x0, feed)
        print(f"segment: {high - low:.2f} um from the feed at {feed:.3f} um to the rail end, fed from one side, "
              f"rail {ohms_per_um:.1f} ohm/um (M1 and M2 in parallel)")

        def share(position):
            return min(abs(x - feed), abs(position - feed))
    feed = west if east is None or (west is not None and x - west <= east - x) else east
    on_rail = sorted((pin for pin in pins if pin[2] == y and low < pin[1] <= high + 1e-3), key=lambda pin: pin[1])
    feed_pin = min((pin for pin in pins if pin[2] == y), key=lambda pin: abs(pin[1] - feed))
    print(f"  {'instance':36} {'cell':24} {'x um':>7} {'uW':>7} {'uA':>7} {'drop mV':>8}")
    total_amps = 0.0
    rise = 0.0
    loads = []
    for pin_name, pin_x, _, pin_volts in on_rail:
        watts = args.scale * power.get(pin_name, 0.0)
        amps = watts / args.supply
        total_amps += amps
        rise += amps * ohms_per_um * share(pin_x)
        loads.append((amps, pin_name, pin_x, watts, pin_volts))
    for amps, pin_name, pin_x, watts, pin_volts in sorted(loads, reverse=True)[:args.loads]:
        if amps < 1e-7:
            break
        print(f"  {pin_name:36.36} {masters.get(pin_name, '?'):24.24} {pin_x:7.3f} {1e6 * watts:7.2f} "
              f"{1e6 * amps:7.2f} {1e3 * drop(pin_volts):8.2f}")
    print(f"segment: {len(on_rail)} pins draw {1e6 * total_amps:.1f} uA; the rail alone gives "
          f"{1e3 * rise:.2f} mV from the feeds to the point")
    print(f"segment: map {1e3 * drop(feed_pin[3]):.2f} mV at the nearer feed ({feed_pin[1]:.3f} um), "
          f"{1e3 * drop(volts):.2f} mV at the point, {1e3 * (drop(volts) - drop(feed_pin[3])):.2f} mV along the rail")
    if args.current:
        amps = read_stack_current(args.current, feed, y)
        if amps is None:
            print(f"ir point: FAIL, no via current at {feed:.3f}, {y:.3f} in {args.current}")
            return 1
        print(f"segment: the via stack at the feed carries {1e6 * amps:.1f} uA to both sides")
    return 0


def report_ends(args, rails, feeds, pins, power, drop):
    """Rail ends beyond their last via stack, worst first."""
    worst_by_line = {}
    for pin_name, pin_x, pin_y, pin_volts in pins:
        worst_by_line.setdefault(pin_y, []).append((pin_x, drop(pin_volts), pin_name))
    ends = []
    for line_y, segments in rails.items():
        line = sorted(worst_by_line.get(line_y, []))
        line_x = [item[0] for item in line]
        for segment_x0, segment_x1 in segments:
            inside = [feed for feed in feeds.get(line_y, []) if segment_x0 <= feed <= segment_x1]
            if not inside:
                continue
            for end, last in ((segment_x0, inside[0]), (segment_x1, inside[-1])):
                low, high = sorted((end, last))
                first = bisect.bisect_right(line_x, low)
                stop = bisect.bisect_right(line_x, high + 1e-3)
                part = line[first:stop]
                if not part:
                    continue
                amps = sum(args.scale * power.get(item[2], 0.0) for item in part) / args.supply
                worst = max(part, key=lambda item: item[1])
                ends.append((worst[1], line_y, end, abs(end - last), amps, worst[2]))
    ends.sort(reverse=True)
    print(f"rail ends beyond the last via stack, worst {args.ends}:")
    print(f"  {'y um':>8} {'end um':>8} {'overhang':>8} {'uA':>7} {'drop mV':>8}  worst pin")
    for worst, line_y, end, overhang, amps, pin_name in ends[:args.ends]:
        print(f"  {line_y:8.3f} {end:8.3f} {overhang:8.2f} {1e6 * amps:7.1f} {1e3 * worst:8.2f}  {pin_name}")


if __name__ == "__main__":
    sys.exit(main())
