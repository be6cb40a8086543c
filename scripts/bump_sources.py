#!/usr/bin/env python3
"""Bump feed points for the top's IR check"""

# The bumps stand on a 50 um grid over the whole block, VDD and VSS in a
# checkerboard. Each bump feeds the M9 straps of its own supply that run
# under its 16 um pad, at points every 4 um along each strap. The points
# are read from the routed DEF, so that every one lies on a wire of its
# net, and written as the sign-off configuration's power.sources.

import argparse
import re
import sys

STRIPE = re.compile(r"(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def stripes(def_path):
    """Vertical M9 stripes of each supply net: (x, y_low, y_high, width) in um."""
    found = {"VDD": [], "VSS": []}
    net = None
    units = None
    die = None
    section = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (corners[2], corners[3])
            elif line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                match = STRIPE.search(line)
                if match and net in found:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 != x2:
                        continue
                    found[net].append((int(x1) / units, min(int(y1), int(y2)) / units,
                                       max(int(y1), int(y2)) / units, int(width) / units))
    if units is None or die is None:
        raise SystemExit(f"bump sources: FAIL, {def_path} has no UNITS or DIEAREA line")
    return found, (die[0] / units, die[1] / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--first", type=float, nargs=2, default=(25.0, 20.32), metavar=("X", "Y"))
    options = parser.parse_args()

    found, size = stripes(options.def_path)
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    half = options.pad / 2
    column = 0
    x = options.first[0]
    while x < size[0]:
        row = 0
        y = options.first[1]
        while y < size[1]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps[net] += 1
            fed = 0
            for strap_x, low, high, width in found[net]:
                if abs(strap_x - x) > half:
                    continue
                along = y - half
                while along <= y + half + 1e-6:
                    if low < along < high:
                        points[net].append((strap_x, along))
                        fed += 1
                    along += options.step
            if fed == 0:
                print(f"bump sources: FAIL, the {net} bump at ({x:.2f}, {y:.2f}) has no {net} strap under its pad")
                return 1
            row += 1
            y += options.pitch
        column += 1
        x += options.pitch

    with open(options.out, "w") as out:
        out.write("# Bump feed points of the top's supplies, written by scripts/bump_sources.py\n")
        out.write(f"# from {options.def_path.split('/')[-1]}: bumps every {options.pitch:g} um in a checkerboard,\n")
        out.write(f"# points every {options.step:g} um on the M9 straps under each {options.pad:g} um pad\n")
        out.write("[power.sources]\n")
        for net in ("VDD", "VSS"):
            out.write(f"{net} = [\n")
            for strap_x, along in points[net]:
                out.write(f'    ["M9", {strap_x:.3f}, {along:.3f}],\n')
            out.write("]\n")
    for net in ("VDD", "VSS"):
        print(f"bump sources: {net} {bumps[net]} bumps, {len(points[net])} points")
    print(f"bump sources: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
