#!/usr/bin/env python3
"""Ask a model checker whether a changed copy of the RTL can differ at any port.

Each entry is a change written out by hand (the same table as the mutant
probe, tests/mutants/probe.py). The changed copy is renamed with the prefix
mut_, and Yosys builds one miter of the unchanged and the changed design:

- both clocks are free inputs and every register samples on its own clock's
  rising edge (clk2fflogic), so every ratio and phase of clk and pclk is
  covered, and each clock gate keeps its latch;
- scan_en and scan_mode are held at 0, as in the functional mode;
- each SRAM macro is replaced by an observer: its read data is a free input
  that both designs share, and each access that the macro takes (a rising
  clock edge with its enable high, with address, write flag and write data)
  is compared, so that an extra clock edge with the enable low counts as
  nothing, as in the macro;
- every register starts at 0 and every undefined constant is 0 in both.

A table may ask for the single-clock model instead ("clocks": "single"),
in which every register takes one common clock edge in each step and each
clock gate passes its clock (see CLOCKING below). It may also prove a change
at a unit's ports ("tops"), at a wrapper of a unit ("wraps", see wrapper()),
in sources of its own that join the design's ("files", an environment around
a unit), or at pnt with some units cut out as boxes ("cut", see cut_units()).

The miter is then given to ABC's dprove under a wall-time limit. The verdict
is 'equivalent' (no input sequence makes any port or macro access differ),
'differs' (a counterexample was found), or 'undecided' (the limit ran out or
the output could not be read). The check fails unless every survivor is
equivalent and every control differs: an undecided proof is never a pass.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import probe  # noqa: E402

# Observers in place of the macros, for the proof only
MACRO_OBSERVERS = """// Written by tests/mutants/prove.py: observers in place of the SRAM macros
(* blackbox *)
module proof_data64 (output logic [63:0] q);
endmodule
(* blackbox *)
module proof_seen73 (input logic [72:0] d);
endmodule
(* blackbox *)
module proof_seen134 (input logic [133:0] d);
endmodule
(* blackbox *)
module proof_seen6 (input logic [5:0] d);
endmodule
module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
  logic [72:0] seen_q;
  always_ff @(posedge clk) if (ce_in) seen_q <= {we_in, addr_in, we_in ? wd_in : 64'd0};
  proof_data64 u_data (.q(rd_out));
  proof_seen73 u_seen (.d(seen_q));
endmodule
module fakeregfile_64x64 (input logic wclk, input logic wen_in, input logic [5:0] waddr_in,
                          input logic [63:0] wdata_in, input logic [63:0] wmask_in, input logic rclk,
                          input logic ren_in, input logic [5:0] raddr_in, output logic [63:0] rdata_out);
  logic [133:0] wseen_q;
  logic [5:0] rseen_q;
  always_ff @(posedge wclk) if (wen_in) wseen_q <= {waddr_in, wdata_in & wmask_in, wmask_in};
  always_ff @(posedge rclk) if (ren_in) rseen_q <= raddr_in;
  proof_data64 u_data (.q(rdata_out));
  proof_seen134 u_wseen (.d(wseen_q));
  proof_seen6 u_rseen (.d(rseen_q));
endmodule
"""

MODEL_SCRIPT = """# Written by tests/mutants/prove.py
read_slang --top {top} --top mut_{top} -I rtl {files}
proc
chformal -remove
setundef -zero
flatten -nocleanup
expose -evert {top}/t:proof_* mut_{top}/t:proof_*{cut_expose}
{ties}opt_clean
memory -nomap
memory_map
setundef -zero
opt -fast
{clocking}
opt -fast
miter -equiv -flatten {top} mut_{top} miter
hierarchy -top miter
opt -fast
techmap
opt -fast
setundef -zero -undriven -init
{unmap}aigmap
opt_clean
stat
write_aiger -zinit {aiger}
"""

# Two models. "free": both clocks are free inputs and each clock gate keeps
# its latch (clk2fflogic). "single": every register takes one common clock
# edge in each step, as in a single-clock netlist, and each clock gate passes
# its clock; this model is far smaller, but it cannot see a change that only
# moves a gate's schedule, and a proof in it says nothing about clk and pclk
# at other ratios.
CLOCKING = {"free": "clk2fflogic", "single": "async2sync"}
UNMAP = {"free": "", "single": "dffunmap\n"}

GATE_PASS = """// Written by tests/mutants/prove.py: the clock gate passes its clock (single-clock model)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
"""

PROOF_SCRIPT = "read_aiger {aiger}; strash; scleanup; print_stats; dprove -v"


PORT = re.compile(r"^\s*(input|output)\s+(logic(?:\s*\[[^]]+\])?)\s+(\w+)\s*,?\s*(?://.*)?$")


def wrapper(design, spec, out):
    """Write a wrapper of one unit for a proof at its ports, and the change that its copy takes.

    "mask": {output: port} drives the output as 0 while the port is low, in both
    designs, so that its value then is not compared. "free": {input: port}
    gives the changed copy a free input in place of the input while the port
    is low, so that equivalence shows the unit ignores the input then.
    "mask_changed": {output: port} masks the output in the changed copy only,
    so that equivalence shows the output is never high while the port is low."""
    name = spec["module"]
    source = next((path for path in design["files"]
                   if re.search(rf"^module\s+{name}\b", Path(path).read_text(), flags=re.M)), None)
    if source is None:
        raise probe.ProbeError(f"no design file holds module {name}")
    text = Path(source).read_text()
    header = text[re.search(rf"^module\s+{name}\b", text, flags=re.M).end():]
    header = header[header.index("(") + 1:header.index(");")]
    ports = []
    for line in header.splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise probe.ProbeError(f"{name}: a port line the wrapper cannot read: {line.strip()}")
        ports.append(match.groups())
    kinds = {port: (direction, kind) for direction, kind, port in ports}
    mask = spec.get("mask", {})
    free = spec.get("free", {})
    changed_mask = spec.get("mask_changed", {})
    for port, when in list(mask.items()) + list(free.items()) + list(changed_mask.items()):
        if port not in kinds or when not in kinds:
            raise probe.ProbeError(f"{name}: no port {port} or {when}")
    if (any(kinds[port][0] != "output" for port in list(mask) + list(changed_mask))
            or any(kinds[port][0] != "input" for port in free)):
        raise probe.ProbeError(f"{name}: a mask names an input or a free port names an output")
    declarations = [f"  {direction} {kind} {port}" for direction, kind, port in ports]
    declarations += [f"  input {kinds[port][1]} wrap_free_{port}" for port in free]
    lines = [f"// Written by tests/mutants/prove.py: {name} wrapped for a proof at its ports",
             f"module wrap_{name}", "  import pnt_pkg::*;", "(", ",\n".join(declarations), ");"]
    for port, when in mask.items():
        lines += [f"  {kinds[port][1]} inner_{port};", f"  assign {port} = {when} ? inner_{port} : '0;"]
    for port in changed_mask:
        lines += [f"  {kinds[port][1]} inner_{port};", f"  assign {port} = inner_{port};"]
    inner = set(mask) | set(changed_mask)
    connections = [f"    .{port} ({'inner_' + port if port in inner else port})" for _, _, port in ports]
    lines += [f"  {name} u_unit (", ",\n".join(connections), "  );", "endmodule", ""]
    path = out / f"wrap_{name}.sv"
    path.write_text("\n".join(lines))
    changes = [{"file": str(path), "find": f"    .{port} ({port})",
                "replace": f"    .{port} ({when} ? {port} : wrap_free_{port})"} for port, when in free.items()]
    changes += [{"file": str(path), "find": f"  assign {port} = inner_{port};",
                 "replace": f"  assign {port} = {when} ? inner_{port} : '0;"} for port, when in changed_mask.items()]
    return str(path), changes


def cut_units(sources, cut, entry, out):
    """Cut the named units out of both designs, and give the script text that exposes them.

    Each unit's file is replaced by a box with the same ports: its inputs join
    the compared outputs and its outputs become inputs that both designs share.
    While the two designs agree at a unit's inputs, the unit would give both
    the same outputs, so a shared free input in their place allows every value
    that it could give and more: equivalence with the boxes implies
    equivalence with the units, a difference does not imply one."""
    sources = list(sources)
    for name in cut:
        source = next((path for path in sources
                       if re.search(rf"^module\s+{name}\b", Path(path).read_text(), flags=re.M)), None)
        if source is None:
            raise probe.ProbeError(f"{entry['id']}: no design file holds module {name} to cut")
        if source == entry.get("file"):
            raise probe.ProbeError(f"{entry['id']}: the change is in {name}, which the table cuts")
        text = Path(source).read_text()
        if len(re.findall(r"^module\s", text, flags=re.M)) != 1:
            raise probe.ProbeError(f"{entry['id']}: {source} holds more than one module")
        start = re.search(rf"^module\s+{name}\b", text, flags=re.M).start()
        header = text[start:text.index(");", start) + 2]
        box = out / f"cut_{name}.sv"
        box.write_text(f"// Written by tests/mutants/prove.py: {name} cut out as a box\n(* blackbox *)\n{header}\nendmodule\n")
        sources[sources.index(source)] = str(box)
    return sources


def model(entry, design, out, limit, clocks, top, tie_low, wrap=None, cut=()):
    out.mkdir(parents=True, exist_ok=True)
    sources = list(design["files"])
    if cut:
        sources = cut_units(sources, cut, entry, out)
    if wrap:
        wrapped, changes = wrapper(design, wrap, out)
        sources.append(wrapped)
        if "file" not in entry:
            if len(changes) != 1:
                raise probe.ProbeError(f"{entry['id']}: an entry without a change needs one change of its wrapper")
            entry = dict(entry, **changes[0])
    copies = probe.renamed_copy(sources, entry, out / "rtl")
    observers = out / "macro_observers.sv"
    observers.write_text(MACRO_OBSERVERS)
    gate = "tb/models/ICGx1_ASAP7_75t_L.sv"
    if clocks == "single":
        gate = str(out / "gate_pass.sv")
        Path(gate).write_text(GATE_PASS)
    aiger = out / "miter.aig"
    aiger.unlink(missing_ok=True)
    ties_models = ["tests/models/TIEHIx1_ASAP7_75t_R.sv", "tests/models/TIELOx1_ASAP7_75t_R.sv"]
    files = " ".join(sources + copies + [gate, str(observers)] + ties_models)
    script = out / "model.ys"
    ties = "".join(f"cd {name}\n" + f"delete -port {' '.join('w:' + port for port in tie_low)}\n"
                   + "".join(f"connect -set {port} 1'b0\n" for port in tie_low) + "cd ..\n"
                   for name in (top, "mut_" + top)) if tie_low else ""
    cut_expose = "".join(f" {top}/t:{name} mut_{top}/t:mut_{name}" for name in cut)
    script.write_text(MODEL_SCRIPT.format(files=files, aiger=aiger, clocking=CLOCKING[clocks], unmap=UNMAP[clocks],
                                          top=top, ties=ties, cut_expose=cut_expose))
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "model.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=limit, env=env)
    if result.returncode != 0 or not aiger.exists() or aiger.stat().st_size == 0:
        raise probe.ProbeError(f"{entry['id']}: the model was not built, see {out / 'model.log'}")
    header = aiger.read_bytes().split(b"\n", 1)[0].split()
    if len(header) < 6 or header[0] != b"aig" or header[4] != b"1":
        raise probe.ProbeError(f"{entry['id']}: the miter has not one output ({header[:6]})")
    return aiger


def verdict(text):
    if re.search(r"Networks are not equivalent|was asserted in frame|\bSATISFIABLE\b", text):
        return "differs"
    if re.search(r"Networks are equivalent|\bUNSATISFIABLE\b|Property proved", text):
        return "equivalent"
    return "undecided"


def prove(entry, design, out, limit, clocks, top, tie_low, wrap=None, cut=()):
    start = time.monotonic()
    try:
        aiger = model(entry, design, out, limit, clocks, top, tie_low, wrap, cut)
    except (probe.ProbeError, subprocess.TimeoutExpired) as error:
        return "broken", str(error), time.monotonic() - start
    built = time.monotonic() - start
    # ABC runs in the entry's folder, where an undecided dprove leaves its reduced miter
    command = ["yosys-abc", "-c", PROOF_SCRIPT.format(aiger=aiger.resolve())]
    (out / "proof.cmd").write_text(f"cd {out.resolve()} && " + " ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit, cwd=out)
        text = result.stdout + result.stderr
        note = f"exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        note = f"stopped at the limit of {limit} s"
    (out / "proof.log").write_text(text + f"\n{note}\n")
    found = verdict(text) if note.startswith("exit 0") else "undecided"
    frames = re.findall(r"No output failed in (\d+) frames", text)
    depth = f"; no difference within {max(map(int, frames))} frames" if frames else ""
    return found, f"{note}, model {built:.0f} s{depth}", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--table", default="tests/cases/mutant_prove.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="table ids to prove")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, help="wall-time limit of each proof in seconds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    table = json.loads(Path(args.table).read_text())
    # Sources of the table's own (an environment around a unit) join the design's
    design = dict(design, files=list(design["files"]) + list(table.get("files", [])))
    entries = list(table.get("changes", []))
    if "from_probe" in table:
        probe_table = json.loads(Path(table["from_probe"]["table"]).read_text())
        wanted = table["from_probe"]["ids"]
        taken = [entry for entry in probe_table["changes"] if entry["id"] in wanted]
        if len(taken) != len(wanted):
            print(f"mutant proof: FAIL, the probe table lacks {sorted(set(wanted) - {e['id'] for e in taken})}")
            return 1
        entries = taken + entries
    if args.only:
        entries = [entry for entry in entries if entry["id"] in args.only]
    if not entries:
        print("mutant proof: FAIL, no table entry chosen")
        return 1
    limit = args.limit or table["limit_s"]
    clocks = table.get("clocks", "free")
    # The module whose ports are compared, and its inputs held at 0 (scan off at pnt)
    # An entry may be proved at the ports of the unit that it changes ("tops"):
    # equivalence there implies equivalence at pnt, a difference there does not
    # imply one at pnt, since the unit's inputs are then free.
    # Or at the ports of a wrapper of that unit ("wraps"), see wrapper()
    wraps = table.get("wraps", {})

    def top_of(entry):
        if entry["id"] in wraps:
            return "wrap_" + wraps[entry["id"]]["module"]
        return table.get("tops", {}).get(entry["id"], "pnt")

    # Inputs held at 0: scan at pnt, and at a unit what the table names ("tie_low")
    def ties_of(entry):
        if top_of(entry) == "pnt":
            return ["scan_en", "scan_mode"]
        return table.get("tie_low", {}).get(entry["id"], [])
    # Units cut out of both designs as boxes, for each id ("cut"), see cut_units()
    cuts = table.get("cut", {})

    if clocks not in CLOCKING:
        print(f"mutant proof: FAIL, unknown clock model '{clocks}'")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(prove, entry, design, out / entry["id"], limit, clocks, top_of(entry), ties_of(entry),
                               wraps.get(entry["id"]), cuts.get(entry["id"], ())): entry["id"] for entry in entries}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = [f"Mutant proof: {len(entries)} changes, {clocks} clocks, limit {limit} s a proof", ""]
    failures = []
    for entry in entries:
        found, note, seconds = results[entry["id"]]
        boxes = cuts.get(entry["id"], ())
        place = top_of(entry) + (f" with {len(boxes)} units cut" if boxes else "")
        lines.append(f"{entry['id']} ({entry['kind']}) at {place}: {found} after {seconds:.0f} s ({note}); {entry['label']}")
        wanted = "differs" if entry["kind"] == "control" else "equivalent"
        if found != wanted:
            failures.append(f"{entry['id']}: {found}, where a {entry['kind']} must be {wanted}")
    for line in failures:
        lines.append(f"FAIL: {line}")
    lines.append(f"mutant proof: {'FAIL' if failures else 'PASS'}, {len(entries)} changes")
    report = "\n".join(lines) + "\n"
    (out / "proof.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
