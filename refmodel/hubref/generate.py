# Stimulus and expected result

import json
import os

from . import constants as k
from .constants import TYPE_NAMES, TRIGGER, HDR
from . import packets as pk
from .model import Run
from . import host, trace

CORNERS = (
    {"name": "nominal"},
    {"name": "late_detect", "detect_ns": k.DOWN_DETECT_MAX_NS, "hang_timeouts_ns": k.HANG_TIMEOUTS_MAX_NS,
     "garble_detect_ns": k.GARBLE_DROP_BOUND_NS},
    {"name": "fast_hub", "forward_ns": 100, "merge_ns": 100},
    {"name": "slow_hub", "forward_ns": 600, "merge_ns": 2000},
    {"name": "slow_rejoin", "rejoin_ns": k.REJOIN_BOUND_NS},
)

RESET_MARGIN_NS = 2000
RESTART_MARGIN_NS = 1000
UDP_RESET_MARGIN_NS = 5000
END_MARGIN_NS = 20000


def packet_text(ptype, payload):
    return "%s %016x" % (TYPE_NAMES[ptype], payload)


def settings_lines(settings):
    lines = []
    for name in sorted(settings):
        value = settings[name]
        if name == "registers":
            continue
        if name in ("address", "group"):
            value = "0x%04x" % value if name == "address" else "0x%02x" % value
        lines.append("0 hub config %s %s" % (name, value))
    return lines


def stimulus(scenario, sends):
    lines = []
    timed = []
    for order, (time, port, channel, packets) in enumerate(sends):
        for ptype, payload in packets:
            timed.append((time, order, "%d %d send %d %s" % (time, port, channel, packet_text(ptype, payload))))
    for order, event in enumerate(scenario.events):
        kind = event["event"]
        text = None
        if kind == "corrupt":
            text = "corrupt %s %s" % (event["slot"], event["direction"])
            if event.get("copies"):
                text += " %d" % event["copies"]
        elif kind == "drop":
            text = "drop %s" % event["mode"]
        elif kind == "garble":
            text = "garble %d" % event["symbols"]
        elif kind in ("resume", "restart", "hang", "arp"):
            text = kind
        elif kind == "pause":
            text = "pause %d" % event["quanta"]
        elif kind == "reset":
            text = "reset %s %d" % (event["domain"], event["length_ns"])
        if text is not None:
            timed.append((event["time"], len(sends) + order, "%d %s %s" % (event["time"], event["port"], text)))
    timed += host.stimulus_lines(scenario, len(sends))
    # Give each cable at time 0, which the testbench applies from the power-on reset
    for port in sorted(scenario.connected - {0}):
        if scenario.front_ends[port]["cable_ns"]:
            timed.append((0, -2, "0 %d cable %d" % (port, scenario.front_ends[port]["cable_ns"])))
    # Let each far end hold a readout transfer until its request is in and its response time has passed
    if scenario.reactive:
        for port in sorted(scenario.connected - {0}):
            readout_ns = scenario.front_ends[port].get("readout_ns", 3000)
            timed.append((0, -1, "0 %d respond %d" % (port, readout_ns)))
    timed.sort(key=lambda item: (item[0], item[1]))
    lines += settings_lines(scenario.settings)
    lines += [text for _, _, text in timed]
    lines.append("%d hub end" % scenario.end_ns)
    return lines


def replay_events(scenario, sends):
    events = [{"time": time, "port": port, "event": "send", "channel": channel, "packets": packets}
              for time, port, channel, packets in sends]
    events += [event for event in scenario.events if event["event"] != "send"]
    events.sort(key=lambda event: event["time"])
    return events


def uncertain_windows(scenario, recorder):
    # Collect (ports, start, end) spans in which a reset or restart makes delivery uncertain
    windows = []
    for event in scenario.events:
        time = event["time"]
        if event["event"] == "reset":
            domain = event["domain"]
            end = time + event["length_ns"] + k.REJOIN_BOUND_NS + k.STARTUP_NS + RESET_MARGIN_NS
            if domain == "core":
                windows.append((set(range(k.PORTS)), time - RESET_MARGIN_NS, end))
            elif domain == "lane_left":
                windows.append((set(k.LEFT_PORTS) | {0}, time - RESET_MARGIN_NS, end))
            elif domain == "lane_right":
                windows.append((set(k.RIGHT_PORTS), time - RESET_MARGIN_NS, end))
        elif event["event"] == "restart":
            start = time - RESTART_MARGIN_NS
            for other in scenario.events:
                if other["port"] == event["port"] and other["event"] == "drop" and other["time"] <= time:
                    start = min(start, other["time"])
            windows.append(({event["port"]}, start, time + k.REJOIN_BOUND_NS + k.STARTUP_NS + RESTART_MARGIN_NS))
    return windows


