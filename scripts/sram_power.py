#!/usr/bin/env python3
"""SRAM power of each workload from the macros' enabled cycles and clock toggles."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratio import RUNS  # noqa: E402

# Clock pin, enable pin and clock of every port of each macro. A read of the
# log is enabled for a whole pclk cycle but counts as one enabled cycle, as a
# write does, so that every access costs the same energy.
PORTS = {
    "fakeram_256x64": (("clk", "ce_in", "clk"),),
    "fakeregfile_64x64": (("wclk", "wen_in", "clk"), ("rclk", "ren_in", "pclk")),
}

TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
VOLTAGE_UNITS = {"1V": 1.0, "1mV": 1e-3}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}
POWER_UNITS = {"1W": 1.0, "1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12}

# Lines of an activity file
SAIF_OPEN = re.compile(r"^\((SAIFILE)$")
SAIF_HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|PROGRAM_VERSION|VERSION|"
                         r"DIVIDER|TIMESCALE|DURATION)\s+(.*?)\s*\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE\s+(?:\S+\s+)?(\S+)$")
SAIF_GROUP = re.compile(r"^\((NET|PORT)$")
SAIF_NET = re.compile(r"^\((\S+)((?:\s+\([A-Z][A-Z0-9]\s+\d+\))+)\)$")
SAIF_FIELD = re.compile(r"\(([A-Z][A-Z0-9])\s+(\d+)\)")
SAIF_CLOSE = re.compile(r"^\)+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def group_body(text, start):
    """Text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("a group is not closed")


def attribute(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+?)\"?\s*;", text)
    if not match:
        raise ValueError(f"{path} gives no {name}")
    return match.group(1).strip()


def read_liberty(path, master):
    """Energy of a toggle on each clock pin in J, the leakage in W, and the voltage of the view."""
    text = Path(path).read_text()

    # Units
    voltage = VOLTAGE_UNITS.get(attribute(text, "voltage_unit", path))
    power = POWER_UNITS.get(attribute(text, "leakage_power_unit", path))
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if voltage is None or power is None or not load or load.group(2).lower() not in CAPACITANCE_UNITS:
        raise ValueError(f"{path} has units that are not read here")
    energy_unit = float(load.group(1)) * CAPACITANCE_UNITS[load.group(2).lower()] * voltage * voltage

    # Cell
    cell = re.search(rf"\bcell\s*\(\s*\"?{master}\"?\s*\)", text)
    if not cell:
        raise ValueError(f"{path} has no cell {master}")
    body = group_body(text, cell.end())
    leakage = float(attribute(body, "cell_leakage_power", path)) * power

    # Clock pins, each at the largest energy of its table
    clocks = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, pin.end())
        if not re.search(r"\bclock\s*:\s*true\s*;", pin_body):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(([^)]*)\)", pin_body)
            values = re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table.group(1)) if table else []
            if not values:
                raise ValueError(f"{path}: clock pin {pin.group(1)} of {master} has no {edge} table")
            energies.append(max(float(value) for value in values))
        clocks[pin.group(1)] = energy_unit * sum(energies) / 2
    nominal = float(attribute(text, "nom_voltage", path))
    return clocks, leakage, nominal


def read_instances(path, masters):
    """Macro instances of the netlist, by name."""
    text = Path(path).read_text()
    pattern = re.compile(rf"^\s*({'|'.join(masters)})\s+(\\\S+|\S+)\s*\(", re.M)
    return {unescape(name): master for master, name in pattern.findall(text)}


