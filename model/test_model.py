#!/usr/bin/env python3
# Reference model self-checks

import argparse
import sys

import pfe_model as model
from packets import ethernet, ipv4, ipv6, mpls, ports, window

checks = []


class CheckFailed(Exception):
    pass


def check(name):
    def register(function):
        checks.append((name, function))
        return function
    return register


def expect(actual, wanted, what):
    if actual != wanted:
        raise CheckFailed(f"{what}: got {actual!r}, expected {wanted!r}")


# Edit record

@check("two +4 notices at offset 12")
def two_insertions():
    record = model.compose(model.compose(None, 12, 4), 12, 4)
    expect(record, model.EditRecord(12, 8, 8), "record")
    expect(model.window_byte(record, 100), 92, "window byte 100")
    expect(model.window_byte(record, 11), 11, "window byte 11")
    expect([model.window_byte(record, index) for index in range(12, 20)], [None] * 8, "opened bytes")
    expect(model.window_byte(record, 20), 12, "window byte 20")


@check("remove 40 bytes at offset 14")
def remove_forty():
    record = model.compose(None, 14, -40)
    expect(model.source_lines(record, [0]), [0, 1, 2], "memory lines of window line 0")
    expect(model.source_lines(record), list(range(10)), "memory lines of the window")


@check("remove 32 bytes at offset 14")
def remove_line():
    record = model.compose(None, 14, -32)
    expect(model.source_lines(record, [0]), [0, 1], "memory lines of window line 0")
    expect(model.source_lines(record, [3]), [4], "memory lines of window line 3")


@check("notices compose only at the edit point")
def compose_rules():
    pushed = model.compose(None, 12, 4)
    expect(model.compose(pushed, 12, -4), model.EditRecord(12, 0, 0), "push then pop")
    expect(model.compose(pushed, 16, -2), model.EditRecord(12, 4, 2), "pop after the zero run")
    expect(model.compose(pushed, 40, 8), model.IGNORED, "notice past the zero run")
    expect(model.compose(pushed, 11, 4), model.IGNORED, "notice before the edit point")


@check("read data through an edit")
def read_through_edit():
    def memory(line):
        return bytes((line * 32 + index) % 251 for index in range(32))

    handle = 0x123456
    record = model.compose(None, 5, 3)
    wanted = [memory(handle)[index] for index in range(5)] + [0, 0, 0]
    wanted += [memory(handle)[index] for index in range(5, 13)]
    expect(list(model.read_data(handle, record, 0, memory)), wanted, "word 0")

    # Word 15 ends at window byte 255, which is memory byte 252.
    wanted = [memory(handle + 7)[index] for index in range(13, 29)]
    expect(list(model.read_data(handle, record, 15, memory)), wanted, "word 15")


# Bank spread