def stream_items(recorder, windows, tail):
    streams = {}
    for (port, channel), log in recorder.rx_log.items():
        items = []
        current = []
        for time, ptype, payload in log:
            if ptype == HDR and current:
                items.append(current)
                current = []
            current.append((time, ptype, payload))
            if ptype == pk.TRM or (channel == TRIGGER and port != 0 and ptype == HDR):
                items.append(current)
                current = []
        if current:
            items.append(current)
        sequence = []
        for transfer in items:
            texts = [packet_text(ptype, payload) for _, ptype, payload in transfer]
            time = transfer[-1][0]
            optional = time > tail or any(port in ports and start <= time <= end for ports, start, end in windows)
            sequence.append({"optional": texts} if optional else texts)
        streams["%d/%d" % (port, channel)] = sequence
    return streams


def udp_items(scenario, recorder, tail):
    resets = [event for event in scenario.events
              if event["event"] == "reset" and event["domain"] in ("gbe_tx", "core")]
    # Leave out every sub-event that was being built or sent around a reset
    lost = {serial for _, _, (_, serial) in recorder.lost}
    items = []
    marks = sorted(event["time"] for event in resets)
    for time, data, (sequence, serial) in recorder.datagrams:
        touched = serial in lost or time > tail
        start = recorder.started.get(serial, time)
        for event in resets:
            begin = event["time"] - UDP_RESET_MARGIN_NS
            end = event["time"] + event["length_ns"] + UDP_RESET_MARGIN_NS
            if start <= end and time >= begin:
                touched = True

        # A sub-event cut by a reset can still leave a datagram that the model never built
        while marks and marks[0] <= time:
            marks.pop(0)
            if not items or items[-1] != "*":
                items.append("*")
        if touched:
            if not items or items[-1] != "*":
                items.append("*")
        else:
            items.append(data.hex())
    if scenario.open_end and (not items or items[-1] != "*"):
        items.append("*")
    return items


def rate_expectation(recorder):
    # UDP payload after the first datagram, over the time from the first datagram to the last
    times = [time for time, _, _ in recorder.datagrams]
    payload = sum(len(data) for _, data, _ in recorder.datagrams[1:])
    span = times[-1] - times[0] if len(times) > 1 else 0
    return {"bound_mb_s": k.RATE_BOUND_MB_S, "span_ns": k.RATE_SPAN_NS,
            "model_mb_s": round(payload * 1000.0 / span, 2) if span else 0, "model_span_ns": span}


