#!/usr/bin/env python3
"""Standard-cell power of one workload by category (clock network, registers and
combinational logic, each without leakage, and the leakage of all cells) and by unit
(the top-level instances u_*, the spare cells, and the clock root and shared cells),
from the per-instance report that make power-groups writes, and against another
level's reports.

A level is a power folder of the flow (build/power/final, build/eco1/power/final, ...)
holding pnt.v, WORKLOAD/instances.rpt and WORKLOAD/groups_power.rpt. The breakdown
fails when a report is missing, when a line of it does not parse, when the report
and the netlist do not hold the same cells, or when the cells do not add up to the
report's own standard-cell total.

Units follow scripts/power_groups.py: a cell named under a top-level instance (the
flops and the cells that the RTL places) belongs to that instance; the clock buffers
and clock gates whose every sink lies in one unit belong to that unit; every other
cell belongs to the unit that all its loads lie in, repeated until nothing changes
(so hold, repair and port buffers and the unnamed gates of synthesis join the unit
that they feed), and an output port buffer joins the unit that drives it. The cells
named spare_* (the spare cells and their group ties) are a unit of their own; a spare
that a change has connected (any input on a net other than its group's tie) is
counted apart as "spares in use". What is left is the clock root and trunk, the
top-level clock gates g_* that feed more than one unit, and logic shared by units.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
HEADER = re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$")
CELLS_TOTAL = re.compile(rf"^power: standard cells internal {NUMBER} switching {NUMBER} leakage {NUMBER} total {NUMBER} mW$",
                         re.M)
WORKLOAD = re.compile(r"^power: workload (\S+), wires (.*)$", re.M)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"(SDF|DFF|ASYNC)")
PHYSICAL = re.compile(r"(FILLER|PHY|TAP)_")
SPARE = re.compile(r"spare_")
SPARE_TIE_NET = re.compile(r"spare_\w+_tie_\d+_lo$")
CLOCK_PORTS = ("clk", "pclk")

CATEGORIES = ("clock network", "registers", "combinational", "leakage")
SPARES = "spare cells and group ties"
SPARES_USED = "spares in use"
SHARED = "clock root, g_* gates and shared"


class BreakdownError(Exception):
    pass


def read_netlist(path):
    """Master and pin connections of each instance of the layout's netlist."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no netlist {path}")
    masters = {}
    pins = {}
    for match in INSTANCE.finditer(path.read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        pins[name] = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
    if not masters:
        raise BreakdownError(f"no instance read from the netlist {path}")
    return masters, pins


def read_instances(path):
    """Internal, switching, leakage and total power in W of each instance of a
    report_power -instances report. Every line after the header must be a row."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no instance report {path}")
    lines = path.read_text().splitlines()
    start = None
    for number, line in enumerate(lines[:10]):
        if HEADER.match(line):
            start = number
            break
    if start is None:
        raise BreakdownError(f"{path} has no header of a per-instance power report")
    # The header is two lines and a rule of dashes
    if len(lines) < start + 3 or not re.match(r"^-+$", lines[start + 2].strip()):
        raise BreakdownError(f"{path}: line {start + 3} is not the rule under the header")
    power = {}
    for number, line in enumerate(lines[start + 3:], start + 4):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise BreakdownError(f"{path}: line {number} does not parse: {line.strip()[:80]!r}")
        values = [float(value) for value in match.groups()[:4]]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-5 * abs(values[3]) + 1e-12:
            raise BreakdownError(f"{path}: line {number} does not add up: {line.strip()[:80]!r}")
        name = match.group(5).lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
        if name in power:
            raise BreakdownError(f"{path}: line {number} repeats the instance {name}")
        power[name] = values
    if not power:
        raise BreakdownError(f"{path} has no instance rows")
    return power


def read_total(path):
    """The report's own standard-cell figures in mW and its workload."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no power report {path}")
    text = path.read_text()
    match = CELLS_TOTAL.search(text)
    workload = WORKLOAD.search(text)
    if not match or not workload:
        raise BreakdownError(f"{path} has no standard-cell total or workload line of flow/power.tcl")
    return [float(value) for value in match.groups()], workload.group(1), workload.group(2)


def read_saif_clocks(path, scope):
    """Toggles of the CLK pin of each cell directly under the scope of an activity file."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no activity file {path}")
    target = scope.split("/")
    names = []
    opened = []
    depth = 0
    clocks = {}
    net = re.compile(r"^\s*\(CLK \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)")
    with path.open() as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                names.append(text.split(None, 1)[1].replace("\\", ""))
                opened.append(depth)
            elif len(names) == len(target) + 1 and names[:-1] == target:
                match = net.match(line)
                if match:
                    clocks[names[-1]] = int(match.group(1))
            depth += text.count("(") - text.count(")")
            while opened and depth <= opened[-1]:
                opened.pop()
                names.pop()
    if not clocks:
        raise BreakdownError(f"no clock pin under {scope} in {path}")
    return clocks


class Level:
    """One level's breakdown of one workload."""

    def __init__(self, folder, workload, label=None, saif_scope=None):
        folder = Path(folder)
        self.label = label or str(folder)
        self.folder = folder
        self.workload = workload
        self.masters, self.pins = read_netlist(folder / "pnt.v")
        self.power = read_instances(folder / workload / "instances.rpt")
        self.reported, report_workload, self.wires = read_total(folder / workload / "groups_power.rpt")
        if report_workload != workload:
            raise BreakdownError(f"{folder / workload / 'groups_power.rpt'} is the power of {report_workload}, "
                                 f"not of {workload}")
        self.check_cells()
        self.classify()
        self.clock_toggles = None
        if saif_scope:
            self.clock_toggles = read_saif_clocks(folder / "activity" / f"{workload}.saif", saif_scope)

    def check_cells(self):
        report = set(self.power)
        netlist = set(self.masters)
        extra = sorted(report - netlist)
        missing = sorted(netlist - report)
        if extra:
            raise BreakdownError(f"{len(extra)} instances of the report are not in the netlist, e.g. {extra[0]}")
        if missing:
            raise BreakdownError(f"{len(missing)} instances of the netlist have no row in the report, "
                                 f"e.g. {missing[0]}")
        cells = [values for name, values in self.power.items()
                 if name in self.masters and not self.masters[name].startswith("fake")]
        summed = [1e3 * sum(values[index] for values in cells) for index in range(4)]
        for index, label in enumerate(("internal", "switching", "leakage", "total")):
            if abs(summed[index] - self.reported[index]) > max(1e-3, 1e-3 * abs(self.reported[index])):
                raise BreakdownError(f"the cells add up to {summed[index]:.4f} mW {label}, the report gives "
                                     f"{self.reported[index]:.4f} mW")

    def is_buffer(self, name):
        return re.match(r"(BUF|INV|HB|CKINV)", self.masters[name]) is not None

    def classify(self):
        masters, pins = self.masters, self.pins
        driver = {}
        loads = defaultdict(list)
        for name, connections in pins.items():
            for pin, net in connections.items():
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

        # Clock network: buffers, inverters and gates reached from the clock ports
        clock = set()
        frontier = [net for net in CLOCK_PORTS if net in loads]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                if load in clock:
                    continue
                if self.is_buffer(load) and pin == "A":
                    clock.add(load)
                    frontier.append(pins[load].get("Y"))
                elif masters[load].startswith("ICG") and pin == "CLK":
                    clock.add(load)
                    frontier.append(pins[load].get("GCLK"))
        if not clock:
            raise BreakdownError("no clock network found from the ports clk and pclk")
        self.clock = clock

        unit = {}
        used_spares = set()
        for name in masters:
            if PHYSICAL.match(name) or masters[name].startswith("fake"):
                continue
            if SPARE.match(name):
                inputs = [net for pin, net in pins[name].items() if pin not in OUTPUTS]
                if any(not SPARE_TIE_NET.match(net) for net in inputs):
                    used_spares.add(name)
                    unit[name] = SPARES_USED
                else:
                    unit[name] = SPARES
            elif "." in name and name.split(".")[0].startswith("u_"):
                unit[name] = name.split(".")[0]
            elif FLOP.match(masters[name]):
                unit[name] = SHARED
        self.used_spares = used_spares

        # Clock cells by the units of their sinks, from the leaves up
        sinks_of = {}

        def sinks(name):
            if name in sinks_of:
                return sinks_of[name]
            found = set()
            sinks_of[name] = found
            output = pins[name].get("GCLK" if masters[name].startswith("ICG") else "Y")
            for load, pin in loads.get(output, []):
                if load in clock:
                    found |= sinks(load)
                else:
                    found.add(unit.get(load, SHARED) if not masters[load].startswith("fake")
                              else unit_of_macro(load))
            return found

        def unit_of_macro(name):
            return name.split(".")[0] if "." in name else SHARED

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
        for name in sorted(clock):
            if name in unit:
                continue
            found = sinks(name)
            unit[name] = next(iter(found)) if len(found) == 1 else SHARED

        # Other cells by the units of their loads, until nothing changes
        def unit_of_loads(name):
            found = set()
            for pin, net in pins[name].items():
                if pin not in OUTPUTS:
                    continue
                cells = loads.get(net, [])
                if not cells:
                    # A port: a buffer that drives only ports follows its driver
                    if self.is_buffer(name):
                        source = driver.get(pins[name].get("A"))
                        found.add(unit.get(source) if source else None)
                    else:
                        found.add(None)
                    continue
                for load, _ in cells:
                    if masters[load].startswith("fake"):
                        found.add(unit_of_macro(load))
                    else:
                        found.add(unit.get(load))
            if len(found) == 1:
                label = found.pop()
                if label not in (None, SPARES):
                    return label
            return None

        pending = sorted(name for name in masters if name not in unit and not PHYSICAL.match(name)
                         and not masters[name].startswith("fake"))
        queue = list(pending)
        queued = set(queue)
        while queue:
            name = queue.pop()
            queued.discard(name)
            if name in unit:
                continue
            label = unit_of_loads(name)
            if label is None:
                continue
            unit[name] = label
            for pin, net in pins[name].items():
                if pin in OUTPUTS:
                    for load, _ in loads.get(net, []):
                        if load not in unit and load not in queued and load in pins and not PHYSICAL.match(load):
                            queue.append(load)
                            queued.add(load)
                else:
                    source = driver.get(net)
                    if source and source not in unit and source not in queued \
                            and not masters[source].startswith("fake"):
                        queue.append(source)
                        queued.add(source)
        for name in pending:
            unit.setdefault(name, SHARED)
        self.unit = unit

        # Power of each unit by category, in mW
        table = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(lambda: defaultdict(int))
        for name, (internal, switching, leakage, total) in self.power.items():
            if name not in unit:
                continue
            dynamic = 1e3 * (internal + switching)
            if name in clock:
                category = "clock network"
            elif FLOP.match(masters[name]):
                category = "registers"
            else:
                category = "combinational"
            label = unit[name]
            table[label][category] += dynamic
            table[label]["leakage"] += 1e3 * leakage
            table[label]["total"] += 1e3 * total
            counts[label][category] += 1
            counts[label]["cells"] += 1
        self.table = table
        self.counts = counts
        self.macros = 1e3 * sum(values[3] for name, values in self.power.items()
                                if name in masters and masters[name].startswith("fake"))

    def category(self, name):
        return sum(row[name] for row in self.table.values())

    def total(self):
        return sum(row["total"] for row in self.table.values())

    def clocked_flops(self, label):
        """Flop clock edges of a unit in the window, in thousands."""
        if self.clock_toggles is None:
            return None
        return sum(self.clock_toggles.get(name, 0) for name, owner in self.unit.items()
                   if owner == label and FLOP.match(self.masters[name])) / 2e3


def unit_order(labels, levels):
    def key(label):
        if label == SHARED:
            return (1, label)
        if label in (SPARES, SPARES_USED):
            return (2, label)
        return (0, -max(level.table[label]["total"] for level in levels if label in level.table), label)
    return sorted(labels, key=key)


def format_tables(levels):
    lines = []
    first = levels[0]
    lines.append(f"power breakdown: workload {first.workload}, standard cells at TT, mW")
    for level in levels:
        lines.append(f"power breakdown: {level.label}: {level.folder} (wires {level.wires}), "
                     f"{len(level.power)} rows, report total {level.reported[3]:.4f} mW, cells add up to "
                     f"{level.total():.4f} mW, macros {level.macros:.4f} mW apart")
    width = 12
    header = f"{'category':34s}" + "".join(f"{level.label:>{width}s}" for level in levels)
    if len(levels) == 2:
        header += f"{'change':>{width}s}"
    lines += ["", header]
    for category in CATEGORIES + ("total",):
        values = [level.category(category) for level in levels]
        name = category + (" (dynamic)" if category not in ("leakage", "total") else "")
        row = f"{name:34s}" + "".join(f"{value:{width}.4f}" for value in values)
        if len(levels) == 2:
            row += f"{values[1] - values[0]:+{width}.4f}"
        lines.append(row)

    labels = set()
    for level in levels:
        labels |= set(level.table)
    for level in levels:
        lines += ["", f"units of {level.label}: dynamic power by category, leakage and total, mW"]
        lines.append(f"{'unit':34s}{'cells':>7s}{'flops':>7s}{'clock':>9s}{'registers':>10s}{'comb.':>9s}"
                     f"{'leakage':>9s}{'total':>9s}" + (f"{'kclk':>8s}" if level.clock_toggles else ""))
        for label in unit_order(labels, levels):
            row = level.table.get(label, defaultdict(float))
            count = level.counts.get(label, defaultdict(int))
            text = (f"{label:34s}{count['cells']:7d}{count['registers']:7d}{row['clock network']:9.4f}"
                    f"{row['registers']:10.4f}{row['combinational']:9.4f}{row['leakage']:9.4f}{row['total']:9.4f}")
            if level.clock_toggles is not None:
                text += f"{level.clocked_flops(label):8.1f}"
            lines.append(text)
        lines.append(f"{'standard cells in all':34s}{sum(c['cells'] for c in level.counts.values()):7d}"
                     f"{sum(c['registers'] for c in level.counts.values()):7d}"
                     f"{level.category('clock network'):9.4f}{level.category('registers'):10.4f}"
                     f"{level.category('combinational'):9.4f}{level.category('leakage'):9.4f}{level.total():9.4f}")
        if level.clock_toggles is not None:
            lines.append("kclk: thousands of flop clock edges in the window (CLK toggles / 2)")
        if level.used_spares:
            lines.append(f"{len(level.used_spares)} spares are connected to logic and count as {SPARES_USED!r}")

    if len(levels) == 2:
        lines += ["", f"units, total mW: {levels[0].label} against {levels[1].label}"]
        lines.append(f"{'unit':34s}{levels[0].label:>{width}s}{levels[1].label:>{width}s}{'change':>{width}s}"
                     f"{'clock':>9s}{'registers':>10s}{'comb.':>9s}{'leakage':>9s}")
        for label in unit_order(labels, levels):
            rows = [level.table.get(label, defaultdict(float)) for level in levels]
            change = {key: rows[1][key] - rows[0][key] for key in CATEGORIES + ("total",)}
            lines.append(f"{label:34s}{rows[0]['total']:{width}.4f}{rows[1]['total']:{width}.4f}"
                         f"{change['total']:+{width}.4f}{change['clock network']:+9.4f}{change['registers']:+10.4f}"
                         f"{change['combinational']:+9.4f}{change['leakage']:+9.4f}")
        lines.append(f"{'standard cells in all':34s}{levels[0].total():{width}.4f}{levels[1].total():{width}.4f}"
                     f"{levels[1].total() - levels[0].total():+{width}.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="power folder of the level (holds pnt.v and WORKLOAD/)")
    parser.add_argument("--label", help="name of the level in the tables")
    parser.add_argument("--against", help="power folder of a level to compare with, shown first")
    parser.add_argument("--against-label", help="name of that level")
    parser.add_argument("--workload", default="idle_apb")
    parser.add_argument("--scope", help="the design's hierarchy in the activity files; counts the flops' clock "
                        "edges of each unit from WORKLOAD's activity file")
    parser.add_argument("--max-rise", type=float,
                        help="fail when the level's standard-cell total exceeds the other level's by more than "
                        "this many mW")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        level = Level(args.dir, args.workload, args.label, args.scope)
        levels = [level]
        if args.against:
            levels.insert(0, Level(args.against, args.workload, args.against_label, args.scope))
    except (BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"power breakdown: FAIL, {error}")
        return 1

    lines = format_tables(levels)
    status = 0
    if args.max_rise is not None:
        if len(levels) < 2:
            lines.append("power breakdown: FAIL, --max-rise needs --against")
            status = 1
        else:
            rise = levels[1].total() - levels[0].total()
            verdict = "PASS" if rise <= args.max_rise else "FAIL"
            lines.append("")
            lines.append(f"power breakdown: {verdict} {args.workload} of {levels[1].label} at {levels[1].total():.4f} mW, "
                         f"{rise:+.4f} mW against {levels[0].label} (at most {args.max_rise:+.4f})")
            status = 0 if verdict == "PASS" else 1
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
