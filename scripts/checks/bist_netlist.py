#!/usr/bin/env python3
"""BIST simulation of the whole netlist"""

import argparse
import os
import sys

from checklib import CheckError, build_cell_models, need_file, run_main, say, simulate

NAME = "bist netlist"
HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
BENCH_FILES = ["tb/pfe_tb_pkg.sv", "tb/pfe_tb_ahb.sv", "tb/pfe_tb_tap.sv"]
MEMORY_MODEL = "tb/models/fakeram7_64x256.sv"
MACROS_PER_PART = 7


def macro_path(part, macro):
    """Instance path of macro k of partition p: the buffers of cores 0 to 5,
    then the template memory."""
    inside = f"g_core[{macro}]" if macro < 6 else "u_expander"
    return f"g_part[{part}].u_cluster.{inside}"


def main():
    parser = argparse.ArgumentParser(description="Run BIST on the netlist, clean and with a stuck bit.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--memory-model", default=os.path.join(PROJECT, MEMORY_MODEL))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command for netlists")
    parser.add_argument("--top-option", required=True, help="simulator option that names the top module")
    parser.add_argument("--runs", default="clean,stuck", help="clean, stuck or both")
    parser.add_argument("--stuck", default="2,3,37,77,0", help="partition, macro, address, bit, value")
    args = parser.parse_args()

    for path, what in ((args.top_netlist, "top netlist"), (args.partition_netlist, "partition netlist"),
                       (args.memory_model, "memory model")):
        need_file(path, what)
        say(NAME, f"{what} {path}")
    part, macro, address, bit, value = (int(field) for field in args.stuck.split(","))
    if not (0 <= part < 6 and 0 <= macro < MACROS_PER_PART and 0 <= address < 64 and 0 <= bit < 256):
        raise CheckError(f"stuck bit {args.stuck} lies outside the design")

    os.makedirs(args.work, exist_ok=True)
    files = [build_cell_models(args.work), args.memory_model, args.partition_netlist, args.top_netlist]
    files += [os.path.join(PROJECT, path) for path in BENCH_FILES]
    files.append(os.path.join(HERE, "bist_netlist_tb.sv"))

    runs = {
        "clean": ["+start=ahb"],
        "stuck": ["+start=tap", f"+stuck_macro={macro_path(part, macro)}", f"+stuck_addr={address}",
                  f"+stuck_bit={bit}", f"+stuck_value={value}",
                  f"+expect_macro={MACROS_PER_PART * part + macro}", f"+expect_addr={address}"],
    }
    failed = 0
    selected = args.runs.split(",")
    for name in selected:
        if name not in runs:
            raise CheckError(f"no run named {name}")
        if name == "clean":
            say(NAME, "run clean: started from AHB, every macro must pass")
        else:
            say(NAME, f"run stuck: bit {bit} of address {address} stuck at {value} in macro "
                      f"{MACROS_PER_PART * part + macro} ({macro_path(part, macro)}), started from the TAP")
        log = os.path.join(args.work, f"{name}.log")
        code, lines = simulate(args.simulator, args.top_option, files, "bist_netlist_tb", runs[name], log,
                               ("bist:", "ERROR"))
        if code == 0 and "bist: PASS" in lines:
            say(NAME, f"pass {name}")
        else:
            failed += 1
            say(NAME, f"FAIL {name}: exit {code}, log in {log}")
    say(NAME, f"{len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_main(NAME, main))
