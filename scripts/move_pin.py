#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved, as a layout that breaks the frozen pins.

Usage: move_pin.py NAME DX DEF > MOVED_DEF

The placement of pin NAME (placed or fixed) moves by DX database units along x; all else
is copied. Fails unless the pin has exactly one placement.
"""

import sys


def fail(message):
    print(f"move_pin: {message}", file=sys.stderr)
    sys.exit(1)


def move_pin(lines, name, dx):
    out = []
    inside = False
    moved = 0
    for line in lines:
        fields = line.split()
        if line.lstrip().startswith("- "):
            inside = fields[1] == name
        status = [word for word in ("PLACED", "FIXED") if word in fields]
        if inside and status:
            at = fields.index(status[0])
            x = int(fields[at + 2])
            line = line.replace(f"{status[0]} ( {x} ", f"{status[0]} ( {x + dx} ", 1)
            moved += 1
        out.append(line)
    if moved != 1:
        fail(f"pin {name} has {moved} placements, not 1")
    return out


def main(argv):
    if len(argv) != 4:
        fail("usage: move_pin.py NAME DX DEF > MOVED_DEF")
    try:
        with open(argv[3]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    print("\n".join(move_pin(lines, argv[1], int(argv[2]))))


if __name__ == "__main__":
    main(sys.argv)
