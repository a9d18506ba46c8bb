# Observation checker

import json
import re

from .constants import TYPE_CODES, TRIGGER
from . import subevent as se
from . import host, trace

LINE_RX = re.compile(r"^(\d+) (\d+) rx ([0-3]) (HDR|DAT|TRM) ([0-9a-fA-F]{16})$")
LINE_TRIG = re.compile(r"^(\d+) (\d+) (trig_first|trig_last|reply_first) (\d+)$")
LINE_UDP = re.compile(r"^(\d+) gbe (udp|frame) ([0-9a-fA-F]*)$")
LINE_LINK = re.compile(r"^(\d+) (\d+) link (up|down)$")


class Observation:
    def __init__(self):
        self.rx = {}
        self.trig_first = {}
        self.trig_last = {}
        self.reply_first = {}
        self.udp = []
        self.frames = []
        self.links = []
        self.bad_lines = []
        self.host = []

    # Sort each line into its table, keeping the ones that match nothing
    def parse(self, lines):
        for index, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE_RX.match(line)
            if match:
                time, port, channel, ptype, payload = match.groups()
                if int(port) > 12:
                    self.bad_lines.append((index, line))
                    continue
                self.rx.setdefault("%d/%d" % (int(port), int(channel)), []).append(
                    (int(time), "%s %s" % (ptype, payload.lower())))
                continue
            match = LINE_TRIG.match(line)
            if match:
                time, port, kind, number = match.groups()
                table = {"trig_first": self.trig_first, "trig_last": self.trig_last,
                         "reply_first": self.reply_first}[kind]
                table.setdefault((int(port), int(number)), int(time))
                continue
            match = LINE_UDP.match(line)
            if match and len(match.group(3)) % 2 == 0:
                time, kind, data = match.groups()
                (self.udp if kind == "udp" else self.frames).append((int(time), data.lower()))
                continue
            match = host.LINE_HOST.match(line)
            if match:
                self.host.append((int(match.group(1)), "%s %s" % (match.group(2), match.group(3).lower())))
                continue
            match = LINE_LINK.match(line)
            if match:
                time, port, state = match.groups()
                self.links.append((int(time), int(port), state))
                continue
            self.bad_lines.append((index, line))


def group_transfers(key, packets):
    port, channel = (int(part) for part in key.split("/"))
    transfers = []
    current = []
    for _, text in packets:
        ptype = text.split()[0]
        if ptype == "HDR" and current:
            transfers.append(current)
            current = []
        current.append(text)
        if ptype == "TRM" or (channel == TRIGGER and port != 0 and ptype == "HDR"):
            transfers.append(current)
            current = []
    if current:
        transfers.append(current)
    return transfers


def match_sequence(expected, observed):
    # Track every observed position that the expected items so far can reach
    positions = {0}
    furthest = (0, 0)
    for index, item in enumerate(expected):
        reached = set()
        for position in positions:
            if item == "*":
                reached.update(range(position, len(observed) + 1))
            elif isinstance(item, dict):
                reached.add(position)
                if position < len(observed) and observed[position] == item["optional"]:
                    reached.add(position + 1)
            elif position < len(observed) and observed[position] == item:
                reached.add(position + 1)
        if not reached:
            return False, index, max(positions)
        positions = reached
        furthest = (index + 1, max(positions))
    if len(observed) in positions:
        return True, len(expected), len(observed)
    return False, furthest[0], max(positions)


def subevent_problems(datagrams):
    # Rebuild each sub-event from its fragments and check its words against the formats
    results = []
    words, sequence, index, late = [], None, 0, False
    for data in datagrams:
        raw = bytes.fromhex(data)
        if len(raw) < 16 or (len(raw) - 8) % 8:
            results.append(("datagram size", "datagram of %d bytes" % len(raw)))
            continue
        number = int.from_bytes(raw[0:4], "big")
        fragment = int.from_bytes(raw[4:6], "big")
        flags = raw[6]
        if sequence is None:
            sequence, index, words, late = number, 0, [], bool(flags & 0x40)
        name = "subevent %d structure" % sequence
        if number != sequence or fragment != index or raw[7] != 1 or bool(flags & 0x40) != late:
            results.append((name, "fragment %d of sub-event %d out of order" % (fragment, number)))
            sequence = None
            continue
        words += [int.from_bytes(raw[offset:offset + 8], "big") for offset in range(8, len(raw), 8)]
        index += 1
        if flags & 0x80:
            results.append((name, subevent_word_problem(words, sequence, late)))
            sequence = None
    if sequence is not None:
        results.append(("subevent %d structure" % sequence, "no last fragment"))
    return results


