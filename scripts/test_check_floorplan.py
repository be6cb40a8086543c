#!/usr/bin/env python3
"""Floorplan check cases"""

import subprocess
import sys

# Each case: DEF under tests/cases/floorplan, checks to run, exit code, text
# that the report must hold
CASES = [
    ("pfe_cluster_good.def", "macros", 0, "pass macros"),
    ("pfe_cluster_flipped.def", "macros", 1, "pins face east and east"),
]


def main():
    passed = failed = 0
    for def_name, checks, expected_code, expected_text in CASES:
        command = [sys.executable, "scripts/check_floorplan.py", "--level", "pfe_cluster",
                   "--layout", "tests/cases/floorplan", "--def", f"tests/cases/floorplan/{def_name}",
                   "--only", checks]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == expected_code and expected_text in result.stdout:
            passed += 1
            print(f"pass {def_name}: exit {result.returncode}, '{expected_text}' reported")
        else:
            failed += 1
            print(f"FAIL {def_name}: exit {result.returncode}, expected {expected_code} "
                  f"and '{expected_text}'")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
