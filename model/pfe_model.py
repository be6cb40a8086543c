# Bingley-PFE reference model

from typing import NamedTuple

PARTS = 6
CORES_PER_PART = 6
CORES = PARTS * CORES_PER_PART
THREADS = 8
SLOTS = 8
LINE_BYTES = 32
WINDOW_BYTES = SLOTS * LINE_BYTES
HEADER_BYTES = 64
WORD_BYTES = 16
BANKS = 8
BANK_BITS = 3
ADDR_BITS = 24
RULES = 64
CLASSES = 64
RANGES = 8
DSP_CREDITS = 6

KIND_OTHER = 0
KIND_IPV4 = 1
KIND_IPV6 = 2

TPIDS = (0x8100, 0x88A8)
MPLS_TYPES = (0x8847, 0x8848)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
MAX_VLANS = 2
MAX_LABELS = 4
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

BASE_ZERO = 0
BASE_L2 = 1
BASE_L3 = 2
BASE_L4 = 3

IGNORED = "ignored"


class Parse(NamedTuple):
    l2: int
    l3: int
    l4: int
    key: int


class KeyFields(NamedTuple):
    kind: int = KIND_OTHER
    vlans: int = 0
    labels: int = 0
    options: int = 0
    fragment: int = 0
    port_valid: int = 0
    dscp: int = 0
    protocol: int = 0
    port: int = 0


class Rule(NamedTuple):
    valid: int
    cls: int
    value: int
    mask: int


class EditRecord(NamedTuple):
    point: int
    zeros: int
    shift: int


# Key layout, most significant field first
KEY_FIELDS = (
    ("kind", 2),
    ("vlans", 2),
    ("labels", 3),
    ("options", 1),
    ("fragment", 1),
    ("port_valid", 1),
    ("dscp", 6),
    ("protocol", 8),
    ("port", 16),
)


def pack_key(fields):
    key = 0
    for name, width in KEY_FIELDS:
        value = getattr(fields, name)
        if not 0 <= value < (1 << width):
            raise ValueError(f"key field {name} out of range: {value}")
        key = (key << width) | value
    return key


def unpack_key(key):
    values = {}
    for name, width in reversed(KEY_FIELDS):
        values[name] = key & ((1 << width) - 1)
        key >>= width
    return KeyFields(**values)


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


# Header parse

def byte_at(window, index):
    if index < min(len(window), HEADER_BYTES):
        return window[index]
    return 0


def read16(window, index):
    return (byte_at(window, index) << 8) | byte_at(window, index + 1)


def parse(window):
    # count VLAN tags
    vlans = 0
    while vlans < MAX_VLANS and read16(window, 12 + 4 * vlans) in TPIDS:
        vlans += 1
    l2 = 14 + 4 * vlans
    ethertype = read16(window, l2 - 2)

    # walk the MPLS stack or take the EtherType
    labels = 0
    if ethertype in MPLS_TYPES:
        bottom = 0
        while labels < MAX_LABELS and not bottom:
            bottom = byte_at(window, l2 + 4 * labels + 2) & 1
            labels += 1
        l3 = l2 + 4 * labels
        version = byte_at(window, l3) >> 4
        kind = KIND_OTHER
        if bottom and version == 4:
            kind = KIND_IPV4
        elif bottom and version == 6:
            kind = KIND_IPV6
    else:
        l3 = l2
        kind = {ETHERTYPE_IPV4: KIND_IPV4, ETHERTYPE_IPV6: KIND_IPV6}.get(ethertype, KIND_OTHER)

    # read the network header
    l4 = l3
    options = 0
    fragment = 0
    dscp = 0
    protocol = 0
    if kind == KIND_IPV4:
        ihl = byte_at(window, l3) & 0xF
        if ihl < 5:
            kind = KIND_OTHER
        else:
            l4 = l3 + 4 * ihl
            options = int(ihl > 5)
            protocol = byte_at(window, l3 + 9)
            dscp = byte_at(window, l3 + 1) >> 2
            flags = read16(window, l3 + 6)
            fragment = int(bool(flags & 0x2000) or (flags & 0x1FFF) != 0)
    elif kind == KIND_IPV6:
        l4 = l3 + 40
        protocol = byte_at(window, l3 + 6)
        dscp = (read16(window, l3) >> 6) & 0x3F

    # take the destination port when all of it lies in the window
    port_valid = int(protocol in (PROTOCOL_TCP, PROTOCOL_UDP) and l4 + 3 < HEADER_BYTES)
    port = read16(window, l4 + 2) if port_valid else 0

    fields = KeyFields(kind, vlans, labels, options, fragment, port_valid, dscp, protocol, port)
    return Parse(l2, l3, l4, pack_key(fields))


# Classification

def rule_matches(rule, key):
    return bool(rule.valid) and ((key ^ rule.value) & rule.mask) == 0


def classify(key, rules):
    for rule in rules:
        if rule_matches(rule, key):
            return rule.cls
    return 0


# Thread selection

