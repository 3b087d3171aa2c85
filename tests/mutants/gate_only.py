#!/usr/bin/env python3
"""Show that a change can act only through a clock gate's enable or test pin.

Sign-off's help (section "mutants") says that a mutant is replaced when it
changes no output with the clock gates set aside, which covers a
power-saving enable whose extra loads nothing uses, and that one that shows
only when a clock gate's test pin rises is set aside. This check asks the
structural question behind both rules for a change written out by hand:

- each entry names the change (an id of the mutant probe's table, whose
  find text must still occur once in the RTL) and the site that the change
  writes: a net of the flattened design, or one pin of one cell;
- Yosys reads the unchanged RTL with the kit's clock gate as a box with
  its pin directions and the SRAM macros as boxes, flattens it and writes
  the netlist;
- the site's fanout is followed through every cell, registers and
  memories included, and each place where it ends is classed: a clock
  gate's ENA or SE pin (allowed), a clock gate's CLK pin, a macro pin or a
  port of pnt (each one a way to an output).

The fanout is structural, so it can only be wider than the real influence:
a site whose fanout ends only at gate pins cannot change a port or a macro
pin once the gates pass their clock. A survivor passes when its fanout ends
only at ENA or SE pins; a control passes when its fanout reaches an output,
so that the check is seen to tell the two apart.
"""

import argparse
import json
import subprocess
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import probe  # noqa: E402

GATE = "ICGx1_ASAP7_75t_L"
GATE_PINS = {"ENA", "SE"}
MACROS = {"fakeram_256x64", "fakeregfile_64x64"}

BOXES = """// Written by tests/mutants/gate_only.py: boxes with pin directions only
(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
(* blackbox *)
module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
endmodule
(* blackbox *)
module fakeregfile_64x64 (input logic wclk, input logic wen_in, input logic [5:0] waddr_in,
                          input logic [63:0] wdata_in, input logic [63:0] wmask_in, input logic rclk,
                          input logic ren_in, input logic [5:0] raddr_in, output logic [63:0] rdata_out);
endmodule
module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule
"""

SCRIPT = """# Written by tests/mutants/gate_only.py
read_slang --top pnt -I rtl {files}
hierarchy -top pnt
proc
chformal -remove
delete t:$print t:$check t:$scopeinfo
flatten
memory -nomap
opt_clean
write_json {netlist}
"""


class CheckError(Exception):
    pass


def netlist(design, out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    boxes = out / "boxes.sv"
    boxes.write_text(BOXES)
    # The macro wrappers of the RTL stay: only the kit's cells become boxes
    files = design["files"] + [str(boxes)]
    path = out / "pnt.json"
    path.unlink(missing_ok=True)
    script = out / "netlist.ys"
    script.write_text(SCRIPT.format(files=" ".join(files), netlist=path))
    result = subprocess.run(["yosys", "-q", "-l", str(out / "netlist.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not path.exists():
        raise CheckError(f"the netlist was not written, see {out / 'netlist.log'}")
    data = json.loads(path.read_text())
    if "pnt" not in data["modules"]:
        raise CheckError("the netlist has no module pnt")
    module = data["modules"]["pnt"]
    found = {cell["type"] for cell in module["cells"].values()}
    if GATE not in found or not (MACROS & found):
        raise CheckError(f"the netlist lacks the gate or macro boxes (cell types {sorted(found)[:8]} ...)")
    return module


def site_bits(module, site):
    if "net" in site:
        net = module["netnames"].get(site["net"])
        if net is None:
            raise CheckError(f"no net {site['net']} in the flattened design")
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if not bits:
            raise CheckError(f"net {site['net']} is constant")
        return bits, []
    cell = module["cells"].get(site["cell"])
    if cell is None:
        raise CheckError(f"no cell {site['cell']} in the flattened design")
    if site["pin"] not in cell["connections"]:
        raise CheckError(f"cell {site['cell']} has no pin {site['pin']}")
    return [], [(site["cell"], site["pin"])]


def fanout(module, bits, pins):
    """Follow the fanout of the bits (and of the given cell input pins) and list where it ends."""
    readers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, connected in cell["connections"].items():
            if directions.get(pin) in ("input", "inout"):
                for bit in connected:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((name, pin))
            elif pin not in directions:
                raise CheckError(f"cell {name} ({cell['type']}) gives no direction for pin {pin}")
    outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] in ("output", "inout"):
            for bit in info["bits"]:
                if isinstance(bit, int):
                    outputs.setdefault(bit, port)

    ends = {"gate": set(), "clock": set(), "macro": set(), "port": set()}
    seen_bits = set(bits)
    seen_cells = set()
    queue = deque(bits)
    pending_pins = list(pins)

    def enter(name, pin):
        cell = module["cells"][name]
        kind = cell["type"]
        if kind == GATE:
            ends["gate" if pin in GATE_PINS else "clock"].add(f"{name}.{pin}")
            return
        if kind in MACROS:
            ends["macro"].add(f"{name}.{pin}")
            return
        if name in seen_cells:
            return
        seen_cells.add(name)
        directions = cell["port_directions"]
        for out_pin, connected in cell["connections"].items():
            if directions[out_pin] in ("output", "inout"):
                for bit in connected:
                    if isinstance(bit, int) and bit not in seen_bits:
                        seen_bits.add(bit)
                        queue.append(bit)

    for name, pin in pending_pins:
        enter(name, pin)
    while queue:
        bit = queue.popleft()
        if bit in outputs:
            ends["port"].add(outputs[bit])
        for name, pin in readers.get(bit, []):
            enter(name, pin)
    return ends, len(seen_cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--table", default="tests/cases/mutant_gate_only.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    table = json.loads(Path(args.table).read_text())
    changes = {entry["id"]: entry for entry in json.loads(Path(table["changes_from"]).read_text())["changes"]}
    out = Path(args.out)
    lines = []
    failures = []
    try:
        module = netlist(design, out, args.timeout)
        entries = table["entries"]
        if not entries:
            raise CheckError("the table has no entry")
        for entry in entries:
            change = changes.get(entry["id"])
            if change is None:
                raise CheckError(f"{entry['id']} is not in {table['changes_from']}")
            # The change must still apply to the RTL as it stands
            text = Path(change["file"]).read_text()
            probe.replace_once(text, change["find"], change["replace"], f"{entry['id']} in {change['file']}")
            bits, pins = site_bits(module, entry["site"])
            ends, cells = fanout(module, bits, pins)
            reaches = sorted(ends["port"]) + sorted(ends["macro"]) + sorted(ends["clock"])
            gate_only = not reaches and bool(ends["gate"])
            where = (f"ends only at {', '.join(sorted(ends['gate']))}" if gate_only else
                     f"reaches {', '.join(reaches[:4])}{' ...' if len(reaches) > 4 else ''}"
                     if reaches else "reaches nothing")
            lines.append(f"{entry['id']} ({entry['kind']}): fanout of {cells} cells {where}")
            if entry["kind"] == "survivor" and not gate_only:
                failures.append(f"{entry['id']}: the change can act other than through a gate's ENA or SE pin")
            if entry["kind"] == "control" and gate_only:
                failures.append(f"{entry['id']}: a control acts only through gate pins, so the check tells nothing apart")
    except (CheckError, probe.ProbeError, subprocess.TimeoutExpired, KeyError, json.JSONDecodeError) as error:
        failures.append(f"{type(error).__name__}: {error}")
    for line in failures:
        lines.append(f"FAIL: {line}")
    lines.append(f"gate-only check: {'FAIL' if failures else 'PASS'}, {len(table.get('entries', []))} entries")
    report = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "gate_only.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
