#!/usr/bin/env python3
"""Routing check against the pending list"""

import argparse
import fnmatch
import os
import re
import sys

# The ECO stage routes last, so its count stands for the routed database
ROUTING_STAGES = ("12_eco",)
COUNT_LINE = re.compile(r"^router violations: (\d+)\s*$")


def read_pending(path):
    """Return the keys of the pending list, one row each."""
    keys = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keys.append(text.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def stage_count(log_path):
    """Return the last router violation count of a stage log."""
    count = None
    with open(log_path) as handle:
        for line in handle:
            match = COUNT_LINE.match(line)
            if match:
                count = int(match.group(1))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="layout folder of the level")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.pending):
        print(f"route check: FAIL, no pending list at {arguments.pending}")
        return 1
    keys = read_pending(arguments.pending)
    key = f"router_violations:{arguments.level}"

    failed = 0
    counted = 0
    for stage in ROUTING_STAGES:
        log_path = os.path.join(arguments.layout, f"{stage}.log")
        print(f"route check: reading {log_path}")
        if not os.path.isfile(log_path):
            print(f"route check: FAIL, {stage} has no log")
            failed += 1
            continue
        count = stage_count(log_path)
        if count is None:
            print(f"route check: FAIL, no violation count in {log_path}")
            failed += 1
            continue
        counted += 1
        if count == 0:
            print(f"route check: {stage} left 0 router violations")
        elif listed(keys, key):
            print(f"route check: {stage} left {count} router violations, listed as {key}")
        else:
            print(f"route check: FAIL, {stage} left {count} router violations and {key} is not pending")
            failed += 1
    print(f"route check: {arguments.level}, {counted} stages read, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
