#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan output back along the SI pins."""

import argparse
import csv
import re
import sys

from scan_chain_netlist import Netlist, read_pin_directions


def trace(netlist, scan_out):
    """Cells of the chain that ends at scan_out, from scan-in to scan-out, and its scan input."""
    cells = []
    owner, pin, inversions, _ = netlist.source(scan_out)
    seen = set()
    while owner != "port":
        if not netlist.is_scan_flop(owner):
            raise ValueError(f"{scan_out}: the chain reaches {owner} ({netlist.cells[owner]}), which is no scan flop")
        if owner in seen:
            raise ValueError(f"{scan_out}: the chain loops at {owner}")
        seen.add(owner)
        # The link after this cell inverts once for QN and once for every inverter on it
        inverts = (inversions + (1 if pin == "QN" else 0)) % 2
        cells.append({"instance": owner, "cell": netlist.cells[owner], "output": pin, "inverts": inverts})
        owner, pin, inversions, _ = netlist.source(netlist.pins[owner]["SI"])
    cells.reverse()
    return pin, inversions % 2, cells


def stil_name(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell in the netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="scan_mode")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains-csv", required=True)
    parser.add_argument("--cells-csv", required=True)
    args = parser.parse_args()

    # Read the netlist
    print(f"scan chains: reading {args.netlist}")
    netlist = Netlist(args.netlist, read_pin_directions(args.lef))
    outputs = sorted((name for name in netlist.ports if name.startswith("scan_out[")),
                     key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if not outputs:
        print("scan chains: FAIL, the netlist has no scan_out port")
        return 1

    # Trace each chain and name its clock
    chains = []
    for index, scan_out in enumerate(outputs):
        try:
            scan_in, input_inverts, cells = trace(netlist, scan_out)
            clocks = {netlist.clock_root(cell["instance"]) for cell in cells}
        except ValueError as error:
            print(f"scan chains: FAIL, {error}")
            return 1
        if len(clocks) != 1:
            print(f"scan chains: FAIL, chain {index} has cells on {sorted(clocks)}")
            return 1
        (clock, clock_inversions), = clocks
        if clock_inversions % 2:
            print(f"scan chains: FAIL, chain {index} is clocked on the falling edge of {clock}")
            return 1
        inversion = (input_inverts + sum(cell["inverts"] for cell in cells)) % 2
        chains.append({"chain": index, "clock": clock, "length": len(cells), "scan_in": scan_in,
                       "scan_out": scan_out, "input_inverts": input_inverts, "inversion": inversion, "cells": cells})
        print(f"scan chains: chain {index} {scan_in} to {scan_out}, {len(cells)} cells on {clock}, "
              f"{'inverting' if inversion else 'not inverting'}")

    # Write the chains and their cells as plain tables
    with open(args.chains_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "clock", "length", "scan_in", "scan_out", "scan_enable", "inversion"])
        for chain in chains:
            writer.writerow([chain["chain"], chain["clock"], chain["length"], chain["scan_in"], chain["scan_out"],
                             args.scan_enable, chain["inversion"]])
    with open(args.cells_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "instance", "cell", "output", "inverts"])
        for chain in chains:
            for position, cell in enumerate(chain["cells"]):
                writer.writerow([chain["chain"], position, cell["instance"], cell["cell"], cell["output"],
                                 cell["inverts"]])

    # Write the same as STIL scan structures
    ports = sorted(netlist.ports)
    with open(args.stil, "w") as handle:
        handle.write("STIL 1.0;\n\nHeader {\n  Title \"pnt scan chains\";\n")
        handle.write(f"  Source {stil_name(args.netlist.split('/')[-1])};\n}}\n\n")
        handle.write("Signals {\n")
        for name in ports:
            kind = {"input": "In", "output": "Out"}.get(netlist.ports[name], "InOut")
            handle.write(f"  {stil_name(name)} {kind};\n")
        handle.write("}\n\n")
        handle.write("ScanStructures {\n")
        handle.write("  Ann {* A ! before a cell marks data inverted against the cell or scan input before it. "
                     f"Shift with {args.scan_enable} and {args.test_mode} high. *}}\n")
        for chain in chains:
            handle.write(f"  ScanChain \"chain{chain['chain']}\" {{\n")
            handle.write(f"    ScanLength {chain['length']};\n")
            handle.write(f"    ScanIn {stil_name(chain['scan_in'])};\n")
            handle.write(f"    ScanOut {stil_name(chain['scan_out'])};\n")
            handle.write(f"    ScanEnable {stil_name(args.scan_enable)};\n")
            handle.write(f"    ScanMasterClock {stil_name(chain['clock'])};\n")
            handle.write(f"    ScanInversion {chain['inversion']};\n")
            handle.write("    ScanCells\n")
            before = chain["input_inverts"]
            for cell in chain["cells"]:
                handle.write(f"      {'! ' if before else ''}{stil_name(cell['instance'])}\n")
                before = cell["inverts"]
            handle.write("    ;\n")
            handle.write("  }\n")
        handle.write("}\n")
    print(f"scan chains: {len(chains)} chains, {sum(chain['length'] for chain in chains)} cells, "
          f"written to {args.stil}, {args.chains_csv} and {args.cells_csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
