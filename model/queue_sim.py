#!/usr/bin/env python3
# Crossbar queue simulation

import argparse
import random
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

import pfe_model

PARTS = 6
BANKS = 8
COLUMNS = 3
CORES_PER_PART = 6
TEMPLATE_LINES = 4
LATENCY_MIN = 2
LATENCY_MAX = 8
WRITE_QUEUE_DEPTH = 2
EXPAND_CYCLES = 2
GRANT_TO_BANK = 2
WHEEL = 64

# Depths in the package
PACKAGE_DEPTHS = {"voq_depth": 4, "bank_credits": 8, "ret_credits": 10}

# Acceptance for a candidate depth: the dispatch rate and the per-cycle
# probability that a sender finds the credit pool of one queue empty.
RATE_TARGET = 0.999
FULL_TARGET = 0.01

BANK_FUNCTIONS = {
    "xor": pfe_model.bank_of,
    "low": lambda line: line & (BANKS - 1),
}


@dataclass(frozen=True)
class Config:
    voq_depth: int
    bank_credits: int
    ret_credits: int
    dsp_credits: int = pfe_model.DSP_CREDITS
    alignment: int = 1
    bank_function: str = "xor"
    request_allocator: str = "single"
    return_allocator: str = "offered"
    cycles: int = 30000
    warmup: int = 3000
    seed: int = 1


class Occupancy:
    def __init__(self, name, instances, depth):
        self.name = name
        self.depth = depth
        self.counts = [[0] * (depth + 1) for _ in range(instances)]

    def pooled(self):
        return [sum(row[level] for row in self.counts) for level in range(self.depth + 1)]

    def mean(self):
        pooled = self.pooled()
        return sum(level * count for level, count in enumerate(pooled)) / sum(pooled)

    def full(self):
        return max(row[self.depth] / sum(row) for row in self.counts)

    def worst_mean(self):
        return max(sum(level * count for level, count in enumerate(row)) / sum(row) for row in self.counts)

    def percentile(self, fraction):
        return percentile(dict(enumerate(self.pooled())), fraction)


def percentile(counts, fraction):
    limit = fraction * sum(counts.values())
    running = 0
    for value in sorted(counts):
        running += counts[value]
        if running >= limit:
            return value
    return None


def column(part):
    return part % COLUMNS


def first_after(candidates, pointer, size):
    """Round-robin pick: the first candidate above the pointer, wrapping."""
    return min(candidates, key=lambda candidate: (candidate - pointer - 1) % size)


