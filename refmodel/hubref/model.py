# Model runner

from . import constants as k
from .constants import HDR, TRIGGER
from . import packets as pk
from .farend import FrontEnd, Link
from .hub import Hub
from .host import HostPort
from .trace import TraceModel
from .lane import Simulator


class Recorder:
    def __init__(self):
        self.rx_log = {}
        self.links = []
        self.datagrams = []
        self.lost = []
        self.subevents = []
        self.forwarded = {}
        self.notes = []
        self.sends = []
        self.started = {}
        self.closed = {}

    def rx(self, port, channel, ptype, payload, time):
        self.rx_log.setdefault((port, channel), []).append((time, ptype, payload))

    def link(self, port, state, time):
        self.links.append((time, port, state))

    def datagram(self, data, sequence, time):
        self.datagrams.append((time, data, sequence))

    def datagram_lost(self, data, sequence, time):
        self.lost.append((time, data, sequence))

    def subevent_start(self, subevent, time):
        self.started[subevent.serial] = time

    def subevent(self, subevent, missing, errors, length, time):
        self.closed[subevent.serial] = time
        self.subevents.append({"time": time, "number": subevent.number, "sequence": subevent.sequence,
                               "late": subevent.late, "missing": missing, "errors": errors,
                               "flags": subevent.flags, "length": length})

    def trigger_forwarded(self, number, ports, time):
        self.forwarded.setdefault(number, []).append((time, ports))

    def note(self, text):
        self.notes.append(text)


class Run:

    def __init__(self, scenario, auto, corner):
        self.scenario = scenario
        self.corner = corner
        self.sim = Simulator()
        self.recorder = Recorder()
        self.hub = Hub(self.sim, scenario.settings, self.recorder)
        self.hub.forward_ns = corner.get("forward_ns", k.HUB_FORWARD_NS)
        self.hub.merge_ns = corner.get("merge_ns", k.HUB_MERGE_NS)
        self.links = {}
        self.front_ends = {}
        detect_ns = corner.get("detect_ns", k.DOWN_DETECT_MIN_NS)
        for port in range(k.PORTS):
            link = Link(self.sim, port, self.hub, self.recorder, detect_ns)
            link.hang_timeouts_ns = corner.get("hang_timeouts_ns", k.HANG_TIMEOUTS_NS)
            link.connected = port in scenario.connected
            link.rejoin_ns = corner.get("rejoin_ns", k.STARTUP_NS)
            link.garble_detect_ns = corner.get("garble_detect_ns", k.GARBLE_DETECT_MIN_NS)
            self.links[port] = link
            self.hub.links[port] = link
            if port != 0 and port in scenario.front_ends:
                link.set_cable(scenario.front_ends[port].get("cable_ns", 0))
                config = dict(scenario.front_ends[port])
                config["auto"] = auto and config.get("auto", True)
                front_end = FrontEnd(self.sim, port, config, link, self.send)
                link.far_end = front_end
                self.front_ends[port] = front_end

        self.host = HostPort(self)
        self.trace = TraceModel(self)
        self.hub.trace = self.trace

    def send(self, port, channel, packets):
        self.recorder.sends.append((self.sim.now, port, channel, packets))
        self.links[port].far_tx.offer(channel, packets)

    def apply(self, event):
        kind = event["event"]
        port = event["port"]
        if kind == "send":
            self.send(port, event["channel"], event["packets"])
        elif kind == "corrupt":
            link = self.links[port]
            target = link.far_tx if event.get("direction", "in") == "in" else link.hub_tx
            target.corrupt(event["slot"], event.get("copies", 0))
        elif kind == "drop":
            self.links[port].drop(event["mode"])
        elif kind == "garble":
            self.links[port].garble(event["symbols"])
        elif kind == "power_off":
            if port in self.front_ends:
                self.front_ends[port].power_off()
        elif kind == "hang":
            self.links[port].hang()
        elif kind == "resume":
            self.links[port].resume()
        elif kind == "restart":
            self.links[port].restart()
        elif kind == "pause":
            self.hub.gbe.pause(event["quanta"])
        elif kind == "host":
            self.host.request(event)
        elif kind == "trace_readback":
            self.host.readback(event)
        elif kind == "reset":
            self.reset(event["domain"], event["length_ns"])

    # Reset one hub clock domain
    def reset(self, domain, length):
        if domain == "core":
            for link in self.links.values():
                link.hub_reset_begin()
            self.hub.core_reset(length)
            self.sim.at(self.sim.now + length, self.core_links_back)
        elif domain in ("lane_left", "lane_right"):
            ports = k.LEFT_PORTS if domain == "lane_left" else k.RIGHT_PORTS
            for port in ports:
                self.hub.port_down(port, True)
                self.links[port].hub_reset_begin()
            self.hub.lane_reset(ports)
            self.sim.at(self.sim.now + length, self.lane_links_back, ports)
        elif domain == "gbe_tx":
            self.hub.gbe.tx_reset(length)
        elif domain == "gbe_rx":
            self.hub.gbe.rx_reset_start(length)
        elif domain == "host":
            self.host.reset(length)
        elif domain == "sdram":
            self.trace.sdram_reset(length)

    def core_links_back(self):
        for link in self.links.values():
            link.hub_reset_end()

    def lane_links_back(self, ports):
        for port in ports:
            self.links[port].hub_reset_end()

    # Start the links, queue the events and run to the end
    def execute(self, events):
        for link in self.links.values():
            link.start()
        for event in events:
            self.sim.at(event["time"], self.apply, event)
        self.sim.run(self.scenario.end_ns)
        return self.recorder

    def uplink_trigger_slots(self):
        # First slot of each trigger number on the uplink
        slots = {}
        for time, channel, ptype, payload in self.links[0].far_tx.sent_log:
            if channel == TRIGGER and ptype == HDR:
                slots.setdefault(payload & 0xFFFF, time)
        return slots

    def reply_slots(self, port):
        # First slot of the TRM of each busy-release that a front end sends, at the hub's pin
        slots = {}
        link = self.links[port]
        for time, channel, ptype, payload in link.far_tx.sent_log:
            if channel == TRIGGER and ptype == pk.TRM:
                slots.setdefault((payload >> 32) & 0xFFFF, time + link.cable_ns)
        return slots

    def downstream_trigger_slots(self, port):
        slots = {}
        for time, channel, ptype, payload in self.links[port].hub_tx.sent_log:
            if channel == TRIGGER and ptype == HDR:
                slots.setdefault(payload & 0xFFFF, time)
        return slots
