"""Shared parts of the project's own checks"""

import csv
import os
import re
import shlex
import subprocess
import time
import traceback

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CHAIN_COLUMNS = ["chain", "scan_in", "scan_out", "position", "kind", "instance", "cell", "clock",
                 "edge", "inverted"]


class CheckError(Exception):
    """A miss, or an input that the check cannot read."""


def say(name, message):
    print(f"{name}: {message}", flush=True)


def run_main(name, main):
    """Run a check's main function and turn every way of failing into exit 1."""
    start = time.monotonic()
    try:
        code = main()
    except CheckError as error:
        say(name, f"FAIL: {error}")
        code = 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(name, f"FAIL: cannot run: {type(error).__name__}: {error}")
        code = 1
    except Exception:
        traceback.print_exc()
        say(name, "FAIL: crashed")
        code = 1
    say(name, f"took {time.monotonic() - start:.1f} s")
    return code


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


# Chain definitions

def read_chains(path):
    """Rows of a chain file by chain, each row checked for form and order."""
    need_file(path, "chain file")
    chains = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != CHAIN_COLUMNS:
            raise CheckError(f"{path}: header is {header}, expected {CHAIN_COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(CHAIN_COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(CHAIN_COLUMNS)}")
            row = dict(zip(CHAIN_COLUMNS, fields))
            if not (row["chain"].isdigit() and row["position"].isdigit()):
                raise CheckError(f"{path}:{number}: chain and position must be numbers")
            if row["kind"] not in ("flop", "lockup") or row["edge"] not in ("rise", "fall") \
                    or row["inverted"] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: cannot read kind, edge or inversion")
            rows = chains.setdefault(int(row["chain"]), [])
            if int(row["position"]) != len(rows):
                raise CheckError(f"{path}:{number}: position {row['position']} follows {len(rows) - 1}")
            rows.append(row)
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# Cell models

def build_cell_models(out_dir):
    """Write the kit's RVT cell models once more for LVT and SLVT, which the
    platform ships as RVT alone, into one file outside the repository."""
    model_dir = os.path.join(PLATFORM, "verilog/stdcell")
    sources = sorted(name for name in os.listdir(model_dir)
                     if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    sources.append("empty.v")
    if len(sources) < 6:
        raise CheckError(f"cell models missing in {model_dir}: found {sources}")
    os.makedirs(out_dir, exist_ok=True)
    path = os.path.join(out_dir, "asap7_cells.v")
    with open(path, "w") as out:
        for vt in ("R", "L", "SL"):
            for source in sources:
                with open(os.path.join(model_dir, source)) as handle:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", handle.read()))
                out.write("\n")
    return path


# Netlists

def module_ports(path, module):
    """Direction and width of each port of a module in a netlist."""
    need_file(path, "netlist")
    ports = {}
    inside = False
    pattern = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = pattern.match(line)
            if match:
                direction, high, low, names = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"{path}: no ports found for module {module}")
    return ports


# Simulation

def simulate(command, top_option, files, top, plusargs, log_path, echo_prefixes):
    """Run the simulator on the files, keep its whole output in the log and
    echo the bench's own progress lines. Returns the exit code and lines."""
    words = shlex.split(command) + list(files) + shlex.split(top_option) + [top] + list(plusargs)
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in words) + "\n")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(tuple(echo_prefixes)):
                print(line.rstrip("\n"), flush=True)
        code = process.wait()
    return code, lines
