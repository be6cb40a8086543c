#!/usr/bin/env python3
"""Each top port wired straight to a partition pin meets a buffer there.

The top wires its core ports to the partitions' pins with no cell between,
as the floorplan has the partitions abut the die edge. The sign-off command
reads a partition by its abstract and timing view, so it takes the pin for
logic. This check reads both routed netlists instead: the top port's net
may reach nothing but the port and one partition pin, and inside the
partition that pin's net must reach exactly one buffer, by its input for an
input port and by its output for an output port, and nothing else.
"""

import argparse
import fnmatch
import re
import sys

from checklib import CheckError, run_main, say, need_file

NAME = "core port buffers"
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def split_top_level(text, separator):
    """Split at separators outside braces and parentheses."""
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def read_module(path, module):
    """Ports {bit: direction}, widths {port: (msb, lsb)}, instances [(cell, name, {pin: [nets]})]."""
    need_file(path, f"netlist of {module}")
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    body = match.group(1)
    statements = body.split(";")
    ports, widths, instances = {}, {}, []
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            bounds = RANGE.match(rest.strip())
            if bounds:
                rest = rest.strip()[bounds.end():]
            for name in rest.split(","):
                name = net_name(name)
                if bounds:
                    msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                    widths[name] = (msb, lsb)
                    step = 1 if msb >= lsb else -1
                    for bit in range(lsb, msb + step, step):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    widths[name] = None
                    ports[name] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            instances.append(("assign", statement, {}))
        else:
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not head:
                raise CheckError(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, connections = head.group(1), net_name(head.group(2)), head.group(3)
            pins = {}
            for connection in split_top_level(connections, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin = re.match(r"\.(\S+?)\s*\((.*)\)\s*$", connection, flags=re.S)
                if not pin:
                    raise CheckError(f"{path}: instance {name}: cannot read '{connection[:60]}'")
                expression = pin.group(2).strip()
                if expression.startswith("{"):
                    nets = [net_name(part) for part in split_top_level(expression.strip("{}"), ",")]
                elif expression:
                    nets = [net_name(expression)]
                else:
                    nets = []
                pins[pin.group(1)] = nets
            instances.append((cell, name, pins))
    if not ports:
        raise CheckError(f"{path}: module {module} has no ports")
    return ports, widths, instances


def loads_by_net(instances, widths_of_cell):
    """{net: [(cell, instance, pin bit)]}; a bus pin's bits run MSB first."""
    nets = {}
    for cell, name, pins in instances:
        if cell == "assign":
            continue
        for pin, members in pins.items():
            bounds = widths_of_cell(cell, pin)
            if bounds is None or len(members) == 1 and bounds == "scalar":
                labels = [pin] * len(members)
            else:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                labels = [f"{pin}[{msb + step * index}]" for index in range(len(members))]
                if len(members) != abs(msb - lsb) + 1:
                    raise CheckError(f"instance {name}: pin {pin} has {len(members)} bits, "
                                     f"the partition gives {abs(msb - lsb) + 1}")
            for net, label in zip(members, labels):
                nets.setdefault(net, []).append((cell, name, label))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="pfe_top")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", default="pfe_cluster")
    parser.add_argument("--ports", default="core_*", help="top port pattern")
    parser.add_argument("--buffers", default="BUF*", help="buffer cell pattern")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()

    part_ports, part_widths, part_instances = read_module(args.partition_netlist, args.partition)
    top_ports, _, top_instances = read_module(args.top_netlist, args.top)

    def top_pin_width(cell, pin):
        if cell != args.partition:
            return None
        if pin not in part_widths:
            raise CheckError(f"the partition has no port {pin}")
        return part_widths[pin] if part_widths[pin] is not None else "scalar"

    top_nets = loads_by_net(top_instances, top_pin_width)
    part_nets = loads_by_net(part_instances, lambda cell, pin: None)
    assigns = [statement for cell, statement, _ in top_instances if cell == "assign"]

    checked, misses = 0, []
    for bit, direction in sorted(top_ports.items()):
        if not fnmatch.fnmatchcase(bit, args.ports):
            continue
        checked += 1
        if any(re.search(r"(^|[^\w\[])" + re.escape(bit) + r"($|[^\w\[])", a) for a in assigns):
            misses.append(f"{bit}: an assign statement names it")
            continue
        reached = top_nets.get(bit, [])
        partitions = [item for item in reached if item[0] == args.partition]
        others = [item for item in reached if item[0] != args.partition]
        if others or len(partitions) != 1:
            what = ", ".join(f"{cell} {name}/{pin}" for cell, name, pin in reached) or "nothing"
            misses.append(f"{bit}: the top's net reaches {what}, not one partition pin alone")
            continue
        _, instance, pin = partitions[0]
        if part_ports.get(pin) != direction:
            misses.append(f"{bit}: {instance}/{pin} is a partition {part_ports.get(pin)}, the port an {direction}")
            continue
        inside = part_nets.get(pin, [])
        wanted = "A" if direction == "input" else "Y"
        good = [item for item in inside if fnmatch.fnmatchcase(item[0], args.buffers) and item[2] == wanted]
        if len(inside) != 1 or len(good) != 1:
            what = ", ".join(f"{cell} {name}/{p}" for cell, name, p in inside) or "nothing"
            misses.append(f"{bit}: inside {instance}, pin {pin} reaches {what}, not one buffer's {wanted}")
    if checked == 0:
        raise CheckError(f"no top port matches {args.ports}")
    for miss in misses[:args.show]:
        say(NAME, f"FAIL {miss}")
    say(NAME, f"{checked - len(misses)} of {checked} ports meet one partition pin with one buffer behind it")
    if misses:
        raise CheckError(f"{len(misses)} of {checked} ports have no buffer of their own")
    return 0


if __name__ == "__main__":
    sys.exit(run_main(NAME, main))
