#!/usr/bin/env python3
"""Port slack through the timing model against the block's own, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^port (\S+) (max|min) (\S+)$", re.M)


def read(path):
    return {(name, delay): value for name, delay, value in LINE.findall(Path(path).read_text())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "MODEL"), required=True,
                        help="corner, port slacks of the block and of the model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference accepted, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    status = 0
    for corner, block_path, model_path in args.corner:
        try:
            block, model = read(block_path), read(model_path)
        except OSError as error:
            print(f"port compare: FAIL, {error}")
            return 1
        if not block or set(block) != set(model):
            print(f"port compare: FAIL, {block_path} and {model_path} time different ports")
            return 1
        lines.append(f"Corner {corner}: slack in ps with every port delay 0 at its clock pin")
        lines.append(f"{'port':16} {'check':6} {'block':>9} {'model':>9} {'model-block':>12}")
        worst = 0.0
        for name, delay in sorted(block, key=lambda key: (key[0], key[1])):
            check = "setup" if delay == "max" else "hold"
            values = (block[(name, delay)], model[(name, delay)])
            if "none" in values:
                if values[0] != values[1]:
                    print(f"port compare: FAIL, {name} {check} is timed on one side only at {corner}")
                    status = 1
                lines.append(f"{name:16} {check:6} {values[0]:>9} {values[1]:>9} {'':>12}")
                continue
            difference = float(values[1]) - float(values[0])
            worst = max(worst, abs(difference))
            lines.append(f"{name:16} {check:6} {float(values[0]):9.2f} {float(values[1]):9.2f} {difference:12.2f}")
        verdict = "PASS" if worst <= args.tolerance else "FAIL"
        lines.append(f"{verdict}: largest difference {worst:.2f} ps at {corner}, tolerance {args.tolerance:g} ps")
        lines.append("")
        print(f"port compare: {verdict} {corner}, largest difference {worst:.2f} ps against {args.tolerance:g}")
        if worst > args.tolerance:
            status = 1
    Path(args.out).write_text("\n".join(lines))
    print(f"port compare: {'FAIL' if status else 'PASS'}, {len(args.corner)} corners written to {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
