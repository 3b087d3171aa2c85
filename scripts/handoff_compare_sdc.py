#!/usr/bin/env python3
"""Slack under the hand-off constraints against the block's own, for one mode and corner."""

import argparse
import sys
from pathlib import Path


def read(path):
    """Figures of one timing session as {key: value}, or an error text."""
    if not Path(path).is_file():
        return None, f"{path} was not written, the session did not finish"
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None, f"{path} is cut short, the session did not finish"
    figures = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        shape = {"clock": 4, "worst": 3, "clocks": 5, "port": 4}.get(kind)
        if shape != len(fields):
            return None, f"{path} line {number} is not understood: {line!r}"
        key, value = tuple(fields[:-1]), fields[-1]
        if kind == "clock":
            key, value = tuple(fields[:2]), " ".join(fields[2:])
        elif value != "untimed":
            try:
                value = float(value)
            except ValueError:
                return None, f"{path} line {number} holds no slack: {line!r}"
        if key in figures:
            return None, f"{path} line {number} repeats {' '.join(key)}"
        figures[key] = value
    for needed in (("worst", "setup"), ("worst", "hold")):
        if not isinstance(figures.get(needed), float):
            return None, f"{path} has no {' '.join(needed)} slack"
    if not any(key[0] == "port" for key in figures):
        return None, f"{path} times no port"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--views", required=True, help="figures under the hand-off constraints")
    parser.add_argument("--own", required=True, help="figures under the block's own constraints")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference accepted, in ps")
    args = parser.parse_args()
    where = f"{args.mode} {args.corner}"

    # Read both sessions
    views, error = read(args.views)
    if error is None:
        own, error = read(args.own)
    if error is not None:
        print(f"handoff sdc: FAIL, {where}, {error}")
        return 1

    # Compare every figure
    faults = []
    for key in sorted(set(own) - set(views)):
        faults.append(f"{' '.join(key)} is timed under the own constraints only")
    for key in sorted(set(views) - set(own)):
        faults.append(f"{' '.join(key)} is timed under the hand-off constraints only")
    largest, largest_key = 0.0, None
    for key in sorted(set(own) & set(views)):
        ours, theirs = own[key], views[key]
        if key[0] == "clock" or "untimed" in (ours, theirs):
            if ours != theirs:
                faults.append(f"{' '.join(key)} is {theirs} in the hand-off SDC and {ours} in the own")
            continue
        difference = theirs - ours
        if abs(difference) > largest:
            largest, largest_key = abs(difference), key
        if abs(difference) > args.tolerance:
            faults.append(f"{' '.join(key)} slack {theirs:.2f} ps in the hand-off SDC, {ours:.2f} ps in the own")

    # Report the clocks, the worst slack and the faults
    for key in sorted(key for key in own if key[0] == "clock"):
        print(f"handoff sdc: clock {key[1]}, period and edges {own[key]} ps")
    for check in ("setup", "hold"):
        theirs, ours = views[("worst", check)], own[("worst", check)]
        print(f"handoff sdc: worst {check} {theirs:+.2f} ps with the hand-off SDC, {ours:+.2f} ps with the own, "
              f"difference {theirs - ours:+.2f} ps")
    ports = sum(1 for key in own if key[0] == "port") // 2
    pairs = sum(1 for key in own if key[0] == "clocks")
    where_largest = f" ({' '.join(largest_key)})" if largest_key else ""
    print(f"handoff sdc: {ports} ports and {pairs} clock pair checks compared, largest difference "
          f"{largest:.2f} ps{where_largest}")
    for fault in faults[:20]:
        print(f"handoff sdc: {fault}")
    verdict = "FAIL" if faults else "PASS"
    count = f"{len(faults)} differences, " if faults else ""
    print(f"handoff sdc: {verdict}, {where}, {count}setup {views[('worst', 'setup')]:+.2f} against "
          f"{own[('worst', 'setup')]:+.2f} ps, hold {views[('worst', 'hold')]:+.2f} against "
          f"{own[('worst', 'hold')]:+.2f} ps, within {largest:.2f} ps (tolerance {args.tolerance:g})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