def simulate(config):
    rng = random.Random(config.seed)
    randrange = rng.randrange
    bank_of = BANK_FUNCTIONS[config.bank_function]
    voq_depth = config.voq_depth
    bank_credits = config.bank_credits
    ret_credits = config.ret_credits
    dsp_credits = config.dsp_credits
    pipelined_requests = config.request_allocator == "pipelined"
    return_allocator = config.return_allocator

    # Offsets in cycles, taken from the RTL. A request reaches its queue
    # 3 + stages cycles after its partition chose it (partition port
    # register, top port register, spine stages, queue write). A queue
    # credit or a line sent west is usable 3 + stages cycles after the
    # crossbar decided (output register, spine stages, partition pin
    # register). A consumed line's return credit counts at the crossbar
    # 2 + stages cycles later (partition register, top port register,
    # spine stages).
    stages = [COLUMNS - 1 - column(part) for part in range(PARTS)]
    to_queue = [3 + stage for stage in stages]
    to_partition = [3 + stage for stage in stages]
    credit_east = [2 + stage for stage in stages]

    # Dispatch runs from the west end: the dispatcher's output register, one
    # stage per column up to the partition's, and the partition's register.
    west = [3 + column(part) for part in range(PARTS)]

    # event wheels
    dispatch_due = [[] for _ in range(WHEEL)]
    dispatch_credit_due = [[] for _ in range(WHEEL)]
    request_due = [[] for _ in range(WHEEL)]
    request_credit_due = [[] for _ in range(WHEEL)]
    store_due = [[] for _ in range(WHEEL)]
    return_due = [[] for _ in range(WHEEL)]
    return_credit_due = [[] for _ in range(WHEEL)]

    # dispatcher and expanders
    dispatch_credit = [dsp_credits] * PARTS
    last_part = PARTS - 1
    last_core = [CORES_PER_PART - 1] * PARTS
    expander = [deque() for _ in range(PARTS)]
    headers_held = [0] * PARTS

    # request crossbar
    request_credit = [[voq_depth] * BANKS for _ in range(PARTS)]
    voq = [[deque() for _ in range(BANKS)] for _ in range(PARTS)]
    voq_length = [0] * (PARTS * BANKS)
    request_pointer = [BANKS - 1] * PARTS
    bank_pointer = [PARTS - 1] * BANKS
    offered = [None] * PARTS

    # banks and return crossbar
    bank_credit = [bank_credits] * BANKS
    released = [False] * BANKS
    booked = [set() for _ in range(BANKS)]
    store = [[deque() for _ in range(PARTS)] for _ in range(BANKS)]
    store_length = [0] * (BANKS * PARTS)
    store_total = [0] * BANKS
    store_pointer = [PARTS - 1] * BANKS
    port_pointer = [BANKS - 1] * PARTS
    choice = [None] * BANKS

    # partition return side
    return_credit = [ret_credits] * PARTS
    credit_back = [0] * PARTS
    return_buffer = [deque() for _ in range(PARTS)]
    write_queue = [[0] * CORES_PER_PART for _ in range(PARTS)]
    ready_dropped = [[False] * CORES_PER_PART for _ in range(PARTS)]

    # statistics
    stats = {
        "voq": Occupancy("request VOQ (per partition and bank)", PARTS * BANKS, voq_depth),
        "voq_credit": Occupancy("request credits in use", PARTS * BANKS, voq_depth),
        "bank": Occupancy("bank credits in use (per bank)", BANKS, bank_credits),
        "store": Occupancy("return store (per bank)", BANKS, bank_credits),
        "store_dest": Occupancy("return store queue (per bank and partition)", BANKS * PARTS, bank_credits),
        "return_buffer": Occupancy("partition return buffer", PARTS, ret_credits),
        "return_credit": Occupancy("return credits in use", PARTS, ret_credits),
        "expander": Occupancy("expander headers", PARTS, dsp_credits),
    }
    voq_counts = stats["voq"].counts
    voq_credit_counts = stats["voq_credit"].counts
    bank_counts = stats["bank"].counts
    store_counts = stats["store"].counts
    store_dest_counts = stats["store_dest"].counts
    buffer_counts = stats["return_buffer"].counts
    return_credit_counts = stats["return_credit"].counts
    expander_counts = stats["expander"].counts
    latency = {}
    accepted = 0
    granted = 0
    consumed = 0
    bank_waiting = 0
    part_waiting = 0

    total = config.warmup + config.cycles
    for cycle in range(total):
        slot = cycle % WHEEL
        measuring = cycle >= config.warmup

        # deliver dispatches and credits
        for part, core, handle in dispatch_due[slot]:
            for window_line in range(TEMPLATE_LINES):
                last = window_line == TEMPLATE_LINES - 1
                expander[part].append((bank_of(handle + window_line), core, last))
        dispatch_due[slot] = []
        for part in dispatch_credit_due[slot]:
            dispatch_credit[part] += 1
        dispatch_credit_due[slot] = []
        for part, bank in request_credit_due[slot]:
            request_credit[part][bank] += 1
        request_credit_due[slot] = []
        for part in return_credit_due[slot]:
            credit_back[part] += 1
        return_credit_due[slot] = []

        # deliver requests into the VOQs
        for part, bank, line in request_due[slot]:
            voq[part][bank].append(line)
            voq_length[part * BANKS + bank] += 1
        request_due[slot] = []

        # returns in the store's input register, stored at the end of the cycle
        arriving = store_due[slot]
        store_due[slot] = []
        arrival = [[False] * PARTS for _ in range(BANKS)]
        for bank, part, line in arriving:
            arrival[bank][part] = True

        # deliver returns into the partition buffers
        for part, line in return_due[slot]:
            return_buffer[part].append(line)
        return_due[slot] = []

        # dispatch one header
        for step in range(1, PARTS + 1):
            part = (last_part + step) % PARTS
            if dispatch_credit[part]:
                break
        else:
            part = None
        if part is not None:
            last_part = part
            core = (last_core[part] + 1) % CORES_PER_PART
            last_core[part] = core
            dispatch_credit[part] -= 1
            headers_held[part] += 1
            handle = randrange(1 << pfe_model.ADDR_BITS) // config.alignment * config.alignment
            handle %= 1 << pfe_model.ADDR_BITS
            dispatch_due[(cycle + west[part] + EXPAND_CYCLES) % WHEEL].append((part, core, handle))
            if measuring:
                accepted += 1

        # send one line request per partition
        for part in range(PARTS):
            queue = expander[part]
            if not queue:
                continue
            bank, core, last = queue[0]
            if not request_credit[part][bank]:
                continue
            queue.popleft()
            request_credit[part][bank] -= 1
            request_due[(cycle + to_queue[part]) % WHEEL].append((part, bank, (core, cycle)))
            if last:
                headers_held[part] -= 1
                dispatch_credit_due[(cycle + west[part]) % WHEEL].append(part)

        # allocate the request crossbar: each partition asks for one bank,
        # each bank grants one partition, and a credit that a return store
        # released in the previous cycle counts already
        credit_start = list(bank_credit)
        pointer_start = list(request_pointer)
        bank_ok = [bank_credit[bank] > 0 or released[bank] for bank in range(BANKS)]
        asking = [[] for _ in range(BANKS)]
        if pipelined_requests:
            # The offer was registered in the previous cycle.
            for part in range(PARTS):
                if offered[part] is not None and credit_start[offered[part]] > 0:
                    asking[offered[part]].append(part)
        else:
            for part in range(PARTS):
                candidates = [bank for bank in range(BANKS)
                              if voq_length[part * BANKS + bank] and bank_ok[bank]]
                if candidates:
                    asking[first_after(candidates, request_pointer[part], BANKS)].append(part)
        grants = [None] * BANKS
        for bank in range(BANKS):
            if not asking[bank]:
                continue
            part = first_after(asking[bank], bank_pointer[bank], PARTS)
            grants[bank] = part

            # Move the pointers only on a grant, so that the two stages do
            # not lock into step.
            request_pointer[part] = bank
            bank_pointer[bank] = part

            line = voq[part][bank].popleft()
            voq_length[part * BANKS + bank] -= 1
            bank_credit[bank] -= 1
            request_credit_due[(cycle + to_partition[part]) % WHEEL].append((part, bank))
            if measuring:
                granted += 1

            # The bank sees the request two cycles after the grant (issue
            # and port registers) and returns it 2 to 8 cycles later, at most
            # one line per cycle.
            requested = cycle + GRANT_TO_BANK
            returned = requested + LATENCY_MIN + randrange(LATENCY_MAX - LATENCY_MIN + 1)
            if returned in booked[bank]:
                free = [when for when in range(requested + LATENCY_MIN, requested + LATENCY_MAX + 1)
                        if when not in booked[bank]]
                returned = free[randrange(len(free))]
            booked[bank].add(returned)
            store_due[(returned + 1) % WHEEL].append((bank, part, line))
        for bank in range(BANKS):
            booked[bank].discard(cycle)
            if released[bank]:
                bank_credit[bank] += 1

        if pipelined_requests:
            # Offer for the next cycle. A queue with one entry that is offered
            # now sits out, because its grant is not known yet.
            for part in range(PARTS):
                candidates = []
                for bank in range(BANKS):
                    length = voq_length[part * BANKS + bank] + (1 if grants[bank] == part else 0)
                    if bank_ok[bank] and (length > 1 or (length == 1 and offered[part] != bank)):
                        candidates.append(bank)
                offered[part] = first_after(candidates, pointer_start[part], BANKS) if candidates else None

        if measuring:
            bank_waiting += sum(voq_length)

        # allocate the return crossbar: each bank store offers one partition,
        # each partition port takes one offer against a return credit
        released = [False] * BANKS
        part_ok = [return_credit[part] > 0 for part in range(PARTS)]
        store_pointer_start = list(store_pointer)
        offering = [[] for _ in range(PARTS)]
        if return_allocator == "single":
            for bank in range(BANKS):
                candidates = [part for part in range(PARTS)
                              if store_length[bank * PARTS + part] and part_ok[part]]
                if candidates:
                    offering[first_after(candidates, store_pointer[bank], PARTS)].append(bank)
        else:
            for bank in range(BANKS):
                if choice[bank] is not None and part_ok[choice[bank]]:
                    offering[choice[bank]].append(bank)
        taken = [False] * BANKS
        for part in range(PARTS):
            if not offering[part]:
                continue
            bank = first_after(offering[part], port_pointer[part], BANKS)
            port_pointer[part] = bank
            store_pointer[bank] = part
            taken[bank] = True

            line = store[bank][part].popleft()
            store_length[bank * PARTS + part] -= 1
            store_total[bank] -= 1
            released[bank] = True
            return_credit[part] -= 1
            return_due[(cycle + to_partition[part]) % WHEEL].append((part, line))

        if return_allocator != "single":
            # Choose the offer for the next cycle from the queue lengths at the
            # start of this cycle. A queue with one line that is offered now
            # sits out, and a line arriving now counts.
            credit_ok = [part_ok[part] or credit_back[part] > 0 for part in range(PARTS)]
            for bank in range(BANKS):
                current = choice[bank]
                candidates = []
                for part in range(PARTS):
                    length = store_length[bank * PARTS + part] + (1 if taken[bank] and current == part else 0)
                    if credit_ok[part] and (length > 1 or (length == 1 and (current != part or arrival[bank][part]))
                                            or (length == 0 and arrival[bank][part])):
                        candidates.append(part)

                # The held variant offers a line that was not taken again.
                if (return_allocator == "held" and current is not None and not taken[bank]
                        and credit_ok[current]):
                    choice[bank] = current
                elif candidates:
                    choice[bank] = first_after(candidates, store_pointer_start[bank], PARTS)
                else:
                    choice[bank] = None

        for bank, part, line in arriving:
            store[bank][part].append(line)
            store_length[bank * PARTS + part] += 1
            store_total[bank] += 1

        for part in range(PARTS):
            return_credit[part] += credit_back[part]
            credit_back[part] = 0

        if measuring:
            part_waiting += sum(store_length)

        # consume returned lines into the core write queues
        for part in range(PARTS):
            queues = write_queue[part]
            dropped = ready_dropped[part]

            # Every core reads in every cycle, so a write queue drains only
            # when its read port drops ready, and never two cycles in a row.
            for core in range(CORES_PER_PART):
                if queues[core] == WRITE_QUEUE_DEPTH and not dropped[core]:
                    queues[core] -= 1
                    dropped[core] = True
                else:
                    dropped[core] = False

            buffer = return_buffer[part]
            if buffer and queues[buffer[0][0]] < WRITE_QUEUE_DEPTH:
                core, sent = buffer.popleft()
                queues[core] += 1
                return_credit_due[(cycle + credit_east[part]) % WHEEL].append(part)
                if measuring:
                    consumed += 1
                    latency[cycle - sent] = latency.get(cycle - sent, 0) + 1

        if not measuring:
            continue

        # sample occupancies
        for index in range(PARTS * BANKS):
            part, bank = divmod(index, BANKS)
            voq_counts[index][voq_length[index]] += 1
            voq_credit_counts[index][voq_depth - request_credit[part][bank]] += 1
        for bank in range(BANKS):
            bank_counts[bank][bank_credits - bank_credit[bank]] += 1
            store_counts[bank][store_total[bank]] += 1
        for index in range(BANKS * PARTS):
            store_dest_counts[index][store_length[index]] += 1
        for part in range(PARTS):
            buffer_counts[part][len(return_buffer[part])] += 1
            return_credit_counts[part][ret_credits - return_credit[part]] += 1
            expander_counts[part][headers_held[part]] += 1

    cycles = config.cycles
    return {
        "config": config,
        "header_rate": accepted / cycles,
        "line_rate": granted / cycles,
        "consumed_rate": consumed / cycles,
        "bank_waiting": bank_waiting / cycles / BANKS,
        "part_waiting": part_waiting / cycles / PARTS,
        "latency_mean": sum(value * count for value, count in latency.items()) / max(consumed, 1),
        "latency_tail": percentile(latency, 0.999),
        "stats": stats,
    }


