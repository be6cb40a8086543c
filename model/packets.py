# Header window builder

DESTINATION_MAC = bytes.fromhex("02000000a001")
SOURCE_MAC = bytes.fromhex("02000000b002")


def ethernet(ethertype, tags=()):
    header = DESTINATION_MAC + SOURCE_MAC
    for tpid, vid in tags:
        header += tpid.to_bytes(2, "big") + (vid & 0xFFF).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def mpls(labels, bottom=True, ttl=64):
    stack = b""
    for index, label in enumerate(labels):
        last = int(bottom and index == len(labels) - 1)
        stack += bytes([(label >> 12) & 0xFF, (label >> 4) & 0xFF, ((label & 0xF) << 4) | last, ttl])
    return stack


def ipv4(protocol, ihl=5, dscp=0, dont_fragment=True, more_fragments=False, fragment_offset=0):
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more_fragments else 0) | fragment_offset
    header = bytes([0x40 | ihl, dscp << 2]) + (1500).to_bytes(2, "big")
    header += (0x1234).to_bytes(2, "big") + flags.to_bytes(2, "big")
    header += bytes([64, protocol]) + b"\x00\x00"
    header += bytes([10, 0, 0, 1, 10, 0, 0, 2])

    # Pad options with NOPs, and keep 20 bytes for a header whose IHL is too small.
    return header + b"\x01" * (4 * max(ihl - 5, 0))


def ipv6(next_header, traffic_class=0):
    header = bytes([0x60 | (traffic_class >> 4), (traffic_class & 0xF) << 4, 0x12, 0x34])
    header += (1400).to_bytes(2, "big") + bytes([next_header, 64])
    header += bytes.fromhex("20010db8000000000000000000000001")
    header += bytes.fromhex("20010db8000000000000000000000002")
    return header


def ports(source, destination):
    return source.to_bytes(2, "big") + destination.to_bytes(2, "big") + bytes.fromhex("00000001")


def window(*parts, fill=0xA5):
    data = b"".join(parts)[:64]
    return data + bytes([fill]) * (64 - len(data))
