#!/usr/bin/env python3
"""Layout report summary"""

import argparse
import collections
import glob
import os
import re
import sys

STAGES = ["1_floorplan", "2_pdn", "3_tap", "4_scan_swap", "5_global_place", "6_scan_stitch", "7_repair",
          "8_detail_place", "9_cts", "10_global_route", "11_detail_route", "12_eco", "13_final"]
MAP_COLUMNS = 24
MAP_ROWS = 12


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def last_number(pattern, text):
    found = re.findall(pattern, text, re.MULTILINE)
    return found[-1] if found else None


def stage_times(layout):
    lines = []
    for stage in STAGES:
        path = os.path.join(layout, f"{stage}.log")
        if not os.path.exists(path):
            continue
        seconds = last_number(r"^stage \S+ took (\d+) s", read(path))
        lines.append(f"  {stage:16} {seconds + ' s' if seconds else 'no time in log'}")
    return lines


def timing(layout):
    lines = [f"  {'stage':16} {'corner':6} {'WNS ps':>9} {'TNS ps':>13} {'hold ps':>9} {'hold TNS':>9} {'latency ps':>16}"]
    for path in sorted(glob.glob(os.path.join(layout, "reports", "timing_*.rpt")),
                       key=lambda name: (int(os.path.basename(name).split("_")[1]), name)):
        match = re.match(r"timing_(.+)_(\w+)\.rpt$", os.path.basename(path))
        stage, corner = match.groups()
        text = read(path)
        latency = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$", text, re.MULTILINE)
        fields = [last_number(r"^worst slack max ([-\d.]+)", text), last_number(r"^tns max ([-\d.]+)", text),
                  last_number(r"^worst slack min ([-\d.]+)", text), last_number(r"^tns min ([-\d.]+)", text)]
        fields = [value if value is not None else "?" for value in fields]
        span = f"{latency.group(1)}-{latency.group(2)}" if latency else "?"
        lines.append(f"  {stage:16} {corner:6} {fields[0]:>9} {fields[1]:>13} {fields[2]:>9} {fields[3]:>9} "
                     f"{span:>16}")
    return lines


def congestion(path, die):
    """Count the overflowing gcell edges of a congestion report, on a coarse grid over the die."""
    text = read(path)
    boxes = [tuple(map(float, found)) for found in
             re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]
    lines = [f"  {len(boxes)} overflowing gcell edges in {os.path.basename(path)}"]
    if not boxes or not die:
        return lines
    width, height = die
    grid = collections.Counter()
    for x_low, y_low, _, _ in boxes:
        column = min(MAP_COLUMNS - 1, int(x_low / width * MAP_COLUMNS))
        row = min(MAP_ROWS - 1, int(y_low / height * MAP_ROWS))
        grid[column, row] += 1
    lines.append(f"  map of {MAP_COLUMNS} x {MAP_ROWS} tiles of {width / MAP_COLUMNS:.1f} x {height / MAP_ROWS:.1f} um, north up")
    for row in reversed(range(MAP_ROWS)):
        cells = "".join(f"{grid[column, row]:4d}" if grid[column, row] else "   ." for column in range(MAP_COLUMNS))
        lines.append(f"  {row * height / MAP_ROWS:7.1f} {cells}")
    return lines


def die_size(layout):
    path = os.path.join(layout, "13_final.def")
    if not os.path.exists(path):
        path = os.path.join(layout, "8_detail_place.def")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        head = handle.read(20000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    x_low, y_low, x_high, y_high = (float(value) / units for value in box.groups())
    return x_high - x_low, y_high - y_low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout folder of one level")
    parser.add_argument("--out", required=True, help="summary file to write")
    args = parser.parse_args()
    layout = args.layout
    print(f"summarizing {layout}")

    out = ["Stage times"] + stage_times(layout)
    out += ["", "Timing by stage and corner, latency with derates"] + timing(layout)

    final_log = os.path.join(layout, "13_final.log")
    if os.path.exists(final_log):
        area = last_number(r"^(Design area .*)$", read(final_log))
        out += ["", "Utilization", f"  {area}" if area else "  no area in 13_final.log"]

    route_log = os.path.join(layout, "10_global_route.log")
    out += ["", "Global route"]
    if os.path.exists(route_log):
        text = read(route_log)
        found = last_number(r"^(global route overflow: .*)$", text)
        out.append(f"  {found}" if found else "  no overflow count in 10_global_route.log")
    die = die_size(layout)
    for name in ("congestion.rpt", "congestion_repair.rpt"):
        path = os.path.join(layout, "reports", name)
        if os.path.exists(path):
            out += congestion(path, die)

    detail_log = os.path.join(layout, "11_detail_route.log")
    out += ["", "Detailed route"]
    if os.path.exists(detail_log):
        text = read(detail_log)
        violations = last_number(r"^router violations: (\d+)", text)
        antenna = last_number(r"^antenna violations: (\d+)", text)
        out.append(f"  router violations: {violations if violations is not None else 'not found in the log'}")
        out.append(f"  antenna violations: {antenna if antenna is not None else 'not found in the log'}")
    else:
        out.append("  not run")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