def subevent_word_problem(words, sequence, late):
    if len(words) < 3 or (words[0] >> 16) & 0xFF != 1 or words[0] & 0xFFFF:
        return "bad header word"
    position = 1
    while position < len(words) - 2:
        word = words[position]
        if word >> 48 != se.BLOCK_MARK or word & 0xFFFF:
            return "word %d is neither a block header nor the trailer" % position
        position += 1 + ((word >> 16) & 0xFFFF)
    if position != len(words) - 2:
        return "blocks overrun the trailer"
    trailer, last = words[-2], words[-1]
    if trailer >> 48 != se.TRAILER_MARK:
        return "no trailer mark"
    if last >> 32 != len(words) or last & 0xFFFFFFFF != sequence:
        return "trailer 1 gives length %d and sequence %d" % (last >> 32, last & 0xFFFFFFFF)
    if bool(trailer & se.TRAILER_LATE) != late:
        return "late flag differs between trailer and fragments"
    return None


def describe(item):
    if item == "*":
        return "any"
    if isinstance(item, dict):
        return "optional " + describe(item["optional"])
    if isinstance(item, list):
        text = " | ".join(item[:3])
        if len(item) > 3:
            text += " | ... (%d packets)" % len(item)
        return text
    return item[:48] + ("..." if len(item) > 48 else "")


