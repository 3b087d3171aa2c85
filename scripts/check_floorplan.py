#!/usr/bin/env python3
"""Floorplan and scan check of the placed pnt block."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL = 15.0
CLOCK_CHAINS = 7
PCLK_CHAINS = 1
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Port groups and their edges
PORT_EDGES = [
    (["rx_*", "clk", "rst_n", "scan_*"], {"west"}),
    (["eq1_*", "eq2_*", "dec_*"], {"east"}),
    (["tx_in*"], {"north"}),
    (["tx_out*"], {"south"}),
    (["pclk", "presetn", "apb_*"], {"north", "west"}),
]

# Pins leave each flop or gate on these
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

misses = []


def miss(text):
    misses.append(text)
    print(f"check_floorplan: MISS {text}")


def passed(text):
    print(f"check_floorplan: ok   {text}")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set (\w+) \{?([^{}]*)\}?$", line)
        if found:
            figures[found.group(1)] = found.group(2).split()
    return figures


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    parts = {}
    for found in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|NETS|GROUPS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        parts[found.group(1)] = found.group(2)
    return parts


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for item in parts.get("COMPONENTS", "").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", item)
            components[name] = {
                "master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient,
                "halo": [float(v) / units for v in halo.groups()] if halo else None,
            }
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", item)
            if found:
                components[found.group(1)] = {"master": found.group(2), "x": None}

    pins = {}
    for item in parts.get("PINS", "").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not found or "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        pins[found.group(1)] = {
            "net": found.group(2),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }

    blockages = re.findall(r"- PLACEMENT.*?RECT", parts.get("BLOCKAGES", ""))

    nets = {}
    routed_layers = set()
    for item in parts.get("NETS", "").split(";"):
        found = re.match(r"\s*-\s+(\S+)", item)
        if not found:
            continue
        head = item.split("+")[0]
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "routed_layers": routed_layers, "regions": parts.get("REGIONS", "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--figures", required=True, help="generated floorplan figures")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for cell sizes")
    parser.add_argument("--no-chains", action="store_true", help="layout from before the scan stitch")
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.figures, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, {path} is missing")
    print(f"check_floorplan: reading {args.def_file}")
    settings = read_config(args.config)
    figures = read_figures(args.figures)
    layout = read_def(args.def_file)
    x0, y0, x1, y1 = layout["die"]
    width = x1 - x0
    height = y1 - y0
    components = layout["components"]

    # Utilization at the floorplan, from the netlist
    utilization = float(figures["floorplan_utilization"][0])
    if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
        passed(f"utilization at the floorplan {100 * utilization:.1f}%")
    else:
        miss(f"utilization at the floorplan {100 * utilization:.1f}%, not within "
             f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION:.0f}%")

    # Outline, long axis north-south
    aspect = height / width
    if abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT:
        passed(f"outline {width:.2f} x {height:.2f} um, height {aspect:.3f} times the width")
    else:
        miss(f"outline {width:.2f} x {height:.2f} um is not 2:1 north-south")
    die_figure = [float(v) for v in figures["floorplan_die"]]
    if abs(die_figure[2] - x1) > 0.01 or abs(die_figure[3] - y1) > 0.01:
        miss(f"die {width:.2f} x {height:.2f} um differs from the floorplan's {die_figure[2]} x {die_figure[3]}")

    # Macros: orientation, keep-outs, channel
    macros = {n: c for n, c in components.items() if c["master"].startswith("fake")}
    if len(macros) != 11:
        miss(f"{len(macros)} macros, expected eleven")
    sizes = read_lef_sizes(args.lef) if args.lef else {}
    sram = sizes.get("fakeram_256x64", (16.72, 42.0))
    log_size = sizes.get("fakeregfile_64x64", (8.36, 28.0))
    buffers = {n: c for n, c in macros.items() if re.search(r"u_buf[0-5]\b", n)}
    basis = {n: c for n, c in macros.items() if "u_basis_" in n}
    logs = {n: c for n, c in macros.items() if c["master"] == "fakeregfile_64x64"}
    for name, macro in macros.items():
        if macro["x"] is None:
            miss(f"macro {name} is not placed")
        elif not macro["halo"]:
            miss(f"macro {name} has no keep-out")
    if len(buffers) == 6 and all(b["x"] is not None for b in buffers.values()):
        columns = sorted({round(b["x"], 2) for b in buffers.values()})
        if len(columns) != 2:
            miss(f"buffers stand in {len(columns)} columns, not two")
        else:
            channel = columns[1] - columns[0] - sram[0]
            for name, buffer in buffers.items():
                want = "FN" if round(buffer["x"], 2) == columns[0] else "N"
                if buffer["orient"] != want:
                    miss(f"{name} is {buffer['orient']}, its pins do not face the channel ({want})")
            field_centre = (columns[0] + columns[1] + sram[0]) / 2
            if channel < MIN_CHANNEL:
                miss(f"buffer channel {channel:.2f} um, under {MIN_CHANNEL} um")
            elif field_centre >= x0 + width / 2:
                miss("the buffer field is not west of centre")
            else:
                passed(f"buffer field of two columns, channel {channel:.2f} um, pins facing it")
    else:
        miss(f"{len(buffers)} buffer macros placed, expected six")
    for name, macro in basis.items():
        if macro["orient"] != "N" or abs(macro["x"] + sram[0] - x1) > 2.0:
            miss(f"{name} is not on the east edge with its pins facing west")
    if len(basis) == 4:
        passed("basis pairs on the east edge, pins facing west")
    for name, macro in logs.items():
        if macro["orient"] != "FN" or macro["x"] - x0 > 2.0 or y1 - (macro["y"] + log_size[1]) > 2.0:
            miss(f"{name} is not in the northwest corner with its pins facing east")
        else:
            passed("log in the northwest corner, pins facing east")
    if layout["blockages"]:
        passed(f"{len(layout['blockages'])} placement blockages beside the macros")

    # Ports by edge
    pins = layout["pins"]
    field = None
    if len(buffers) == 6:
        field = (min(b["x"] for b in buffers.values()), max(b["x"] for b in buffers.values()) + sram[0])
    for patterns, edges in PORT_EDGES:
        names = [p for p in pins if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            pin = pins[name]
            if pin["x"] is None:
                wrong.append(name)
                continue
            side = {"west": abs(pin["x"] - x0) < 0.5, "east": abs(pin["x"] - x1) < 0.5,
                    "south": abs(pin["y"] - y0) < 0.5, "north": abs(pin["y"] - y1) < 0.5}
            if not any(side[edge] for edge in edges):
                wrong.append(name)
            elif field and name.startswith("tx_") and not field[0] - 0.5 <= pin["x"] <= field[1] + 0.5:
                wrong.append(name)
            elif "north" in edges and "west" in edges and not (
                    side["north"] and pin["x"] < x0 + 0.3 * width or side["west"] and pin["y"] > y0 + 0.7 * height):
                wrong.append(name)
        if not names:
            miss(f"no ports match {' '.join(patterns)}")
        elif wrong:
            miss(f"{len(wrong)} of {len(names)} ports {' '.join(patterns)} off the {'/'.join(sorted(edges))} edge, "
                 f"such as {wrong[0]}")
        else:
            passed(f"{len(names)} ports {' '.join(patterns)} on the {'/'.join(sorted(edges))} edge")
    if "clk" in pins and pins["clk"]["y"] is not None:
        if abs(pins["clk"]["y"] - (y0 + height / 2)) > 0.05 * height:
            miss(f"clk at {pins['clk']['y']:.1f} um is not at mid-height")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER or bottom not in SIGNAL_LAYERS:
        miss(f"signal routing layers {bottom} to {top}, expected up to {TOP_SIGNAL_LAYER}")
    else:
        passed(f"signal routing layers {bottom} to {top}")
    high = sorted({p["layer"] for p in pins.values() if p["layer"] and p["layer"] not in SIGNAL_LAYERS})
    high += sorted(layout["routed_layers"] - set(SIGNAL_LAYERS))
    if high:
        miss(f"signal pins or wires on {', '.join(high)}")

    # Scan chains, followed from each scan_in to its scan_out
    if args.no_chains:
        print("check_floorplan: scan chains not judged before the stitch")
    else:
        check_chains(layout)

    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


def check_chains(layout):
    nets = layout["nets"]
    components = layout["components"]
    pin_net = {}
    driver = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pin_net[(comp, pin)] = net
            if comp == "PIN" or pin in OUTPUT_PINS:
                if comp != "PIN" or layout["pins"].get(pin, {}).get("net") == net:
                    driver.setdefault(net, (comp, pin))
    loads = {}
    inputs_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp != "PIN":
                loads.setdefault(net, []).append((comp, pin))
                if pin not in OUTPUT_PINS:
                    inputs_of.setdefault(comp, {})[(comp, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    def clock_of(comp):
        net = pin_net.get((comp, "CLK"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
        return None

    def first_stage(comp, domain):
        # Data from a flop of the other clock through at most a few gates, such as a reset
        frontier = [pin_net.get((comp, "D"))]
        for _ in range(3):
            following = []
            for net in frontier:
                source = driver.get(net)
                if not source or source[0] == "PIN":
                    continue
                master = components[source[0]]["master"]
                if master.startswith(("SDF", "DFF", "ASYNC")):
                    if clock_of(source[0]) not in (None, domain):
                        return True
                    continue
                following += [n for (c, p), n in inputs_of.get(source[0], {}).items()]
            frontier = following
        return False

    # Nets that a net reaches through buffers and inverters, repair buffers included
    def reach(net):
        found = [net]
        for current in found:
            for comp, pin in loads.get(current, []):
                master = components[comp]["master"]
                if pin == "A" and master.startswith(("BUF", "INV", "HB")) and len(found) < 64:
                    found.append(pin_net.get((comp, "Y")))
        return [n for n in found if n]

    chains = []
    for index in range(CLOCK_CHAINS + PCLK_CHAINS):
        start = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        flops = []
        net = start
        ended = False
        while net and len(flops) < 100000:
            reached = reach(net)
            if end in reached:
                ended = True
                break
            scan_inputs = [comp for n in reached for comp, pin in loads.get(n, []) if pin == "SI"]
            if len(scan_inputs) != 1:
                break
            flops.append(scan_inputs[0])
            net = pin_net.get((scan_inputs[0], "QN"))
        if not flops or not ended:
            miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        domains = {clock_of(f) for f in flops}
        if len(domains) != 1:
            miss(f"chain {index} mixes clocks {sorted(str(d) for d in domains)}")
            continue
        domain = domains.pop()
        if first_stage(flops[-1], domain):
            miss(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
        stages = sum(1 for flop in flops if first_stage(flop, domain))
        chains.append((index, domain, len(flops), stages, flops))
    clock_count = sum(1 for c in chains if c[1] == "clk")
    pclk_count = sum(1 for c in chains if c[1] == "pclk")
    spare_flops = [name for name, c in components.items() if c["master"].startswith("SDF") and name.startswith("spare_")]
    scan_flops = sum(1 for c in components.values() if c["master"].startswith("SDF")) - len(spare_flops)
    chained_spares = [flop for chain in chains for flop in chain[4] if flop.startswith("spare_")]
    if chained_spares:
        miss(f"spare flop {chained_spares[0]} is in a scan chain")
    stitched = sum(c[2] for c in chains)
    if clock_count == CLOCK_CHAINS and pclk_count == PCLK_CHAINS and stitched == scan_flops:
        passed(f"{len(chains)} scan chains, {clock_count} on clk and {pclk_count} on pclk, "
               f"{stitched} flops, longest {max(c[2] for c in chains)}, "
               f"{sum(c[3] for c in chains)} synchronizer first stages inside, none at an end, "
               f"{len(spare_flops)} spare flops outside")
    else:
        miss(f"scan chains: {clock_count} on clk, {pclk_count} on pclk, {stitched} of {scan_flops} scan flops")


if __name__ == "__main__":
    main()