# Crossbars with one FIFO per input, or one queue per input and output

def bare_switch(inputs, outputs, load, virtual, cycles=20000, warmup=2000, seed=7):
    rng = random.Random(seed)
    queues = [[deque() for _ in range(outputs if virtual else 1)] for _ in range(inputs)]
    input_pointer = [0] * inputs
    output_pointer = [0] * outputs
    delivered = 0
    lengths = {}

    for cycle in range(warmup + cycles):
        # arrivals, or a full backlog when saturated
        for source in range(inputs):
            if load is None:
                while sum(len(queue) for queue in queues[source]) < 2 * outputs:
                    destination = rng.randrange(outputs)
                    queues[source][destination if virtual else 0].append(destination)
            elif rng.random() < load:
                destination = rng.randrange(outputs)
                queues[source][destination if virtual else 0].append(destination)

        # each input offers one request
        asking = [[] for _ in range(outputs)]
        for source in range(inputs):
            if virtual:
                start = input_pointer[source]
                for step in range(outputs):
                    destination = (start + step) % outputs
                    if queues[source][destination]:
                        asking[destination].append(source)
                        break
            elif queues[source][0]:
                asking[queues[source][0][0]].append(source)

        # each output grants one
        for destination in range(outputs):
            if not asking[destination]:
                continue
            start = output_pointer[destination]
            source = min(asking[destination], key=lambda candidate: (candidate - start) % inputs)
            output_pointer[destination] = (source + 1) % inputs
            input_pointer[source] = (destination + 1) % outputs
            queues[source][destination if virtual else 0].popleft()
            if cycle >= warmup:
                delivered += 1

        if cycle >= warmup:
            for row in queues:
                length = sum(len(queue) for queue in row)
                lengths[length] = lengths.get(length, 0) + 1

    samples = cycles * inputs
    mean = sum(length * count for length, count in lengths.items()) / samples
    running = 0
    for length in sorted(lengths):
        running += lengths[length]
        if running >= 0.999 * samples:
            break
    return delivered / cycles / outputs, delivered / cycles / inputs, mean, length


