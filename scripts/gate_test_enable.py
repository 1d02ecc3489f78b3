#!/usr/bin/env python3
"""Joins the test enable of every clock gate of a netlist to test_mode.

Usage: gate_test_enable.py NETLIST_IN NETLIST_OUT

Synthesis writes the clock gates that it infers with their test enable (SE) on a tie-low
net. The plan (Power, Test enable) has test_mode force every gate open, so that scan shift
clocks every flop; the gates that the RTL instantiates are already so. Each ICG instance
of the kit whose SE is not on test_mode is moved onto it. The script fails if the netlist
has no test_mode port, if an SE is on a net that a tie-low cell does not drive, or if an
instance's SE pin cannot be read, and prints how many gates it moved and how many were
already on test_mode.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TIE_LOW = re.compile(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(([^()]*)\)")


def fail(message):
    print(f"gate_test_enable: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) != 3:
        fail("usage: gate_test_enable.py NETLIST_IN NETLIST_OUT")
    with open(argv[1]) as handle:
        text = handle.read()
    if not re.search(r"^\s*input\s+test_mode\s*[;,]", text, re.M):
        fail("the netlist has no input test_mode")

    # Nets that tie-low cells drive; a cell's pins may run over several lines
    statements = text.split(";")
    tie_low = set()
    for statement in statements:
        match = TIE_LOW.search(statement.replace("\n", " "))
        if match:
            tie_low.add(match.group(1).strip())

    moved = 0
    kept = 0
    out = []
    for statement in statements:
        match = INSTANCE.search(statement)
        if match:
            pins = dict((name, net.strip()) for name, net in PIN.findall(statement))
            if "SE" not in pins:
                fail(f"clock gate {match.group(2)} has no SE pin that can be read")
            net = pins["SE"]
            if net == "test_mode":
                kept += 1
            elif net in tie_low:
                statement = re.sub(r"\.SE\([^()]*\)", ".SE(test_mode)", statement, count=1)
                moved += 1
            else:
                fail(f"clock gate {match.group(2)} has SE on {net}, neither test_mode nor a tie-low net")
        out.append(statement)
    with open(argv[2], "w") as handle:
        handle.write(";".join(out))
    print(f"gate_test_enable: {moved} clock gates moved onto test_mode, {kept} already on it")


if __name__ == "__main__":
    main(sys.argv)
