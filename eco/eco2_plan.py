#!/usr/bin/env python3
"""Spare-cell plan of the change eco2 on one grade's routed layout."""

import argparse
import csv
import math
import random
import re
import sys
from pathlib import Path

# Terms of the counters' step, by probe register of the probe netlist
STEP_TERMS = (["admit_refused"] + [f"dropv[{i}]" for i in range(6)]
              + [f"abandonv[{i}]" for i in range(6)] + ["tag", "logdrop"])
OTHER_TERMS = ["rst", "take", "addr_status"]

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
TOKEN = re.compile(r"\\\S+|\d+(?![\d'])|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){}.,;=\[\]:]|\S")
MACRO_OUTPUTS = ("rd_out", "rdata_out")
BUFFER_CELL = re.compile(r"^(BUF|HB)")


# ---------------------------------------------------------------------------
# Liberty functions of the kit's cells

def read_liberty(paths):
    import gzip
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = braced(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = braced(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[match.group(1)] = {"pins": pins, "seq": sequential}
    if not cells:
        sys.exit("eco2 plan: FAIL, no cell in the Liberty files")
    return cells


def braced(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


# ---------------------------------------------------------------------------
# Structural netlist

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand(tokens, buses):
    tokens = [t for t in tokens if t not in ("{", "}", ",")]
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            nets.extend(f"1'b{(number >> k) & 1}" for k in range(int(width) - 1, -1, -1))
            index += 1
            continue
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{k}]" for k in range(high, low + step, step))
                index += 6
            else:
                nets.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{k}]" for k in range(high, low + step, step))
        else:
            nets.append(name)
        index += 1
    return nets


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        buses = {}
        text = Path(path).read_text()
        text = re.sub(r"//.*", "", text)
        body = text[text.index("module"):text.rindex("endmodule")]
        for statement in body.split(";")[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                if len(tokens) > 1 and tokens[1] == "[":
                    for name in tokens[6:]:
                        if name != ",":
                            buses[unescape(name)] = (int(tokens[2]), int(tokens[4]))
                continue
            if head == "assign":
                equal = tokens.index("=")
                for left, right in zip(expand(tokens[1:equal], buses), expand(tokens[equal + 1:], buses)):
                    self.alias[left] = right
                continue
            cell, name = head, unescape(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] != ".":
                    index += 1
                    continue
                pin = tokens[index + 1]
                depth, end = 1, index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                pins[pin] = expand(tokens[index + 3:end - 1], buses)
                index = end
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for bit, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (name, pin, len(nets) - 1 - bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            sys.exit(f"eco2 plan: FAIL, no instance in {path}")

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info is None:
            return "output" if pin in MACRO_OUTPUTS else "input"
        return info["pins"][pin][0]

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            sys.exit(f"eco2 plan: FAIL, {instance}/{pin} is not connected to one net")
        return nets[0]

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"eco2 plan: FAIL, {len(found)} registers match {pattern}")
        return found[0]


# ---------------------------------------------------------------------------
# Values of nets on random register and port states

class Evaluator:
    """Evaluates every net as a bit vector over random states of the registers, ports
    and memory outputs. Multi-bit registers take whole words that are often zero, all
    ones, one-hot or small, so that address decodes and full tests are exercised."""

    def __init__(self, netlist, variables):
        self.netlist = netlist
        self.variables = variables
        self.memo = {}

    def value(self, net):
        stack = [net]
        memo = self.memo
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                memo[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current in netlist.alias:
                source = netlist.alias[current]
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.variables.port(current)
                stack.pop()
                continue
            instance, pin, bit = driver
            cell, pins = netlist.instances[instance]
            info = netlist.cells.get(cell)
            if info is None:
                memo[current] = self.variables.get(("macro", instance, pin, bit))
                stack.pop()
                continue
            if info["seq"]:
                state = self.variables.register(instance)
                memo[current] = state ^ MASK if pin == "QN" else state
                stack.pop()
                continue
            inputs = [p for p in pins if info["pins"].get(p, (None,))[0] == "input"]
            missing = [pins[p][0] for p in inputs if pins[p][0] not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = info["pins"][pin][1].strip()
            if function in ("0", "1"):
                memo[current] = MASK if function == "1" else 0
            else:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                memo[current] = eval(expression, {}, {p: memo[pins[p][0]] for p in inputs}) & MASK
            stack.pop()
        return memo[net]


class Variables:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.words = {}

    def get(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(PATTERNS)
        return self.values[key]

    def port(self, net):
        if net.split("[")[0] in ("scan_en", "scan_mode"):
            return 0
        return self.get(("port", net))

    def register(self, name):
        match = re.fullmatch(r"(.*)\[(\d+)\](\$.*)?", name)
        if not match or int(match.group(2)) >= 32:
            return self.get(("register", name))
        key = ("register", match.group(1), int(match.group(2)))
        if key not in self.values:
            words = self.word_values(match.group(1))
            bit = int(match.group(2))
            vector = 0
            for pattern, word in enumerate(words):
                vector |= ((word >> bit) & 1) << pattern
            self.values[key] = vector
        return self.values[key]

    def word_values(self, base):
        if base not in self.words:
            choice = self.random
            words = []
            for _ in range(PATTERNS):
                kind = choice.randrange(6)
                if kind == 0:
                    words.append(choice.getrandbits(32))
                elif kind == 1:
                    words.append(0)
                elif kind == 2:
                    words.append(0xFFFFFFFF)
                elif kind == 3:
                    words.append(choice.randrange(96) & ~3)
                elif kind == 4:
                    words.append(1 << choice.randrange(32))
                else:
                    words.append(choice.randrange(96) + 60)
            self.words[base] = words
        return self.words[base]


# ---------------------------------------------------------------------------
# Layout

def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        sys.exit(f"eco2 plan: FAIL, no placed component in {path}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------------------
# Plan

class Plan:
    def __init__(self, netlist, places, spares):
        self.netlist = netlist
        self.places = places
        self.free = spares
        self.lines = []
        self.used = []

    def net_place(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]]
        for name, place in self.new_places.items():
            if name == net:
                return place
        sys.exit(f"eco2 plan: FAIL, no place for the driver of {net}")

    new_places = {}

    def take(self, kinds, target, role):
        best = None
        for spare in self.free:
            if spare["kind"] not in kinds:
                continue
            span = distance((spare["x"], spare["y"]), target)
            if best is None or span < best[0]:
                best = (span, spare)
        if best is None:
            sys.exit(f"eco2 plan: FAIL, no free spare of kind {kinds} for {role}")
        self.free.remove(best[1])
        return best

    def gate(self, kinds, inputs, role, extra_points=()):
        points = [self.net_place(net) for net in inputs] + list(extra_points)
        target = centre(points)
        span, spare = self.take(kinds, target, role)
        output = f"eco2_{role}"
        pins = "AB"
        connections = " ".join(f"{pins[i]} {net}" for i, net in enumerate(inputs))
        if spare["kind"] in ("delay", "inv", "buf"):
            connections = f"A {inputs[0]}"
        self.lines.append(f"spare_gate {spare['name']} {{{connections}}} {output}")
        self.used.append((spare["name"], spare["cell"], spare["kind"], role, span))
        self.new_places[output] = (spare["x"], spare["y"])
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the start layout")
    parser.add_argument("--probe", required=True, help="synthesized netlist of the patched RTL with probe registers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="hand-off spare list")
    parser.add_argument("--chains", required=True, help="scan chain list of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f"eco2 plan: {len(cells)} cells read from {len(args.liberty)} Liberty files")
    base = Netlist(args.netlist, cells)
    probe = Netlist(args.probe, cells)
    print(f"eco2 plan: {len(base.instances)} instances in the start netlist, {len(probe.instances)} in the probe netlist")

    # Find the start netlist's nets that carry each wanted term, or its complement
    variables = Variables(2)
    probe_values = Evaluator(probe, variables)
    base_values = Evaluator(base, variables)
    wanted = {}
    for term in STEP_TERMS + OTHER_TERMS:
        vector_term = re.fullmatch(r"(\w+)\[(\d+)\]", term)
        if vector_term:
            pattern = rf"u_sequencer\.probe_{vector_term.group(1)}_q\[{vector_term.group(2)}\](\$.*)?"
        else:
            pattern = rf"u_sequencer\.probe_{term}_q(\$.*)?"
        register = probe.register(pattern)
        vector = probe_values.value(probe.pin_net(register, "D"))
        if vector in (0, MASK):
            sys.exit(f"eco2 plan: FAIL, probe {term} is constant on the random states")
        wanted[vector] = (term, False)
        wanted[vector ^ MASK] = (term, True)
    found = {}
    nets = sorted(set(base.driver) | set(base.alias))
    for net in nets:
        vector = base_values.value(net)
        if vector in wanted:
            term, inverted = wanted[vector]
            found.setdefault(term, []).append((net, inverted))
    missing = [term for term in STEP_TERMS + OTHER_TERMS if term not in found]
    if missing:
        sys.exit(f"eco2 plan: FAIL, no net of the start netlist carries {', '.join(missing)}")

    places = read_places(args.def_file)
    spares = []
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            spares.append({"name": row["name"], "cell": row["cell"], "kind": row["kind"],
                           "group": row["group"], "x": float(row["x_um"]), "y": float(row["y_um"])})
    plan = Plan(base, places, [s for s in spares if not s["group"].startswith("spare_id")])

    # Choose each term's net: the complement where one exists, then the net nearest
    # the response register, so that the tree works on one polarity
    response = base.register(r"u_sequencer\.rsp_local_rdata\[3\](\$.*)?")
    response_place = places[response]

    def choose(term, inverted=None):
        options = [entry for entry in found[term] if inverted is None or entry[1] == inverted]
        if not options:
            return None
        options.sort(key=lambda entry: (entry[1] is False, distance(plan.net_place(entry[0]), response_place)))
        return options[0]

    # Spare flop of the control group nearest the response register and the step terms
    step_points = [plan.net_place(choose(term)[0]) for term in STEP_TERMS]
    flop_target = centre(step_points + [response_place] * len(step_points))
    span, flop = plan.take({"sdff"}, flop_target, "flag")
    flop_place = (flop["x"], flop["y"])
    plan.used.append((flop["name"], flop["cell"], "sdff", "flag", span))
    flag_qn = "eco2_flag_qn"
    plan.new_places[flag_qn] = flop_place

    # Step terms to "no step" form, then an AND tree, pairing the nearest first
    no_step = []
    events = []
    for term in STEP_TERMS:
        net, inverted = choose(term)
        (no_step if inverted else events).append(net)
    while len(events) >= 2:
        first = events.pop(0)
        events.sort(key=lambda net: distance(plan.net_place(net), plan.net_place(first)))
        second = events.pop(0)
        no_step.append(plan.gate({"nor2"}, [first, second], f"no_event_{len(no_step)}"))
    if events:
        no_step.append(plan.gate({"inv"}, [events[0]], "no_event_single"))
    level = 0
    while len(no_step) > 1:
        next_level = []
        items = list(no_step)
        while len(items) >= 2:
            first = items.pop(0)
            items.sort(key=lambda net: distance(plan.net_place(net), plan.net_place(first)))
            second = items.pop(0)
            next_level.append(plan.gate({"and2"}, [first, second], f"no_step_{level}_{len(next_level)}",
                                        extra_points=[flop_place]))
        next_level.extend(items)
        no_step = next_level
        level += 1
    no_step_net = no_step[0]

    # Status read taken by the core: take & addr == STATUS & !write
    take, take_inverted = choose("take", False)
    write_register = base.register(r"u_apb\.cmd_write_q(\$.*)?")
    write_low = base.pin_net(write_register, "QN")
    address, address_inverted = choose("addr_status", True) or choose("addr_status", False)
    take_read_low = plan.gate({"nand2"}, [take, write_low], "take_read_low", extra_points=[flop_place])
    if address_inverted:
        status_read = plan.gate({"nor2"}, [address, take_read_low], "status_read", extra_points=[flop_place])
    else:
        sys.exit("eco2 plan: FAIL, the STATUS decode exists only in true polarity")
    reset, _ = choose("rst", False)
    reset_low, _ = choose("rst", True)

    # Next state: D = !rst & (step | (flag & !read)) = NOR2(AND2(no_step, QN | read), rst)
    kept_low = plan.gate({"or2"}, [flag_qn, status_read], "kept_low", extra_points=[flop_place])
    idle = plan.gate({"and2"}, [no_step_net, kept_low], "idle", extra_points=[flop_place])
    flag_d = plan.gate({"nor2"}, [idle, reset], "flag_d", extra_points=[flop_place])

    # Read data bit 3 in the read's cycle: old D | (read & !rst & flag)
    read_low = plan.gate({"nand2"}, [status_read, reset_low], "read_low", extra_points=[response_place])
    read_flag = plan.gate({"nor2"}, [flag_qn, read_low], "read_flag", extra_points=[response_place])

    # Follow rsp_local_rdata[3]'s D back through its buffers to the logic
    load = f"{response}/D"
    net = base.pin_net(response, "D")
    while True:
        driver = base.driver.get(net)
        cell = base.instances[driver[0]][0] if driver else ""
        loads = base.loads.get(net, [])
        if not BUFFER_CELL.match(cell) or len(loads) != 1:
            break
        load = f"{driver[0]}/A"
        net = base.pin_net(driver[0], "A")
    response_data = plan.gate({"or2"}, [net, read_flag], "response_data",
                              extra_points=[places[load.rsplit("/", 1)[0]]])
    plan.lines.append(f"move_load {{{load}}} {net} {response_data}")

    # Clock: the leaf of the sequencer's gated clock nearest the flop, among those
    # that clock a register of the counters or the responses
    gate_cell = "g_seq.u_icg"
    root = base.pin_net(gate_cell, "GCLK")
    leaves = {}
    for net_name, loads in base.loads.items():
        if not net_name.startswith("clknet_leaf_") or not net_name.endswith(f"_{root}"):
            continue
        registers = [name for name, pin in loads if pin == "CLK" and
                     re.match(r"u_sequencer\.(drop_count|abandon_count|tag_count|log_drop_count|rsp_local_rdata)", name)]
        if registers:
            sinks = [places[name] for name, pin in loads if name in places]
            leaves[net_name] = (distance(centre(sinks), flop_place), len(loads), registers)
    if not leaves:
        sys.exit(f"eco2 plan: FAIL, no leaf of {root} clocks a counter or response register")
    leaf = min(leaves, key=lambda name: leaves[name][0])
    print(f"eco2 plan: clock leaf {leaf}, {leaves[leaf][1]} sinks, centre {leaves[leaf][0]:.1f} um from the flop")

    # Scan: after the chain flop nearest the spare flop, ahead of the flop that follows it
    chain_flops = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, clock, length, inverting, first, last = line.split()
        chain_flops[int(index)] = (clock, int(length), int(inverting), first.replace("\\", ""), last.replace("\\", ""))
    successor = {}
    for name, (cell, pins) in base.instances.items():
        if not cell.startswith("SDF") or name.startswith("spare_"):
            continue
        source = pins["SI"][0]
        # follow the scan input back through buffers to the previous flop
        while True:
            driver = base.driver.get(source)
            if driver is None:
                break
            driver_cell = base.instances[driver[0]][0]
            if BUFFER_CELL.match(driver_cell) or driver_cell.startswith("INV"):
                source = base.pin_net(driver[0], "A")
                continue
            if driver_cell.startswith("SDF"):
                successor[driver[0]] = name
            break
    chain_of = {}
    for index, (clock, length, inverting, first, last) in chain_flops.items():
        flop_name = first
        count = 1
        chain_of[flop_name] = index
        while flop_name != last:
            flop_name = successor.get(flop_name)
            if flop_name is None:
                sys.exit(f"eco2 plan: FAIL, chain {index} breaks after {count} flops")
            chain_of[flop_name] = index
            count += 1
        if count != length:
            sys.exit(f"eco2 plan: FAIL, chain {index} has {count} flops, the list gives {length}")
    candidates = [name for name, index in chain_of.items()
                  if chain_flops[index][0] == "clk" and name in successor]
    previous = min(candidates, key=lambda name: distance(places[name], flop_place))
    following = successor[previous]
    chain = chain_of[previous]
    scan_net = base.pin_net(following, "SI")
    scan_enable = base.pin_net(following, "SE")
    # A delay cell on the scan input, since the flop that shifts into the flag sits on
    # another gated clock whose leaf can arrive first (0.3 ps of hold at the fast corner
    # without it, on the first layout of the change)
    scan_input = plan.gate({"delay"}, [scan_net], "scan_delay", extra_points=[flop_place])
    print(f"eco2 plan: scan chain {chain}, after {previous} and ahead of {following}, "
          f"{distance(places[previous], flop_place):.1f} um from the flop")

    # Version 3: ID[0] moves from its TIELO to the spare TIEHI beside it
    version_tie = "u_apb.u_id_bit0.u_tie"
    if version_tie not in base.instances:
        sys.exit(f"eco2 plan: FAIL, no {version_tie}")
    version_net = base.pin_net(version_tie, "L")
    version_loads = base.loads.get(version_net, [])
    if len(version_loads) != 1:
        sys.exit(f"eco2 plan: FAIL, {version_net} has {len(version_loads)} loads")

    # Write the plan
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/eco2_plan.py for grade {args.grade}; do not edit\n\n")
        out.write("# Flag flop, its clock, scan and data\n")
        out.write(f"set flag_flop {flop['name']}\n")
        out.write(f"spare_flop {flop['name']} {flag_qn} {{CLK {leaf} D eco2_flag_d SE {scan_enable} SI {scan_input}}}\n")
        out.write(f"move_load {{{following}/SI}} {scan_net} {flag_qn}\n")
        out.write(f"set scan_chain {{{chain} {previous} {following}}}\n\n")
        out.write("# Logic of the flag and the read data\n")
        for line in plan.lines:
            out.write(line + "\n")
        tie = "spare_id0_tiehi_0"
        load_name, load_pin = version_loads[0]
        out.write("\n# Version 3\n")
        out.write(f"spare_tie {tie} {{{load_name}/{load_pin}}} {version_net}\n\n")
        out.write("# Spares used: name, cell, kind, role, distance from its logic in um\n")
        out.write("set spares_used {\n")
        for name, cell, kind, role, span in plan.used:
            out.write(f"  {{{name} {cell} {kind} {role} {span:.1f}}}\n")
        out.write("}\n")
    print(f"eco2 plan: {len(plan.used)} spares, largest distance {max(u[4] for u in plan.used):.1f} um, "
          f"written to {args.out}")
    for term in STEP_TERMS + OTHER_TERMS:
        print(f"eco2 plan: {term:14s} " + " ".join(f"{net}{'(inverted)' if inv else ''}" for net, inv in found[term][:4]))


if __name__ == "__main__":
    main()
