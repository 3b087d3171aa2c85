#!/usr/bin/env python3
"""Pairs of a change's spare flops with the synthesized names of the registers they hold."""

import argparse
import csv
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register and role, one pair a line")
    parser.add_argument("--used", required=True, help="spares that the change used, with their roles")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.used, newline="") as handle:
        roles = {row["role"]: row["name"] for row in csv.DictReader(handle)}
    netlist = Path(args.netlist).read_text()
    pairs = []
    for line in Path(args.registers).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        register, role = line.split()
        if role not in roles:
            sys.exit(f"register names: FAIL, no spare has the role {role}")
        found = re.findall(r"^\s*\w+\s+\\(" + re.escape(register) + r"\$\S*)\s", netlist, re.M)
        if len(found) != 1:
            sys.exit(f"register names: FAIL, {len(found)} registers of {args.netlist} are {register}")
        pairs.append(f"{roles[role]} {found[0]}")
        print(f"register names: {roles[role]} holds {found[0]}")
    if not pairs:
        sys.exit("register names: FAIL, no register listed")
    Path(args.out).write_text("\n".join(pairs) + "\n")


if __name__ == "__main__":
    main()
