#!/usr/bin/env python3
"""Coverage report cases"""

import subprocess
import sys

CASES_DIR = "tests/cases/coverage"

# Verilator's coverage of tb/demo_tb.sv, with +go (good.dat) and without
# (bad.dat). The default arm of the demo's full case is never reached.
JUDGE = ["--include", "src", "--threshold", "90"]
EXCLUDE = ["--exclude", "src/demo.sv:case:default:"]

# Each case: name, data file, options, exit code, text that the report must hold
CASES = [
    ("good", "good.dat", JUDGE + EXCLUDE, 0, "coverage: PASS"),
    ("good, excluded arm named", "good.dat", JUDGE + EXCLUDE, 0, "excluded src/demo.sv:19 case, count 0"),
    ("good, testbench left out", "good.dat", JUDGE + EXCLUDE, 0, "9 points in 1 files"),
    ("good, module figures", "good.dat", JUDGE + EXCLUDE, 0, "9/9     100.0%     7/7     100.0%"),
    ("bad", "bad.dat", JUDGE + EXCLUDE, 1, "FAIL, line 33.3% and branch 28.6% below 90%"),
    ("bad, module figures", "bad.dat", JUDGE + EXCLUDE, 1, "3/9      33.3%     2/7      28.6%"),
    ("good without the exclusion", "good.dat", JUDGE, 1, "FAIL, branch 87.5% below 90%"),
    ("stale exclusion", "good.dat", JUDGE + ["--exclude", "src/demo.sv:case:never"], 2, "matches no point"),
    ("malformed exclusion", "good.dat", JUDGE + ["--exclude", "src/demo.sv"], 2, "is not FILE:KIND:PATTERN"),
    ("not a coverage file", "src/demo.sv", JUDGE, 2, "not a coverage file"),
    ("missing file", "absent.dat", JUDGE, 2, "No such file"),
    ("nothing included", "good.dat", ["--include", "rtl", "--threshold", "90"], 2, "no points to count"),
]


def main():
    passed = failed = 0
    for name, data, options, expected_code, expected_text in CASES:
        command = [sys.executable, "scripts/coverage_report.py", f"{CASES_DIR}/{data}", "--root", CASES_DIR] + options
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == expected_code and expected_text in result.stdout:
            passed += 1
            print(f"pass {name}: exit {result.returncode}, '{expected_text}' reported")
        else:
            failed += 1
            print(f"FAIL {name}: exit {result.returncode}, expected {expected_code} and '{expected_text}'")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
