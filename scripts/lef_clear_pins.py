#!/usr/bin/env python3
"""Clear the obstructions over a block's own pins"""

# The abstract writer keeps each pin's own wire as an obstruction over the
# pin. The router of the level above takes it for another net's metal and
# breaks the end-of-line rules where its wire meets the pin. This script
# drops every obstruction rectangle that overlaps a pin shape of the same
# layer, and rewrites the file in place.

import re
import sys
from collections import defaultdict

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
BUCKET = 5.0


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 2:
        print("usage: lef_clear_pins.py BLOCK.lef")
        return 2
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # Collect the signal pins' shapes by layer. Supply pins stay covered,
    # since the closed inside of each layer overlaps them.
    pins = defaultdict(lambda: defaultdict(list))
    pin_count = 0
    section = None
    layer = None
    shapes = []
    supply = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            shapes = []
            supply = False
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            if not supply:
                for shape_layer, box in shapes:
                    for bucket in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                        pins[shape_layer][bucket].append(box)
                    pin_count += 1
            section = None
        elif words[:1] == ["END"] and section == "obs":
            section = None
        if section == "pin" and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin":
            shapes.append((layer, tuple(float(value) for value in match.groups())))
    if pin_count == 0:
        print(f"lef clear pins: FAIL, no pin shapes in {path}")
        return 1

    # Drop obstructions over them
    kept = []
    dropped = 0
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "obs":
            box = tuple(float(value) for value in match.groups())
            candidates = []
            for bucket in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                candidates.extend(pins[layer].get(bucket, []))
            if any(overlaps(box, pin) for pin in candidates):
                dropped += 1
                continue
        kept.append(line)

    with open(path, "w") as handle:
        handle.writelines(kept)
    print(f"lef clear pins: {pin_count} pin shapes, {dropped} obstructions over them dropped from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
