#!/usr/bin/env python3
"""Bad inputs for the drop goals, each of which the check must fail on."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ITEM = re.compile(r"^\s*(\+ ROUTED|NEW) (M\d) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)"
                  r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\S+))( ;)?$")


def read_record(path):
    boxes = []
    with open(path) as lines:
        if lines.readline().split() != ["net", "layer", "x0", "y0", "x1", "y1"]:
            raise ValueError(f"{path} is not a record of edge straps")
        for line in lines:
            net, layer, *box = line.split()
            boxes.append((net, layer, *[round(1000 * float(value)) for value in box]))
    if not boxes:
        raise ValueError(f"{path} records no strap")
    return boxes


def strip_straps(def_in, def_out, boxes):
    """Copy of the layout without the recorded straps, their via stacks and their M6 pieces."""
    removed = 0
    net = None
    reopen = False
    with open(def_in) as source, open(def_out, "w") as out:
        inside = False
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            header = re.match(r"^\s*- (\S+) ", line) if inside else None
            if header:
                net = header.group(1)
            item = ITEM.match(line) if inside and not header else None
            if item:
                start, layer, x0, y0, x1, y1, via, end = item.groups()
                points = [(int(x0), int(y0))]
                if x1 is not None:
                    points.append((int(x0) if x1 == "*" else int(x1), int(y0) if y1 == "*" else int(y1)))
                level = int(layer[1:])
                for box_net, box_layer, bx0, by0, bx1, by1 in boxes:
                    if box_net != net:
                        continue
                    if box_layer == "M5" and not (level <= 5 if via else layer in ("M3", "M5")):
                        continue
                    if box_layer == "M6" and (via or layer != "M6"):
                        continue
                    if all(bx0 <= x <= bx1 and by0 <= y <= by1 for x, y in points):
                        removed += 1
                        reopen = reopen or start == "+ ROUTED"
                        if end:
                            out.write("      ;\n")
                        break
                else:
                    if reopen and start == "NEW":
                        line = line.replace("NEW", "+ ROUTED", 1)
                    reopen = False
                    out.write(line)
                continue
            reopen = False
            out.write(line)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="edge straps written by the grid step")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command, after --")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check

    def value(option):
        return command[command.index(option) + 1]

    def replaced(option, new):
        changed = list(command)
        changed[changed.index(option) + 1] = str(new)
        return changed

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    def_file = Path(value("--def"))
    maps = Path(value("--maps"))
    scale = float(value("--scale"))
    cases = []

    # Layout without the new straps
    boxes = read_record(args.record)
    stripped = out / "no_edge_straps.def"
    removed = strip_straps(def_file, stripped, boxes)
    print(f"drop goals bad: {removed} items of {len(boxes)} recorded straps removed in {stripped}")
    cases.append(("the layout without the edge straps", replaced("--def", stripped), "rail ends run more than"))

    # Drop maps at twice their drop
    scaled = out / "scaled"
    scaled.mkdir()
    for net in ("VDD", "VSS"):
        name = f"voltage_{net}_x{scale:.2f}.csv"
        with open(maps / name) as source, open(scaled / name, "w") as target:
            target.write(source.readline())
            for line in source:
                head, volts = line.rstrip("\n").rsplit(",", 1)
                volts = 0.70 - 2 * (0.70 - float(volts)) if net == "VDD" else 2 * float(volts)
                target.write(f"{head},{volts:.6f}\n")
    cases.append(("the drop maps at twice their drop", replaced("--maps", scaled), "FAIL VDD drops"))

    # Missing VSS map
    missing = out / "missing"
    missing.mkdir()
    shutil.copy(maps / f"voltage_VDD_x{scale:.2f}.csv", missing)
    cases.append(("a folder without the VSS map", replaced("--maps", missing), "No such file"))

    # A map line cut short
    cut = out / "cut"
    cut.mkdir()
    shutil.copy(maps / f"voltage_VDD_x{scale:.2f}.csv", cut)
    lines = (maps / f"voltage_VSS_x{scale:.2f}.csv").read_text().split("\n")
    lines[100] = lines[100].rsplit(",", 2)[0]
    (cut / f"voltage_VSS_x{scale:.2f}.csv").write_text("\n".join(lines))
    cases.append(("a VSS map line cut short", replaced("--maps", cut), "is not understood"))

    # A supply wire that the reader does not know, and a layout without SPECIALNETS
    text = def_file.read_text()
    garbled = out / "garbled.def"
    garbled.write_text(text.replace(" + SHAPE FOLLOWPIN ", " + SHAPE FOLLOW ", 1))
    cases.append(("a supply wire of unknown shape", replaced("--def", garbled), "is not understood"))
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    no_section = out / "no_special_nets.def"
    no_section.write_text(text[:start] + text[text.index("\n", end + 1):])
    cases.append(("a layout without SPECIALNETS", replaced("--def", no_section), "no SPECIALNETS section"))
    del text

    status = 0
    for name, case, expected in cases:
        print(f"drop goals bad: running the check on {name}")
        run = subprocess.run([sys.executable] + case, capture_output=True, text=True)
        failures = [line for line in run.stdout.splitlines() if "FAIL" in line]
        for line in failures:
            print(f"  {line}")
        if run.returncode == 0:
            print(f"drop goals bad: FAIL, the check passed on {name}")
            status = 1
        elif not any(expected in line for line in failures):
            print(f"drop goals bad: FAIL, the check failed on {name}, but not with '{expected}'")
            print(run.stdout[-2000:] + run.stderr[-2000:])
            status = 1
    print(f"drop goals bad: {'PASS, the check failed on every bad input' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
