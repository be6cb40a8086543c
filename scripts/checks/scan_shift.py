#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import sys

from checklib import CheckError, build_cell_models, module_ports, read_chains, run_main, say, simulate

NAME = "scan shift"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_FILES = ["tb/pfe_tb_pkg.sv", "tb/pfe_tb_tap.sv", "tb/models/fakeram7_64x256.sv"]

# Time in eighths of the shift period: rising edges at 8k, falling edges at
# 8k + 4, outputs sampled at 8k + 1 and inputs driven at 8k + 2
RISE = 0
FALL = 4
SAMPLE = 1
DRIVE = 2

# Alternating bits, then a one walking through four places and a closing
# pair. Each chain's sequence starts with its own index, so that swapped
# outputs show.
PATTERN = "01" * 8 + "1000" + "0100" + "0010" + "0001" + "1100"
INDEX_BITS = 5


def next_edge(time, phase):
    """First edge of the given phase strictly after time."""
    return (time - phase) // 8 * 8 + 8 + phase


def chain_timing(rows):
    """Cycles from an input bit to its sample at scan_out, and whether it
    comes out inverted, from the chain's cells and their edges."""
    time = DRIVE
    inverted = 0
    for row in rows:
        if row["kind"] == "lockup":
            # Transparent while its clock is low
            if time % 8 < FALL:
                time = next_edge(time, FALL)
        else:
            time = next_edge(time, RISE if row["edge"] == "rise" else FALL)
            inverted ^= 1
        if int(row["inverted"]) != inverted:
            raise CheckError(f"chain {row['chain']} position {row['position']}: the file gives inversion "
                             f"{row['inverted']}, the cells before it give {inverted}")
    cycles = -(-(time - SAMPLE) // 8)
    return cycles, inverted


def chain_sequence(index):
    return format(index, f"0{INDEX_BITS}b") + PATTERN


def check_partition_parts(chains, partition_chains):
    """The partition's part of every top chain must be the partition's own chain."""
    stale = []
    for index, rows in sorted(chains.items()):
        parts = {}
        for row in rows:
            if "/" in row["instance"]:
                prefix, name = row["instance"].split("/", 1)
                parts.setdefault(prefix, []).append((name, row["kind"], row["cell"]))
        for prefix, elements in parts.items():
            match = re.search(r"\[(\d+)\]", prefix)
            if not match or int(match.group(1)) != index // 4:
                stale.append(f"chain {index} passes through {prefix}, expected partition {index // 4}")
                continue
            own = [(row["instance"], row["kind"], row["cell"]) for row in partition_chains.get(index % 4, [])]
            if elements != own:
                stale.append(f"chain {index}: its {len(elements)} elements in {prefix} differ from the "
                             f"partition's chain {index % 4} of {len(own)}")
    if stale:
        for line in stale[:8]:
            say(NAME, line)
        raise CheckError("the top's chain file does not match the partition's: rebuild the top on the "
                         "current partition")


def write_bench_inputs(work, module, ports, chain_count, cycles, sequences):
    """Defines, the design instance and the stimulus for the bench."""
    tap = "tap_tms" in ports
    with open(os.path.join(work, "shift_defines.svh"), "w") as out:
        out.write(f"`define SHIFT_CHAINS {chain_count}\n`define SHIFT_CYCLES {cycles}\n")
        if tap:
            out.write("`define SHIFT_TAP\n")
    driven = {"clk": "clk", "hclk": "clk", "tck": "tck", "rst_n": "rst_n", "hresetn": "rst_n",
              "trst_n": "trst_n", "scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in",
              "scan_out": "scan_out", "tap_tms": "tap_tms", "tap_tdi": "tap_tdi", "tap_tdo": "tap_tdo"}
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in driven:
            connections.append(f"    .{port} ({driven[port]})")
        elif direction == "input":
            connections.append(f"    .{port} ({width}'d0)")
    with open(os.path.join(work, "shift_dut.svh"), "w") as out:
        out.write(f"  {module} dut (\n" + ",\n".join(connections) + "\n  );\n")
    with open(os.path.join(work, "stimulus.mem"), "w") as out:
        for cycle in range(cycles):
            bits = ["0"] * chain_count
            for chain, sequence in sequences.items():
                if cycle < len(sequence):
                    bits[chain_count - 1 - chain] = sequence[cycle]
            out.write("".join(bits) + "\n")


def compare(outputs, chains, timing, sequences, chain_count):
    """Each chain's output must be unknown until its length has passed, then
    give its input sequence, inverted as the chain file says."""
    failed = 0
    for index in sorted(chains):
        cycles, inverted = timing[index]
        column = chain_count - 1 - index
        observed = "".join(line[column] for line in outputs)
        sequence = sequences[index]
        expected = "".join(str(int(bit) ^ inverted) for bit in sequence)
        expected += str(inverted) * (len(outputs) - cycles - len(sequence))
        early = [cycle for cycle in range(min(cycles, len(observed))) if observed[cycle] in "01"]
        late = observed[cycles:]
        flops = sum(row["kind"] == "flop" for row in chains[index])
        lockups = len(chains[index]) - flops
        if early:
            failed += 1
            say(NAME, f"FAIL chain {index}: known output at cycle {early[0]}, before its length of "
                      f"{cycles} cycles (chain shorter than its file)")
        elif late != expected:
            failed += 1
            first = next(cycle for cycle in range(len(expected)) if late[cycle:cycle + 1] != expected[cycle])
            shown = late[max(0, first - 4):first + 12]
            want = expected[max(0, first - 4):first + 12]
            say(NAME, f"FAIL chain {index}: output from cycle {cycles + first} is {shown}, expected {want}")
        else:
            latches = "1 lockup latch" if lockups == 1 else f"{lockups} lockup latches"
            say(NAME, f"pass chain {index}: {flops} flops, {latches}, "
                      f"{'inverting' if inverted else 'not inverting'}, "
                      f"sequence out after {cycles} cycles")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--module", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--partition-netlist", help="stitched partition netlist, for the top")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--partition-chains", help="chain file of the partition, for the top")
    parser.add_argument("--expect-chains", type=int, required=True)
    parser.add_argument("--work", required=True, help="folder for the bench and its results")
    parser.add_argument("--simulator", required=True, help="simulator command for netlists")
    parser.add_argument("--top-option", required=True, help="simulator option that names the top module")
    args = parser.parse_args()

    say(NAME, f"{args.module}, netlist {args.netlist}, chains {args.chains}")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.expect_chains)):
        raise CheckError(f"chains {sorted(chains)[:4]}..., expected 0 to {args.expect_chains - 1}")
    if args.partition_chains:
        check_partition_parts(chains, read_chains(args.partition_chains))
        say(NAME, "partition parts of the top chains match the partition's chain file")

    ports = module_ports(args.netlist, args.module)
    if ports.get("scan_in", ("", 0))[1] != args.expect_chains or \
            ports.get("scan_out", ("", 0))[1] != args.expect_chains:
        raise CheckError(f"the netlist has scan_in {ports.get('scan_in')} and scan_out "
                         f"{ports.get('scan_out')}, expected {args.expect_chains} bits each")
    if "test_mode" not in ports and "tap_tms" not in ports:
        raise CheckError("the netlist has neither a test_mode port nor a TAP")

    timing = {index: chain_timing(rows) for index, rows in chains.items()}
    sequences = {index: chain_sequence(index) for index in chains}
    cycles = max(length for length, _ in timing.values()) + len(chain_sequence(0)) + 8
    say(NAME, f"{len(chains)} chains of {min(t[0] for t in timing.values())} to "
              f"{max(t[0] for t in timing.values())} cycles, {cycles} cycles to shift")

    os.makedirs(args.work, exist_ok=True)
    write_bench_inputs(args.work, args.module, ports, args.expect_chains, cycles, sequences)
    cells = build_cell_models(args.work)
    files = [cells] + [os.path.join(PROJECT, path) for path in BENCH_FILES]
    files += [path for path in (args.partition_netlist, args.netlist) if path]
    files += ["+incdir+" + args.work, BENCH]
    output_file = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    say(NAME, "simulating, log in " + os.path.join(args.work, "sim.log"))
    code, lines = simulate(args.simulator, args.top_option, files, "scan_shift_tb",
                           ["+stimulus=" + os.path.join(args.work, "stimulus.mem"), "+output=" + output_file],
                           os.path.join(args.work, "sim.log"), ("shift:", "ERROR"))
    if code != 0 or "shift: done" not in lines:
        for line in lines[-15:]:
            print("  " + line)
        raise CheckError(f"the simulation did not finish (exit {code})")
    with open(output_file) as handle:
        outputs = [line.strip() for line in handle if line.strip()]
    if len(outputs) != cycles or any(len(line) != args.expect_chains for line in outputs):
        raise CheckError(f"{output_file}: {len(outputs)} samples, expected {cycles} of {args.expect_chains} bits")

    failed = compare(outputs, chains, timing, sequences, args.expect_chains)
    say(NAME, f"{len(chains) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_main(NAME, main))
