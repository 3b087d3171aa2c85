#!/usr/bin/env python3
"""Static drop of each workload, and the check at 1.25 times full-load power."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

RUNS = {"full": "workload", "pass1": "pass1_qam16", "idle": "idle_apb"}
LINE = re.compile(r"^ir: workload (\S+) scale ([\d.]+) net (\S+) power ([\d.]+) mW worst drop ([\d.]+) mV ([\d.]+) %$",
                  re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="the locked limits, whose ir_drop_pct holds at full load")
    parser.add_argument("--factor", type=float, required=True,
                        help="factor on full-load power at which the limit times the factor holds")
    for name in RUNS:
        parser.add_argument(f"--{name}", required=True, help=f"log of the drop run of {RUNS[name]}")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        locked = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if locked is None:
        print(f"ir check: FAIL, {args.limits} holds no ir_drop_pct")
        return 1
    limits = {1.0: locked, args.factor: locked * args.factor}

    status = 0
    results = {}
    for name, run in RUNS.items():
        path = getattr(args, name)
        try:
            text = Path(path).read_text()
        except OSError as error:
            print(f"ir check: FAIL, {error}")
            return 1
        for workload, scale, net, power, millivolts, percent in LINE.findall(text):
            if workload != run:
                print(f"ir check: FAIL, {path} holds the drop of {workload}, not of {run}")
                return 1
            results[(name, float(scale), net)] = (float(power), float(millivolts), float(percent))
        print(f"ir check: {name} from {path}")

    # Every workload at its own power on both rails, and full load at the factor
    wanted = [(name, 1.0, net) for name in RUNS for net in ("VDD", "VSS")]
    wanted += [("full", args.factor, net) for net in ("VDD", "VSS")]
    missing = [key for key in wanted if key not in results]
    for name, scale, net in missing:
        print(f"ir check: FAIL, no drop of {net} for {name} at {scale:.2f} times its power")
    if missing:
        return 1

    print()
    print(f"{'workload':10} {'scale':>5} {'rail':>4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}")
    for name, scale, net in wanted:
        power, millivolts, percent = results[(name, scale, net)]
        limit = limits[scale] if name == "full" else None
        limit_text = f"{limit:.2f}" if limit else ""
        print(f"{name:10} {scale:5.2f} {net:>4} {power:9.2f} {millivolts:8.2f} {percent:7.2f} {limit_text:>8}")
    print()

    for scale, limit in limits.items():
        for net in ("VDD", "VSS"):
            percent = results[("full", scale, net)][2]
            verdict = "PASS" if percent <= limit else "FAIL"
            print(f"ir check: {verdict} {net} drops {percent:.2f}% at {scale:.2f} times full-load power, "
                  f"the specification's limit is {limit:.2f}%")
            if percent > limit:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
