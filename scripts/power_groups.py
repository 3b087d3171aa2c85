#!/usr/bin/env python3
"""Power of the transmit pipeline's parts and of the rest, from a per-instance report."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
POWER = re.compile(r"^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path):
    masters = {}
    pins = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        pins[name] = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
    return masters, pins


def read_power(path):
    power = {}
    for line in open(path):
        match = POWER.match(line)
        if match:
            name = match.group(5).lstrip("\\").replace("\\[", "[").replace("\\]", "]")
            power[name] = float(match.group(4))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="report_power -instances of one workload")
    args = parser.parse_args()

    masters, pins = read_netlist(args.netlist)
    power = read_power(args.instances)
    if not masters or not power:
        sys.exit("power groups: no instances read")
    # Fill, tap and end cells are left out of the netlist and draw no power here
    missing = [name for name in power if name not in masters and not re.match(r"(FILLER|PHY|TAP)_", name)]
    if missing:
        sys.exit(f"power groups: {len(missing)} instances of the report are not in the netlist, e.g. {missing[0]}")

    # Drivers and loads of each net
    driver = {}
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_buffer(name):
        return re.match(r"(BUF|INV|HB)", masters[name]) is not None

    # Walk back from a pin through buffers and inverters, collecting them
    def chain_back(name, pin):
        cells = []
        net = pins[name].get(pin)
        while net in driver and is_buffer(driver[net]):
            cells.append(driver[net])
            net = pins[driver[net]].get("A")
        return cells, net

    stage1 = [name for name in masters if name.startswith("u_tx_pipe.stage1_")]
    stage2 = [name for name in masters if name.startswith("u_tx_pipe.stage2_")]
    groups = defaultdict(set)
    groups["transmit first-stage flops"].update(stage1)
    groups["transmit second-stage flops"].update(stage2)
    for name in stage1:
        cells, _ = chain_back(name, "D")
        groups["transmit input cells"].update(cells)
    for name in stage2:
        cells, _ = chain_back(name, "D")
        groups["transmit crossing cells"].update(cells)
        output = pins[name].get("QN")
        frontier = [output]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                if is_buffer(load) and pin == "A" and load not in groups["transmit output cells"]:
                    groups["transmit output cells"].add(load)
                    frontier.append(pins[load].get("Y"))

    # Clock buffers whose every sink is a flop of one stage
    def tree_sinks(net, seen):
        sinks = []
        for load, pin in loads.get(net, []):
            if is_buffer(load) and pin == "A" and load not in seen:
                seen.add(load)
                sinks.extend(tree_sinks(pins[load].get("Y"), seen))
            else:
                sinks.append(load)
        return sinks

    # Clock network: buffers, inverters and gates reached from the clock ports
    clock_cells = set()
    frontier = [net for net in ("clk", "pclk") if net in loads]
    while frontier:
        net = frontier.pop()
        for load, pin in loads.get(net, []):
            if load in clock_cells:
                continue
            if is_buffer(load) and pin == "A":
                clock_cells.add(load)
                frontier.append(pins[load].get("Y"))
            elif masters[load].startswith("ICG") and pin == "CLK":
                clock_cells.add(load)
                frontier.append(pins[load].get("GCLK"))
    if not clock_cells:
        sys.exit("power groups: no clock network found from the ports clk and pclk")

    for label, stage in (("first", set(stage1)), ("second", set(stage2))):
        for name in clock_cells:
            if not is_buffer(name):
                continue
            sinks = tree_sinks(pins[name]["Y"], set())
            if sinks and all(sink in stage for sink in sinks):
                groups[f"transmit {label}-stage clock buffers"].add(name)

    # The rest by kind
    taken = set().union(*groups.values())
    for name, master in masters.items():
        if name in taken or name not in power:
            continue
        if master.startswith("fake"):
            kind = "macros"
        elif name in clock_cells:
            kind = "other clock tree and gates"
        elif re.match(r"(SDF|DFF|ASYNC)", master):
            kind = "other flops"
        else:
            kind = "other logic"
        groups[kind].add(name)

    total = sum(power.values())
    cells_total = total - sum(power[name] for name in groups["macros"])
    print(f"{'group':36s} {'cells':>6s} {'mW':>8s}")
    for label in sorted(groups, key=lambda key: (not key.startswith("transmit"), key)):
        members = groups[label]
        value = sum(power.get(name, 0.0) for name in members)
        print(f"{label:36s} {len(members):6d} {1e3 * value:8.3f}")
    physical = [name for name in power if name not in masters]
    print(f"{'fill, tap and end cells':36s} {len(physical):6d} {1e3 * sum(power[name] for name in physical):8.3f}")
    transmit = sum(power.get(name, 0.0) for label, members in groups.items() if label.startswith("transmit")
                   for name in members)
    print(f"{'transmit pipeline in all':36s} {'':6s} {1e3 * transmit:8.3f}")
    print(f"{'standard cells in all':36s} {'':6s} {1e3 * cells_total:8.3f}")


if __name__ == "__main__":
    main()
