# Packet and transfer formats

from .constants import DAT, HDR, TRM, TRIGGER, READOUT, SLOW, BROADCAST

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


def crc8(data):
    register = 0xFF
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 0x80:
                register = ((register << 1) ^ 0x07) & 0xFF
            else:
                register = (register << 1) & 0xFF
    return register


def header(ptype, channel, seq):
    return ((ptype & 0xF) << 12) | ((channel & 0xF) << 8) | (seq & 0xFF)


def packet_bytes(ptype, channel, seq, payload):
    return header(ptype, channel, seq).to_bytes(2, "big") + payload.to_bytes(8, "big")


def packet_crc(ptype, channel, seq, payload):
    return crc8(packet_bytes(ptype, channel, seq, payload))


def hdr_payload(source, target, length, number):
    return ((source & MASK16) << 48) | ((target & MASK16) << 32) | ((length & MASK16) << 16) | (number & MASK16)


def trm_payload(source, number, status, checksum):
    return ((source & MASK16) << 48) | ((number & MASK16) << 32) | ((status & MASK16) << 16) | (checksum & MASK16)


def hdr_fields(payload):
    return {"source": payload >> 48, "target": (payload >> 32) & MASK16,
            "length": (payload >> 16) & MASK16, "number": payload & MASK16}


def trm_fields(payload):
    return {"source": payload >> 48, "number": (payload >> 32) & MASK16,
            "status": (payload >> 16) & MASK16, "checksum": payload & MASK16}


def dat_checksum(payloads):
    total = 0
    for payload in payloads:
        for shift in (48, 32, 16, 0):
            total += (payload >> shift) & MASK16
    return total & MASK16


def trigger_transfer(source, number, trigger_type, info):
    length_field = ((trigger_type & 0xFF) << 8) | (info & 0xFF)
    return [(HDR, hdr_payload(source, BROADCAST, length_field, number))]


def readout_request(source, number, readout_type):
    return [(HDR, hdr_payload(source, BROADCAST, (readout_type & 0xFF) << 8, number)),
            (TRM, trm_payload(source, number, 0, 0))]


def reply_transfer(source, target, number, payloads, status, checksum=None):
    # Put the mask in place of the checksum for merged replies
    if checksum is None:
        checksum = dat_checksum(payloads)
    packets = [(HDR, hdr_payload(source, target, len(payloads), number))]
    packets += [(DAT, payload) for payload in payloads]
    packets.append((TRM, trm_payload(source, number, status, checksum)))
    return packets


def busy_release(source, target, number, status):
    return reply_transfer(source, target, number, [], status)


def slow_access(command, register, data=0):
    return ((command & 0xFF) << 56) | ((register & MASK16) << 32) | (data & 0xFFFFFFFF)


def slow_reply_word(address, register, data):
    return ((address & MASK16) << 48) | ((register & MASK16) << 32) | (data & 0xFFFFFFFF)


def slow_request(source, target, number, accesses):
    return reply_transfer(source, target, number, accesses, 0)


def readout_data(source, target, number, count, status, port):
    # Fill DAT payloads with a pattern that names port, trigger and index
    payloads = [((port & 0xFF) << 56) | ((number & MASK16) << 40) | ((index * 0x9E37) & 0xFFFF) << 16 | (index & MASK16)
                for index in range(count)]
    return reply_transfer(source, target, number, payloads, status)


def split_transfer(packets):
    # Group a packet list of one channel into transfers
    transfers = []
    current = []
    for ptype, payload in packets:
        if ptype == HDR and current:
            transfers.append(current)
            current = []
        current.append((ptype, payload))
        if ptype == TRM:
            transfers.append(current)
            current = []
    if current:
        transfers.append(current)
    return transfers


def is_trigger(channel, packets):
    return channel == TRIGGER and len(packets) == 1 and packets[0][0] == HDR


CHANNELS = (TRIGGER, READOUT, SLOW)
