#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import csv
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
TAP_ROW_MIN = 14.0
EDGE_TOLERANCE = 1.0


# Readers

def read_settings(path):
    """Read the literal `set name value` lines of a flow settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = tcl_words(match.group(2))
    return settings


def tcl_words(text):
    """Split a Tcl value into words, one level of braces deep."""
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
        words = []
        depth = 0
        word = ""
        for character in text:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character.isspace() and depth == 0:
                if word:
                    words.append(word.strip("{}"))
                word = ""
            else:
                word += character
        if word:
            words.append(word.strip("{}"))
        return words
    return [text]


def tcl_glob(pattern):
    """Turn a Tcl string match pattern into a compiled regular expression."""
    result = ""
    index = 0
    while index < len(pattern):
        character = pattern[index]
        if character == "\\" and index + 1 < len(pattern):
            index += 1
            result += re.escape(pattern[index])
        elif character == "*":
            result += ".*"
        elif character == "?":
            result += "."
        elif character == "[":
            end = pattern.index("]", index)
            result += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            result += re.escape(character)
        index += 1
    return re.compile(result + r"\Z")


def matches_any(name, patterns):
    return any(tcl_glob(pattern).match(name) for pattern in patterns)


def read_lef(paths):
    """Size of each macro, and the centre of each signal pin's first shape."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif words[0] == "SIZE" and name:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and pin not in macros[name]["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """Die, rows, components, pins, nets to ports and supply layers of a DEF."""
    design = {"components": {}, "pins": {}, "port_nets": {}, "supply_layers": set(), "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.split())
                    statement = ""
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    for name, component in design["components"].items():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        pin["x"] /= scale
        pin["y"] /= scale
    design["rows"] = [tuple(value / scale for value in row) for row in design["rows"]]
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                design["components"][name] = {
                    "master": words[2], "x": float(words[index + 2]),
                    "y": float(words[index + 3]), "orient": words[index + 5]}
                return
        design["components"][name] = {"master": words[2], "x": 0.0, "y": 0.0, "orient": None}
    elif section == "PINS":
        pin = {"layers": set(), "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            if word in ("PLACED", "FIXED") and "x" not in pin:
                pin["x"] = float(words[index + 2])
                pin["y"] = float(words[index + 3])
        design["pins"][name] = pin
    elif section == "NETS" and "PIN" in words:
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["port_nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in members]
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                design["supply_layers"].add(words[index + 1])


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


# Geometry

def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macros):
    """Edge of a placed macro that carries its signal pins."""
    width, height = macros[component["master"]]["size"]
    points = list(macros[component["master"]]["pins"].values())
    mean_x = sum(point[0] for point in points) / len(points)
    mean_y = sum(point[1] for point in points) / len(points)
    if abs(mean_x - width / 2) / width > abs(mean_y - height / 2) / height:
        side = "west" if mean_x < width / 2 else "east"
    else:
        side = "south" if mean_y < height / 2 else "north"
    flips = {"N": {}, "FN": {"west": "east", "east": "west"},
             "FS": {"south": "north", "north": "south"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    return flips.get(component["orient"], {}).get(side, side)


def placed_pin(component, macros, pin):
    """Centre of a block pin once the block is placed."""
    width, height = macros[component["master"]]["size"]
    x, y = macros[component["master"]]["pins"][pin]
    if component["orient"] in ("FN", "S"):
        x = width - x
    if component["orient"] in ("FS", "S"):
        y = height - y
    return component["x"] + x, component["y"] + y


def edge_of(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "right": abs(pin["x"] - die[2]),
                 "bottom": abs(pin["y"] - die[1]), "top": abs(pin["y"] - die[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(layer):
    return int(layer[1:]) if re.match(r"M\d+$", layer) else 0


# Checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, note=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + note if note else ''}")
        sys.stdout.flush()


def check_utilization(report, design, macros, settings):
    row_box = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
               max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    core_area = (row_box[2] - row_box[0]) * (row_box[3] - row_box[1])
    area = 0.0
    for component in design["components"].values():
        if not component["master"].startswith(("FILLER", "DECAP")):
            width, height = macros[component["master"]]["size"]
            area += width * height
    utilization = area / core_area
    target = float(settings["utilization"][0])
    floor = target / float(settings["growth"][0]) - 0.03
    faults = []
    if utilization > target + 0.005:
        faults.append(f"utilization {utilization:.1%} over the target of {target:.0%}")
    if utilization < floor:
        faults.append(f"utilization {utilization:.1%} under {floor:.1%}: the outline is oversized")
    report.check("utilization", faults, f"{utilization:.1%} of {core_area:.0f} um2 (target {target:.0%})")


def check_keepouts(report, design, macros, settings, block_master):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"])
    blocks = [component_box(component, macros) for component in design["components"].values()
              if component["master"] == block_master]
    margin = 0.005
    zones = [(box[0] - halo_x + margin, box[1] - halo_y + margin, box[2] + halo_x - margin,
              box[3] + halo_y - margin) for box in blocks]
    faults = []
    for name, component in design["components"].items():
        if component["master"] == block_master or component["orient"] is None:
            continue
        box = component_box(component, macros)
        if any(overlaps(box, zone) for zone in zones):
            faults.append(f"{name} lies inside a macro keep-out")
    report.check("keep-outs", faults, f"{len(zones)} macros clear by {halo_x} x {halo_y} um")


def check_layers(report, design, settings, level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top_layer = layer_number(routing["top_layer"])
    supply_layer = layer_number(routing["top_supply_layer"])
    faults = []
    low, high = settings["signal_layers"][0].split("-")
    if layer_number(high) > top_layer:
        faults.append(f"signal layers {low}-{high} go above {routing['top_layer']}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            limit = supply_layer if pin["special"] else top_layer
            if layer_number(layer) > limit:
                faults.append(f"pin {name} on {layer}")
    for layer in design["supply_layers"]:
        if layer_number(layer) > supply_layer:
            faults.append(f"supply wiring on {layer}")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    highest = max(supply_pins, key=layer_number, default="none")
    if highest != settings["supply_pin_layer"][0]:
        faults.append(f"supply pins reach {highest}, not {settings['supply_pin_layer'][0]}")
    report.check("routing layers", faults,
                 f"signals {low}-{high}, supply up to {routing['top_supply_layer']}")


def check_chains(report, design, settings, chains, expected):
    faults = []
    if len(chains) != expected:
        faults.append(f"{len(chains)} chains, expected {expected}")
    lengths = {index: sum(row["kind"] == "flop" for row in rows) for index, rows in chains.items()}
    longest = max(lengths.values())
    balance = float(settings["scan_balance"][0])
    for index, length in sorted(lengths.items()):
        if length < (1 - balance) * longest:
            faults.append(f"chain {index} has {length} flops, {1 - length / longest:.1%} under {longest}")
    sync = settings["sync_first_stage_patterns"]
    lockups = 0
    for index, rows in sorted(chains.items()):
        last = rows[-1]
        if last["kind"] != "flop" or last["edge"] != "rise":
            faults.append(f"chain {index} ends on {last['kind']} {last['instance']} ({last['edge']})")
        if matches_any(last["instance"].split("/")[-1], sync):
            faults.append(f"chain {index} ends on a synchronizer's first stage {last['instance']}")
        for before, after in zip(rows, rows[1:]):
            lockups += after["kind"] == "lockup"
            level_change = ("/" in before["instance"]) != ("/" in after["instance"])
            clock_change = before["clock"] != after["clock"]
            if (level_change or clock_change) and before["kind"] == "flop" and after["kind"] == "flop":
                faults.append(f"chain {index} goes from {before['instance']} to {after['instance']} "
                              "without a lockup latch")
    in_design = {name for name, component in design["components"].items()
                 if component["master"].startswith("SDF")}
    in_chains = {row["instance"] for rows in chains.values() for row in rows
                 if row["kind"] == "flop" and "/" not in row["instance"]}
    for name in sorted(in_design - in_chains)[:5]:
        faults.append(f"scan flop {name} is in no chain")
    for name in sorted(in_chains - in_design)[:5]:
        faults.append(f"chain element {name} is no scan flop of the layout")
    spread = 1 - min(lengths.values()) / longest
    report.check("scan chains", faults, f"{len(chains)} chains of {min(lengths.values())} to {longest} "
                 f"flops ({spread:.1%} spread), {lockups} lockup latches")


def check_cluster(report, design, macros, settings):
    die = design["die"]
    width = die[2] - die[0]
    halo_x = float(settings["macro_halo"][0])
    sram = settings["sram_cell"][0]
    srams = {name: component for name, component in design["components"].items()
             if component["master"] == sram}

    # Macro orientation, pairing and channels
    faults = []
    template = [name for name in srams if matches_any(name, settings["template_pattern"])]
    buffers = {}
    for name in srams:
        if name in template:
            continue
        match = re.search(settings["buffer_index_regexp"][0], name)
        if match:
            buffers[int(match.group(1))] = name
    if len(template) != 1 or sorted(buffers) != list(range(6)):
        faults.append(f"found template {template} and buffers {sorted(buffers)}")
    spine_edge = {"bottom": "south", "top": "north"}[settings["spine_edge"][0]]
    for name in template:
        box = component_box(srams[name], macros)
        edge_y = die[1] if spine_edge == "south" else die[3]
        if min(abs(box[1] - edge_y), abs(box[3] - edge_y)) > 0.01:
            faults.append(f"template memory {name} is not at the spine edge")
        side = pin_side(srams[name], macros)
        if (side == "west" and box[0] - die[0] < 0.01) or (side == "east" and die[2] - box[2] < 0.01):
            faults.append(f"template memory {name} has its pins against the core edge")
    pair_spans = {}
    channels = []
    channel_min = float(settings["pin_channel"][0])
    for pair in range(3):
        if 2 * pair not in buffers or 2 * pair + 1 not in buffers:
            continue
        left = srams[buffers[2 * pair]]
        right = srams[buffers[2 * pair + 1]]
        left_box = component_box(left, macros)
        right_box = component_box(right, macros)
        if abs(left_box[1] - right_box[1]) > 0.01:
            faults.append(f"pair {pair} is not level")
        if pin_side(left, macros) != "east" or pin_side(right, macros) != "west":
            faults.append(f"pair {pair}: pins face {pin_side(left, macros)} and "
                          f"{pin_side(right, macros)}, not each other ({left['orient']}, {right['orient']})")
        channel = right_box[0] - left_box[2]
        channels.append(channel)
        if channel < channel_min - 0.005:
            faults.append(f"pair {pair}: pin channel {channel:.2f} um, under {channel_min} um")
        pair_spans[pair] = (left_box[0], right_box[2])

    # Row pieces beside every macro either vanish or are wide enough for taps
    boxes = [component_box(component, macros) for component in srams.values()]
    for box in boxes:
        for side in ("left", "right"):
            edge = box[0] if side == "left" else box[2]
            gap = edge - die[0] if side == "left" else die[2] - edge
            for other in boxes:
                if other is box or other[1] >= box[3] or box[1] >= other[3]:
                    continue
                distance = edge - other[2] if side == "left" else other[0] - edge
                if distance >= -0.01:
                    gap = min(gap, distance)
            if 0.01 < gap and gap - 2 * halo_x < TAP_ROW_MIN:
                faults.append(f"a row gap of {gap:.2f} um beside the macro at {box[0]:.2f}, {box[1]:.2f}")
    report.check("macros", faults, "template at the spine edge, pairs facing channels of "
                 f"{', '.join(f'{channel:.2f}' for channel in channels)} um")

    # Pin sides by interface, and each core's ports above its pair
    faults = []
    outer = settings["outer_edge"][0]
    spine = settings["spine_edge"][0]
    spine_patterns = settings["spine_west_pins"] + settings["spine_east_pins"] + settings["clock_pin"]
    bus_width = {}
    for name in design["pins"]:
        base = name.split("[")[0]
        bus_width[base] = bus_width.get(base, 0) + 1
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = edge_of(pin, die)
        if matches_any(name, settings["outer_pins"]):
            if side != outer:
                faults.append(f"{name} on the {side} edge, not {outer}")
            match = re.match(r"(\w+)\[(\d+)\]$", name)
            bit = int(match.group(2)) if match else 0
            core = bit // (bus_width[name.split("[")[0]] // 6)
            span = pair_spans.get(core // 2)
            if span and not span[0] - 0.5 <= pin["x"] <= span[1] + 0.5:
                faults.append(f"{name} of core {core} at x {pin['x']:.2f}, outside its pair {span}")
        elif matches_any(name, spine_patterns):
            if side != spine:
                faults.append(f"{name} on the {side} edge, not {spine}")
        else:
            faults.append(f"{name} belongs to no interface")
    clock = design["pins"].get(settings["clock_pin"][0])
    if clock and abs(clock["x"] - (die[0] + width / 2)) > 0.02 * width:
        faults.append(f"clock pin at x {clock['x']:.2f}, not in the middle of the spine edge")
    report.check("pin sides", faults, f"core ports on the {outer} edge over their pairs, "
                 f"spine ports on the {spine} edge, clock in the middle")


def check_top(report, design, macros, settings):
    die = design["die"]
    partition = settings["partition"][0]
    parts = {name: component for name, component in design["components"].items()
             if component["master"] == partition}
    core_low = die[1] + float(settings["edge_margin"][0])
    core_high = die[3] - float(settings["edge_margin"][0])

    # Rows of three, orientation, and plain channels
    faults = []
    indexes = {}
    for name in parts:
        match = re.search(settings["partition_index_regexp"][0], name)
        if match:
            indexes[int(match.group(1))] = name
    if sorted(indexes) != list(range(6)):
        faults.append(f"partitions {sorted(indexes)}")
    channel_max = float(settings["channel_max"][0])
    channels = []
    for row, orient in ((range(3), "N"), (range(3, 6), "FS")):
        boxes = []
        for index in row:
            if index not in indexes:
                continue
            component = parts[indexes[index]]
            box = component_box(component, macros)
            if component["orient"] != orient:
                faults.append(f"partition {index} is {component['orient']}, not {orient}")
            edge = core_high if orient == "N" else core_low
            if min(abs(box[1] - edge), abs(box[3] - edge)) > 0.01:
                faults.append(f"partition {index} does not abut the die's "
                              f"{'north' if orient == 'N' else 'south'} edge")
            boxes.append(box)
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            width = right[0] - left[2]
            channels.append(width)
            if not 0 <= width <= channel_max:
                faults.append(f"channel of {width:.2f} um, over {channel_max} um")
            zone = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            for name, component in design["components"].items():
                if component["master"] != partition and component["orient"] and \
                        overlaps(component_box(component, macros), zone):
                    faults.append(f"{name} stands in a channel")
                    break
    report.check("partitions", faults, f"north row N, south row FS, channels of "
                 f"{', '.join(f'{width:.2f}' for width in channels)} um")

    # Pin sides by interface; core ports straight over their partition pins
    faults = []
    spine_low = max(component_box(parts[indexes[index]], macros)[3] for index in range(3, 6) if index in indexes)
    spine_high = min(component_box(parts[indexes[index]], macros)[1] for index in range(3) if index in indexes)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = edge_of(pin, die)
        if matches_any(name, settings["core_pins"]):
            members = [(inst, pin_name) for inst, pin_name in design["port_nets"].get(name, [])
                       if inst in parts]
            if len(members) != 1:
                faults.append(f"{name} reaches {len(members)} partition pins")
                continue
            inst, pin_name = members[0]
            x, y = placed_pin(parts[inst], macros, pin_name)
            expected = "top" if y > (die[1] + die[3]) / 2 else "bottom"
            if side != expected or abs(pin["x"] - x) > 0.05:
                faults.append(f"{name} at {pin['x']:.3f} on the {side} edge, its partition pin at {x:.3f}")
        elif name == settings["clock_pin"][0]:
            if side != "bottom" or pin["x"] - die[0] > 0.02 * (die[2] - die[0]):
                faults.append(f"clock pin at {pin['x']:.2f}, {pin['y']:.2f}, not in the southwest corner")
        else:
            expected = "right" if matches_any(name, settings["east_pins"]) else \
                "left" if matches_any(name, settings["west_pins"]) else None
            if expected is None:
                faults.append(f"{name} belongs to no interface")
            elif side != expected or not spine_low <= pin["y"] <= spine_high:
                faults.append(f"{name} at {pin['x']:.2f}, {pin['y']:.2f}, not on the spine's {expected} end")
    report.check("pin sides", faults, "core ports over their partition pins, bank ports east, "
                 "header, AHB, TAP, scan and reset west, clock in the southwest corner")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=("pfe_cluster", "pfe_top"))
    parser.add_argument("--layout", required=True, help="layout folder of the level")
    parser.add_argument("--def", dest="def_file", help="DEF to check, default the placed one")
    parser.add_argument("--settings", help="flow settings, default flow/LEVEL.tcl")
    parser.add_argument("--partition-lef", help="abstract of the partition, for the top")
    parser.add_argument("--only", help="comma-separated checks to run")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/{args.level}.tcl")
    def_file = args.def_file or os.path.join(args.layout, "8_detail_place.def")
    lefs = [os.path.join(PLATFORM, path) for path in CELL_LEFS]
    lefs.append(os.path.join(PLATFORM, "lef", settings["sram_cell"][0] + ".lef"))
    if args.partition_lef:
        lefs.append(args.partition_lef)
    print(f"check_floorplan: {args.level}, reading {def_file}")
    macros = read_lef(lefs)
    design = read_def(def_file)
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins")

    only = set(args.only.split(",")) if args.only else None
    report = Report()

    def wanted(name):
        return only is None or name in only

    if args.level == "pfe_cluster":
        if wanted("utilization"):
            check_utilization(report, design, macros, settings)
        if wanted("keepouts"):
            check_keepouts(report, design, macros, settings, settings["sram_cell"][0])
        if wanted("macros") or wanted("pins"):
            check_cluster(report, design, macros, settings)
        expected_chains = int(settings["scan_chains"][0])
    else:
        if wanted("keepouts"):
            check_keepouts(report, design, macros, settings, settings["partition"][0])
        if wanted("macros") or wanted("pins"):
            check_top(report, design, macros, settings)
        expected_chains = int(settings["scan_first_chain"][0]) + int(settings["scan_chains"][0])
    if wanted("layers"):
        check_layers(report, design, settings, args.level)
    if wanted("chains"):
        chain_file = os.path.join(args.layout, "scan_chains.tsv")
        if os.path.exists(chain_file):
            check_chains(report, design, settings, read_chains(chain_file), expected_chains)
        else:
            report.check("scan chains", [f"no chain file {chain_file}"])

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
