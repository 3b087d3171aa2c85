#!/usr/bin/env python3
"""Slack under the hand-off constraints against the block's own, for one mode and corner.

The hand-off SDC names one reference register a clock for both corners, the one
nearest the mean clock arrival at every corner, while the block's own
constraints take the one nearest at the corner timed. The reference file, which
the session that writes the hand-off SDC derives from the layout
(scripts/handoff_sdc_reference.tcl), gives both registers' early and late
latencies at each corner. Every port's slack must differ by its clock's shift
and no more than the rounding; the worst slacks, overall and between each pair
of clocks, may differ by up to the largest shift of the corner, the tolerance.
"""

import argparse
import re
import sys
from pathlib import Path

# A port delay of the hand-off SDC, as the static timer writes it, one port a line
DELAY = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] (?:-clock_fall )?-(?:min|max) "
                   r"(?:-add_delay )?(?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{(\S+)\}\]$")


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


def read_reference(path, corner):
    """{clock: (hand-off register, own register, early shift, late shift)} at the corner, or an error text."""
    if not Path(path).is_file():
        return None, f"{path} was not written, the hand-off SDC's session did not derive its reference registers"
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[-1] != "end":
        return None, f"{path} is cut short"
    registers, shifts = {}, {}
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] == "register" and len(fields) == 7:
                registers[(fields[1], fields[2], fields[3])] = fields[4]
            elif fields[0] == "shift" and len(fields) == 5:
                shifts[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] != "mean" or len(fields) != 4:
                raise ValueError
        except (ValueError, IndexError):
            return None, f"{path} line is not understood: {line!r}"
    reference = {}
    for (clock, at), (early, late) in shifts.items():
        if at == corner:
            reference[clock] = (registers.get((clock, at, "handoff")), registers.get((clock, at, "own")), early, late)
    if not reference or any(None in value[:2] for value in reference.values()):
        return None, f"{path} gives no reference registers at {corner}"
    return reference, None


def read_delays(path):
    """{port: {(direction, clock, reference pin)}} of the hand-off SDC's port delays."""
    delays = {}
    for line in Path(path).read_text().splitlines():
        match = DELAY.match(line)
        if match:
            direction, clock, pin, port = match.groups()
            delays.setdefault(port, set()).add((direction, clock, pin))
    return delays


