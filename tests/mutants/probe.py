#!/usr/bin/env python3
"""Search for any bench stimulus under which a changed copy of the RTL differs at a port.

Each entry of the table is one change to one RTL file, written out by hand from
a mutant that survived the sign-off bench, or a control change that the bench
is known to catch. The changed copy is renamed (every module and package gets
the prefix mut_) and simulated beside the unchanged design in one bench: both
take the same inputs, and every output of both is compared at every falling
edge of clk and of pclk, whether valid or not. The bench's own checks look at
the unchanged design only, so a run may fail them without ending the compare.

Every bench run is repeated in each variant of the table: the two start states
of the sign-off mutant runs (zeros and ones), another pclk period, and random
pulses on either reset laid over the run.

The probe fails when a table entry does not apply exactly once, a build or run
breaks or does not print its count of differences, or a control change shows
no difference in any run, since the compare would then see nothing.
"""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PREFIX = "mut_"
OUTPUTS = ["eq1_valid", "eq1_sob", "eq1_tag", "eq1_data", "eq2_valid", "eq2_sob", "eq2_tag", "eq2_data",
           "tx_out", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]


class ProbeError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise ProbeError(f"{where}: expected one '{old}', found {count}")
    return text.replace(old, new)


def diff_bench(bench_text):
    """The bench with a second, renamed design beside dut, a compare, a pclk choice and reset pulses."""
    start = bench_text.find("  pnt dut (")
    if start < 0:
        raise ProbeError("bench: no instance 'pnt dut ('")
    end = bench_text.find("  );", start)
    if end < 0:
        raise ProbeError("bench: the instance of dut does not close")
    instance = bench_text[start:end + 5]
    copy = instance.replace("pnt dut (", f"{PREFIX}pnt mut (")
    for name in OUTPUTS:
        copy = replace_once(copy, f".{name}({name})", f".{name}(m_{name})", "bench instance")
    wires = "\n".join(f"  wire [$bits({name})-1:0] m_{name};" for name in OUTPUTS)
    checks = "\n".join(f'    if (m_{name} !== {name}) what = {{what, " {name}"}};' for name in OUTPUTS)
    compare = f"""
  // Probe: every output of both designs at every falling edge of either clock
  int probe_diffs = 0;
  task automatic probe_compare(string clock_name);
    string what = "";
{checks}
    if (what != "") begin
      probe_diffs++;
      if (probe_diffs <= 3) $display("PROBE DIFF: %0t ps, clk cycle %0d, %s edge:%s", $time, cycle, clock_name, what);
    end
  endtask
  always @(negedge clk) probe_compare("clk");
  always @(negedge pclk) probe_compare("pclk");
  final $display("PROBE DIFFS %0d", probe_diffs);

  // Probe: random pulses on either reset or both, laid over the run
  initial begin
    int seed;
    int kind;
    int gap_ns;
    int length_ns;
    if ($value$plusargs("probe_resets=%d", seed)) begin
      void'($urandom(seed));
      forever begin
        gap_ns = 200 + $urandom % 20000;
        #(gap_ns * 1ns);
        kind = $urandom % 3;
        length_ns = 1 + $urandom % 300;
        if (kind == 0) begin
          force rst_n = 1'b0;
          #(length_ns * 1ns);
          release rst_n;
        end else if (kind == 1) begin
          force presetn = 1'b0;
          #(length_ns * 1ns);
          release presetn;
        end else begin
          force rst_n = 1'b0;
          #(($urandom % 50) * 1ns);
          force presetn = 1'b0;
          #(length_ns * 1ns);
          release rst_n;
          #(($urandom % 50) * 1ns);
          release presetn;
        end
      end
    end
  end
"""
    text = bench_text.replace(instance, instance + "\n" + wires + "\n" + copy + compare)
    clock = re.search(r"        #3\.217;\n        forever begin\n          pclk = 1'b1;\n          #5\.0;\n"
                      r"          pclk = 1'b0;\n          #5\.0;\n        end", text)
    if not clock:
        raise ProbeError("bench: the pclk generator is not the one that the probe knows")
    text = text.replace(clock.group(0), """        real probe_phase = 3.217;
        real probe_period = 10.0;
        void'($value$plusargs("probe_pclk_phase=%f", probe_phase));
        void'($value$plusargs("probe_pclk_ns=%f", probe_period));
        #(probe_phase);
        forever begin
          pclk = 1'b1;
          #(probe_period / 2.0);
          pclk = 1'b0;
          #(probe_period / 2.0);
        end""")
    return text.replace("module pnt_tb;", "module pnt_probe_tb;")


