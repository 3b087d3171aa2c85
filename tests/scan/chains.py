#!/usr/bin/env python3
"""Chain list of a scan netlist, as plusargs for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_CHAINS = {"clk": 7, "pclk": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    # Read the chain list: index, clock, length, inverting, first and last flop
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, clock, length, inverting, first, last = line.split()
        chains.append((int(index), clock, int(length), int(inverting), first, last))
    if not chains:
        print(f"scan chains: FAIL, no chain in {args.chains}")
        return 1

    status = 0
    if [chain[0] for chain in chains] != list(range(len(chains))):
        print("scan chains: FAIL, chains are not numbered 0 upwards")
        status = 1
    for clock, expected in CLOCK_CHAINS.items():
        found = sum(1 for chain in chains if chain[1] == clock)
        if found != expected:
            print(f"scan chains: FAIL, {found} chains on {clock}, the specification has {expected}")
            status = 1

    # Every scan flop of the netlist but the spares must sit in exactly one chain
    netlist = Path(args.netlist).read_text()
    # A spare flop whose scan input is still on its group's tie is outside the chains;
    # one that a change took joins a chain and counts with the rest
    spare_flops = 0
    for match in re.finditer(r"^\s*SDF\w+\s+\\?spare_\S+\s*\((.*?)\);", netlist, re.M | re.S):
        scan_input = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        if scan_input is None or scan_input.group(1).strip().startswith("spare_"):
            spare_flops += 1
    scan_flops = len(re.findall(r"^\s*SDF\w+\s", netlist, re.M)) - spare_flops
    listed = sum(chain[2] for chain in chains)
    print(f"scan chains: {len(chains)} chains, {listed} flops listed, {scan_flops} scan flops in the netlist "
          f"and {spare_flops} spare flops outside the chains")
    if scan_flops != listed:
        print("scan chains: FAIL, the chains do not hold every scan flop")
        status = 1

    # Flop names in the list are escaped as the layout writes them
    for index, clock, length, inverting, first, last in chains:
        for name in (first, last):
            plain = name.replace("\\", "")
            if "\\" + plain + " " not in netlist and " " + plain + " " not in netlist:
                print(f"scan chains: FAIL, chain {index} names {plain}, which the netlist does not hold")
                status = 1

    with open(args.out, "w") as out:
        out.write(f"+chains={len(chains)}\n")
        for index, clock, length, inverting, first, last in chains:
            out.write(f"+length{index}={length} +invert{index}={inverting}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
