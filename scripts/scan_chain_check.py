#!/usr/bin/env python3
"""Scan chain description, as STIL and as tables, against the netlist."""

import argparse
import csv
import re
import sys

from scan_chain_netlist import Netlist, read_pin_directions

TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|(\{\*.*?\*\})|([{};!])|([^\s{};!"]+)', re.S)


def read_stil(path):
    """{chain name: {statement: value, 'cells': [(instance, inverted)]}} from the ScanStructures block."""
    tokens = []
    for match in TOKEN.finditer(open(path).read()):
        quoted, annotation, mark, word = match.groups()
        if annotation is not None:
            if tokens and tokens[-1] == ("word", "Ann"):
                tokens.pop()
        elif quoted is not None:
            tokens.append(("name", quoted.replace('\\"', '"')))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("word", word))
    if tokens[:3] != [("word", "STIL"), ("word", "1.0"), ("mark", ";")]:
        raise ValueError("the file does not open with STIL 1.0;")
    try:
        start = tokens.index(("word", "ScanStructures"))
    except ValueError:
        raise ValueError("no ScanStructures block") from None
    chains = {}
    position = start + 2
    while tokens[position] != ("mark", "}"):
        if tokens[position] != ("word", "ScanChain"):
            raise ValueError(f"unexpected {tokens[position][1]} in ScanStructures")
        name = tokens[position + 1][1]
        chain = {"cells": []}
        position += 3
        while tokens[position] != ("mark", "}"):
            keyword = tokens[position][1]
            position += 1
            if keyword == "ScanCells":
                inverted = False
                while tokens[position] != ("mark", ";"):
                    kind, value = tokens[position]
                    if kind == "mark" and value == "!":
                        inverted = True
                    elif kind == "name":
                        chain["cells"].append((value, inverted))
                        inverted = False
                    else:
                        raise ValueError(f"chain {name}: unexpected {value} among the scan cells")
                    position += 1
            else:
                chain[keyword] = tokens[position][1]
                position += 1
                if tokens[position] != ("mark", ";"):
                    raise ValueError(f"chain {name}: {keyword} takes one value")
            position += 1
        chains[name] = chain
        position += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell in the netlist")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains-csv", required=True)
    parser.add_argument("--cells-csv", required=True)
    parser.add_argument("--used-spares", help="spares that a change on the routed layout took, as it lists them")
    args = parser.parse_args()

    faults = []

    # Read the three descriptions
    try:
        stil = read_stil(args.stil)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan check: FAIL, {args.stil} can't be read: {error}")
        return 1
    with open(args.chains_csv, newline="") as handle:
        table = {row["chain"]: row for row in csv.DictReader(handle)}
    cells = {}
    with open(args.cells_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            cells.setdefault(row["chain"], []).append(row)
    print(f"scan check: {len(stil)} chains in {args.stil}, {len(table)} in {args.chains_csv}")

    # Read the netlist
    netlist = Netlist(args.netlist, read_pin_directions(args.lef))
    flops = {name for name in netlist.cells if netlist.is_scan_flop(name)}
    print(f"scan check: {len(flops)} scan flops in {args.netlist}")

    # Compare the STIL and the tables, then each link with the netlist
    placed = {}
    for index, row in sorted(table.items(), key=lambda item: int(item[0])):
        name = f"chain{index}"
        chain = stil.get(name)
        rows = sorted(cells.get(index, []), key=lambda row: int(row["position"]))
        if chain is None:
            faults.append(f"{name} is in the table but not in the STIL")
            continue
        for keyword, column in (("ScanIn", "scan_in"), ("ScanOut", "scan_out"), ("ScanMasterClock", "clock"),
                                ("ScanEnable", "scan_enable"), ("ScanLength", "length"), ("ScanInversion", "inversion")):
            if chain.get(keyword) != row[column]:
                faults.append(f"{name}: {keyword} {chain.get(keyword)} in the STIL, {row[column]} in the table")
        order = [instance for instance, _ in chain["cells"]]
        if order != [cell["instance"] for cell in rows]:
            faults.append(f"{name}: the STIL and the table list different cells or orders")
        if len(order) != int(row["length"]):
            faults.append(f"{name}: {len(order)} cells against a length of {row['length']}")

        # Walk the chain: scan input, every cell, scan output
        previous, previous_pin = "port", row["scan_in"]
        parity = 0
        for position, (instance, inverted) in enumerate(chain["cells"] + [(None, None)]):
            if instance is None:
                owner, pin, inversions, _ = netlist.source(row["scan_out"])
            elif instance not in netlist.pins:
                faults.append(f"{name}: cell {position} {instance} is not in the netlist")
                break
            else:
                if instance in placed:
                    faults.append(f"{name}: {instance} is also in {placed[instance]}")
                placed[instance] = name
                if not netlist.is_scan_flop(instance):
                    faults.append(f"{name}: {instance} is no scan flop")
                    break
                owner, pin, inversions, _ = netlist.source(netlist.pins[instance]["SI"])
                clock, clock_inversions = netlist.clock_root(instance)
                if clock != row["clock"] or clock_inversions % 2:
                    faults.append(f"{name}: {instance} is clocked from {clock}, not {row['clock']}")
                enable, enable_pin, _, _ = netlist.source(netlist.pins[instance]["SE"])
                if enable != "port" or enable_pin != row["scan_enable"]:
                    faults.append(f"{name}: the scan enable of {instance} comes from {enable}, not {row['scan_enable']}")
            link = inversions + (1 if pin == "QN" else 0)
            if owner != previous or (owner == "port" and pin != previous_pin):
                where = instance or row["scan_out"]
                faults.append(f"{name}: {where} is fed from {owner} {pin}, not from {previous} {previous_pin}")
                break
            if instance is not None and bool(link % 2) != inverted:
                faults.append(f"{name}: the inversion mark of {instance} does not match the netlist")
            parity += link
            if instance is not None:
                previous, previous_pin = instance, None
        if parity % 2 != int(row["inversion"]):
            faults.append(f"{name}: the chain inverts {parity % 2} times in the netlist, {row['inversion']} described")
        print(f"scan check: {name} {row['scan_in']} to {row['scan_out']}, {len(order)} cells on {row['clock']} traced")

    # Every scan flop but the spares sits in exactly one chain, and no spare in any.
    # A spare flop that a change took is a scan flop like the others.
    used = set()
    if args.used_spares:
        with open(args.used_spares, newline="") as handle:
            used = {row["name"] for row in csv.DictReader(handle)}
    spares = {flop for flop in flops if flop.startswith("spare_") and flop not in used}
    if spares & set(placed):
        faults.append(f"spare flop {sorted(spares & set(placed))[0]} is in a chain")
    for flop in sorted(used & flops):
        if flop not in placed:
            faults.append(f"used spare flop {flop} is in no chain")
        else:
            print(f"scan check: used spare flop {flop} is in a chain")
    print(f"scan check: {len(spares)} spare scan flops, outside the chains")
    missing = flops - set(placed) - spares
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if set(stil) != {f"chain{index}" for index in table}:
        faults.append("the STIL and the table name different chains")

    for fault in faults[:20]:
        print(f"scan check: {fault}")
    if faults:
        print(f"scan check: FAIL, {len(faults)} faults")
        return 1
    print(f"scan check: PASS, {len(placed)} cells in {len(table)} chains match the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
