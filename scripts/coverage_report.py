#!/usr/bin/env python3
"""RTL line and branch coverage report"""

import argparse
import collections
import os
import re
import sys

# Short and long key names of the coverage file
KEYS = {
    "f": "file", "filename": "file",
    "l": "line", "lineno": "line",
    "n": "column", "column": "column",
    "t": "type", "type": "type",
    "o": "kind", "comment": "kind",
    "S": "span", "linescov": "span",
    "h": "hier", "hier": "hier",
    "page": "page",
}

RECORD = re.compile(r"^C '(.*)' (\d+)\s*$")


class Point:
    def __init__(self, fields, count):
        self.file = fields.get("file", "")
        self.line = int(fields.get("line") or 0)
        self.column = fields.get("column", "")
        self.type = fields.get("type", "")
        self.kind = fields.get("kind", "")
        self.span = fields.get("span", "")
        self.count = count
        module = fields.get("page", "").split("/", 1)[-1].split("__", 1)[0]
        self.module = module or os.path.splitext(os.path.basename(self.file))[0]

    @property
    def key(self):
        return (self.file, self.line, self.column, self.type, self.kind)

    @property
    def branch(self):
        # Every point but a plain statement block is one arm of a decision
        return self.kind != "block"

    def lines(self):
        numbers = []
        for part in filter(None, self.span.split(",")):
            first, _, last = part.partition("-")
            numbers.extend(range(int(first), int(last or first) + 1))
        return numbers


def parse_fields(text):
    fields = {}
    for item in filter(None, text.split("\x01")):
        name, separator, value = item.partition("\x02")
        if not separator:
            raise ValueError(f"malformed field {item!r}")
        fields[KEYS.get(name, name)] = value
    return fields


def read_points(path):
    points = {}
    with open(path, encoding="utf-8", errors="replace") as stream:
        header = stream.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise ValueError(f"{path}: not a coverage file (first line {header.strip()!r})")
        for number, text in enumerate(stream, start=2):
            if not text.strip() or text.startswith("#"):
                continue
            match = RECORD.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unreadable record")
            point = Point(parse_fields(match.group(1)), int(match.group(2)))
            if not point.file or not point.line or not point.kind:
                raise ValueError(f"{path}:{number}: record without file, line or kind")

            # Add up the instances of one source point
            if point.key in points:
                points[point.key].count += point.count
            else:
                points[point.key] = point
    return list(points.values())


def parse_exclusion(text):
    name, kind, pattern = (text.split(":", 2) + ["", ""])[:3]
    if not name or not kind or not pattern:
        raise ValueError(f"exclusion {text!r} is not FILE:KIND:PATTERN")
    return {"file": name, "kind": kind, "pattern": re.compile(pattern), "text": text, "used": 0}


class Sources:
    def __init__(self, root):
        self.root = root
        self.files = {}

    def line(self, name, number):
        if name not in self.files:
            try:
                with open(os.path.join(self.root, name), encoding="utf-8", errors="replace") as stream:
                    self.files[name] = stream.read().splitlines()
            except OSError:
                self.files[name] = []
        lines = self.files[name]
        return lines[number - 1] if 0 < number <= len(lines) else None


def percent(hit, total):
    return 100.0 * hit / total if total else None