class Checker:
    def __init__(self, expected, observation, out=print):
        self.expected = expected
        self.observation = observation
        self.out = out
        self.passed = 0
        self.failed = 0

    def result(self, name, good, detail=""):
        if good:
            self.passed += 1
            self.out("PASS %s" % name)
        else:
            self.failed += 1
            self.out("FAIL %s%s" % (name, ": " + detail if detail else ""))

    def run(self):
        self.check_parse()
        self.check_streams()
        self.check_triggers()
        self.check_replies()
        self.check_udp()
        self.check_rate()
        self.check_line_busy()
        self.check_lanes()
        self.check_structure()
        self.check_frames()
        self.check_links()
        self.check_host()
        total = self.passed + self.failed
        self.out("%d passed, %d failed" % (self.passed, self.failed))
        return self.failed == 0 and total > 0

    def check_parse(self):
        bad = self.observation.bad_lines
        detail = "; ".join("line %d: %s" % (index, line[:60]) for index, line in bad[:5])
        self.result("parse", not bad, "%d unparsed lines: %s" % (len(bad), detail))

    # Report the alternative that matched furthest when none matches
    def compare(self, name, alternatives, observed):
        best = None
        for alternative in alternatives:
            matched, expected_index, observed_index = match_sequence(alternative, observed)
            if matched:
                self.result(name, True)
                return
            if best is None or expected_index > best[1]:
                best = (alternative, expected_index, observed_index)
        alternative, expected_index, observed_index = best
        want = describe(alternative[expected_index]) if expected_index < len(alternative) else "end"
        got = describe(observed[observed_index]) if observed_index < len(observed) else "end"
        self.result(name, False, "item %d expected %s, observed %s (%d expected, %d observed, %d alternatives)" % (
            observed_index, want, got, len(alternative), len(observed), len(alternatives)))

    def check_streams(self):
        streams = self.expected["streams"]
        keys = sorted(set(streams) | set(self.observation.rx), key=lambda key: tuple(map(int, key.split("/"))))
        for key in keys:
            observed = group_transfers(key, self.observation.rx.get(key, []))
            self.compare("stream %s" % key, streams.get(key, [[]]), observed)

    def check_triggers(self):
        bound = self.expected["latency_bound_ns"]
        exempt_bound = self.expected["exempt_latency_bound_ns"]
        for trigger in self.expected["triggers"]:
            number = trigger["number"]
            start = self.observation.trig_first.get((0, number))
            if start is None:
                self.result("trigger %d first bit" % number, False, "no trig_first on port 0")
                continue
            for port in trigger["ports"] + trigger["optional_ports"]:
                name = "trigger %d port %d" % (number, port)
                end = self.observation.trig_last.get((port, number))
                if end is None:
                    if port in trigger["ports"]:
                        self.result(name, False, "no trig_last")
                    continue
                limit = exempt_bound if port in trigger["exempt_ports"] else bound
                latency = end - start
                self.result(name, 0 <= latency <= limit, "latency %d ns over %d ns" % (latency, limit))

    # The merged busy-release leaves the uplink within the bound of the reply's last packet at the port
    def check_replies(self):
        for entry in self.expected.get("replies", []):
            port, number, bound = entry["port"], entry["number"], entry["bound_ns"]
            name = "reply %d port %d" % (number, port)
            start = self.observation.reply_first.get((port, number))
            merged = [time for time, text in self.observation.rx.get("0/0", [])
                      if text.startswith("HDR") and int(text.split()[1], 16) & 0xFFFF == number]
            if start is None or not merged:
                self.result(name, False, "no reply_first on port %d or no merged HDR on the uplink" % port)
                continue
            latency = merged[0] - start
            self.result(name, 0 <= latency <= bound, "latency %d ns over %d ns" % (latency, bound))

    # UDP payload after the first datagram, over the time from the first datagram to the last
    def check_rate(self):
        want = self.expected.get("rate")
        if want is None:
            return
        datagrams = self.observation.udp
        span = datagrams[-1][0] - datagrams[0][0] if len(datagrams) > 1 else 0
        payload = sum(len(data) // 2 for _, data in datagrams[1:])
        rate = payload * 1000.0 / span if span else 0.0
        name = "rate %.2f MB/s over %d us in %d datagrams" % (rate, span // 1000, len(datagrams))
        if span < want["span_ns"]:
            self.result(name, False, "span shorter than %d us" % (want["span_ns"] // 1000))
            return
        self.result(name, rate >= want["bound_mb_s"], "under %.0f MB/s" % want["bound_mb_s"])

    # Each downstream lane must carry a packet in every slot that the link allows, less its EOB and ACK slots
    def check_lanes(self):
        want = self.expected.get("lanes")
        if want is None:
            return
        start, end = want["from_ns"], want["to_ns"]
        for port in range(1, 13):
            count = 0
            requests = 0
            for key, packets in self.observation.rx.items():
                if int(key.split("/")[0]) != port:
                    continue
                inside = [text for time, text in packets if start <= time < end]
                count += len(inside)
                if key.endswith("/1"):
                    requests += sum(1 for text in inside if text.startswith("TRM"))
            bound = want["line_packets"] - requests - want["ack_slots"] - want["edge_slots"]
            rate = count * 1000.0 / (end - start)
            name = "lane %d %.2f M packets/s over %d us" % (port, rate, (end - start) // 1000)
            self.result(name, count >= bound, "%d packets, %d needed (model %d)" % (
                count, bound, want["model_packets"].get(str(port), 0)))

    # While the front ends are held back, the gigabit line must not stand idle
    def check_line_busy(self):
        limit = self.expected.get("line_idle_fraction")
        if limit is None:
            return
        datagrams = self.observation.udp
        if len(datagrams) < 2:
            self.result("line busy", False, "fewer than two datagrams")
            return
        span = datagrams[-1][0] - datagrams[0][0]
        wire = sum((len(data) // 2 + 74 - 8) * 8 for _, data in datagrams[1:])
        idle = max(0, span - wire) / span
        self.result("line busy, %.2f%% idle" % (100 * idle), idle <= limit, "over %.0f%%" % (100 * limit))

    def check_udp(self):
        observed = [data for _, data in self.observation.udp]
        self.compare("udp", self.expected["udp"], observed)

    def check_structure(self):
        # Skip runs in which a reset may legally leave a sub-event without its trailer
        if any("*" in alternative for alternative in self.expected["udp"]):
            return
        for name, problem in subevent_problems([data for _, data in self.observation.udp]):
            self.result(name, problem is None, problem or "")

    def check_frames(self):
        want = self.expected["frame"]
        payloads = [data for _, data in self.observation.udp]
        for index, (_, data) in enumerate(self.observation.frames):
            problems = []
            frame = bytes.fromhex(data)
            if len(frame) < 42:
                self.result("frame %d" % index, False, "frame of %d bytes" % len(frame))
                continue
            fields = se.frame_fields(frame)
            if fields["dest_mac"] != se.parse_mac(want["dest_mac"]):
                problems.append("destination MAC")
            if fields["source_mac"] != se.parse_mac(want["source_mac"]):
                problems.append("source MAC")
            if fields["ethertype"] != 0x0800 or fields["version_ihl"] != 0x45 or fields["protocol"] != 17:
                problems.append("not IPv4 UDP without options")
            if fields["total_length"] != len(frame) - 14 or fields["udp_length"] != len(frame) - 34:
                problems.append("lengths")
            if fields["flags_fragment"] != 0x4000:
                problems.append("DF or fragment offset")
            if fields["ttl"] != 64:
                problems.append("TTL")
            if not fields["ip_checksum_ok"]:
                problems.append("IPv4 header checksum")
            if fields["source_ip"] != se.parse_ip(want["source_ip"]) or fields["dest_ip"] != se.parse_ip(want["dest_ip"]):
                problems.append("IP addresses")
            if fields["source_port"] != want["source_port"] or fields["dest_port"] != want["dest_port"]:
                problems.append("UDP ports")
            if fields["udp_checksum"] != 0:
                problems.append("UDP checksum not zero")
            if index < len(payloads) and fields["payload"].hex() != payloads[index]:
                problems.append("payload differs from udp line %d" % index)
            self.result("frame %d" % index, not problems, ", ".join(problems))

    def check_host(self):
        host.check(self, self.expected.get("host", []), self.observation.host)
        trace.check(self, self.expected.get("trace"), self.observation.host)

    def check_links(self):
        links = self.observation.links
        dead_ports = {entry["port"] for entry in self.expected["dead"]}
        up_by = self.expected["links_up_by_ns"]
        for port in self.expected["connected"]:
            if port in dead_ports:
                continue
            first = [time for time, link_port, state in links if link_port == port and state == "up"]
            self.result("linkup %d" % port, bool(first) and first[0] <= up_by,
                        "first link up %s, needed by %d" % (first[0] if first else "never", up_by))
        for entry in self.expected["dead"]:
            ups = [time for time, link_port, state in links if link_port == entry["port"] and state == "up"]
            self.result("dead %d" % entry["port"], not ups, "link up at %s" % ups[:1])
        for entry in self.expected["drops"]:
            port, time, latest = entry["port"], entry["time_ns"], entry["latest_ns"]
            downs = [when for when, link_port, state in links if link_port == port and state == "down" and when >= time]
            self.result("drop %d at %d" % (port, time), bool(downs) and downs[0] <= latest,
                        "first link down after the drop at %s" % (downs[0] if downs else "never"))
        for entry in self.expected["rejoins"]:
            port, time = entry["port"], entry["time_ns"]
            ups = [when for when, link_port, state in links if link_port == port and state == "up" and when >= time]
            latest = min(time + self.expected["rejoin_bound_ns"], self.expected["end_ns"])
            self.result("rejoin %d at %d" % (port, time), bool(ups) and ups[0] <= latest,
                        "first link up after %d at %s, needed by %d" % (time, ups[0] if ups else "never", latest))


def check(expected_path, observed_path, out=print):
    with open(expected_path) as handle:
        expected = json.load(handle)
    observation = Observation()
    with open(observed_path) as handle:
        observation.parse(handle.readlines())
    return Checker(expected, observation, out).run()