def renamed_copy(files, entry, out):
    """Copy the RTL with the entry's change and every module and package renamed."""
    texts = {name: Path(name).read_text() for name in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M))
    if entry["file"] not in texts:
        raise ProbeError(f"{entry['id']}: {entry['file']} is not a design file")
    texts[entry["file"]] = replace_once(texts[entry["file"]], entry["find"], entry["replace"],
                                        f"{entry['id']} in {entry['file']}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for name, text in texts.items():
        path = out / (PREFIX + Path(name).name)
        path.write_text(pattern.sub(lambda match: PREFIX + match.group(1), text))
        copies.append(str(path))
    return copies


def build(entry, design, args, bench_path, out):
    copies = renamed_copy(design["files"], entry, out / "rtl")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
        "--x-assign", "unique", "--top-module", "pnt_probe_tb", "--Mdir", str(out / "obj"), "-o", "bench",
        "-I.", "-Itb", "-Irtl"] + args.models + design["files"] + copies + [str(bench_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = out / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise ProbeError(f"{entry['id']}: the build failed, see {out / 'build.log'}")
    return binary


def run_one(binary, run, variant, period, timeout):
    command = [str(binary)] + run.split() + variant["plusargs"].split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    counts = re.findall(r"^PROBE DIFFS (\d+)$", text, flags=re.M)
    if len(counts) != 1:
        return None, "no count of differences; the run broke"
    first = re.search(r"^PROBE DIFF: (.*)$", text, flags=re.M)
    return int(counts[0]), first.group(1) if first else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--table", default="tests/cases/mutant_probe.json")
    parser.add_argument("--verilate", required=True, help="command that builds a bench binary from Verilator's options")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="table ids to probe")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    table = json.loads(Path(args.table).read_text())
    entries = [entry for entry in table["changes"] if not args.only or entry["id"] in args.only]
    if not entries:
        print("mutant probe: FAIL, no table entry chosen")
        return 1
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        bench_path = out / "pnt_probe_tb.sv"
        bench_path.write_text(diff_bench(Path(design["bench"]["files"][0]).read_text()))
        binaries = {}
        for entry in entries:
            print(f"mutant probe: build {entry['id']}", flush=True)
            binaries[entry["id"]] = build(entry, design, args, bench_path, out / entry["id"])
    except (ProbeError, subprocess.TimeoutExpired) as error:
        print(f"mutant probe: FAIL, {error}")
        return 1

    jobs = [(entry, run, variant) for entry in entries for run in runs for variant in table["variants"]]
    results = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, binaries[entry["id"]], run, variant, period, args.timeout):
                   (entry["id"], run, variant["name"]) for entry, run, variant in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = [f"Mutant probe: {len(runs)} bench runs x {len(table['variants'])} variants a change, "
             f"{time.monotonic() - start:.0f} s", ""]
    failures = []
    for entry in entries:
        reached = []
        broken = []
        for run in runs:
            for variant in table["variants"]:
                count, note = results[(entry["id"], run, variant["name"])]
                if count is None:
                    broken.append(f"{run} {variant['name']}: {note}")
                elif count:
                    reached.append(f"{run} {variant['name']}: {count} edges differ, first at {note}")
        total = len(runs) * len(table["variants"])
        if broken:
            failures.append(f"{entry['id']}: {len(broken)} runs broke")
        if entry["kind"] == "control" and not reached:
            failures.append(f"{entry['id']}: a control change reached no output, so the compare sees nothing")
        verdict = f"differs in {len(reached)} of {total} runs" if reached else f"no output differs in {total} runs"
        lines.append(f"{entry['id']} ({entry['kind']}): {verdict}; {entry['label']}")
        lines.extend(f"    {line}" for line in reached[:3] + broken[:3])
    for line in failures:
        lines.append(f"FAIL: {line}")
    lines.append(f"mutant probe: {'FAIL' if failures else 'PASS'}, {len(entries)} changes")
    report = "\n".join(lines) + "\n"
    (out / "probe.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
