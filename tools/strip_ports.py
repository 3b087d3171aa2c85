#!/usr/bin/env python3
"""Copy of a flat gate netlist with some output ports turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", default="pnt")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--renames", help="instance and its new name, one pair a line")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"strip_ports: {arguments.netlist} has no module {arguments.top}")

    # Drop each port from the header and turn its declaration into a wire
    ports = header.group(1)
    body = text[header.end():]
    for port in arguments.port:
        names = [name.strip() for name in ports.split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {arguments.top} has no port {port}")
        ports = ",".join(part for part in ports.split(",") if part.strip() != port)
        body, count = re.subn(r"\boutput(\s*(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", r"wire\1", body, count=1)
        if not count:
            sys.exit(f"strip_ports: {port} is no output of {arguments.top}")
        print(f"strip_ports: {port} is an inner wire in {arguments.copy}")

    # Give each listed instance its new name, so that the check pairs it by name
    if arguments.renames:
        for line in Path(arguments.renames).read_text().splitlines():
            if not line.strip():
                continue
            old, new = line.split()
            body, count = re.subn(r"^(\s*\w+\s+)\\?" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + "\\" + new + " " + m.group(2), body, flags=re.M)
            if count != 1:
                sys.exit(f"strip_ports: {count} instances named {old}")
            print(f"strip_ports: {old} renamed {new} in {arguments.copy}")

    Path(arguments.copy).write_text(text[:header.start(1)] + ports + text[header.end(1):header.end()] + body)


if __name__ == "__main__":
    main()
