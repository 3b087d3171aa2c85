#!/usr/bin/env python3
"""Copies of a hand-off SDC with one port's budget off by more than the read-back's tolerance.

The port is the first input, by name, of the clock whose reference register
shifts most between the hand-off SDC and the block's own constraints, at the
corner where it shifts most, since that is where the tolerance is widest. Its
largest input delay is raised in one copy and lowered in the other, each time by
the tolerance and 1 ps, so that the error stands out of the tolerance whichever
way the port's own shift leans.
"""

import argparse
import re
import sys
from pathlib import Path

from handoff_compare_sdc import DELAY, read_reference
from handoff_damage import link_views, replace

MARGIN_PS = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--reference", required=True, help="reference registers of the mode, from the layout")
    parser.add_argument("--rounding", type=float, required=True, help="the read-back's rounding, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views, out = Path(args.views), Path(args.out)
    sdc_name = f"pnt_{args.mode}.sdc"

    # The clock and corner of the largest shift, and the tolerance there
    largest = None
    for corner in ("slow", "fast"):
        reference, error = read_reference(args.reference, corner)
        if error:
            print(f"handoff sdc bad: FAIL, {error}")
            return 1
        for clock, (handoff, own, early, late) in reference.items():
            for side, shift in (("early", early), ("late", late)):
                if largest is None or abs(shift) > largest[0]:
                    largest = (abs(shift), clock, corner, side, handoff, own)
    shift, clock, corner, side, handoff, own = largest
    corner_shifts = read_reference(args.reference, corner)[0]
    tolerance = max(abs(value) for entry in corner_shifts.values() for value in entry[2:]) + args.rounding
    print(f"handoff sdc bad: largest shift {shift:.3f} ps, {clock} {side} at {corner} ({handoff} against {own}), "
          f"tolerance {tolerance:.3f} ps")

    # The first input of that clock and its largest delay
    lines = (views / sdc_name).read_text().splitlines(keepends=True)
    inputs = []
    for number, line in enumerate(lines):
        match = DELAY.match(line.rstrip("\n"))
        if match and match.group(1) == "input" and match.group(2) == clock and " -max " in line:
            inputs.append((match.group(4), number))
    if not inputs:
        print(f"handoff sdc bad: FAIL, {sdc_name} gives no input of {clock} a largest delay")
        return 1
    port, number = min(inputs)
    value = re.match(r"^set_input_delay (\S+) ", lines[number]).group(1)
    edit = round(tolerance + MARGIN_PS, 3)

    cases = []
    for name, sign in (("budget_raised", 1), ("budget_lowered", -1)):
        folder = link_views(views, out / name)
        changed = f"{float(value) + sign * edit:.4f}"
        text = list(lines)
        text[number] = lines[number].replace(f"set_input_delay {value} ", f"set_input_delay {changed} ", 1)
        replace(folder, sdc_name, "".join(text))
        cases.append(f"{name} {args.mode} {corner} {port} {sign * edit:+.3f}")
        print(f"handoff sdc bad: {name}, the largest input delay of {port} on {clock} from {value} to {changed} ps "
              f"in {folder / sdc_name}")
    (out / "cases.txt").write_text("\n".join(cases) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
