#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a gate netlist of pnt."""

import argparse
import collections
import sys

from count_cells import LEF_DIR, kind_of, load, vt_of

SLVT_LIMIT = 0.35


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pnt")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    arguments = parser.parse_args()

    print(f"vt_share: reading {arguments.netlist}")
    netlist = load(arguments.netlist, arguments.top, arguments.lef_dir)

    # Count the placed standard cells by flavour
    flavours = collections.Counter()
    spares = collections.Counter()
    for instance in netlist.instances:
        if kind_of(instance.master, netlist.masters) in ("macro", "physical"):
            continue
        flavours[vt_of(instance.master) or "unknown"] += 1
        if instance.name.startswith("spare_"):
            spares[vt_of(instance.master) or "unknown"] += 1
    total = sum(flavours.values())
    share = flavours["SLVT"] / total if total else 0.0

    # Without the spares the share is higher, and both must meet the limit
    functional = total - sum(spares.values())
    share_without = (flavours["SLVT"] - spares["SLVT"]) / functional if functional else 0.0

    # Print the figures
    print(f"instances        {total}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM", "unknown"):
        print(f"  {flavour:<8} {flavours[flavour]:>7}   {100 * flavours[flavour] / max(total, 1):5.1f}%")
    print(f"spare cells      {sum(spares.values())}   (in the figures above; SLVT {100 * share_without:.1f}% without them)")

    # Hold them to the specification
    failures = []
    if not total:
        failures.append("the netlist has no standard cells")
    if max(share, share_without) > SLVT_LIMIT:
        failures.append(f"SLVT is {100 * share:.1f}% of instances ({100 * share_without:.1f}% without the spares), "
                        f"above the specification's {100 * SLVT_LIMIT:.0f}%")
    if flavours["unknown"] or flavours["SRAM"]:
        failures.append(f"{flavours['unknown'] + flavours['SRAM']} cells are of no LVT, RVT or SLVT library")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("vt_share: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
