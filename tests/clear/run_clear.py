#!/usr/bin/env python3
"""Counter clear check over bench runs"""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECKER = ["tests/clear/pnt_clear_check.sv", "tests/clear/pnt_clear_bind.sv"]


def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split()]
    return ",".join(words) if words else "default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's list, such as a changed copy")
    parser.add_argument("--simulate", required=True, help="simulator command that compiles and runs, top and options included")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--checker", nargs="*", default=CHECKER)
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run")
    parser.add_argument("--design-runs", action="store_true",
                        help="also every run of the design, where no clear need meet an event")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl = args.rtl if args.rtl else design["files"]
    missing = [name for name in rtl + args.models + design["bench"]["files"] + args.checker if not Path(name).is_file()]
    if missing:
        print(f"clear-race: FAIL, missing {' '.join(missing)}")
        return 1
    files = rtl + args.models + design["bench"]["files"] + args.checker
    period = design["clocks"][0]["period_ns"]
    runs = list(args.runs)
    if args.design_runs:
        runs += [f"{plusargs} +clear_race_meet=0" for plusargs in design["bench"]["plusargs"]]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        words = plusargs.split()

        # Take the design's clk period unless the run gives its own
        if not any(word.startswith("+period_ns=") for word in words):
            words.append(f"+period_ns={period}")
        log = out / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = shlex.split(args.simulate) + files + words
        print(f"clear-race: run {name}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + f"\nclear-race: timed out after {args.timeout} s\n"
            status = None
        except OSError as error:
            text = f"clear-race: could not start the simulator: {error}\n"
            status = None
        log.write_text(" ".join(command) + "\n" + text)
        seconds = time.monotonic() - start

        # Keep the checker's lines and the bench verdict
        lines = text.splitlines()
        for line in lines:
            if line.startswith(("clear-race:", "CLEAR-RACE")):
                print(f"  {line}")
        bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        checker_pass = "CLEAR-RACE PASS" in lines
        reasons = []
        if status is None:
            reasons.append("no exit status")
        elif status != 0:
            reasons.append(f"exit status {status}")
        if not bench_pass:
            reasons.append("no BENCH PASS")
        if not checker_pass:
            reasons.append("no CLEAR-RACE PASS")
        verdict = "pass" if not reasons else "FAIL (" + ", ".join(reasons) + ")"
        print(f"  {verdict}, {seconds:.1f} s, log {log}", flush=True)
        if reasons:
            failed.append(name)

    if failed:
        print(f"clear-race: FAIL in {', '.join(failed)}")
        return 1
    print(f"clear-race: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