# Downstream slot use: a lane carries a packet in 8 of 9 slots. The far ends log HDR, DAT and TRM only,
# so every EOB and ACK that the hub sends on the lane is taken off, with one slot each for the window edges.
def lane_expectation(scenario, recorder):
    start, end = number_of(scenario.lane_window["from_ns"]), number_of(scenario.lane_window["to_ns"])
    span = end - start
    packets = {}
    for port in k.DOWNSTREAM_PORTS:
        packets[str(port)] = sum(1 for (rx_port, _), log in recorder.rx_log.items() if rx_port == port
                                 for time, _, _ in log if start <= time < end)
    block_slots = (k.BLOCK_PACKETS + 1) + (k.BLOCK_PACKETS + 1 + k.PACKETS_PER_ORDERED_SET - 1) // k.PACKETS_PER_ORDERED_SET
    return {"from_ns": start, "to_ns": end,
            "line_packets": span * k.PACKETS_PER_ORDERED_SET // ((k.PACKETS_PER_ORDERED_SET + 1) * k.SLOT_NS),
            "ack_slots": -(-span // (block_slots * k.SLOT_NS)), "edge_slots": 2, "model_packets": packets}


def number_of(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def unique(alternatives):
    seen = []
    for alternative in alternatives:
        if alternative not in seen:
            seen.append(alternative)
    return seen


def hangs(scenario):
    # Give each hang its port, time, earliest and latest drop, resume and whether the drop is certain. The
    # hub drops a hung port at the seventeenth trigger time-out after the first trigger that it stores for
    # it, which is stored within the latency bound after the uplink sends it. No drop is expected after a
    # resume before the earliest drop, and a resume between the earliest and the latest leaves it open.
    found = []
    for index, event in enumerate(scenario.events):
        if event["event"] != "hang":
            continue
        back = [other["time"] for other in scenario.events[index + 1:]
                if other["port"] == event["port"] and other["event"] == "resume"]
        triggers = [other["time"] for other in scenario.events
                    if other["event"] == "send" and other["port"] == 0 and other["channel"] == TRIGGER
                    and other["time"] >= event["time"]]
        earliest = latest = None
        certain = False
        if triggers:
            earliest = triggers[0] + k.HANG_TIMEOUTS_NS
            latest = triggers[0] + k.SLOT_NS + k.LATENCY_BOUND_NS + k.HANG_TIMEOUTS_MAX_NS
            certain = not back or back[0] > latest
            if back and back[0] <= earliest:
                earliest = latest = None
        found.append((event["port"], event["time"], earliest, latest, back[0] if back else None, certain))
    return found


def hang_windows(scenario):
    # A hung port takes a trigger only after it rejoins, so no bound applies from its hang to its rejoin
    windows = []
    for port, time, _, latest, back, _ in hangs(scenario):
        if back is None:
            end = scenario.end_ns
        elif latest is None:
            end = back + k.REJOIN_BOUND_NS
        else:
            end = max(back, latest + k.HANG_HOLD_OFF_NS) + k.REJOIN_BOUND_NS
        windows.append((port, time, end))
    return windows


def trigger_table(scenario, runs, tail, rejoins=()):
    per_number = {}
    hung = hang_windows(scenario)
    for run, recorder in runs:
        uplink = run.uplink_trigger_slots()
        corrupt_in = {number_value for _, number_value in run.links[0].far_tx.corrupted_triggers}
        for number_value, slot in uplink.items():
            if slot > tail:
                continue
            entry = per_number.setdefault(number_value, {"seen": [], "exempt": set(), "latency": {}})
            received = set()
            for port in k.DOWNSTREAM_PORTS:
                for time, ptype, payload in recorder.rx_log.get((port, TRIGGER), []):
                    if ptype == HDR and payload & 0xFFFF == number_value:
                        received.add(port)
                        latency = time - slot
                        entry["latency"][port] = max(entry["latency"].get(port, 0), latency)
                        if latency > k.LATENCY_BOUND_NS and run.corner["name"] == "nominal":
                            entry["exempt"].add(port)
                        break
            entry["seen"].append(received)

            # A port that may still be rejoining can miss the trigger or meet its start-up resend marker
            for rejoin in rejoins:
                if rejoin["time_ns"] <= slot <= rejoin["time_ns"] + k.REJOIN_BOUND_NS and rejoin["port"] != 0:
                    entry.setdefault("rejoining", set()).add(rejoin["port"])
                    entry["exempt"].add(rejoin["port"])

            for port, start, end in hung:
                if start <= slot <= end:
                    entry.setdefault("hung", set()).add(port)

            # Exempt a trigger that was itself corrupted, on the uplink or on one downstream lane. A corrupted
            # packet of another channel never exempts the trigger behind it.
            if number_value in corrupt_in:
                entry["exempt"] |= set(k.DOWNSTREAM_PORTS)
            for port in k.DOWNSTREAM_PORTS:
                corrupt_out = {number for _, number in run.links[port].hub_tx.corrupted_triggers}
                if number_value in corrupt_out:
                    entry["exempt"].add(port)
    table = []
    for number_value in sorted(per_number):
        entry = per_number[number_value]
        required = set.intersection(*entry["seen"]) if entry["seen"] else set()
        optional = set.union(*entry["seen"]) - required if entry["seen"] else set()
        if len(entry["seen"]) < len(runs):
            optional |= required
            required = set()
        optional |= required & entry.get("rejoining", set())
        required -= entry.get("rejoining", set())
        required -= entry.get("hung", set())
        optional -= entry.get("hung", set())
        table.append({"number": number_value, "ports": sorted(required), "optional_ports": sorted(optional),
                      "exempt_ports": sorted(entry["exempt"]),
                      "model_latency_ns": {str(port): value for port, value in sorted(entry["latency"].items())}})
    return table


def drops_and_rejoins(scenario, runs):
    drops = []
    rejoins = []
    dead = []
    events = scenario.events
    for index, event in enumerate(events):
        port = event["port"]
        if event["event"] != "drop":
            continue
        back = [other for other in events[index + 1:]
                if other["port"] == port and other["event"] in ("resume", "restart")]
        back_time = back[0]["time"] if back else None
        back_kind = back[0]["event"] if back else None
        ever_up = any(state == "up" for recorder in (recorder for _, recorder in runs)
                      for _, link_port, state in recorder.links if link_port == port)
        if not ever_up:
            dead.append({"port": port})
            continue
        # A power cycle forces a new session, so the port must drop even when it is short
        if back_time is None or back_kind == "restart" or back_time - event["time"] > k.DROP_BOUND_NS:
            drops.append({"port": port, "time_ns": event["time"], "latest_ns": event["time"] + k.DROP_BOUND_NS})
        if back_time is not None:
            rejoins.append({"port": port, "time_ns": back_time})

    # A run of code errors long enough to lose lock drops the port at once, and the port rejoins with its session
    for event in events:
        if event["event"] == "garble" and event["symbols"] >= k.LOCK_LOSS_SYMBOLS and event["port"] in scenario.connected:
            drops.append({"port": event["port"], "time_ns": event["time"],
                          "latest_ns": event["time"] + k.GARBLE_DROP_BOUND_NS})
            rejoins.append({"port": event["port"], "time_ns": event["time"]})

    # A hung front end keeps its lane, so the hub must drop it by its own rule and hold it down for the
    # hold-off, which ends no sooner than the hold-off after the earliest drop
    for port, time, earliest, latest, back, certain in hangs(scenario):
        if latest is not None and certain:
            drops.append({"port": port, "time_ns": time, "latest_ns": latest})
            if back is not None:
                rejoins.append({"port": port, "time_ns": max(back, earliest + k.HANG_HOLD_OFF_NS)})
    for event in events:
        if event["event"] == "reset" and event["domain"] in ("core", "lane_left", "lane_right"):
            ports = {"core": range(k.PORTS), "lane_left": k.LEFT_PORTS, "lane_right": k.RIGHT_PORTS}[event["domain"]]
            for port in ports:
                if port in scenario.connected:
                    rejoins.append({"port": port, "time_ns": event["time"] + event["length_ns"]})
    return drops, rejoins, dead


def last_activity(run, recorder):
    times = [time for log in recorder.rx_log.values() for time, _, _ in log]
    for link in run.links.values():
        times += [entry[0] for entry in link.far_tx.sent_log[-1:] + link.hub_tx.sent_log[-1:]]
    times += [time for time, _, _ in recorder.datagrams]
    times += [time for time, _, _, _ in recorder.sends]
    return max(times, default=0)


def first_traffic(scenario):
    times = [event["time"] for event in scenario.events if event["event"] == "send" and not event.get("startup")]
    return min(times) if times else scenario.end_ns


def frame_expectation(settings):
    return {"dest_mac": settings["dest_mac"], "source_mac": settings["mac"], "source_ip": settings["ip"],
            "dest_ip": settings["dest_ip"], "source_port": settings["udp_port"],
            "dest_port": settings["dest_udp_port"]}


def generate(scenario, outdir, log=print):
    os.makedirs(outdir, exist_ok=True)

    log("generate: running far-end behaviour for %s" % scenario.name)
    # Let the front ends answer as late as a rejoin may make them, so that no reply
    # in the stimulus can reach the hub before its request
    first = Run(scenario, auto=True, corner={"name": "behaviour", "rejoin_ns": k.REJOIN_BOUND_NS})
    first.execute(scenario.events)
    sends = first.recorder.sends
    log("generate: %d transfers sent by far ends" % len(sends))

    # Refuse a garble on a lane without a packet to send, because the far end starts its run behind a packet slot
    for link in first.links.values():
        for time, symbols, busy in link.garbles:
            if not busy:
                raise ValueError("%s: garble at %d ns on port %d finds no packet on the lane, so place it inside "
                                 "a transfer" % (scenario.name, time, link.port))

    # Replay the fixed stimulus in every timing corner
    runs = []
    for corner in CORNERS:
        log("generate: corner %s" % corner["name"])
        run = Run(scenario, auto=False, corner=corner)
        recorder = run.execute(replay_events(scenario, sends))
        runs.append((run, recorder))

    # Refuse a trigger that loses 16 copies or more in a row. The seventeenth try may then come before the
    # acknowledgment of a whole copy, so whether and when the link layer drops the port is left open.
    for run in [first] + [run for run, _ in runs]:
        for link in run.links.values():
            if link.hub_tx.most_tries >= k.HANG_TIMEOUTS - 1:
                raise ValueError("%s: a trigger to port %d loses %d copies in a row, more than the 15 that keep a "
                                 "working far end" % (scenario.name, link.port, link.hub_tx.most_tries))

    # Leave the last stretch of an open-ended case unchecked
    tail = scenario.end_ns - END_MARGIN_NS if scenario.open_end else scenario.end_ns
    streams = {}
    udp = []
    per_run = []
    for run, recorder in runs:
        windows = uncertain_windows(scenario, recorder)
        items = stream_items(recorder, windows, tail)
        per_run.append(items)
        for key in items:
            streams.setdefault(key, [])
        udp.append(udp_items(scenario, recorder, tail))
    for key in list(streams):
        alternatives = [items.get(key, []) for items in per_run]
        if scenario.open_end:
            alternatives = [alternative + ["*"] for alternative in alternatives]
        streams[key] = unique(alternatives)

    # Refuse a case whose traffic is still running near its end
    last = max(last_activity(run, recorder) for run, recorder in runs)
    if last + END_MARGIN_NS > scenario.end_ns and not scenario.open_end:
        raise ValueError("%s: traffic runs until %d ns, so end_ns must be at least %d" % (
            scenario.name, last, last + END_MARGIN_NS))

    # Refuse a readout request that waits for the previous sub-event, because the data
    # in the stimulus would then reach a slower hub before its request
    held = [note for note in runs[0][1].notes if "held by the open" in note]
    if held:
        raise ValueError("%s: %s, so space the requests further apart" % (scenario.name, held[0]))

    # Collect the link checks
    drops, rejoins, dead = drops_and_rejoins(scenario, runs)

    # Refuse an uplink request sent while a downstream port may still be rejoining, because
    # whether that port takes part depends on a rejoin time that the specification leaves open.
    # A request sent while the uplink itself rejoins waits for the uplink and is kept.
    def rejoining(port, time):
        return any(entry["port"] == port and entry["time_ns"] < time < entry["time_ns"] + k.REJOIN_BOUND_NS
                   for entry in rejoins)
    for time, port, channel, packets in sends:
        if port != 0 or rejoining(0, time):
            continue
        late = [entry["port"] for entry in rejoins if entry["port"] != 0 and rejoining(entry["port"], time)]
        if late:
            raise ValueError("%s: uplink request at %d ns while port %d may still be rejoining, so move it past "
                             "the rejoin bound" % (scenario.name, time, late[0]))
    nominal = runs[0][1]
    expected = {
        "format": 1,
        "case": scenario.name,
        "end_ns": scenario.end_ns,
        "latency_bound_ns": k.LATENCY_BOUND_NS,
        "exempt_latency_bound_ns": k.EXEMPT_LATENCY_BOUND_NS,
        "drop_bound_ns": k.DROP_BOUND_NS,
        "rejoin_bound_ns": k.REJOIN_BOUND_NS,
        "start_limit_ns": k.START_LIMIT_NS,
        "connected": sorted(scenario.connected),
        "links_up_by_ns": first_traffic(scenario),
        "streams": dict(sorted(streams.items())),
        "udp": unique(udp),
        "frame": frame_expectation(scenario.settings),
        "triggers": trigger_table(scenario, runs, tail, rejoins),
        "drops": drops,
        "rejoins": rejoins,
        "dead": dead,
        "replies": [dict(item, bound_ns=k.REPLY_LATENCY_BOUND_NS) for item in scenario.replies],
        "subevents": nominal.subevents,
        "notes": nominal.notes,
    }

    if scenario.rate:
        expected["rate"] = rate_expectation(nominal)
    if scenario.lane_window:
        expected["lanes"] = lane_expectation(scenario, nominal)
        expected["line_idle_fraction"] = k.LINE_IDLE_FRACTION

    expected["host"] = host.expected(scenario, runs)
    expected["trace"] = trace.expected(scenario, runs)

    # Write both files
    with open(os.path.join(outdir, "stim.txt"), "w") as handle:
        handle.write("\n".join(stimulus(scenario, sends)) + "\n")
    with open(os.path.join(outdir, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    log("generate: %d sub-events, %d datagrams, %d triggers written to %s" % (
        len(nominal.subevents), len(nominal.datagrams), len(expected["triggers"]), outdir))
    return expected, runs
