#!/usr/bin/env python3
"""Supply pin pieces of a block's abstract"""

# The sign-off IR check draws a hardened block's current at one point for
# each of its supply pin shapes. A strap given as one shape across the block
# then draws the whole block's current at its middle, and the drop at the
# level above reads far higher than where the block's rows really draw it.
# This script cuts each long supply strap on the given layer into pieces of
# one pitch, with the cuts at the given offset, so that the current is
# drawn along the strap. The metal stays the same. The file is rewritten in
# place.

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def pieces(low, high, pitch, offset):
    """Cut positions from low to high, on the grid offset + k * pitch."""
    cuts = []
    k = int((low - offset) // pitch) + 1
    while offset + k * pitch < high - 1e-9:
        cuts.append(round(offset + k * pitch, 4))
        k += 1
    edges = [low] + cuts + [high]
    return list(zip(edges[:-1], edges[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, required=True)
    options = parser.parse_args()

    with open(options.lef) as handle:
        lines = handle.readlines()

    # Cut the long horizontal supply straps
    out = []
    section = None
    supply = False
    layer = None
    straps = 0
    written = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            supply = False
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            section = None
        if section == "pin" and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
            supply = True
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin" and supply and layer == options.layer:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            if x2 - x1 >= 2 * options.pitch and x2 - x1 > y2 - y1:
                straps += 1
                for low, high in pieces(x1, x2, options.pitch, options.offset):
                    out.append(f"{indent}RECT  {low:g} {y1:g} {high:g} {y2:g} ;\n")
                    written += 1
                continue
        out.append(line)
    if straps == 0:
        print(f"lef supply pieces: FAIL, no supply strap on {options.layer} in {options.lef}")
        return 1

    with open(options.lef, "w") as handle:
        handle.writelines(out)
    print(f"lef supply pieces: {straps} straps on {options.layer} cut into {written} pieces of {options.pitch:g} um in {options.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
