#!/usr/bin/env python3
"""Layout figures that sign-off does not judge"""

import argparse
import csv
import glob
import json
import os
import re
import sys

from checklib import PLATFORM, CheckError, need_file, read_chains, run_main, say

NAME = "layout figures"
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["lef/fakeram7_64x256.lef"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PARTITION = "pfe_cluster"
COPIES = 6
ROW_HEIGHT = 0.27

# Limits of the specification's targets
SLVT_MAX = 0.35
UTILIZATION_TARGET = 0.62
CHANNEL_MAX = 12.0
CHAIN_SPREAD_MAX = 0.05
SCAN_SHARE_MAX = 0.04
INSERTION_MAX = 650.0
SKEW_MAX = 120.0
PORT_OFFSET_MAX = 30.0
IR_LIMIT = 3.0
IR_POWER_FACTOR = 1.25
FIGURES = ("slvt", "utilization", "channels", "balance", "scan_wiring", "clock", "port_registers", "ir")


# Readers

def read_lef(paths):
    """Size, class and signal pins (centre and direction) of each macro."""
    macros = {}
    for path in paths:
        need_file(path, "LEF")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "block": False, "pins": {}, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        macros[name]["outputs"].add(pin)
                elif words[0] == "RECT" and pin and pin not in macros[name]["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Die, rows, placed components, pins and signal nets with their routed
    length, of a DEF written by the layout flow."""
    need_file(path, "DEF")
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed": False}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "NETS":
                net = read_net_line(design, stripped, net)
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    read_component(design, text)
                else:
                    read_pin(design, text)
    if "dbu" not in design or "die" not in design:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def read_component(design, text):
    words = text.split()
    if words[0] != "-":
        raise CheckError(f"cannot read component: {text[:80]}")
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    design["components"][words[1].replace("\\", "")] = (words[2], location)


def read_pin(design, text):
    words = text.split()
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            design["pins"][words[1].replace("\\", "")] = (float(words[index + 2]), float(words[index + 3]))
            return


def read_net_line(design, line, net):
    """One line of the NETS section: a net's start with its connections, or
    its routing. Returns the net still being read."""
    ends = line.rstrip().endswith(";")
    if line.startswith("- "):
        name = line.split()[1].replace("\\", "")
        head, plus, rest = line.partition(" + ")
        net = {"connections": [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head[2:])],
               "use": "SIGNAL", "length": 0, "open": not plus}
        design["nets"][name] = net
        line = "+ " + rest if plus else ""
    elif net is not None and net["open"]:
        head, plus, rest = line.partition("+ ")
        net["connections"] += [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
        net["open"] = not plus
        line = "+ " + rest if plus else ""
    if net is None:
        return None
    match = re.search(r"\+ USE (\w+)", line)
    if match:
        net["use"] = match.group(1)
    if "ROUTED" in line or line.startswith("NEW"):
        design["routed"] = True
        previous = None
        for x, y in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", "", line)):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                net["length"] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return None if ends else net


# Geometry

def pin_position(design, macros, inst, pin):
    """Position of a pin in DEF units: the cell origin for a standard cell,
    the pin itself for a macro or block."""
    if inst == "PIN":
        return design["pins"].get(pin)
    master, location = design["components"].get(inst, (None, None))
    if location is None:
        return None
    x, y, orient = location
    lef = macros.get(master)
    if not lef or (not lef["block"] and not master.startswith("fakeram")) or pin not in lef["pins"]:
        return x, y
    width, height = lef["size"]
    offset_x, offset_y = lef["pins"][pin]
    if orient in ("FN", "S"):
        offset_x = width - offset_x
    if orient in ("FS", "S"):
        offset_y = height - offset_y
    return x + offset_x * design["dbu"], y + offset_y * design["dbu"]


def half_perimeter(design, macros, connections):
    points = [point for point in (pin_position(design, macros, inst, pin) for inst, pin in connections) if point]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Figures

class Figures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, text):
        if ok:
            self.passed += 1
            say(NAME, f"pass {name}: {text}")
        else:
            self.failed += 1
            say(NAME, f"FAIL {name}: {text}")


def cell_counts(design):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, _ in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] += 1
    return counts


def figure_slvt(figures, cluster, top):
    partition = cell_counts(cluster)
    top_counts = cell_counts(top)
    total = sum(top_counts.values()) + COPIES * sum(partition.values())
    slvt = top_counts["SL"] + COPIES * partition["SL"]
    if total == 0:
        raise CheckError("no standard cells in the layouts")
    for level, counts in (("partition", partition), ("top", top_counts)):
        say(NAME, f"{level}: {sum(counts.values())} cells, SLVT {counts['SL']} "
                  f"({counts['SL'] / max(1, sum(counts.values())):.1%}), LVT {counts['L']}, RVT {counts['R']}")
    share = slvt / total
    figures.judge("SLVT share", share <= SLVT_MAX,
                  f"{slvt} of {total} cells of the whole engine, {share:.1%} (at most {SLVT_MAX:.0%})")


def figure_utilization(figures, cluster, macros):
    scale = cluster["dbu"]
    rows = cluster["rows"]
    if not rows:
        raise CheckError("the partition DEF has no rows")
    width = (max(row[2] for row in rows) - min(row[0] for row in rows)) / scale
    height = (max(row[1] for row in rows) - min(row[1] for row in rows)) / scale + ROW_HEIGHT
    area = 0.0
    for master, _ in cluster["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in macros:
            raise CheckError(f"no LEF size for {master}")
        cell_width, cell_height = macros[master]["size"]
        area += cell_width * cell_height
    utilization = area / (width * height)
    say(NAME, f"report utilization: {utilization:.1%} of a {width:.1f} x {height:.1f} um core "
              f"(target {UTILIZATION_TARGET:.0%}, not judged here)")


def figure_channels(figures, top, macros):
    scale = top["dbu"]
    rows = {}
    for name, (master, location) in top["components"].items():
        if master == PARTITION and location:
            width, height = macros[PARTITION]["size"]
            if location[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = location[0] / scale, location[1] / scale
            rows.setdefault(round(y, 2), []).append((x, x + width, name))
    count = sum(len(row) for row in rows.values())
    if count != COPIES:
        raise CheckError(f"the top DEF places {count} partitions, expected {COPIES}")
    widths = []
    for row in rows.values():
        row.sort()
        widths += [right[0] - left[1] for left, right in zip(row, row[1:])]
    widest = max(widths) if widths else 0.0
    figures.judge("plain channels", all(0 <= width <= CHANNEL_MAX for width in widths),
                  f"{', '.join(f'{width:.2f}' for width in widths)} um between the partitions of each row "
                  f"(at most {CHANNEL_MAX} um, widest {widest:.2f})")


def figure_balance(figures, chains_path):
    chains = read_chains(chains_path)
    lengths = {index: sum(row["kind"] == "flop" for row in rows) for index, rows in chains.items()}
    longest = max(lengths.values())
    short = {index: length for index, length in lengths.items() if length < (1 - CHAIN_SPREAD_MAX) * longest}
    figures.judge("scan chain balance", len(chains) == 28 and not short,
                  f"{len(chains)} chains of {min(lengths.values())} to {longest} flops, shortest "
                  f"{1 - min(lengths.values()) / longest:.1%} under the longest (at most {CHAIN_SPREAD_MAX:.0%})"
                  + (f", short: {sorted(short)[:6]}" if short else ""))


def scan_wiring(design, macros):
    """Scan wiring and all signal wiring of one level, in um. A net that
    serves scan alone counts whole; on a net that also carries function,
    each hop to a scan input counts from its driver, pin to pin."""
    scale = design["dbu"]
    total = 0.0
    scan = 0.0
    for name, net in design["nets"].items():
        if net["use"] not in ("SIGNAL", "SCAN", "RESET", "TIEOFF"):
            continue
        length = net["length"] if design["routed"] else half_perimeter(design, macros, net["connections"])
        total += length
        driver = None
        scan_sinks = []
        other_sinks = 0
        for inst, pin in net["connections"]:
            master = design["components"].get(inst, ("", None))[0]
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    driver = (inst, pin)
                elif pin.startswith("scan_out"):
                    scan_sinks.append((inst, pin))
                else:
                    other_sinks += 1
            elif master in macros and pin in macros[master]["outputs"]:
                driver = (inst, pin)
            elif (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                scan_sinks.append((inst, pin))
            elif master == PARTITION and pin.startswith("scan_in"):
                scan_sinks.append((inst, pin))
            else:
                other_sinks += 1
        if not scan_sinks:
            continue
        if other_sinks == 0:
            scan += length
        elif driver:
            start = pin_position(design, macros, *driver)
            for sink in scan_sinks:
                end = pin_position(design, macros, *sink)
                if start and end:
                    scan += abs(start[0] - end[0]) + abs(start[1] - end[1])
    return scan / scale, total / scale


def figure_scan_wiring(figures, cluster, top, macros):
    for level, design in (("partition", cluster), ("top", top)):
        scan, total = scan_wiring(design, macros)
        if total <= 0:
            raise CheckError(f"the {level} DEF has no signal wiring")
        kind = "routed" if design["routed"] else "half-perimeter estimate, not yet routed"
        figures.judge(f"scan wiring share, {level}", scan / total < SCAN_SHARE_MAX,
                      f"{scan:.0f} um of {total:.0f} um of signal wiring ({kind}), "
                      f"{scan / total:.2%} (under {SCAN_SHARE_MAX:.0%})")


def figure_clock(figures, flat_dir):
    files = sorted(glob.glob(os.path.join(flat_dir or "", "*.tsv")))
    if not flat_dir or not files:
        raise CheckError(f"no flat timing summary in {flat_dir}: run flat timing first")
    insertion = skew = None
    runs = 0
    for path in files:
        with open(path, newline="") as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                if len(fields) != 8:
                    raise CheckError(f"{path}: cannot read {fields}")
                mode, corner, clock, _, _, low, high, spread = fields
                if clock != "clk":
                    continue
                runs += 1
                if insertion is None or float(high) > insertion[0]:
                    insertion = (float(high), mode, corner)
                if skew is None or float(spread) > skew[0]:
                    skew = (float(spread), mode, corner)
    if runs == 0:
        raise CheckError(f"the flat timing summaries in {flat_dir} have no clk")
    figures.judge("clock insertion", insertion[0] <= INSERTION_MAX,
                  f"{insertion[0]:.1f} ps at most, in {insertion[1]} at {insertion[2]} "
                  f"(at most {INSERTION_MAX:.0f} ps, over {runs} flat run{'s' if runs > 1 else ''})")
    figures.judge("clock skew", skew[0] <= SKEW_MAX,
                  f"{skew[0]:.1f} ps at most, in {skew[1]} at {skew[2]} (at most {SKEW_MAX:.0f} ps)")


def figure_port_registers(figures, flat_dir):
    """Port registers against their level's mean arrival (DR-14), from the
    flat timing runs: at the top and in each copy of the partition."""
    files = sorted(glob.glob(os.path.join(flat_dir or "", "*.ports")))
    if not flat_dir or not files:
        raise CheckError(f"no port register summary in {flat_dir}: run flat timing first")
    worst = {}
    for path in files:
        with open(path, newline="") as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                if len(fields) != 8:
                    raise CheckError(f"{path}: cannot read {fields}")
                mode, corner, clock, level, count, mean, offset, register = fields
                key = "top" if level == "top" else "partition"
                if key not in worst or abs(float(offset)) > abs(worst[key][0]):
                    worst[key] = (float(offset), mode, corner, clock, register, level)
    for key in ("top", "partition"):
        if key not in worst:
            raise CheckError(f"the port register summaries in {flat_dir} have no {key} level")
        offset, mode, corner, clock, register, level = worst[key]
        figures.judge(f"port registers, {key}", abs(offset) <= PORT_OFFSET_MAX,
                      f"{offset:+.1f} ps from the mean of {level} at {register}, {clock} in {mode} at "
                      f"{corner} (within {PORT_OFFSET_MAX:.0f} ps)")


def figure_ir(figures, reports):
    drops = []
    for level, path in reports:
        need_file(path, f"sign-off report of the {level}")
        with open(path) as handle:
            figures_of_run = json.load(handle).get("figures", {})
        if "ir_drop_pct" not in figures_of_run:
            raise CheckError(f"{path} has no figure ir_drop_pct: the run left out the ir check")
        drops.append(float(figures_of_run["ir_drop_pct"]))
        say(NAME, f"{level}: static drop {drops[-1]:.2f}% at the workload's power")
    scaled = IR_POWER_FACTOR * sum(drops)
    figures.judge("IR sum", scaled <= IR_LIMIT,
                  f"({' + '.join(f'{drop:.2f}' for drop in drops)})% x {IR_POWER_FACTOR} = {scaled:.2f}% "
                  f"(at most {IR_LIMIT}%)")


def main():
    parser = argparse.ArgumentParser(description="Judge the layout figures that sign-off leaves out.")
    parser.add_argument("--cluster-def")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-lef")
    parser.add_argument("--top-chains")
    parser.add_argument("--flat-dir", help="folder of the flat timing summaries")
    parser.add_argument("--cluster-report", help="sign-off report.json of the partition")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--only", help="comma-separated figures: " + ", ".join(FIGURES))
    args = parser.parse_args()

    only = args.only.split(",") if args.only else list(FIGURES)
    unknown = [name for name in only if name not in FIGURES]
    if unknown:
        raise CheckError(f"no figure named {unknown}")
    lefs = [os.path.join(PLATFORM, path) for path in CELL_LEFS]
    if args.partition_lef:
        lefs.append(args.partition_lef)
    macros = read_lef(lefs)

    cluster = top = None
    if {"slvt", "utilization", "scan_wiring"} & set(only):
        say(NAME, f"reading {args.cluster_def}")
        cluster = read_def(args.cluster_def)
    if {"slvt", "channels", "scan_wiring"} & set(only):
        say(NAME, f"reading {args.top_def}")
        if PARTITION not in macros:
            raise CheckError("the top needs the partition's LEF (--partition-lef)")
        top = read_def(args.top_def)

    figures = Figures()
    for name in only:
        try:
            if name == "slvt":
                figure_slvt(figures, cluster, top)
            elif name == "utilization":
                figure_utilization(figures, cluster, macros)
            elif name == "channels":
                figure_channels(figures, top, macros)
            elif name == "balance":
                figure_balance(figures, args.top_chains)
            elif name == "scan_wiring":
                figure_scan_wiring(figures, cluster, top, macros)
            elif name == "clock":
                figure_clock(figures, args.flat_dir)
            elif name == "port_registers":
                figure_port_registers(figures, args.flat_dir)
            elif name == "ir":
                figure_ir(figures, [("partition", args.cluster_report), ("top", args.top_report)])
        except CheckError as error:
            figures.judge(name, False, str(error))
    say(NAME, f"{figures.passed} passed, {figures.failed} failed")
    return 1 if figures.failed else 0


if __name__ == "__main__":
    sys.exit(run_main(NAME, main))
