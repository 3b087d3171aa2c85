#!/usr/bin/env python3
"""Run the testbench's power runs on the netlist and write the activity of each window."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.M)


def figures(text):
    return {name: int(value) for name, value in FIGURE.findall(text)}


def bench_passed(text, code):
    # The simulator's own closing lines start with "- " and come after the bench's last line
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return code == 0 and "BENCH FAIL" not in text and bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="testbench built on the RTL")
    parser.add_argument("--sim", required=True, help="testbench built on the netlist with the activity harness")
    parser.add_argument("--out", required=True, help="folder of the logs and activity files")
    parser.add_argument("--run", action="append", required=True, metavar="TEST:START:END[:NAME]",
                        help="run name, the FIGURE names of its window (END may be FIGURE+NS), and the "
                             "name of its activity file (default TEST)")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusarg for every run, such as +period_ns=0.833")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = []
    for item in args.run:
        fields = item.split(":")
        if len(fields) not in (3, 4):
            parser.error(f"--run {item}: give TEST:START:END or TEST:START:END:NAME")
        runs.append((fields + fields[:1])[:4])
    names = [run[3] for run in runs]
    if len(set(names)) != len(names):
        parser.error("two runs write the same activity file; give each its own NAME")
    failed = []

    # Find each window on the RTL
    windows = {}
    rtl_runs = {}
    for test, start, end, name in runs:
        if test not in rtl_runs:
            result = subprocess.run([args.rtl, f"+test={test}", *args.plusarg], capture_output=True, text=True)
            (out / f"{test}_rtl.log").write_text(result.stdout + result.stderr)
            rtl_runs[test] = result
        result = rtl_runs[test]
        found = figures(result.stdout)
        end_figure, _, end_offset = end.partition("+")
        if not bench_passed(result.stdout, result.returncode):
            print(f"activity: {name}: FAIL, the RTL run did not pass")
            failed.append(name)
        elif start not in found or end_figure not in found:
            print(f"activity: {name}: FAIL, the RTL run printed no FIGURE {start} and {end_figure}")
            failed.append(name)
        elif end_offset and not end_offset.isdigit():
            print(f"activity: {name}: FAIL, the window's end {end} is not FIGURE+NS")
            failed.append(name)
        elif found[end_figure] + int(end_offset or 0) <= found[start]:
            print(f"activity: {name}: FAIL, window {found[start]} to {found[end_figure] + int(end_offset or 0)} ns "
                  f"is empty")
            failed.append(name)
        else:
            windows[name] = (found[start], found[end_figure] + int(end_offset or 0))
            print(f"activity: {name}: window {windows[name][0]} to {windows[name][1]} ns from the RTL run")

    # Run the netlist on every window side by side
    started = time.time()
    running = {}
    for test, start, end, name in runs:
        if name not in windows:
            continue
        saif = out / f"{name}.saif"
        saif.unlink(missing_ok=True)
        log = open(out / f"{name}.log", "w")
        command = [args.sim, f"+test={test}", *args.plusarg, f"+saif={saif}",
                   f"+saif_from_ns={windows[name][0]}", f"+saif_to_ns={windows[name][1]}"]
        running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, start, end)
        print(f"activity: {name}: netlist run started")

    for name, (process, log, start, end) in running.items():
        code = process.wait()
        log.close()
        text = (out / f"{name}.log").read_text()
        found = figures(text)
        seconds = time.time() - started
        end_figure, _, end_offset = end.partition("+")
        netlist_window = (found.get(start), None if end_figure not in found else found[end_figure] + int(end_offset or 0))
        if not bench_passed(text, code):
            print(f"activity: {name}: FAIL, the netlist run did not pass (exit {code}, {seconds:.0f} s)")
            failed.append(name)
        elif netlist_window != windows[name]:
            print(f"activity: {name}: FAIL, the netlist run's window {netlist_window[0]} to {netlist_window[1]} ns "
                  f"differs from the RTL run's")
            failed.append(name)
        elif not (out / f"{name}.saif").is_file():
            print(f"activity: {name}: FAIL, no activity file written")
            failed.append(name)
        else:
            print(f"activity: {name}: netlist run passed in {seconds:.0f} s, {out / f'{name}.saif'} written")

    if failed:
        print(f"activity: FAIL, {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
        return 1
    print(f"activity: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
