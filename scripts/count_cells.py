#!/usr/bin/env python3
"""Cell counts of a gate netlist of pnt."""

import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
LIMITS = ROOT / "signoff" / "pnt.limits.toml"
MACROS = 11

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """One flat module: its instances, and for each net its driver and loads."""

    def __init__(self, path, top, masters):
        self.instances, self.aliases = parse(path, top)
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in self.instances:
            outputs = masters.get(instance.master, Master(instance.master)).outputs
            for pin, net in instance.pins.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def source(self, net):
        """The instance and pin that drive a net, through assign statements."""
        while net in self.aliases:
            net = self.aliases[net]
        return self.driver.get(net, (None, net))


class Master:
    def __init__(self, name, kind="CORE", outputs=(), area=0.0):
        self.name = name
        self.kind = kind
        self.outputs = set(outputs)
        self.area = area


def read_lef(folder):
    """Cell class, output pins and area of every cell in the kit's LEF files."""
    masters = {}
    for path in sorted(Path(folder).glob("*.lef")):
        master = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master.outputs.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = pin = None
    return masters


def net_name(words):
    """A connection as one net name, with escapes and spaces removed."""
    return "".join(word[1:] if word.startswith("\\") else word for word in words)


def parse(path, top):
    """The instances and assign statements of the top module of a structural Verilog file."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise SystemExit(f"error: {path} has no module {top}")
    instances = []
    aliases = {}
    for statement in found.group(1).split(";"):
        words = TOKEN.findall(statement)
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            equal = words.index("=")
            aliases[net_name(words[1:equal])] = net_name(words[equal + 1:])
            continue
        if words[0] == "(":
            continue
        master, at = words[0], 1
        if at < len(words) and words[at] == "#":
            depth, at = 0, at + 1
            while at < len(words):
                depth += {"(": 1, ")": -1}.get(words[at], 0)
                at += 1
                if depth == 0:
                    break
        name = words[at][1:] if words[at].startswith("\\") else words[at]
        pins = {}
        at += 2
        while at < len(words):
            if words[at] == ".":
                pin = words[at + 1]
                depth, start, at = 0, at + 3, at + 2
                while at < len(words):
                    depth += {"(": 1, ")": -1}.get(words[at], 0)
                    at += 1
                    if depth == 0:
                        break
                pins[pin] = net_name(words[start:at - 1])
            else:
                at += 1
        instances.append(Instance(name, master, pins))
    return instances, aliases


def load(path, top="pnt", lef_dir=LEF_DIR):
    return Netlist(path, top, read_lef(lef_dir))


def kind_of(master, masters):
    """The role of a cell in the counts."""
    if master in masters and masters[master].kind.startswith("BLOCK"):
        return "macro"
    base = master.split("_ASAP7")[0]
    for prefix, kind in (("TAPCELL", "physical"), ("FILLER", "physical"), ("DECAP", "physical"),
                         ("ICG", "clock_gate"), ("SDF", "flop"), ("DFF", "flop"), ("DHL", "latch"), ("DLL", "latch"),
                         ("TIE", "tie"), ("BUF", "buffer"), ("HB", "buffer"), ("CKINV", "inverter"), ("INV", "inverter")):
        if base.startswith(prefix):
            return kind
    return "logic"


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[found.group(1)] if found else None


def counts(netlist):
    by_kind = collections.Counter()
    area = collections.Counter()
    for instance in netlist.instances:
        kind = kind_of(instance.master, netlist.masters)
        by_kind[kind] += 1
        area[kind] += netlist.masters.get(instance.master, Master(instance.master)).area
    return by_kind, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pnt")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--limits", default=LIMITS)
    arguments = parser.parse_args()

    print(f"count_cells: reading {arguments.netlist}")
    netlist = load(arguments.netlist, arguments.top, arguments.lef_dir)
    unknown = sorted({one.master for one in netlist.instances if one.master not in netlist.masters})
    by_kind, area = counts(netlist)
    placed = sum(by_kind.values()) - by_kind["physical"]
    spares = sum(1 for one in netlist.instances if one.name.startswith("spare_"))
    ceiling = tomllib.loads(Path(arguments.limits).read_text())["cells"]

    # Print the figures
    print(f"instances        {placed}")
    print(f"  spare cells    {spares:>7}   (in the figure above; {placed - spares} without them)")
    for kind in ("flop", "clock_gate", "latch", "macro", "buffer", "inverter", "tie", "logic", "physical"):
        print(f"  {kind:<14} {by_kind[kind]:>7}   {area[kind]:10.1f} um2")
    print(f"standard-cell area {sum(area.values()) - area['macro'] - area['physical']:.1f} um2")

    # Hold them to the specification
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} cells have no LEF view: {', '.join(unknown[:5])}")
    if placed > ceiling:
        failures.append(f"{placed} instances, above the specification's ceiling of {ceiling}")
    if by_kind["macro"] != MACROS:
        failures.append(f"{by_kind['macro']} macros, where the specification has {MACROS}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("count_cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