def read_activity(path, scope, instances):
    """Duration in s, and the high time in s and the toggles of every net of the macro instances."""
    scale = None
    duration = None
    stack = []
    instance = None
    nets = {name: {} for name in instances}
    wanted = {f"{scope}/{name}": name for name in instances}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            match = SAIF_NET.match(line)
            if match:
                if instance is not None:
                    fields = dict(SAIF_FIELD.findall(match.group(2)))
                    if "T1" not in fields or "TC" not in fields:
                        raise ValueError(f"{path}:{number}: the net gives no T1 and TC: {line}")
                    nets[instance][unescape(match.group(1))] = (int(fields["T1"]), int(fields["TC"]))
                continue
            match = SAIF_INSTANCE.match(line)
            if match:
                stack.append(("INSTANCE", unescape(match.group(1))))
                instance = wanted.get("/".join(name for kind, name in stack if kind == "INSTANCE"))
                continue
            match = SAIF_GROUP.match(line) or SAIF_OPEN.match(line)
            if match:
                stack.append((match.group(1), ""))
                continue
            if SAIF_CLOSE.match(line):
                if len(line) > len(stack):
                    raise ValueError(f"{path}:{number}: more groups closed than opened")
                del stack[len(stack) - len(line):]
                instance = wanted.get("/".join(name for kind, name in stack if kind == "INSTANCE"))
                continue
            match = SAIF_HEADER.match(line)
            if match:
                key, value = match.groups()
                if key == "TIMESCALE":
                    unit = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us)", value)
                    if not unit:
                        raise ValueError(f"{path}:{number}: timescale {value} is not read here")
                    scale = int(unit.group(1)) * TIME_UNITS[unit.group(2)]
                elif key == "DURATION":
                    duration = float(value)
                continue
            raise ValueError(f"{path}:{number}: line not understood: {line[:100]}")
    if stack:
        raise ValueError(f"{path} ends inside a group, so it is cut short")
    if scale is None or not duration:
        raise ValueError(f"{path} gives no timescale and duration")
    converted = {name: {net: (high * scale, toggles) for net, (high, toggles) in found.items()}
                 for name, found in nets.items()}
    return duration * scale, converted


