# Hub register space

from . import subevent as se

READ, WRITE = 0x01, 0x02
STATUS_UNKNOWN, STATUS_COMMAND, STATUS_READ_ONLY = 0x1, 0x2, 0x4


class Unpredictable(ValueError):
    pass


def mac_value(text):
    return int.from_bytes(se.parse_mac(text), "big")


def ip_value(text):
    return int.from_bytes(se.parse_ip(text), "big")


class HubRegisters:
    def __init__(self, settings):
        self.settings = settings
        self.reset()

    def reset(self):
        settings = self.settings
        source_mac = mac_value(settings["mac"])
        dest_mac = mac_value(settings["dest_mac"])
        self.values = {
            0x0000: 0x00010100,
            0x0001: settings["address"] & 0xFFFF,
            0x0002: settings["group"] & 0xFF,
            0x0003: 0x1FFF,
            0x0010: settings["trigger_timeout"] // 1000,
            0x0011: settings["readout_timeout"] // 1000,
            0x0012: settings["slow_timeout"] // 1000,
            0x0040: source_mac >> 32,
            0x0041: source_mac & 0xFFFFFFFF,
            0x0042: ip_value(settings["ip"]),
            0x0043: settings["udp_port"],
            0x0044: dest_mac >> 32,
            0x0045: dest_mac & 0xFFFFFFFF,
            0x0046: ip_value(settings["dest_ip"]),
            0x0047: settings["dest_udp_port"],
            0x0048: 0,
        }
        self.widths = {0x0001: 0xFFFF, 0x0002: 0xFF, 0x0003: 0x1FFF, 0x0010: 0xFFFF, 0x0011: 0xFFFF,
                       0x0012: 0xFFFF, 0x0040: 0xFFFF, 0x0041: 0xFFFFFFFF, 0x0042: 0xFFFFFFFF,
                       0x0043: 0xFFFF, 0x0044: 0xFFFF, 0x0045: 0xFFFFFFFF, 0x0046: 0xFFFFFFFF, 0x0047: 0xFFFF,
                       0x0048: 0x1}

    @property
    def address(self):
        return self.values[0x0001]

    @property
    def group(self):
        return self.values[0x0002]

    def timeout_ns(self, register):
        return self.values[register] * 1000

    def access(self, command, register, data, hub):
        # Return the reply data and the status bits of one access
        if command not in (READ, WRITE):
            raise Unpredictable("access command 0x%02x is not modelled" % command)
        if register in self.widths:
            if command == WRITE:
                if register == 0x0003:
                    data |= 0x1
                self.values[register] = data & self.widths[register]
                if register == 0x0048:
                    hub.gbe.set_enable(bool(data & 0x1))
                return data, 0
            return self.values[register], 0
        if register == 0x0000:
            if command == WRITE:
                return data, STATUS_READ_ONLY
            return self.values[register], 0
        if register == 0x0004:
            if command == WRITE:
                return data, STATUS_READ_ONLY
            return sum(1 << port for port in hub.up), 0
        if register in (0x0006, 0x0007, 0x0008):
            if command == WRITE:
                return data, STATUS_READ_ONLY
            channel = register - 0x0006
            return sum(1 << port for port in hub.active[channel]), 0
        if 0x0100 <= register <= 0x010E:
            return hub.trace.access(command, register, data)
        if register == 0x002F and command == WRITE:
            raise Unpredictable("the status counters are not modelled")
        if register == 0x0005 or 0x0020 <= register <= 0x0030:
            raise Unpredictable("register 0x%04x is not modelled" % register)
        return (data if command == WRITE else 0), STATUS_UNKNOWN