def mdone(load):
    return load * load / (2 * (1 - load))


def round_trips():
    # Count from taking a credit to the first cycle in which it can be taken
    # again, for a partition in the westmost column, with no waiting and the
    # mean bank latency.
    stages = COLUMNS - 1
    mean_latency = (LATENCY_MIN + LATENCY_MAX) / 2
    return {
        "voq": 6 + 2 * stages,
        "bank": 3 + GRANT_TO_BANK + mean_latency,
        "return": 6 + 2 * stages,
    }


def hol_bound(inputs, outputs):
    ratio = outputs / inputs
    return (1 + ratio) - (1 + ratio * ratio) ** 0.5


# Reporting

class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def run_all(configs, jobs, label):
    started = time.time()
    results = []
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for result in pool.map(simulate, configs):
            results.append(result)
            config = result["config"]
            print(f"  {label}: VOQ {config.voq_depth:2d}, bank {config.bank_credits:2d}, "
                  f"return {config.ret_credits:2d}, {alignment_name(config)}: "
                  f"{result['header_rate']:.4f} headers/cycle ({time.time() - started:.1f} s)", flush=True)
    return results


def alignment_name(config):
    if config.alignment == 1:
        name = "any handle"
    else:
        name = f"{config.alignment * pfe_model.LINE_BYTES} B aligned"
    if config.bank_function != "xor":
        name += ", bank from line bits [2:0]"
    if config.request_allocator != "single":
        name += f", {config.request_allocator} request allocator"
    if config.return_allocator != "offered":
        name += f", {config.return_allocator} return allocator"
    return name