class ThreadPicker:
    def __init__(self, enables=None, busy=None, credits=None, threads=THREADS):
        everything = (1 << threads) - 1
        self.enables = list(enables) if enables is not None else [everything] * CORES
        self.busy = list(busy) if busy is not None else [0] * CORES
        self.credits = list(credits) if credits is not None else [DSP_CREDITS] * PARTS

        # Start so that the first pick after reset is partition 0, core 0.
        self.last_part = PARTS - 1
        self.last_core = [CORES_PER_PART - 1] * PARTS

    def free_threads(self, core):
        return self.enables[core] & ~self.busy[core] & 0xFF

    def part_ready(self, part):
        if self.credits[part] == 0:
            return False
        first = part * CORES_PER_PART
        return any(self.free_threads(core) for core in range(first, first + CORES_PER_PART))

    def pick(self):
        # rotate over partitions
        for step in range(1, PARTS + 1):
            part = (self.last_part + step) % PARTS
            if self.part_ready(part):
                break
        else:
            return None

        # rotate over the partition's cores
        for step in range(1, CORES_PER_PART + 1):
            local = (self.last_core[part] + step) % CORES_PER_PART
            core = part * CORES_PER_PART + local
            free = self.free_threads(core)
            if free:
                break

        # take the lowest free thread
        thread = (free & -free).bit_length() - 1
        self.last_part = part
        self.last_core[part] = local
        self.busy[core] |= 1 << thread
        self.credits[part] -= 1
        return part, core, thread

    def release(self, core, thread):
        self.busy[core] &= ~(1 << thread)

    def return_credit(self, part):
        if self.credits[part] >= DSP_CREDITS:
            raise ValueError(f"dispatch credit overflow on partition {part}")
        self.credits[part] += 1


# Templates

def template_range(enabled, base, start, length):
    if not -512 <= start < 512 or not 0 <= length < 512 or not 0 <= base < 4:
        raise ValueError("template range field out of range")
    return (int(enabled) << 31) | (base << 29) | ((start & 0x3FF) << 19) | (length << 10)


def template_word(ranges):
    word = 0
    for index, field in enumerate(ranges):
        word |= field << (32 * index)
    return word


def template_lines(word, offsets):
    bases = (0,) + tuple(offsets)
    mask = 0
    for index in range(RANGES):
        field = (word >> (32 * index)) & 0xFFFFFFFF
        if not field >> 31:
            continue

        # clip the range to the window
        first = bases[(field >> 29) & 3] + signed((field >> 19) & 0x3FF, 10)
        length = (field >> 10) & 0x1FF
        last = min(first + length - 1, WINDOW_BYTES - 1)
        first = max(first, 0)
        if first > last:
            continue

        for slot in range(first // LINE_BYTES, last // LINE_BYTES + 1):
            mask |= 1 << slot
    return mask


def template_requests(handle, word, offsets):
    mask = template_lines(word, offsets)
    return [line_address(handle, slot) for slot in range(SLOTS) if mask >> slot & 1]


# Edit record

def compose(record, offset, delta):
    if not 0 <= offset < WINDOW_BYTES or delta == 0 or not -256 <= delta < 256:
        raise ValueError(f"edit notice out of range: offset {offset}, delta {delta}")

    # A thread without an edit behaves as an empty record at the offset.
    if record is None:
        record = EditRecord(offset, 0, 0)
    point, zeros, shift = record
    if not point <= offset <= point + zeros or not -512 <= shift + delta <= 511:
        return IGNORED

    if delta > 0:
        if zeros + delta > 511:
            return IGNORED
        return EditRecord(point, zeros + delta, shift + delta)

    # A removal eats into the zero run first, and never moves the edit point.
    return EditRecord(point, max(zeros + delta, offset - point), shift + delta)


def window_byte(record, index):
    if record is None or index < record.point:
        return index
    if index < record.point + record.zeros:
        return None
    return index - record.shift


def source_lines(record, slots=range(SLOTS)):
    lines = set()
    for slot in slots:
        for index in range(slot * LINE_BYTES, (slot + 1) * LINE_BYTES):
            source = window_byte(record, index)
            if source is not None:
                lines.add(source // LINE_BYTES)
    return sorted(lines)


def squashed_slots(offset):
    return range(offset // LINE_BYTES, SLOTS)


# Read data

def line_address(handle, line):
    return (handle + line) % (1 << ADDR_BITS)


def read_data(handle, record, word_address, memory):
    data = bytearray()
    for index in range(WORD_BYTES * word_address, WORD_BYTES * (word_address + 1)):
        source = window_byte(record, index)
        if source is None:
            data.append(0)
        else:
            data.append(memory(line_address(handle, source // LINE_BYTES))[source % LINE_BYTES])
    return bytes(data)


# Bank of a line address

def bank_of(line):
    bank = 0
    for group in range(ADDR_BITS // BANK_BITS):
        bank ^= (line >> (BANK_BITS * group)) & (BANKS - 1)
    return bank
