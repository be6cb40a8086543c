#!/usr/bin/env python3
"""Plain names for the partition copies"""

# The timing tool's read_spef -path finds no instance whose name holds
# brackets (g_part[0].u_cluster), so the copies are renamed in copies of the
# top's netlist and parasitics (g_part_0_u_cluster) before flat timing.

import argparse
import os
import re
import sys

from checklib import CheckError, need_file, run_main, say

NAME = "flat timing"


def spef_escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Rename the partition copies in the top's netlist and SPEF.")
    parser.add_argument("--partition", required=True, help="module of the partition")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    args = parser.parse_args()

    need_file(args.netlist, "top netlist")
    need_file(args.spef, "top parasitics")
    os.makedirs(args.out, exist_ok=True)

    # Rename the instances in the netlist
    pattern = re.compile(rf"^(\s*{re.escape(args.partition)}\s+)(\\\S+\s|\S+)(\s*\()")
    names = {}
    netlist_out = os.path.join(args.out, os.path.basename(args.netlist))
    with open(args.netlist) as source, open(netlist_out, "w") as out:
        for line in source:
            match = pattern.match(line)
            if match:
                old = match.group(2).strip().lstrip("\\")
                new = re.sub(r"\W+", "_", old).strip("_")
                if new in names.values():
                    raise CheckError(f"two copies would both be named {new}")
                names[old] = new
                line = match.group(1) + new + match.group(3) + line[match.end():]
            out.write(line)
    if not names:
        raise CheckError(f"{args.netlist} has no instance of {args.partition}")
    for old, new in names.items():
        say(NAME, f"copy {old} timed as {new}")

    # Rename them in the parasitics, in escaped and plain spelling
    replacements = {}
    for old, new in names.items():
        replacements[spef_escaped(old)] = new
        replacements[old] = new
    spelling = re.compile("|".join(re.escape(old) for old in sorted(replacements, key=len, reverse=True)))
    spef_out = os.path.join(args.out, os.path.basename(args.spef))
    with open(args.spef) as source, open(spef_out, "w") as out:
        for line in source:
            out.write(spelling.sub(lambda match: replacements[match.group(0)], line))
    say(NAME, f"wrote {netlist_out} and {spef_out}")
    return 0


if __name__ == "__main__":
    sys.exit(run_main(NAME, main))
