#!/usr/bin/env python3
"""Static drop of each workload, and the check at 1.25 times full-load power."""

import argparse
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

import ir_point

RUNS = {"full": "workload", "pass1": "pass1_qam16", "idle": "idle_apb"}
LINE = re.compile(r"^ir: workload (\S+) scale ([\d.]+) net (\S+) power ([\d.]+) mW worst drop ([\d.]+) mV ([\d.]+) %$",
                  re.M)


def read_drops(path, run):
    """{(scale, net): (power mW, drop V, drop %)} of one drop run.

    The power comes from the run's log, the drop from the map that the run wrote beside
    it, through ir_point.rail_drop, which every report of a drop takes: the log gives the
    drop rounded, and its percent, rounded to 0.001, can round again to another hundredth.
    The log's mV must agree with the map's, so that a map of another run is refused.
    """
    text = Path(path).read_text()
    drops = {}
    for workload, scale, net, power, millivolts, _ in LINE.findall(text):
        if workload != run:
            raise ValueError(f"{path} holds the drop of {workload}, not of {run}")
        map_path = Path(path).parent / f"voltage_{net}_x{float(scale):.2f}.csv"
        pins = ir_point.read_voltage(map_path, net)
        if not pins:
            raise ValueError(f"{map_path} holds no pin")
        _, volts, percent = ir_point.rail_drop(pins, net)
        if abs(1000 * volts - Decimal(millivolts)) > Decimal("0.005"):
            raise ValueError(f"{map_path} drops {1000 * volts} mV, where {path} gives {millivolts} mV")
        drops[(float(scale), net)] = (float(power), volts, percent)
    return drops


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
            drops = read_drops(path, run)
        except (OSError, ValueError) as error:
            print(f"ir check: FAIL, {error}")
            return 1
        for (scale, net), figures in drops.items():
            results[(name, scale, net)] = figures
        print(f"ir check: {name} from {path} and its drop maps")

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
        power, volts, percent = results[(name, scale, net)]
        millivolts, percent_text = ir_point.drop_text(volts, percent)
        limit = limits[scale] if name == "full" else None
        limit_text = f"{limit:.2f}" if limit else ""
        print(f"{name:10} {scale:5.2f} {net:>4} {power:9.2f} {millivolts:>8} {percent_text:>7} {limit_text:>8}")
    print()

    for scale, limit in limits.items():
        for net in ("VDD", "VSS"):
            _, volts, percent = results[("full", scale, net)]
            millivolts, percent_text = ir_point.drop_text(volts, percent)
            passed = percent <= Decimal(str(limit))
            print(f"ir check: {'PASS' if passed else 'FAIL'} {net} drops {percent_text}% ({millivolts} mV) at "
                  f"{scale:.2f} times full-load power, the specification's limit is {limit:.2f}%")
            if not passed:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
