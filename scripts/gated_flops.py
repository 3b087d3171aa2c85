#!/usr/bin/env python3
"""Share of flops behind clock gates, and the order of the gates, in a gate netlist of pnt."""

import argparse
import collections
import re
import sys

from count_cells import LEF_DIR, kind_of, load

TARGET = 0.90
ROOTS = {"g_seq": "clk", "g_apb": "pclk"}
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")

# Flops that the specification leaves ungated, by instance name
UNGATED = (
    ("transmit pipeline", r"^u_tx_pipe\."),
    ("synchronizers", r"(^u_reset_ctrl\.|\.u_sync\w*\.|\w*_sync\.(meta|sync)_q)"),
    ("wake logic", r"^u_sequencer\.(rx|dec)_\w+_q\b"),
    ("gate enables", r"^u_sequencer\.en_"),
)


def unit_gate(name):
    """The RTL name of a gate that the RTL places (g_input), or None for one that synthesis added."""
    found = re.search(r"(?:^|\.)(g_\w+)\.u_icg$", name)
    return found.group(1) if found else None


def clock_source(netlist, instance, pin):
    """The clock gate or port at the head of a clock pin's net, through buffers and inverters."""
    net = instance.pins.get(pin)
    for _ in range(64):
        if net is None:
            return None
        source, out = netlist.source(net)
        if source is None:
            return out
        if kind_of(source.master, netlist.masters) not in ("buffer", "inverter"):
            return source
        outputs = netlist.masters[source.master].outputs if source.master in netlist.masters else set()
        net = next((net for pin, net in source.pins.items() if pin not in outputs), None)
    return None


def describe(head):
    if head is None:
        return "nothing"
    return head if isinstance(head, str) else f"{head.name} ({head.master})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pnt")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    arguments = parser.parse_args()

    print(f"gated_flops: reading {arguments.netlist}")
    netlist = load(arguments.netlist, arguments.top, arguments.lef_dir)
    failures = []

    # Trace every flop's clock to its gate or port
    # Spare flops and gates have their clock pins tied, so they are counted apart
    flops = [one for one in netlist.instances if kind_of(one.master, netlist.masters) == "flop"]
    gates = [one for one in netlist.instances if kind_of(one.master, netlist.masters) == "clock_gate"]
    spare_flops = [one for one in flops if one.name.startswith("spare_")]
    spare_gates = [one for one in gates if one.name.startswith("spare_")]
    flops = [one for one in flops if not one.name.startswith("spare_")]
    gates = [one for one in gates if not one.name.startswith("spare_")]

    # A spare flop that a change has put on a clock is traced with the others
    used_flops = [one for one in spare_flops if not str(one.pins.get("CLK", "spare_")).startswith("spare_")]
    spare_flops = [one for one in spare_flops if one not in used_flops]
    flops += used_flops
    ungated = []
    for flop in flops:
        pin = next((pin for pin in CLOCK_PINS if pin in flop.pins), None)
        head = clock_source(netlist, flop, pin) if pin else None
        if head in ROOTS.values():
            ungated.append(flop)
        elif head is None or isinstance(head, str) or kind_of(head.master, netlist.masters) != "clock_gate":
            ungated.append(flop)
            failures.append(f"flop {flop.name} is clocked from {describe(head)}, which is no clock port or gate")

    # Check that leaf gates hang from unit gates, and unit gates from the root gates
    units = {unit_gate(one.name): one for one in gates if unit_gate(one.name)}
    for root, port in ROOTS.items():
        if root not in units:
            failures.append(f"the root gate {root} is missing")
        elif clock_source(netlist, units[root], "CLK") != port:
            failures.append(f"the root gate {root} is not clocked from the port {port}")
    for gate in gates:
        name = unit_gate(gate.name)
        if name in ROOTS:
            continue
        parent = clock_source(netlist, gate, "CLK")
        parent_name = None if parent is None or isinstance(parent, str) else unit_gate(parent.name)
        if name and parent_name not in ROOTS:
            failures.append(f"unit gate {name} is clocked from {describe(parent)}, not from a root gate")
        elif not name and parent_name is None:
            failures.append(f"leaf gate {gate.name} is clocked from {describe(parent)}, not from a unit gate")

    # Sort the ungated flops into the groups that the specification allows
    groups = collections.defaultdict(list)
    for flop in ungated:
        group = next((group for group, pattern in UNGATED if re.search(pattern, flop.name)), "other")
        groups[group].append(flop.name)
    share = (len(flops) - len(ungated)) / len(flops) if flops else 0.0
    all_flops = len(flops) + len(spare_flops)
    share_with_spares = (len(flops) - len(ungated)) / all_flops if all_flops else 0.0

    # Print the figures
    print(f"flops            {len(flops)}")
    print(f"behind gates     {len(flops) - len(ungated)}")
    print(f"gated share      {100 * share:.2f}%")
    print(f"spare flops used {len(used_flops)}   ({', '.join(one.name for one in used_flops) or 'none'}, counted above)")
    print(f"spare flops      {len(spare_flops)}   (clock tied, counted ungated: {100 * share_with_spares:.2f}%)")
    print(f"spare gates      {len(spare_gates)}")
    print(f"unit gates       {len(units)}")
    print(f"leaf gates       {len(gates) - len(units)}")
    print("ungated flops by group")
    for group in [group for group, _ in UNGATED] + ["other"]:
        names = groups.get(group, [])
        print(f"  {group:<18} {len(names):>5}")
        if group == "other":
            for name in sorted(names)[:40]:
                print(f"    {name}")

    # Hold them to the specification
    if share_with_spares < TARGET:
        failures.append(f"{100 * share_with_spares:.2f}% of flops behind clock gates with the spare flops counted, "
                        f"under the specification's {100 * TARGET:.0f}%")
    if groups.get("other"):
        failures.append(f"{len(groups['other'])} flops are ungated outside the allowed groups")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    print("gated_flops: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