def print_queues(result):
    print(f"  {'queue':46s} {'depth':>5s} {'mean':>6s} {'p99.9':>5s} {'P(full)':>8s}")
    for occupancy in result["stats"].values():
        print(f"  {occupancy.name:46s} {occupancy.depth:5d} {occupancy.mean():6.3f} "
              f"{occupancy.percentile(0.999):5d} {occupancy.full():8.4f}")


# Bank credits may run out more often than the others
FULL_TARGETS = {"bank": 0.10}


def acceptable(result, queue):
    full_target = FULL_TARGETS.get(queue, FULL_TARGET)
    return result["header_rate"] >= RATE_TARGET and result["stats"][queue].full() <= full_target


def sweep(name, results, queue, value):
    print(f"\n{name} sweep (P(full) is of {result_name(results[0], queue)}, worst instance)")
    print(f"  {'depth':>5s} {'headers':>8s} {'lines':>6s} {'mean':>6s} {'p99.9':>5s} {'P(full)':>8s} "
          f"{'latency':>7s} {'p99.9':>5s}")
    chosen = None
    for result in results:
        occupancy = result["stats"][queue]
        passed = acceptable(result, queue)
        if passed and chosen is None:
            chosen = value(result["config"])
        print(f"  {value(result['config']):5d} {result['header_rate']:8.4f} {result['line_rate']:6.3f} "
              f"{occupancy.mean():6.3f} {occupancy.percentile(0.999):5d} {occupancy.full():8.4f} "
              f"{result['latency_mean']:7.2f} {result['latency_tail']:5d}{'  meets target' if passed else ''}")
    return chosen


