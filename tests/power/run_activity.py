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
    parser.add_argument("--run", action="append", required=True, metavar="TEST:START:END",
                        help="run name and the FIGURE names of its window")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [tuple(item.split(":")) for item in args.run]
    failed = []

    # Find each window on the RTL
    windows = {}
    for test, start, end in runs:
        result = subprocess.run([args.rtl, f"+test={test}"], capture_output=True, text=True)
        (out / f"{test}_rtl.log").write_text(result.stdout + result.stderr)
        found = figures(result.stdout)
        if not bench_passed(result.stdout, result.returncode):
            print(f"activity: {test}: FAIL, the RTL run did not pass")
            failed.append(test)
        elif start not in found or end not in found:
            print(f"activity: {test}: FAIL, the RTL run printed no FIGURE {start} and {end}")
            failed.append(test)
        elif found[end] <= found[start]:
            print(f"activity: {test}: FAIL, window {found[start]} to {found[end]} ns is empty")
            failed.append(test)
        else:
            windows[test] = (found[start], found[end])
            print(f"activity: {test}: window {found[start]} to {found[end]} ns from the RTL run")

    # Run the netlist on every window side by side
    started = time.time()
    running = {}
    for test, start, end in runs:
        if test not in windows:
            continue
        saif = out / f"{test}.saif"
        saif.unlink(missing_ok=True)
        log = open(out / f"{test}.log", "w")
        command = [args.sim, f"+test={test}", f"+saif={saif}",
                   f"+saif_from_ns={windows[test][0]}", f"+saif_to_ns={windows[test][1]}"]
        running[test] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, start, end)
        print(f"activity: {test}: netlist run started")

    for test, (process, log, start, end) in running.items():
        code = process.wait()
        log.close()
        text = (out / f"{test}.log").read_text()
        found = figures(text)
        seconds = time.time() - started
        if not bench_passed(text, code):
            print(f"activity: {test}: FAIL, the netlist run did not pass (exit {code}, {seconds:.0f} s)")
            failed.append(test)
        elif (found.get(start), found.get(end)) != windows[test]:
            print(f"activity: {test}: FAIL, the netlist run's window {found.get(start)} to {found.get(end)} ns "
                  f"differs from the RTL run's")
            failed.append(test)
        elif not (out / f"{test}.saif").is_file():
            print(f"activity: {test}: FAIL, no activity file written")
            failed.append(test)
        else:
            print(f"activity: {test}: netlist run passed in {seconds:.0f} s, {out / f'{test}.saif'} written")

    if failed:
        print(f"activity: FAIL, {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
        return 1
    print(f"activity: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