def expected_shift(direction, check, early, late):
    """Slack under the hand-off SDC less that under the own, from the shift of the reference register.

    An input delay adds to the reference's arrival, late for setup and early for hold, so a later
    reference lowers setup slack and raises hold slack. An output delay is checked at the reference,
    so a later one raises setup slack and lowers hold slack.
    """
    shift = late if check == "setup" else early
    sign = {("input", "setup"): -1, ("input", "hold"): 1, ("output", "setup"): 1, ("output", "hold"): -1}
    return sign[(direction, check)] * shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--views", required=True, help="figures under the hand-off constraints")
    parser.add_argument("--own", required=True, help="figures under the block's own constraints")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC that the views session read")
    parser.add_argument("--reference", required=True, help="reference registers of the mode, from the layout")
    parser.add_argument("--rounding", type=float, required=True,
                        help="what the figures' rounding may add to any difference, in ps")
    args = parser.parse_args()
    where = f"{args.mode} {args.corner}"

    # Read both sessions and the reference registers
    views, error = read(args.views)
    if error is None:
        own, error = read(args.own)
    if error is None:
        reference, error = read_reference(args.reference, args.corner)
    if error is not None:
        print(f"handoff sdc: FAIL, {where}, {error}")
        return 1
    delays = read_delays(args.sdc)

    # The tolerance: the largest shift of a reference register at this corner, and the rounding
    largest, largest_at = 0.0, "no clock"
    for clock, (handoff, ours, early, late) in sorted(reference.items()):
        print(f"handoff sdc: {clock} at {args.corner} counts from {handoff} in the hand-off SDC and from {ours} "
              f"in the own, shift {early:+.3f} ps early and {late:+.3f} ps late")
        for side, shift in (("early", early), ("late", late)):
            if abs(shift) > largest:
                largest, largest_at = abs(shift), f"{clock} {side}"
    tolerance = largest + args.rounding
    print(f"handoff sdc: tolerance {tolerance:.3f} ps, the largest shift {largest:.3f} ps ({largest_at}) and "
          f"{args.rounding:g} ps of rounding; each port within {args.rounding:g} ps of its clock's shift")

    # Every port delay counts from the register that the layout gives for both corners
    faults = []
    for port, lines in sorted(delays.items()):
        for direction, clock, pin in sorted(lines, key=str):
            wanted = reference.get(clock, (None,))[0]
            if wanted is not None and pin != wanted:
                faults.append(f"port {port} counts from {pin}, not from {wanted}, the {clock} register nearest the "
                              f"mean at every corner")

    # Compare every figure
    largest_port, largest_port_key = 0.0, None
    for key in sorted(set(own) - set(views)):
        faults.append(f"{' '.join(key)} is timed under the own constraints only")
    for key in sorted(set(views) - set(own)):
        faults.append(f"{' '.join(key)} is timed under the hand-off constraints only")
    largest_seen, largest_key = 0.0, None
    for key in sorted(set(own) & set(views)):
        ours, theirs = own[key], views[key]
        if key[0] == "clock" or "untimed" in (ours, theirs):
            if ours != theirs:
                faults.append(f"{' '.join(key)} is {theirs} in the hand-off SDC and {ours} in the own")
            continue
        difference = theirs - ours
        if abs(difference) > largest_seen:
            largest_seen, largest_key = abs(difference), key
        over = abs(difference) > tolerance
        if key[0] != "port":
            if over:
                faults.append(f"{' '.join(key)} slack {theirs:.3f} ps in the hand-off SDC, {ours:.3f} ps in the own, "
                              f"{difference:+.3f} ps apart, over the tolerance")
            continue
        # A port's slack differs by its clock's shift, from the delays that the hand-off SDC gives it
        check, port = key[1], key[2]
        shifts = {expected_shift(direction, check, *reference[clock][2:])
                  for direction, clock, _ in delays.get(port, ()) if clock in reference} or {0.0}
        residual = min((difference - shift for shift in shifts), key=abs)
        if abs(residual) > largest_port:
            largest_port, largest_port_key = abs(residual), key
        if over or abs(residual) > args.rounding:
            expected = "/".join(f"{shift + 0.0:+.3f}" for shift in sorted(shifts))
            faults.append(f"{' '.join(key)} slack {theirs:.3f} ps in the hand-off SDC, {ours:.3f} ps in the own, "
                          f"{difference:+.3f} ps apart where the reference register gives {expected} ps"
                          f"{', over the tolerance' if over else ''}")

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
    where_port = f" ({' '.join(largest_port_key)})" if largest_port_key else ""
    print(f"handoff sdc: {ports} ports and {pairs} clock pair checks compared, largest difference "
          f"{largest_seen:.3f} ps{where_largest}, largest port difference beside its clock's shift "
          f"{largest_port:.3f} ps{where_port}")
    for fault in faults[:20]:
        print(f"handoff sdc: {fault}")
    verdict = "FAIL" if faults else "PASS"
    count = f"{len(faults)} differences, " if faults else ""
    print(f"handoff sdc: {verdict}, {where}, {count}setup {views[('worst', 'setup')]:+.2f} against "
          f"{own[('worst', 'setup')]:+.2f} ps, hold {views[('worst', 'hold')]:+.2f} against "
          f"{own[('worst', 'hold')]:+.2f} ps, within {largest_seen:.2f} ps (tolerance {tolerance:.2f}), ports within "
          f"{largest_port:.3f} ps of their shift (rounding {args.rounding:g})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
