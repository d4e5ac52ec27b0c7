#!/usr/bin/env python3
"""Copy a LEF abstract with its supply pins' rectangles cut into short pieces.

The static drop check of the sign-off tool draws an instance's current at the
midpoint of each of its supply pin shapes. A hardened partition's supply pins
are M6 straps across its whole width, so its current is drawn on one line
through its centre. Cut into pieces, the same straps draw it at every piece's
midpoint, which is how the partition's cells load them. Nothing else in the
abstract changes.

Usage: split_supply_pins.py IN.lef OUT.lef PIECE_UM
"""

import math
import re
import sys


def split_rect(x0, y0, x1, y1, piece):
    """Cut a rectangle along its longer side into pieces of at most piece um."""
    horizontal = (x1 - x0) >= (y1 - y0)
    length = (x1 - x0) if horizontal else (y1 - y0)
    count = max(1, math.ceil(length / piece - 1e-9))
    start = x0 if horizontal else y0
    # Cuts on the 1 nm grid, so that neighbouring pieces share an edge exactly
    cuts = [start] + [round(start + index * length / count, 3) for index in range(1, count)] \
        + [x1 if horizontal else y1]
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        pieces.append((low, y0, high, y1) if horizontal else (x0, low, x1, high))
    return pieces


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if piece <= 0:
        sys.exit("split_supply_pins: the piece length must be positive")

    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    pin = None
    use_supply = False
    supply_pins = 0
    cut = 0
    output = []
    with open(source) as lef:
        lines = lef.read().splitlines()
    # First pass: which pins are supply pins
    supply = set()
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supply.add(pin)
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    pin = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            use_supply = pin in supply
            if use_supply:
                supply_pins += 1
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
            use_supply = False
        match = rect.match(line) if use_supply else None
        if match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            pieces = split_rect(x0, y0, x1, y1, piece)
            cut += len(pieces) - 1
            for px0, py0, px1, py1 in pieces:
                output.append(f"{indent}RECT {px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f} ;")
        else:
            output.append(line)

    if supply_pins == 0:
        sys.exit(f"split_supply_pins: {source} has no supply pin")
    with open(target, "w") as lef:
        lef.write("\n".join(output) + "\n")
    print(f"split_supply_pins: {supply_pins} supply pins, {cut} cuts, pieces of at most {piece} um")


if __name__ == "__main__":
    main()