def check_spread(alignment):
    template = 4
    handles = [alignment * index for index in range(64)]
    for handle in handles:
        banks = {model.bank_of(handle + line) for line in range(template)}
        expect(len(banks), template, f"banks of the template at handle {handle:#x}")

    first_banks = {model.bank_of(handle) for handle in handles}
    expect(sorted(first_banks), list(range(model.BANKS)), "banks of line 0 over packets")

    load = [0] * model.BANKS
    for handle in handles:
        for line in range(template):
            load[model.bank_of(handle + line)] += 1
    expect(load, [len(handles) * template // model.BANKS] * model.BANKS, "template lines per bank")


@check("2 KB aligned packets spread over the banks")
def spread_2k():
    check_spread(2048 // model.LINE_BYTES)


@check("256-byte aligned packets spread over the banks")
def spread_256():
    check_spread(256 // model.LINE_BYTES)


# Parse

def expect_parse(data, offsets, **fields):
    result = model.parse(data)
    expect((result.l2, result.l3, result.l4), offsets, "offsets")
    expect(model.unpack_key(result.key), model.KeyFields(**fields), "key")


@check("parse QinQ")
def parse_qinq():
    data = window(ethernet(0x0800, [(0x88A8, 100), (0x8100, 200)]), ipv4(6, dscp=10), ports(1234, 80))
    expect_parse(data, (22, 22, 42), kind=1, vlans=2, port_valid=1, dscp=10, protocol=6, port=80)


@check("parse MPLS stack of 4 with bottom")
def parse_mpls_bottom():
    data = window(ethernet(0x8847), mpls([16, 17, 18, 19]), ipv4(17), ports(5000, 4789))
    expect_parse(data, (14, 30, 50), kind=1, labels=4, port_valid=1, protocol=17, port=4789)


@check("parse MPLS stack of 4 without bottom")
def parse_mpls_open():
    data = window(ethernet(0x8847), mpls([16, 17, 18, 19], bottom=False), ipv4(17), ports(5000, 4789))
    expect_parse(data, (14, 30, 30), kind=0, labels=4)


@check("parse IPv4 options")
def parse_ipv4_options():
    data = window(ethernet(0x0800), ipv4(6, ihl=8), ports(999, 22))
    expect_parse(data, (14, 14, 46), kind=1, options=1, port_valid=1, protocol=6, port=22)


@check("parse IPv6")
def parse_ipv6():
    data = window(ethernet(0x86DD), ipv6(17, traffic_class=0xB8), ports(40000, 53))
    expect_parse(data, (14, 14, 54), kind=2, port_valid=1, dscp=46, protocol=17, port=53)


@check("parse port in the last bytes of the window")
def parse_port_edge():
    tags = [(0x8100, 1), (0x8100, 2)]
    data = window(ethernet(0x8848, tags), mpls([1, 2, 3, 4]), ipv4(6), ports(1, 443))
    expect_parse(data, (22, 38, 58), kind=1, vlans=2, labels=4, port_valid=1, protocol=6, port=443)


@check("parse port past the window")
def parse_port_outside():
    tags = [(0x8100, 1), (0x8100, 2)]
    data = window(ethernet(0x86DD, tags), ipv6(6), ports(1, 443))
    expect_parse(data, (22, 22, 62), kind=2, vlans=2, protocol=6)


@check("parse fragments and short IPv4 headers")
def parse_ipv4_flags():
    data = window(ethernet(0x0800), ipv4(17, more_fragments=True), ports(1, 2))
    expect_parse(data, (14, 14, 34), kind=1, fragment=1, port_valid=1, protocol=17, port=2)
    data = window(ethernet(0x0800), ipv4(17, fragment_offset=185), ports(1, 2))
    expect_parse(data, (14, 14, 34), kind=1, fragment=1, port_valid=1, protocol=17, port=2)
    data = window(ethernet(0x0800), ipv4(17, ihl=4), ports(1, 2))
    expect_parse(data, (14, 14, 14), kind=0)


# Classification

@check("lowest valid matching rule wins")
def classify_priority():
    ipv4_tcp = model.pack_key(model.KeyFields(kind=1, protocol=6))
    ipv4_udp = model.pack_key(model.KeyFields(kind=1, protocol=17))
    ipv6_tcp = model.pack_key(model.KeyFields(kind=2, protocol=6))
    kind_mask = 0x3 << 38
    protocol_mask = 0xFF << 16
    rules = [
        model.Rule(0, 9, 0, 0),
        model.Rule(1, 5, ipv4_tcp, kind_mask | protocol_mask),
        model.Rule(1, 3, ipv4_tcp, kind_mask),
        model.Rule(1, 7, ipv4_udp, protocol_mask),
    ]
    expect(model.classify(ipv4_tcp, rules), 5, "IPv4 TCP")
    expect(model.classify(ipv4_udp, rules), 3, "IPv4 UDP")
    expect(model.classify(ipv6_tcp, rules), 0, "IPv6 TCP")


# Thread selection

@check("thread picker rotation")
def picker_rotation():
    picker = model.ThreadPicker()
    picks = [picker.pick() for _ in range(8)]
    wanted = [(part, 6 * part, 0) for part in range(6)] + [(0, 1, 0), (1, 7, 0)]
    expect(picks, wanted, "first picks")

    # Run the dispatch credits out, then hand one back.
    while picker.pick() is not None:
        pass
    expect(picker.credits, [0] * 6, "credits")
    picker.return_credit(2)
    # Partition 2 has given each credit to the next core in turn
    used = model.DSP_CREDITS
    expect(picker.pick(), (2, 12 + used % 6, used // 6), "pick after a credit")


@check("thread picker skips and lowest thread")
def picker_skip():
    enables = [0xFF] * model.CORES
    for core in range(6, 12):
        enables[core] = 0
    busy = [0] * model.CORES
    busy[18] = 0b1011
    picker = model.ThreadPicker(enables, busy)
    picks = [picker.pick() for _ in range(4)]
    expect(picks, [(0, 0, 0), (2, 12, 0), (3, 18, 2), (4, 24, 0)], "picks")


# Templates

@check("template lines clipped to the window")
def template_clip():
    ranges = [
        model.template_range(1, model.BASE_L4, -4, 8),
        model.template_range(1, model.BASE_ZERO, -10, 20),
        model.template_range(1, model.BASE_L2, 228, 100),
        model.template_range(0, model.BASE_ZERO, 128, 32),
        model.template_range(1, model.BASE_ZERO, 160, 0),
    ]
    word = model.template_word(ranges)
    expect(model.template_lines(word, (22, 38, 62)), 0x87, "slot mask")
    expect(model.template_requests(0xFFFFFE, word, (22, 38, 62)), [0xFFFFFE, 0xFFFFFF, 0, 5], "requests")


# Faulty model for --self-test-bad

def install_faults():
    good_compose = model.compose
    good_window_byte = model.window_byte

    def compose_alone(record, offset, delta):
        return good_compose(None, offset, delta)

    def shift_added(record, index):
        source = good_window_byte(record, index)
        if source is None or record is None or source == index:
            return source
        return index + record.shift

    def little_endian(data, index):
        return model.byte_at(data, index) | (model.byte_at(data, index + 1) << 8)

    def highest_rule(key, rules):
        matches = [rule.cls for rule in rules if model.rule_matches(rule, key)]
        return matches[-1] if matches else 0

    class FixedStartPicker(model.ThreadPicker):
        def pick(self):
            self.last_part = model.PARTS - 1
            return super().pick()

    model.compose = compose_alone
    model.window_byte = shift_added
    model.bank_of = lambda line: line & (model.BANKS - 1)
    model.read16 = little_endian
    model.classify = highest_rule
    model.ThreadPicker = FixedStartPicker
    model.signed = lambda value, bits: value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test-bad", action="store_true",
                        help="run against a deliberately faulty model, where every check must fail")
    arguments = parser.parse_args()

    if arguments.self_test_bad:
        install_faults()
        print("running against the faulty model")

    failed = []
    for name, function in checks:
        try:
            function()
        except CheckFailed as error:
            failed.append(name)
            print(f"FAIL  {name}: {error}")
        else:
            print(f"ok    {name}")

    passed = len(checks) - len(failed)
    if arguments.self_test_bad:
        print(f"faulty model: {len(failed)} of {len(checks)} checks failed")
        return 0 if passed == 0 else 1
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
