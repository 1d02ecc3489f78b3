#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind of cell.

Usage: power_breakdown.py INSTANCES_TSV FINAL_DEF [--gates GATES_TSV]

INSTANCES_TSV is sign-off's power/instances.tsv (instance, cell, internal, switching,
leakage and total power in watts). FINAL_DEF is the layout that the power was computed on;
its nets marked USE CLOCK tell the clock tree's buffers and inverters (the cells whose
output Y drives a clock net). Kinds: SRAMs (fakeram), flops (DFF, SDF, latches), clock
gates (ICG), clock tree, and gates and multiplexers (all other cells); tap, filler and
decap cells are left out, and the script fails if one of them draws power. The unit is the
instance path up to the unit's instance (g_lane[2].u_egress_port counts as
g_lane.u_egress_port); cells that the layout added outside any unit count as 'layout'.

Prints the table by kind, the table by unit and kind, and the totals in mW. Fails on a
line that it cannot read, on a cell without power in the table, and on a DEF without
clock nets.
"""

import re
import sys
from collections import defaultdict

KINDS = ["flops", "clock gates", "clock tree", "gates and muxes", "SRAMs"]
UNIT = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clock_drivers(def_path):
    drivers = set()
    clock_nets = 0
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            clock_nets += 1
            head = text.split("+ ROUTED")[0].split("+ USE")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if pin == "Y" and inst != "PIN":
                    drivers.add(inst.replace("\\", ""))
    if clock_nets == 0:
        fail(f"{def_path} has no net marked USE CLOCK")
    return drivers


def kind_of(inst, cell, tree):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill and taps"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if inst in tree:
        return "clock tree"
    return "gates and muxes"


def unit_of(inst):
    match = UNIT.match(inst)
    if not match:
        return "layout"
    return re.sub(r"\[\d+\]", "", match.group(1))


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--gates"):
        fail("usage: power_breakdown.py INSTANCES_TSV FINAL_DEF [--gates GATES_TSV]")
    tree = clock_drivers(argv[2])
    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    parts = defaultdict(float)
    total = 0.0
    with open(argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line {number}: {line.strip()!r}")
            inst, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, power = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"line {number}: {line.strip()!r}")
            kind = kind_of(inst, cell, tree)
            if kind == "fill and taps":
                if power != 0.0:
                    fail(f"line {number}: {cell} draws power")
                continue
            by_kind[kind] += power
            by_unit[unit_of(inst)][kind] += power
            counts[kind] += 1
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
            total += power
    mw = 1e3
    print(f"{'kind':18s} {'cells':>8s} {'mW':>8s} {'share':>6s}")
    for kind in KINDS:
        print(f"{kind:18s} {counts[kind]:8d} {by_kind[kind] * mw:8.2f} {100 * by_kind[kind] / total:5.1f}%")
    print(f"{'total':18s} {sum(counts.values()):8d} {total * mw:8.2f}")
    print(f"{'without SRAMs':18s} {'':8s} {(total - by_kind['SRAMs']) * mw:8.2f}")
    print("The SRAMs' share is their Liberty power alone; sign-off adds power.macro_mw to it.")
    print("internal {:.2f} mW, switching {:.2f} mW, leakage {:.2f} mW".format(
        parts["internal"] * mw, parts["switching"] * mw, parts["leakage"] * mw))
    print()
    print(f"{'unit (mW)':26s}" + "".join(f"{kind:>16s}" for kind in KINDS) + f"{'total':>10s}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        row = by_unit[unit]
        print(f"{unit:26s}" + "".join(f"{row[kind] * mw:16.2f}" for kind in KINDS)
              + f"{sum(row.values()) * mw:10.2f}")


if __name__ == "__main__":
    main(sys.argv)
