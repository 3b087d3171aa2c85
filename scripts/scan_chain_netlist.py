"""Structural netlist and cell pins for tracing scan chains."""

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
LEF_MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN (\S+)(.*?)^\s*END \1", re.M | re.S)

# Cells that pass the scan data on, with the pin that the data enters
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def plain(name):
    """A Verilog name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(lef_files):
    """{cell: {pin: direction}} from cell LEFs."""
    directions = {}
    for path in lef_files:
        text = Path(path).read_text()
        for macro in LEF_MACRO.finditer(text):
            pins = {}
            for pin in LEF_PIN.finditer(macro.group(2)):
                found = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = found.group(1).lower() if found else "inout"
            directions[macro.group(1)] = pins
    return directions


class Netlist:
    """Instances of the top module, and for each net its driver and its loads."""

    def __init__(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index("module "):]
        body = body[:body.index("endmodule")]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for net_name in self.ports:
            if self.ports[net_name] == "input":
                self.driver[net_name] = ("port", net_name)
            else:
                self.loads.setdefault(net_name, []).append(("port", net_name))
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = plain(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, net_name in self.bits(CONNECTION.findall(connections)):
                pins[pin] = net_name
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise ValueError(f"cell {cell} of {instance} has no pin {pin} in the LEFs given")
                if direction == "output":
                    self.driver[net_name] = (instance, pin)
                else:
                    self.loads.setdefault(net_name, []).append((instance, pin))
            self.pins[instance] = pins
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
            self.loads.setdefault(plain(right), []).append(("assign", plain(left)))
            self.driver[plain(left)] = ("assign", plain(right))

    @staticmethod
    def bits(connections):
        """(pin, net) of each bit; a concatenation lists the highest bit first, and constants are left out."""
        for pin, value in connections:
            value = value.strip()
            if value.startswith("{"):
                items = [plain(item) for item in value.strip("{}").split(",")]
                for offset, item in enumerate(items):
                    if item and "'" not in item:
                        yield f"{pin}[{len(items) - 1 - offset}]", item
            elif value and "'" not in value:
                yield pin, plain(value)

    def is_scan_flop(self, instance):
        return bool(SCAN_FLOP.match(self.cells.get(instance, "")))

    def source(self, net_name):
        """Walk back from a net through buffers and inverters: (instance or port, pin, inversions, cells passed)."""
        inversions = 0
        passed = []
        while True:
            if net_name not in self.driver:
                raise ValueError(f"net {net_name} has no driver")
            owner, pin = self.driver[net_name]
            if owner == "port":
                return "port", pin, inversions, passed
            if owner == "assign":
                net_name = pin
                continue
            cell = self.cells[owner]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                if INVERTERS.match(cell):
                    inversions += 1
                passed.append(owner)
                net_name = self.pins[owner]["A"]
                continue
            return owner, pin, inversions, passed

    def clock_root(self, instance, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates, and whether it inverts.

        The tree may hold pairs of inverters, so only the parity of the inversions counts."""
        net_name = self.pins[instance][pin]
        inversions = 0
        while True:
            owner, driver_pin = self.driver[net_name]
            if owner == "port":
                return driver_pin, inversions % 2
            if owner == "assign":
                net_name = driver_pin
                continue
            cell = self.cells[owner]
            if INVERTERS.match(cell):
                inversions += 1
            if cell.startswith("ICG"):
                net_name = self.pins[owner]["CLK"]
            elif "A" in self.pins[owner]:
                net_name = self.pins[owner]["A"]
            else:
                raise ValueError(f"clock of {instance} passes {owner} ({cell}), which is no buffer or gate")
