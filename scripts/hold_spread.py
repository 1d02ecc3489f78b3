#!/usr/bin/env python3
"""How far the kit's flop hold times rise from TT to FF.

Usage: hold_spread.py TT_LIB FF_LIB PIN CELL...

For each CELL, every hold_rising constraint table (rise and fall) of its pin PIN is read
at TT and at FF, entry by entry, and the largest rise from TT to FF is printed with its
cell, pin and table. The SRAMs have a typical view only, so this rise is the margin that
hold at their pins must keep at FF. Fails on a cell or a table that it cannot find in
both files, or on tables of unlike sizes.
"""

import gzip
import re
import sys


def fail(message):
    print(f"hold_spread: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """The text of the braced block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    fail("unbalanced braces")


def hold_tables(text, cell, pin_name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        fail(f"no cell {cell}")
    body = block(text, match.end())
    tables = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        if pin.group(1) != pin_name:
            continue
        pin_body = block(body, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
            timing_body = block(pin_body, timing.end())
            if not re.search(r"timing_type\s*:\s*\"?hold_rising\"?", timing_body):
                continue
            for edge in ("rise_constraint", "fall_constraint"):
                found = re.search(edge + r"\s*\([^)]*\)", timing_body)
                if not found:
                    continue
                values = re.search(r"values\s*\((.*?)\)\s*;", block(timing_body, found.end()), re.S)
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                                 values.group(1))]
                tables[(pin.group(1), edge)] = numbers
    if not tables:
        fail(f"cell {cell} has no hold_rising table on pin {pin_name}")
    return tables


def main(argv):
    if len(argv) < 5:
        fail("usage: hold_spread.py TT_LIB FF_LIB PIN CELL...")
    typical, fast = read(argv[1]), read(argv[2])
    pin = argv[3]
    worst = None
    for cell in argv[4:]:
        at_tt, at_ff = hold_tables(typical, cell, pin), hold_tables(fast, cell, pin)
        if at_tt.keys() != at_ff.keys():
            fail(f"cell {cell}: the corners have other hold tables")
        for key, values in at_tt.items():
            if len(values) != len(at_ff[key]):
                fail(f"cell {cell} {key}: tables of unlike sizes")
            rise = max(ff - tt for tt, ff in zip(values, at_ff[key]))
            print(f"{cell} {key[0]} {key[1]}: hold rises by at most {rise:+.2f} ps from TT to FF")
            if worst is None or rise > worst[0]:
                worst = (rise, cell, key)
    print(f"largest rise: {worst[0]:+.2f} ps ({worst[1]} {worst[2][0]} {worst[2][1]})")


if __name__ == "__main__":
    main(sys.argv)
