# Sub-events, datagrams and frames

from .constants import (BLOCK_PACKETS, DATAGRAM_WORDS, FRAGMENT_VERSION, SUBEVENT_VERSION, TRM)

BLOCK_MARK = 0xB10C
TRAILER_MARK = 0xE0F5
FLAG_FIRST, FLAG_LAST, FLAG_BAD_CHECKSUM = 0x1, 0x2, 0x4
TRAILER_LATE, TRAILER_RESTART, TRAILER_TIMEOUT, TRAILER_HUNG = 0x1, 0x2, 0x4, 0x8


def cut_blocks(packets):
    # Close a block after 128 packets or after a TRM
    blocks = []
    current = []
    for ptype, payload in packets:
        current.append((ptype, payload))
        if len(current) == BLOCK_PACKETS or ptype == TRM:
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    return blocks


def header_word(hub_address, number, readout_type):
    return (hub_address << 48) | ((number & 0xFFFF) << 32) | ((readout_type & 0xFF) << 24) | (SUBEVENT_VERSION << 16)


def block_header_word(port, flags, count):
    return (BLOCK_MARK << 48) | (port << 40) | (flags << 32) | (count << 16)


def trailer_words(missing, errors, flags, length, sequence):
    return [(TRAILER_MARK << 48) | ((missing & 0xFFFF) << 32) | ((errors & 0xFFFF) << 16) | (flags & 0xFFFF),
            ((length & 0xFFFFFFFF) << 32) | (sequence & 0xFFFFFFFF)]


def block_words(port, flags, packets):
    return [block_header_word(port, flags, len(packets))] + [payload for _, payload in packets]


def subevent_words(hub_address, number, readout_type, blocks, missing, errors, flags, sequence):
    # Build the word list from (port, flags, packets) blocks in their taken order
    words = [header_word(hub_address, number, readout_type)]
    for port, block_flags, packets in blocks:
        words += block_words(port, block_flags, packets)
    length = len(words) + 2
    return words + trailer_words(missing, errors, flags, length, sequence)


def rotation_order(lengths):
    # Take block r of every port in port order, skipping ports already finished
    order = []
    rounds = max(lengths.values(), default=0)
    for block in range(rounds):
        for port in sorted(lengths):
            if block < lengths[port]:
                order.append((port, block))
    return order


def fragment(words, sequence, late):
    datagrams = []
    chunks = [words[start:start + DATAGRAM_WORDS] for start in range(0, len(words), DATAGRAM_WORDS)]
    for index, chunk in enumerate(chunks):
        flags = (0x80 if index == len(chunks) - 1 else 0) | (0x40 if late else 0)
        head = sequence.to_bytes(4, "big") + index.to_bytes(2, "big") + bytes([flags, FRAGMENT_VERSION])
        datagrams.append(head + b"".join(word.to_bytes(8, "big") for word in chunk))
    return datagrams


def parse_mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def parse_ip(text):
    return bytes(int(part) for part in text.split("."))


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def frame_fields(frame):
    # Split an Ethernet frame without preamble and FCS into header fields
    ip = frame[14:34]
    udp = frame[34:42]
    return {
        "dest_mac": frame[0:6], "source_mac": frame[6:12], "ethertype": int.from_bytes(frame[12:14], "big"),
        "version_ihl": ip[0], "total_length": int.from_bytes(ip[2:4], "big"),
        "flags_fragment": int.from_bytes(ip[6:8], "big"), "ttl": ip[8], "protocol": ip[9],
        "ip_checksum_ok": ip_checksum(ip) == 0, "source_ip": ip[12:16], "dest_ip": ip[16:20],
        "source_port": int.from_bytes(udp[0:2], "big"), "dest_port": int.from_bytes(udp[2:4], "big"),
        "udp_length": int.from_bytes(udp[4:6], "big"), "udp_checksum": int.from_bytes(udp[6:8], "big"),
        "payload": frame[42:],
    }


def build_frame(settings, payload, identification):
    # Wrap a UDP payload in UDP, IPv4 and Ethernet headers
    udp = settings["udp_port"].to_bytes(2, "big") + settings["dest_udp_port"].to_bytes(2, "big")
    udp += (8 + len(payload)).to_bytes(2, "big") + bytes(2)
    total = 20 + len(udp) + len(payload)
    ip = bytes([0x45, 0]) + total.to_bytes(2, "big") + (identification & 0xFFFF).to_bytes(2, "big")
    ip += bytes([0x40, 0, 64, 17, 0, 0]) + parse_ip(settings["ip"]) + parse_ip(settings["dest_ip"])
    ip = ip[:10] + ip_checksum(ip).to_bytes(2, "big") + ip[12:]
    ethernet = parse_mac(settings["dest_mac"]) + parse_mac(settings["mac"]) + bytes([0x08, 0x00])
    return ethernet + ip + udp + payload
