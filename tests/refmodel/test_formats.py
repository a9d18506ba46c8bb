# Packet and sub-event format tests

from hubref import packets as pk
from hubref import subevent as se
from hubref.constants import HDR, DAT, TRM


def polynomial_remainder(message):
    # Divide message * x^8 by x^8 + x^2 + x + 1, bit by bit on one big integer
    value = int.from_bytes(message, "big") << 8
    poly = 0x107
    for bit in range(value.bit_length() - 1, 7, -1):
        if value >> bit & 1:
            value ^= poly << (bit - 8)
    return value


def test_crc8_single_bytes():
    # Work 0xFF ^ 0x00 through eight shifts by hand: F9 F5 ED DD BD 7D FA F3
    assert pk.crc8(b"\x00") == 0xF3
    assert pk.crc8(b"\xff") == 0x00


def test_crc8_published_check_value():
    # With a zero start the polynomial gives 0xF4 for "123456789", and a 0xFF start equals
    # a zero start with the first byte inverted
    message = bytes([ord("1") ^ 0xFF]) + b"23456789"
    assert pk.crc8(message) == 0xF4


def test_crc8_of_trigger_packet():
    data = pk.packet_bytes(HDR, 0, 5, 0x0001FFFF0A3C0005)
    assert data.hex() == "10050001ffff0a3c0005"
    inverted = bytes([data[0] ^ 0xFF]) + data[1:]
    assert pk.packet_crc(HDR, 0, 5, 0x0001FFFF0A3C0005) == polynomial_remainder(inverted)


def test_header_fields():
    assert pk.header(TRM, 2, 0xAB) == 0x22AB
    assert pk.header(DAT, 1, 0) == 0x0100


def test_trigger_packet_fields():
    packets = pk.trigger_transfer(0x0001, 5, 0x0A, 0x3C)
    assert packets == [(HDR, 0x0001FFFF0A3C0005)]


def test_readout_request_carries_type():
    assert pk.readout_request(0x0001, 0x1234, 0x0E) == [(HDR, 0x0001FFFF0E001234), (TRM, 0x0001123400000000)]


def test_dat_checksum_by_hand():
    # Add 0x1234, 0x5678, 0x9ABC and 0xDEF0 (0x1E258) and four times 0xFFFF (0x3FFFC), keep 16 bits
    assert pk.dat_checksum([0x123456789ABCDEF0, 0xFFFFFFFFFFFFFFFF]) == 0xE254


def test_slow_request_and_reply_words():
    assert pk.slow_access(0x02, 0x0010, 0xCAFEBABE) == 0x02000010CAFEBABE
    assert pk.slow_reply_word(0x0105, 0x0010, 0xCAFEBABE) == 0x01050010CAFEBABE


def test_cut_blocks_after_128_packets_or_trm():
    packets = [(HDR, 0)] + [(DAT, index) for index in range(298)] + [(TRM, 0)]
    blocks = se.cut_blocks(packets)
    assert [len(block) for block in blocks] == [128, 128, 44]
    assert se.cut_blocks([(HDR, 0), (TRM, 0), (HDR, 1), (TRM, 1)]) == [[(HDR, 0), (TRM, 0)], [(HDR, 1), (TRM, 1)]]


def test_rotation_order_depends_on_lengths_only():
    order = se.rotation_order({1: 1, 2: 3, 5: 2})
    assert order == [(1, 0), (2, 0), (5, 0), (2, 1), (5, 1), (2, 2)]


def test_subevent_words():
    words = se.subevent_words(0xF000, 7, 1, [(3, 0x3, [(HDR, 0x1111), (TRM, 0x2222)])], 0x0010, 0x0010, 0x2, 9)
    assert words == [
        0xF000000701010000,
        0xB10C030300020000, 0x1111, 0x2222,
        0xE0F5001000100002,
        0x0000000600000009,
    ]


def test_fragmenting_66000_bytes():
    words = list(range(8250))
    datagrams = se.fragment(words, 0x01020304, late=False)
    assert len(datagrams) == 46
    for index, datagram in enumerate(datagrams[:-1]):
        assert datagram[:8] == bytes([1, 2, 3, 4, index >> 8, index & 0xFF, 0x00, 1])
        assert len(datagram) == 8 + 1464
    assert datagrams[-1][:8] == bytes([1, 2, 3, 4, 0, 45, 0x80, 1])
    assert len(datagrams[-1]) == 8 + 15 * 8
    assert int.from_bytes(datagrams[-1][-8:], "big") == 8249


def test_fragment_flags_for_late_data():
    datagrams = se.fragment([1, 2, 3], 7, late=True)
    assert datagrams == [bytes([0, 0, 0, 7, 0, 0, 0xC0, 1]) + b"".join(v.to_bytes(8, "big") for v in (1, 2, 3))]


def test_frame_header_checks():
    header = bytes.fromhex("4500001c000040004011" + "0000" + "c0a80102c0a80101")
    checksum = se.ip_checksum(header)
    assert checksum == 0xB77D
    fixed = header[:10] + checksum.to_bytes(2, "big") + header[12:]
    assert se.ip_checksum(fixed) == 0
