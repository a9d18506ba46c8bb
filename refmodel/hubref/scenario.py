# Scenario files

import json

from . import constants as k
from .constants import TYPE_CODES, TRIGGER, READOUT, SLOW
from . import packets as pk


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


# A time may be given as "rejoin+N", N ns after the rejoin bound, so that traffic
# meant for a rejoined port follows the bound when the lane PHY's search changes.
def moment(value):
    if isinstance(value, str) and value.startswith("rejoin+"):
        return k.REJOIN_BOUND_NS + number(value[len("rejoin+"):])
    return number(value)


class Scenario:
    def __init__(self, data, name="case"):
        self.data = data
        self.name = data.get("name", name)
        self.length = data.get("length", "short")
        self.open_end = bool(data.get("open_end", False))
        self.end_ns = moment(data["end_ns"])
        self.settings = dict(k.DEFAULT_SETTINGS)
        for key, value in data.get("hub", {}).items():
            if key not in self.settings:
                raise ValueError("unknown hub setting %s" % key)
            if key in ("address", "group", "udp_port", "dest_udp_port", "trigger_timeout",
                         "readout_timeout", "slow_timeout"):
                self.settings[key] = number(value)
            else:
                self.settings[key] = value
        for key in ("trigger_timeout", "readout_timeout", "slow_timeout"):
            if self.settings[key] % 1000 or not 0 < self.settings[key] <= 65535000:
                raise ValueError("%s must be a whole number of microseconds up to 65535 us" % key)
        self.connected = set(data.get("connected", range(k.PORTS)))
        self.uplink_address = number(data.get("uplink", {}).get("address", 0x0001))
        self.front_ends = self.front_end_configs(data.get("front_ends", {}))
        self.events = self.expand(data.get("events", []))

        # Hold the lanes of absent far ends low from the start
        absent = [{"time": 0, "port": port, "event": "drop", "mode": "low"}
                  for port in range(k.PORTS) if port not in self.connected]
        self.events = sorted(absent + self.startup_events() + self.events, key=lambda event: event["time"])
        self.rate = bool(data.get("rate_check", False))
        self.reactive = bool(data.get("reactive_readout", False))
        self.lane_window = data.get("lane_check")
        self.replies = [{"port": number(item["port"]), "number": number(item["number"])}
                        for item in data.get("reply_latency", [])]

    # Enable the Ethernet port over the uplink, then let the PHY model ask for the hub's MAC address
    def startup_events(self):
        events = [{"time": k.ARP_REQUEST_NS, "port": "gbe", "event": "arp", "startup": True}]
        if 0 in self.connected:
            write = pk.slow_access(0x02, k.ETHERNET_CONTROL, 1)
            packets = pk.slow_request(self.uplink_address, self.settings["address"], k.ETHERNET_ENABLE_NUMBER,
                                      [write])
            events.insert(0, {"time": k.ETHERNET_ENABLE_NS, "port": 0, "event": "send", "channel": SLOW,
                              "packets": packets, "startup": True})
        return events

    def front_end_configs(self, given):
        default = given.get("default", {})
        configs = {}
        for port in k.DOWNSTREAM_PORTS:
            config = dict(default)
            config.update(given.get(str(port), {}))
            config["address"] = number(config.get("address", 0x0100 + port))
            config["group"] = number(config.get("group", 0x01))
            config["registers"] = {number(reg): number(val) for reg, val in config.get("registers", {}).items()}

            # Keep replies clear of the hub's latency, since the stimulus fixes their times
            for key in ("busy_ns", "readout_ns", "slow_ns"):
                if key in config and number(config[key]) < k.REPLY_MARGIN_NS:
                    raise ValueError("port %d: %s must be at least %d ns" % (port, key, k.REPLY_MARGIN_NS))

            # A cable delays both directions of the lane by the same time
            config["cable_ns"] = number(config.get("cable_ns", 0))
            if not 0 <= config["cable_ns"] <= k.CABLE_MAX_NS:
                raise ValueError("port %d: cable_ns must lie between 0 and %d ns" % (port, k.CABLE_MAX_NS))
            configs[port] = config
        return configs

    def expand(self, items):
        events = []
        for item in items:
            events += self.expand_one(item)
        events.sort(key=lambda event: event["time"])
        return events

    def expand_one(self, item):
        time = moment(item.get("t", 0))
        port = item.get("port", 0)
        kind = item["do"]
        repeat = number(item.get("repeat", 1))
        period = number(item.get("period_ns", 0))
        events = []
        for index in range(repeat):
            at = time + index * period
            events += self.expand_at(item, kind, at, port, index)
        return events

    def expand_at(self, item, kind, time, port, index):
        def event(name, **fields):
            fields.update({"time": time, "port": port, "event": name})
            return fields

        # Build the packets of each event kind
        source = self.uplink_address
        if kind == "trigger":
            value = number(item["number"]) + index
            packets = pk.trigger_transfer(source, value, number(item.get("type", 1)), number(item.get("info", 0)))
            return [event("send", channel=TRIGGER, packets=packets)]
        if kind == "readout":
            value = number(item["number"]) + index
            packets = pk.readout_request(source, value, number(item.get("type", 1)))
            return [event("send", channel=READOUT, packets=packets)]
        if kind == "cycle":
            # Send a trigger and, after a gap, its readout request
            value = number(item["number"]) + index
            trigger = pk.trigger_transfer(source, value, number(item.get("type", 1)), number(item.get("info", 0)))
            events = [event("send", channel=TRIGGER, packets=trigger)]
            gap = number(item.get("readout_after_ns", 1000))
            request = pk.readout_request(source, value, number(item.get("type", 1)))
            events.append({"time": time + gap, "port": port, "event": "send", "channel": READOUT,
                           "packets": request})
            return events
        if kind == "slow":
            accesses = []
            for access in item.get("accesses", []):
                command = 0x02 if access[0] == "write" else 0x01
                data = number(access[2]) if len(access) > 2 else 0
                accesses.append(pk.slow_access(command, number(access[1]), data))

            # Expand a run of writes to consecutive registers, each with its own data value
            run = item.get("write_run")
            if run:
                for offset in range(number(run["count"])):
                    accesses.append(pk.slow_access(0x02, (number(run["register"]) + offset) & 0xFFFF,
                                                   (number(run["data"]) + offset) & 0xFFFFFFFF))
            packets = pk.slow_request(source, number(item.get("target", 0xFFFF)), number(item["number"]) + index,
                                      accesses)
            return [event("send", channel=SLOW, packets=packets)]
        if kind == "send":
            packets = [(TYPE_CODES[ptype], int(payload, 16)) for ptype, payload in item["packets"]]
            return [event("send", channel=number(item["channel"]), packets=packets)]
        if kind == "busy_release":
            config = self.front_ends[port]
            packets = pk.busy_release(config["address"], source, number(item["number"]), number(item.get("status", 0)))
            return [event("send", channel=TRIGGER, packets=packets)]
        if kind == "readout_data":
            config = self.front_ends[port]
            packets = pk.readout_data(config["address"], source, number(item["number"]), number(item["count"]),
                                      number(item.get("status", 0)), port)
            return [event("send", channel=READOUT, packets=packets)]
        if kind == "corrupt":
            if item["slot"] not in k.SLOT_KINDS:
                raise ValueError("unknown slot kind %s" % item["slot"])
            direction = item.get("direction", "in")
            copies = number(item.get("copies", 0))
            # Channel 1 also carries EOB and ACK, which have sequence numbers but no packet in the model
            if "copies" in item and (copies < 1 or direction != "out" or item["slot"] not in ("pkt0", "pkt2")):
                raise ValueError("copies needs the slot kind pkt0 or pkt2, the direction out and a count of at "
                                 "least one")
            if copies:
                return [event("corrupt", slot=item["slot"], direction=direction, copies=copies)]
            return [event("corrupt", slot=item["slot"], direction=direction)]
        if kind == "drop":
            return [event("drop", mode=item.get("mode", "noise"))]
        if kind == "garble":
            symbols = number(item["symbols"])
            if symbols < 1:
                raise ValueError("a garble needs at least one symbol")
            return [event("garble", symbols=symbols)]
        if kind in ("resume", "restart", "hang"):
            return [event(kind)]
        if kind == "power_cycle":
            off = number(item.get("off_ns", 5000))
            return [event("power_off"), event("drop", mode=item.get("mode", "low")),
                    {"time": time + off, "port": port, "event": "restart"}]
        if kind == "pause":
            return [event("pause", quanta=number(item["quanta"]))]
        if kind == "reset":
            if item["domain"] not in k.RESET_DOMAINS:
                raise ValueError("unknown reset domain %s" % item["domain"])
            return [event("reset", domain=item["domain"], length_ns=number(item.get("length_ns", 200)))]
        if kind in ("host", "readback"):
            from . import host
            return host.expand(self, item, time)
        raise ValueError("unknown scenario event %s" % kind)


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    return Scenario(data, name=path)
