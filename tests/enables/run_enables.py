#!/usr/bin/env python3
"""Run every bench run with the memory-enable and clock-gate checkers bound into the design."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECKER = ["tests/enables/pnt_enable_check.sv", "tests/enables/pnt_enable_bind.sv"]


def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split()]
    return ",".join(words) if words else "default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's list, such as a copy with a fault")
    parser.add_argument("--simulate", required=True, help="simulator command that compiles and runs, top and options included")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--checker", nargs="*", default=CHECKER)
    parser.add_argument("--runs", nargs="*", help="plusargs of each run, in place of the design's list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    rtl = args.rtl if args.rtl else design["files"]
    files = rtl + args.models + bench["files"] + args.checker
    period = design["clocks"][0]["period_ns"]
    runs = args.runs if args.runs is not None else bench["plusargs"]
    if not runs:
        print("enables: FAIL, the design lists no bench runs")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    rows = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = out / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = shlex.split(args.simulate) + files + plusargs.split() + [f"+period_ns={period}"]
        print(f"enables: run {name}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode() + f"\nenables: timed out after {args.timeout} s\n"
        log.write_text(" ".join(command) + "\n" + text)
        seconds = time.monotonic() - start

        # Keep the checker's lines and the bench verdict
        lines = text.splitlines()
        summary = [line for line in lines if line.startswith(("ENABLES", "GATES"))]
        bench_verdict = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL" if any(
            line.startswith("BENCH FAIL") for line in lines) else "no bench verdict"
        for line in summary:
            print(f"  {line}")
        passed = "ENABLES PASS" in summary and "GATES PASS" in summary
        print(f"  {'pass' if passed else 'FAIL'} ({bench_verdict}, {seconds:.1f} s, log {log})", flush=True)
        if not passed:
            failed.append(name)
        rows.append((name, passed, bench_verdict))

    print(f"enables: {len(runs) - len(failed)} of {len(runs)} runs without a memory-enable or clock-gate violation")
    for name, passed, bench_verdict in rows:
        print(f"  {name:24s} {'pass' if passed else 'FAIL':5s} {bench_verdict}")
    if failed:
        print(f"enables: FAIL in {', '.join(failed)}")
        return 1
    print("enables: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