def clock_periods(limits):
    """Period of each functional clock in s."""
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            periods[clock["name"]] = clock["period_ns"] * 1e-9
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that the activity runs simulated")
    parser.add_argument("--activity", required=True, help="folder with one activity file a workload run")
    parser.add_argument("--scope", required=True, help="hierarchy of the design in the activity files")
    parser.add_argument("--liberty", required=True, nargs="+", help="the macros' views, as the flow reads them")
    parser.add_argument("--limits", required=True, help="the grade's limits, with each macro's power while enabled")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Enabled power of each macro and the clocks' periods, from the grade's limits
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    enabled_mw = limits.get("power", {}).get("macro_mw", {})
    periods = clock_periods(limits)
    missing = sorted(set(PORTS) - set(enabled_mw)) + sorted({clock for ports in PORTS.values()
                                                             for _, _, clock in ports} - set(periods))
    if missing:
        print(f"sram power: FAIL, {args.limits} gives no power or period for {', '.join(missing)}")
        return 1
    print("sram power: " + ", ".join(f"{master} {enabled_mw[master]} mW while enabled" for master in PORTS)
          + ", from " + args.limits)

    # Clock energy and leakage of each macro, from its view
    views = {}
    for master in PORTS:
        paths = [path for path in args.liberty if Path(path).name == f"{master}.lib"]
        if len(paths) != 1:
            print(f"sram power: FAIL, give exactly one view {master}.lib")
            return 1
        try:
            clocks, leakage, voltage = read_liberty(paths[0], master)
        except (OSError, ValueError) as error:
            print(f"sram power: FAIL, {error}")
            return 1
        if set(clocks) != {pin for pin, _, _ in PORTS[master]}:
            print(f"sram power: FAIL, {paths[0]} has clock pins {sorted(clocks)}, not those of {master}")
            return 1
        views[master] = (clocks, leakage)
        energies = ", ".join(f"{pin} {1e12 * energy:.3f} pJ" for pin, energy in clocks.items())
        print(f"sram power: {master} at {voltage:g} V from {paths[0]}: a clock toggle {energies}, "
              f"leakage {1e6 * leakage:.1f} uW")

    # Macro instances of the netlist
    try:
        instances = read_instances(args.netlist, PORTS)
    except OSError as error:
        print(f"sram power: FAIL, {error}")
        return 1
    for master in PORTS:
        if master not in instances.values():
            print(f"sram power: FAIL, {args.netlist} holds no {master}")
            return 1
    print(f"sram power: {len(instances)} macros in {args.netlist}")

    # Each workload's window
    core = periods["clk"]
    lines = []
    sums = {}
    for workload, run in RUNS.items():
        path = Path(args.activity) / f"{run}.saif"
        if not path.is_file():
            print(f"sram power: FAIL, no activity file {path} for {workload}")
            return 1
        print(f"sram power: {workload}: reading {path}")
        try:
            duration, nets = read_activity(path, args.scope, instances)
        except (OSError, ValueError) as error:
            print(f"sram power: FAIL, {error}")
            return 1
        window_cycles = duration / core
        lines.append(f"Workload {workload} ({run}), window {1e9 * duration:.3f} ns, {window_cycles:.1f} cycles "
                     f"of {1e9 * core:.3f} ns")
        lines.append(f"{'instance':30} {'macro':18} {'enabled':>9} {'window':>8} {'share':>7} {'enabled':>8} "
                     f"{'toggles':>8} {'clock':>7} {'leakage':>7} {'total':>7}")
        lines.append(f"{'':30} {'':18} {'cycles':>9} {'cycles':>8} {'':>7} {'mW':>8} {'':>8} {'mW':>7} "
                     f"{'mW':>7} {'mW':>7}")
        totals = [0.0, 0.0, 0.0]
        for name, master in sorted(instances.items()):
            clocks, leakage = views[master]
            if not nets[name]:
                print(f"sram power: FAIL, {path} holds no macro {name} under {args.scope}")
                return 1
            enabled_cycles = 0.0
            toggles = 0
            clock_w = 0.0
            for clock_pin, enable_pin, clock in PORTS[master]:
                for pin in (clock_pin, enable_pin):
                    if pin not in nets[name]:
                        print(f"sram power: FAIL, {path} has no {pin} of {name} under {args.scope}")
                        return 1
                high, _ = nets[name][enable_pin]
                _, clock_toggles = nets[name][clock_pin]
                enabled_cycles += high / periods[clock]
                toggles += clock_toggles
                clock_w += clock_toggles * clocks[clock_pin] / duration
            share = enabled_cycles / window_cycles
            enabled_w = 1e-3 * enabled_mw[master] * share
            figures = (enabled_w, clock_w, leakage)
            totals = [total + figure for total, figure in zip(totals, figures)]
            lines.append(f"{name:30} {master:18} {enabled_cycles:9.1f} {window_cycles:8.1f} {100 * share:6.1f}% "
                         f"{1e3 * enabled_w:8.3f} {toggles:8d} {1e3 * clock_w:7.3f} {1e3 * leakage:7.3f} "
                         f"{1e3 * sum(figures):7.3f}")
        sums[workload] = totals
        lines.append(f"sram power: {workload} enabled {1e3 * totals[0]:.3f} clock {1e3 * totals[1]:.3f} "
                     f"leakage {1e3 * totals[2]:.3f} total {1e3 * sum(totals):.3f} mW")
        lines.append("")
        print(f"sram power: {workload}: {1e3 * sum(totals):.3f} mW over {len(instances)} macros")

    # Sum of each workload
    lines.append(f"{'workload':10} {'enabled mW':>11} {'clock mW':>9} {'leakage mW':>11} {'total mW':>9}")
    for workload, (enabled_w, clock_w, leakage) in sums.items():
        lines.append(f"{workload:10} {1e3 * enabled_w:11.3f} {1e3 * clock_w:9.3f} {1e3 * leakage:11.3f} "
                     f"{1e3 * (enabled_w + clock_w + leakage):9.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    print(f"sram power: PASS, {len(RUNS)} workloads written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