def show(hit, total):
    value = percent(hit, total)
    figure = f"{value:5.1f}%" if value is not None else "   n/a"
    return f"{hit:5}/{total:<5} {figure}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage file")
    parser.add_argument("--threshold", type=float,
                        help="fail when line or branch coverage lies below this percentage")
    parser.add_argument("--include", action="append", default=[],
                        help="count only the files under this folder (repeatable)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="FILE:KIND:PATTERN, drop the points of KIND in FILE whose source line matches PATTERN")
    parser.add_argument("--root", default=".", help="folder that the source names start from")
    parser.add_argument("--lowest", type=int, default=10, help="number of modules in the lowest list")
    parser.add_argument("--missed", help="file to list every missed point in")
    args = parser.parse_args()

    # Read the points
    print(f"coverage: reading {args.data}")
    try:
        points = read_points(args.data)
        rules = [parse_exclusion(text) for text in args.exclude]
    except (OSError, ValueError, re.error) as error:
        print(f"coverage: FAIL, {error}")
        return 2
    folders = [folder.rstrip("/") + "/" for folder in args.include]
    if folders:
        points = [point for point in points if point.file.startswith(tuple(folders))]
    print(f"coverage: {len(points)} points in {len({point.file for point in points})} files")
    if not points:
        print("coverage: FAIL, no points to count")
        return 2

    # Drop excluded points
    sources = Sources(args.root)
    kept = []
    for point in points:
        text = sources.line(point.file, point.line)
        candidates = [rule for rule in rules if rule["file"] == point.file and rule["kind"] == point.kind]
        if candidates and text is None:
            print(f"coverage: FAIL, no line {point.line} in {point.file}")
            return 2
        rule = next((rule for rule in candidates if rule["pattern"].search(text)), None)
        if rule:
            rule["used"] += 1
            print(f"coverage: excluded {point.file}:{point.line} {point.kind}, count {point.count}")
        else:
            kept.append(point)
    stale = [rule["text"] for rule in rules if not rule["used"]]
    if stale:
        print(f"coverage: FAIL, exclusion matches no point: {', '.join(stale)}")
        return 2
    points = kept

    # Count lines and branches of each module
    lines = collections.defaultdict(dict)
    branches = collections.defaultdict(lambda: [0, 0])
    for point in points:
        for number in point.lines():
            place = (point.file, number)
            lines[point.module][place] = lines[point.module].get(place, False) or point.count > 0
        if point.branch:
            branches[point.module][0] += point.count > 0
            branches[point.module][1] += 1
    rows = []
    for module in sorted(set(lines) | set(branches)):
        rows.append((module, sum(lines[module].values()), len(lines[module])) + tuple(branches[module]))

    # Print the table
    print(f"{'module':28} {'lines':>18} {'branches':>18}")
    for module, line_hit, line_total, branch_hit, branch_total in rows:
        print(f"{module:28} {show(line_hit, line_total)} {show(branch_hit, branch_total)}")
    line_hit, line_total, branch_hit, branch_total = (sum(row[index] for row in rows) for index in range(1, 5))
    print(f"{'total':28} {show(line_hit, line_total)} {show(branch_hit, branch_total)}")

    def lowest(row):
        return min(value for value in (percent(row[1], row[2]), percent(row[3], row[4]), 100.0)
                   if value is not None)

    print(f"lowest {args.lowest} modules:")
    for row in sorted(rows, key=lambda row: (lowest(row), row[0]))[:args.lowest]:
        print(f"  {row[0]:26} {show(row[1], row[2])} {show(row[3], row[4])}")

    if args.missed:
        with open(args.missed, "w", encoding="utf-8") as stream:
            for point in sorted(points, key=lambda point: (point.file, point.line, point.column)):
                if point.count == 0:
                    text = (sources.line(point.file, point.line) or "").strip()
                    stream.write(f"{point.file}:{point.line} {point.kind:9} {text}\n")
        print(f"coverage: missed points listed in {args.missed}")

    # Judge against the threshold
    if args.threshold is None:
        return 0
    if not line_total or not branch_total:
        print("coverage: FAIL, no lines or no branches to judge")
        return 2
    low = [f"{name} {value:.1f}%" for name, value in
           (("line", percent(line_hit, line_total)), ("branch", percent(branch_hit, branch_total)))
           if value < args.threshold]
    if low:
        print(f"coverage: FAIL, {' and '.join(low)} below {args.threshold:g}%")
        return 1
    print(f"coverage: PASS, line and branch coverage at {args.threshold:g}% or above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
