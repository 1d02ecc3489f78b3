#!/usr/bin/env python3
"""Expected saving of clock gates, by unit, before a layout measures it.

Usage: gating_estimate.py INSTANCES_TSV REGISTER_RECORD GATES_TSV PROBE_LOG [GATE_UW]

INSTANCES_TSV is sign-off's power/instances.tsv of the ungated layout. REGISTER_RECORD is
the register record of the gated synthesis, which names the clock gate behind which each
register bit sits; its flop instances carry the same names in both netlists. GATES_TSV
and PROBE_LOG come from scripts/enable_probe.py and the bench's workload run with its
probe: each gate's clock and its open cycles.

A gated flop is expected to keep the share of its ungated power in which its gate is
open, and each gate is charged GATE_UW microwatts (default 0.35, the mean of the 58 gates
of release 1.1, which are nearly always shut) plus that share of a flop's power for each
of its cycles open. Prints, per unit, the gates, bits, mean open share weighted by bits,
the flops' power in the ungated layout and the expected saving, all in mW. Gates of the
RTL's own clock_gate wrapper (u_gate.u_icg), which the ungated layout has too, are left out. The clock
tree's share is not in it. Fails on a gated bit without a flop in INSTANCES_TSV, on a gate
that the probe did not report, and on a line that it cannot read.
"""

import re
import sys
from collections import defaultdict

UNIT = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.")


def fail(message):
    print(f"gating_estimate: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    match = UNIT.match(name)
    return re.sub(r"\[\d+\]", "", match.group(1)) if match else "top"


def main(argv):
    if len(argv) not in (5, 6):
        fail("usage: gating_estimate.py INSTANCES_TSV REGISTER_RECORD GATES_TSV PROBE_LOG [GATE_UW]")
    gate_w = (float(argv[5]) if len(argv) == 6 else 0.35) * 1e-6
    power = {}
    with open(argv[1]) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{argv[1]} line {number}: {line.strip()!r}")
            power[fields[0]] = float(fields[5])

    behind = defaultdict(list)
    with open(argv[2]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and "behind the clock gate " in fields[5]:
                behind[fields[5].split("behind the clock gate ")[1].strip()].append(fields[2])

    open_share = {}
    with open(argv[4]) as handle:
        for line in handle:
            if line.startswith("ENABLE "):
                fields = line.split()
                if len(fields) != 5 or int(fields[4]) == 0:
                    fail(f"probe line {line.strip()!r}")
                open_share[fields[1]] = int(fields[3]) / int(fields[4])

    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    with open(argv[3]) as handle:
        handle.readline()
        for line in handle:
            gate = line.split("\t")[0]
            if gate.endswith(".u_gate.u_icg"):
                # A gate of the RTL's own clock_gate wrapper, there in the ungated layout too
                continue
            if gate not in open_share:
                fail(f"the probe reported no gate {gate}")
            share = open_share[gate]
            flops = behind.get(gate, [])
            missing = [flop for flop in flops if flop not in power]
            if missing:
                fail(f"gate {gate}: no power for {missing[0]} in the ungated layout")
            before = sum(power[flop] for flop in flops)
            row = rows[unit_of(gate)]
            row[0] += 1
            row[1] += len(flops)
            row[2] += share * len(flops)
            row[3] += before
            row[4] += before * (1 - share) - gate_w - share * before / max(len(flops), 1)
    print(f"{'unit':26s} {'gates':>6s} {'bits':>6s} {'open':>6s} {'flops mW':>9s} {'saving mW':>10s}")
    totals = [0, 0, 0.0, 0.0, 0.0]
    for unit in sorted(rows, key=lambda name: -rows[name][4]):
        gates, bits, weighted, before, saving = rows[unit]
        print(f"{unit:26s} {gates:6d} {bits:6d} {100 * weighted / max(bits, 1):5.1f}% "
              f"{before * 1e3:9.2f} {saving * 1e3:10.2f}")
        totals = [a + b for a, b in zip(totals, rows[unit])]
    gates, bits, weighted, before, saving = totals
    print(f"{'total':26s} {gates:6d} {bits:6d} {100 * weighted / max(bits, 1):5.1f}% "
          f"{before * 1e3:9.2f} {saving * 1e3:10.2f}")


if __name__ == "__main__":
    main(sys.argv)
