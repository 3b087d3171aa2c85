#!/usr/bin/env python3
"""Power of the transmit pipeline's and the pass-2 datapath's parts and of the rest, from a per-instance
report, and the toggles of the pass-2 parts in an activity file."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
POWER = re.compile(r"^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"(SDF|DFF|ASYNC)")

# Flops of each pass-2 part, by register name; the first pattern that matches takes the flop
PASS2_PARTS = (
    ("pass-2 read mux and output register", r"u_buffers\.rd2_"),
    ("pass-2 basis read registers", r"u_basis\.(p2_even|p2_odd|pass2_d1)\b"),
    ("pass-2 input registers and ramp", r"u_pass2\.(input_|product_|phase_|u_ramp\.)"),
    ("pass-2 phase rebuild", r"u_pass2\.u_rebuild_"),
    ("pass-2 sine and cosine", r"u_pass2\.u_derotator\.g_symbol[^.]*\.u_sincos\."),
    ("pass-2 derotator", r"u_pass2\.u_derotator\.(table_|product_|g_symbol)"),
    ("pass-2 eq2 output registers", r"u_pass2\.u_derotator\.out_"),
)
PASS2_BRANCH = "pass-2 clock branch (g_rd2, g_pass2)"
PASS2_GATES = ("g_rd2.u_icg", "g_pass2.u_icg")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")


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


def read_saif(path, scope):
    """Pin toggles of each cell instance directly under the scope."""
    toggles = {}
    path_names = []
    depth = 0
    opened = []
    target = scope.split("/")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                path_names.append(text.split(None, 1)[1].replace("\\", ""))
                opened.append(depth)
            elif len(path_names) == len(target) + 1 and path_names[:-1] == target:
                match = SAIF_NET.match(line)
                if match:
                    name, high_never, low_never, count = match.group(1), match.group(2), match.group(3), match.group(4)
                    # A bit that is high when the file opens counts one toggle too many
                    count = int(count)
                    if int(high_never) == 0 and count == 1:
                        count = 0
                    toggles.setdefault(path_names[-1], {})[name] = count
            depth += text.count("(") - text.count(")")
            while opened and depth <= opened[-1]:
                opened.pop()
                path_names.pop()
    if not toggles:
        sys.exit(f"power groups: no cell instance under {scope} in {path}")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", help="report_power -instances of one workload")
    parser.add_argument("--saif", help="activity file of a window in which no block is in pass 2")
    parser.add_argument("--scope", default="TOP/pnt_tb/dut", help="the design's hierarchy in the activity file")
    parser.add_argument("--detail", type=int, default=0, help="list up to N pins that switch in each pass-2 part")
    args = parser.parse_args()
    if not args.instances and not args.saif:
        parser.error("give --instances, --saif or both")

    masters, pins = read_netlist(args.netlist)
    power = read_power(args.instances) if args.instances else {name: 0.0 for name in masters}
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

    # Pass-2 parts: their flops, then every cell whose loads all lie in one part
    owner = {name: label for label, members in groups.items() for name in members}
    for name, master in masters.items():
        if name in owner or not FLOP.match(master):
            continue
        for label, pattern in PASS2_PARTS:
            if re.match(pattern, name):
                groups[label].add(name)
                owner[name] = label
                break
    missing_parts = [label for label, _ in PASS2_PARTS if not groups[label]]
    if missing_parts:
        sys.exit(f"power groups: no flop found for {', '.join(missing_parts)}")

    # The clock branch behind the pass-2 gates, with the leaf gates under them
    branch = groups[PASS2_BRANCH]
    frontier = []
    for gate in PASS2_GATES:
        if gate not in masters:
            sys.exit(f"power groups: no clock gate {gate} in the netlist")
        branch.add(gate)
        owner[gate] = PASS2_BRANCH
        frontier.append(pins[gate].get("GCLK"))
    while frontier:
        net = frontier.pop()
        for load, pin in loads.get(net, []):
            if load in owner:
                continue
            if is_buffer(load) and pin == "A":
                frontier.append(pins[load].get("Y"))
            elif masters[load].startswith("ICG") and pin == "CLK":
                frontier.append(pins[load].get("GCLK"))
            else:
                continue
            branch.add(load)
            owner[load] = PASS2_BRANCH

    # Leaf clock gates, with their buffers, whose every sink is a flop of one part
    for name, master in masters.items():
        if name in owner or not master.startswith("ICG"):
            continue
        cells = set()
        sinks = tree_sinks(pins[name].get("GCLK"), cells)
        labels = {owner.get(sink) for sink in sinks}
        if sinks and len(labels) == 1 and labels <= {label for label, _ in PASS2_PARTS}:
            label = labels.pop()
            for cell in cells | {name}:
                groups[label].add(cell)
                owner[cell] = label

    def outputs_of(name):
        return [net for pin, net in pins[name].items() if pin in OUTPUTS]

    def part_of_loads(name):
        found = set()
        for net in outputs_of(name):
            cells = loads.get(net, [])
            if not cells:
                # A port: a buffer that a part drives and that drives only ports belongs to that part
                if not is_buffer(name):
                    return None
                driver_net = pins[name].get("A")
                found.add(owner.get(driver.get(driver_net)))
                continue
            # Scan paths carry the toggles of the chain's previous flop and stay apart
            if any(pin == "SI" for _, pin in cells):
                return None
            found.update(owner.get(load) for load, _ in cells)
        if len(found) == 1:
            label = found.pop()
            if label in pass2_labels:
                return label
        return None

    pass2_labels = {label for label, _ in PASS2_PARTS} | {PASS2_BRANCH}
    pending = [name for name in masters
               if name not in owner and not FLOP.match(masters[name]) and not masters[name].startswith(("ICG", "fake"))
               and name in power]
    queue = list(pending)
    queued = set(queue)
    while queue:
        name = queue.pop()
        queued.discard(name)
        if name in owner:
            continue
        label = part_of_loads(name)
        if label is None:
            continue
        groups[label].add(name)
        owner[name] = label
        # Its drivers may now serve the part alone, and a port buffer after it may follow it
        for pin, net in pins[name].items():
            if pin in OUTPUTS:
                for load, _ in loads.get(net, []):
                    if load not in owner and load not in queued and load in power:
                        queue.append(load)
                        queued.add(load)
            elif net in driver and driver[net] not in owner and driver[net] not in queued:
                source = driver[net]
                if not FLOP.match(masters[source]) and not masters[source].startswith(("ICG", "fake")):
                    queue.append(source)
                    queued.add(source)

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
    pass2_order = [label for label, _ in PASS2_PARTS] + [PASS2_BRANCH]

    def order(key):
        if key.startswith("transmit"):
            return (0, key)
        if key in pass2_order:
            return (1, f"{pass2_order.index(key):02d}")
        return (2, key)

    for label in sorted(groups, key=order):
        members = groups[label]
        value = sum(power.get(name, 0.0) for name in members)
        print(f"{label:36s} {len(members):6d} {1e3 * value:8.3f}")
    physical = [name for name in power if name not in masters]
    print(f"{'fill, tap and end cells':36s} {len(physical):6d} {1e3 * sum(power[name] for name in physical):8.3f}")
    transmit = sum(power.get(name, 0.0) for label, members in groups.items() if label.startswith("transmit")
                   for name in members)
    print(f"{'transmit pipeline in all':36s} {'':6s} {1e3 * transmit:8.3f}")
    pass2 = sum(power.get(name, 0.0) for label in pass2_order for name in groups[label])
    print(f"{'pass-2 datapath in all':36s} {'':6s} {1e3 * pass2:8.3f}")
    print(f"{'standard cells in all':36s} {'':6s} {1e3 * cells_total:8.3f}")

    if args.saif:
        report_toggles(args, groups, pass2_order, masters, pins)


def report_toggles(args, groups, pass2_order, masters, pins):
    """Toggles of each pass-2 part's pins in a window with no block in pass 2. The clock
    gates' own clock pins are counted apart, since they switch with the clock above them."""
    toggles = read_saif(args.saif, args.scope)
    print()
    print(f"toggles in {args.saif}")
    print(f"{'part':40s} {'outputs':>8s} {'flop clk':>8s} {'inputs':>8s} {'scan in':>8s} {'gate clk':>8s}")
    unread = []
    totals = {"outputs": 0, "flop clk": 0, "inputs": 0, "scan in": 0, "gate clk": 0}
    for label in pass2_order:
        counts = {"outputs": 0, "flop clk": 0, "inputs": 0, "scan in": 0, "gate clk": 0}
        switching = []
        for name in sorted(groups[label]):
            if name not in toggles:
                unread.append(name)
                continue
            for pin in pins[name]:
                if pin not in toggles[name]:
                    unread.append(f"{name}/{pin}")
                    continue
                count = toggles[name][pin]
                if masters[name].startswith("ICG") and pin == "CLK":
                    kind = "gate clk"
                elif pin in OUTPUTS:
                    kind = "outputs"
                elif pin == "CLK":
                    kind = "flop clk"
                elif pin == "SI":
                    kind = "scan in"
                else:
                    kind = "inputs"
                counts[kind] += count
                if count and kind != "gate clk":
                    switching.append((count, f"{name}/{pin}"))
        for kind in totals:
            totals[kind] += counts[kind]
        print(f"{label:40s} {counts['outputs']:8d} {counts['flop clk']:8d} {counts['inputs']:8d} "
              f"{counts['scan in']:8d} {counts['gate clk']:8d}")
        for count, where in sorted(switching, reverse=True)[:args.detail]:
            print(f"    {count:8d} {where}")
    if unread:
        sys.exit(f"power groups: {len(unread)} pins of the pass-2 parts have no activity, e.g. {unread[0]}")
    print(f"{'pass-2 datapath in all':40s} {totals['outputs']:8d} {totals['flop clk']:8d} {totals['inputs']:8d} "
          f"{totals['scan in']:8d} {totals['gate clk']:8d}")


if __name__ == "__main__":
    main()