def result_name(result, queue):
    return result["stats"][queue].name


def summary(result):
    config = result["config"]
    stats = result["stats"]
    print(f"  {alignment_name(config):58s} {result['header_rate']:7.4f} {stats['bank'].mean():6.2f} "
          f"{stats['bank'].full():7.3f} {stats['return_credit'].full():7.4f} "
          f"{result['latency_mean']:7.2f} {result['latency_tail']:5d}")


def summary_header():
    print(f"  {'run':58s} {'headers':>7s} {'bank':>6s} {'bank':>7s} {'return':>7s} {'latency':>7s} {'p99.9':>5s}")
    print(f"  {'':58s} {'/cycle':>7s} {'in use':>6s} {'P(full)':>7s} {'P(full)':>7s} {'mean':>7s} {'':>5s}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=40000, help="measured cycles per run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log", help="also write the report to this file")
    arguments = parser.parse_args()
    if arguments.log:
        sys.stdout = Tee(sys.stdout, open(arguments.log, "w"))
    started = time.time()
    cycles = arguments.cycles

    # planned loads against the queuing model
    bank_load = TEMPLATE_LINES / BANKS
    part_load = TEMPLATE_LINES / PARTS
    print("Planned loads at one header per cycle with four-line templates")
    for name, load in (("bank", bank_load), ("partition port", part_load)):
        print(f"  {name}: rho {load:.3f}, M/D/1 mean queue rho^2 / (2(1 - rho)) = {mdone(load):.3f}")
    print("  (\"Design Tradeoffs for Embedded Network Processors\", Section 3.3)")

    # head-of-line blocking against virtual output queues
    print("\nBare crossbars, uniform random destinations, one FIFO per input (HOL) or one queue per output (VOQ).")
    print("A backlogged input always holds twice as many requests as there are outputs.")
    print(f"  {'crossbar':18s} {'queues':6s} {'offered':>8s} {'per output':>10s} {'per input':>9s} "
          f"{'queue':>6s} {'p99.9':>5s}")
    switches = (("requests 6 to 8", PARTS, BANKS, part_load, bank_load),
                ("returns 8 to 6", BANKS, PARTS, bank_load, part_load))
    for name, inputs, outputs, load, output_load in switches:
        for virtual in (False, True):
            for offered in (None, load):
                per_output, per_input, queue, tail = bare_switch(inputs, outputs, offered, virtual, cycles // 4)
                offered_text = "backlog" if offered is None else f"{offered:.3f}"
                queue_text = f"{'-':>6s} {'-':>5s}" if offered is None else f"{queue:6.2f} {tail:5d}"
                print(f"  {name:18s} {'VOQ' if virtual else 'HOL':6s} {offered_text:>8s} {per_output:10.3f} "
                      f"{per_input:9.3f} {queue_text}", flush=True)
                if offered is None and not virtual:
                    saturation = per_output
        bound = hol_bound(inputs, outputs) * inputs / outputs
        print(f"  {name}: HOL saturates at {saturation:.3f} per output here, {bound:.3f} for a large switch")
        print(f"  of this shape ((1 + M/N) - sqrt(1 + (M/N)^2) per input), against a planned load of {output_load:.3f}")

    # the package's depths with each allocator, one header offered every cycle
    package = Config(**PACKAGE_DEPTHS, cycles=cycles)
    print(f"\nAllocators at the package's depths (VOQ_DEPTH {package.voq_depth}, BANK_CREDITS "
          f"{package.bank_credits}, RET_CREDITS {package.ret_credits}), random handles, {cycles} measured cycles")
    print("  The request allocator is built single-cycle and the return allocator offers one line per store")
    print("  from a registered choice. The others are shown for comparison.")
    allocator_runs = [
        package,
        replace(package, request_allocator="pipelined"),
        replace(package, return_allocator="held"),
        replace(package, return_allocator="single"),
    ]
    allocator_results = run_all(allocator_runs, arguments.jobs, "allocators")
    summary_header()
    for result in allocator_results:
        summary(result)

    # sweep each depth with the other two generous
    generous = Config(voq_depth=8, bank_credits=16, ret_credits=16, cycles=cycles)
    print(f"\nSweeps, {cycles} measured cycles per run, one header offered every cycle")
    bank_runs = [replace(generous, bank_credits=depth) for depth in range(6, 14)]
    return_runs = [replace(generous, ret_credits=depth) for depth in range(6, 13)]
    results = run_all(bank_runs + return_runs, arguments.jobs, "sweep")
    bank_results = results[:len(bank_runs)]
    return_results = results[len(bank_runs):]

    print(f"\nA depth meets the target when at least {RATE_TARGET} headers per cycle are dispatched")
    print(f"and no instance of its queue finds its credits all in use in more than {FULL_TARGET:.0%} of cycles.")
    print(f"Bank credits may all be in use in up to {FULL_TARGETS['bank']:.0%} of cycles, because each one is a")
    print("271-bit return store entry in every bank (2,168 flops at the top). The sweeps only guide the")
    print("choice: the run fails when the package's depths carry less than the target rate.")
    bank_credits = sweep("BANK_CREDITS", bank_results, "bank", lambda config: config.bank_credits)
    ret_credits = sweep("RET_CREDITS", return_results, "return_credit", lambda config: config.ret_credits)
    if None in (bank_credits, ret_credits):
        print("\nFAIL: a sweep found no depth that meets the target")
        return 1

    # sweep the request queues behind the chosen bank and return credits
    voq_runs = [replace(generous, bank_credits=bank_credits, ret_credits=ret_credits, voq_depth=depth)
                for depth in range(1, 7)]
    voq_results = run_all(voq_runs, arguments.jobs, "sweep")
    voq_depth = sweep("VOQ_DEPTH", voq_results, "voq_credit", lambda config: config.voq_depth)
    if voq_depth is None:
        print("\nFAIL: a sweep found no depth that meets the target")
        return 1

    # check the chosen depths together, and the package's, on three handle alignments
    chosen = replace(generous, voq_depth=voq_depth, bank_credits=bank_credits, ret_credits=ret_credits)
    line_256 = 256 // pfe_model.LINE_BYTES
    line_2k = 2048 // pfe_model.LINE_BYTES
    finals = [
        chosen,
        replace(chosen, seed=2),
        replace(chosen, alignment=line_2k),
        replace(chosen, alignment=line_256),
        replace(chosen, alignment=line_256, bank_function="low"),
        replace(package, alignment=line_2k),
        replace(package, alignment=line_256),
    ]
    print("\nChosen depths together, and the package's depths on aligned handles")
    final_results = run_all(finals, arguments.jobs, "final")
    for result in final_results:
        config = result["config"]
        print(f"\nVOQ {config.voq_depth}, bank {config.bank_credits}, return {config.ret_credits}, "
              f"{alignment_name(config)}, seed {config.seed}: {result['header_rate']:.4f} headers/cycle, "
              f"{result['line_rate']:.3f} lines/cycle granted, {result['consumed_rate']:.3f} consumed")
        print(f"  line latency from request to consumption: mean {result['latency_mean']:.2f}, "
              f"p99.9 {result['latency_tail']} cycles")
        print(f"  waiting per bank {result['bank_waiting']:.3f} (M/D/1 {mdone(bank_load):.3f}), "
              f"per partition port {result['part_waiting']:.3f} (M/D/1 {mdone(part_load):.3f})")
        print_queues(result)
        for queue in ("bank", "return_credit", "voq_credit"):
            if not acceptable(result, queue):
                print(f"  {result_name(result, queue)} misses the allowance")

    # The package's depths must carry one header per cycle on every alignment.
    package_results = [allocator_results[0]] + final_results[-2:]
    print("\nPackage depths, one header offered every cycle")
    summary_header()
    failed = False
    for result in package_results:
        summary(result)
        if result["header_rate"] < RATE_TARGET:
            print(f"    FAIL: below {RATE_TARGET} headers per cycle")
            failed = True

    # derive each depth as load times round trip plus an allowance
    trips = round_trips()
    base = final_results[0]["stats"]
    print("\nCredit depths: load x round trip (westmost column, mean bank latency) + allowance")
    print(f"  {'credit':14s} {'load':>6s} {'trip':>5s} {'product':>7s} {'worst mean':>10s} {'depth':>5s} "
          f"{'allowance':>9s}")
    for name, load, trip, queue, depth in (
            ("VOQ_DEPTH", part_load / BANKS, trips["voq"], "voq_credit", voq_depth),
            ("BANK_CREDITS", bank_load, trips["bank"], "bank", bank_credits),
            ("RET_CREDITS", part_load, trips["return"], "return_credit", ret_credits)):
        print(f"  {name:14s} {load:6.3f} {trip:5.1f} {load * trip:7.2f} {base[queue].worst_mean():10.2f} "
              f"{depth:5d} {depth - load * trip:9.2f}")

    print(f"\nsmallest depths within the allowances: VOQ_DEPTH={voq_depth} BANK_CREDITS={bank_credits} "
          f"RET_CREDITS={ret_credits} DSP_CREDITS={chosen.dsp_credits}")
    print(f"package depths: VOQ_DEPTH={package.voq_depth} BANK_CREDITS={package.bank_credits} "
          f"RET_CREDITS={package.ret_credits}, {'FAIL' if failed else 'one header per cycle on every alignment'}")
    print(f"queue simulation {'FAILED' if failed else 'done'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
