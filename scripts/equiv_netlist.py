#!/usr/bin/env python3
"""Netlist copies for equivalence"""

import argparse
import re
import sys

# Escaped names run to the next white space and may hold any character
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT_END = re.compile(r"\\\S+\s|;")


class NetlistError(Exception):
    pass


def say(message):
    print(f"equivalence netlist: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\")


def statement_end(text, start):
    for match in STATEMENT_END.finditer(text, start):
        if match.group() == ";":
            return match.end()
    raise NetlistError(f"no end to the statement at offset {start}")


def module_span(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not match:
        raise NetlistError(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
    if not end:
        raise NetlistError(f"module {top} has no endmodule")
    return match.start(), end.start()


def drop_outputs(text, top, names):
    """Take outputs off the port list and keep their nets as wires."""
    start, _ = module_span(text, top)
    open_paren = text.index("(", start)
    close = statement_end(text, open_paren)
    header = text[open_paren + 1:close].rstrip().rstrip(";").rstrip()
    if not header.endswith(")"):
        raise NetlistError(f"module {top}: header ends in {header[-20:]!r}")
    ports = [port.strip() for port in header[:-1].split(",")]
    for name in names:
        if name not in ports:
            raise NetlistError(f"module {top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text,
                                       count=1)
        if count != 1:
            raise NetlistError(f"no output declaration of {name}")
        say(f"output {name} kept as a wire")
    new_header = "(" + ",\n    ".join(ports) + ");"
    return text[:open_paren] + new_header + text[close:]


def drop_pinless(text):
    """Remove instances that connect nothing, such as taps."""
    pattern = re.compile(r"^[ \t]*(?!module\b)[A-Za-z_]\w*[ \t]+" + IDENT + r"[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n",
                         re.M)
    cells = {}
    for match in pattern.finditer(text):
        cell = match.group().split()[0]
        cells[cell] = cells.get(cell, 0) + 1
    text = pattern.sub("", text)
    for cell, count in sorted(cells.items()):
        say(f"removed {count} {cell} without pins")
    return text


def instances_of(text, cell):
    """Spans and names of every instance of one cell or module."""
    pattern = re.compile(r"^[ \t]*" + re.escape(cell) + r"[ \t]+(" + IDENT + r")\s*\(", re.M)
    for match in pattern.finditer(text):
        yield plain(match.group(1)), match.start(), statement_end(text, match.end())


def pin_span(text, start, end, pin):
    """Span of the expression inside .pin( ), skipping escaped names."""
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        return None
    depth = 1
    position = match.end()
    while position < end:
        character = text[position]
        if character == "\\":
            while position < end and not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return match.end(), position
        position += 1
    raise NetlistError(f"pin {pin} is not closed")


def module_ports(text, top):
    start, end = module_span(text, top)
    declaration = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
    return {match.group(1) for match in declaration.finditer(text, start, end)}


def restore_pins(text, top, source, cell, pins):
    """Give each instance of a box the pin connections of an earlier netlist."""
    ports = module_ports(source, top)
    earlier = {}
    for name, start, end in instances_of(source, cell):
        for pin in pins:
            span = pin_span(source, start, end, pin)
            if span is None:
                raise NetlistError(f"{name} has no pin {pin} in the earlier netlist")
            expression = source[span[0]:span[1]].strip()
            nets = {plain(net) for net in re.findall(IDENT, expression)}
            if not nets <= ports:
                raise NetlistError(f"{name}.{pin} reads more than ports: {expression}")
            earlier[(name, pin)] = expression
    found = 0
    for name, start, end in reversed(list(instances_of(text, cell))):
        for pin in pins:
            if (name, pin) not in earlier:
                raise NetlistError(f"{name} is not in the earlier netlist")
            span = pin_span(text, start, end, pin)
            if span is None:
                raise NetlistError(f"{name} has no pin {pin}")
            text = text[:span[0]] + earlier[(name, pin)] + text[span[1]:]
        found += 1
    if found * len(pins) != len(earlier):
        raise NetlistError(f"{found} instances of {cell}, the earlier netlist has {len(earlier) // len(pins)}")
    say(f"pins {' '.join(pins)} of {found} {cell} instances taken from the earlier netlist")
    return text


def mutate(text, cell_from, cell_to, skip):
    """Give one gate another function under the same pins."""
    pattern = re.compile(r"^([ \t]*)" + re.escape(cell_from) + r"(_\w+)[ \t]+(" + IDENT + r")", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= skip:
        raise NetlistError(f"{len(matches)} instances of {cell_from}, cannot take number {skip}")
    match = matches[skip]
    say(f"{plain(match.group(3))}: {cell_from}{match.group(2)} made {cell_to}{match.group(2)}")
    return text[:match.start()] + match.group(1) + cell_to + match.group(2) + " " + match.group(3) + \
        text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist for an equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-pinless", action="store_true")
    parser.add_argument("--pins-from", metavar="NETLIST", help="earlier netlist to take box pins from")
    parser.add_argument("--box", help="module whose pins --pins come from the earlier netlist")
    parser.add_argument("--pins", nargs="+", default=[])
    parser.add_argument("--mutate", nargs=2, metavar=("FROM", "TO"), help="cell prefixes, such as AND2x2 OR2x2")
    parser.add_argument("--skip", type=int, default=0, help="instances of FROM passed over before the mutation")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    say(f"read {args.netlist}, {len(text) // 1024} KiB")

    if args.drop_pinless:
        text = drop_pinless(text)
    if args.drop_output:
        text = drop_outputs(text, args.top, args.drop_output)
    if args.pins_from:
        if not args.box or not args.pins:
            raise NetlistError("--pins-from needs --box and --pins")
        with open(args.pins_from) as handle:
            source = handle.read()
        text = restore_pins(text, args.top, source, args.box, args.pins)
    if args.mutate:
        text = mutate(text, args.mutate[0], args.mutate[1], args.skip)

    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
