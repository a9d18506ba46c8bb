# Writer of damaged_trigger_whole_follower.json
import json
import re
import sys

PORTS = (3, 10)


def case(name, copies, cable_ns, first, second, end_ns, third=None):
    # Claim the first trigger's copies by sequence number, so every copy of its follower arrives whole
    events = [{"t": 10000, "do": "readout", "number": 1}]
    for port in PORTS:
        events.append({"t": first[1] - 1000, "port": port, "do": "corrupt", "slot": "pkt0", "direction": "out",
                       "copies": copies})
    events.append({"t": first[1], "do": "trigger", "number": first[0]})
    events.append({"t": second[1], "do": "trigger", "number": second[0]})
    if third:
        events.append({"t": third[1], "do": "trigger", "number": third[0]})

    loaded = {"data_packets": 1500, "busy_ns": 20000}
    if cable_ns:
        loaded["cable_ns"] = cable_ns
    cable = ", with %d ns of cable each way on both lanes" % cable_ns if cable_ns else ""

    # A whole trigger after the recovery holds the latency and the merged busy-release at the hub's pins
    later = ""
    if third:
        later = (" Trigger %04x at %.2f us arrives whole, and its delivery to both ports and the merged "
                 "busy-release behind their replies are held to 1200 ns at the hub's pins." % (third[0],
                                                                                                 third[1] / 1000.0))

    # One RTR round for each damaged copy, each answered by a resend marker, and no acknowledgment time-out
    data = {
        "name": name,
        "description": (
            "Ports %d and %d stream a readout transfer of 1500 DATs each, so their front ends send 8 packets "
            "between ordered sets%s. The uplink sends trigger %04x at %.2f us and trigger %04x at %.2f us. On "
            "the lanes from the hub to both ports the first %d copies of trigger %04x are damaged, counted by "
            "sequence number, and every copy of trigger %04x arrives whole, so each time the far end sees the "
            "gap and recovers the damaged trigger through an RTR round. The hung count must take each round as "
            "a try: neither port goes down, both take both triggers in order and stay in every busy-release "
            "merge and sub-event, each far end sends exactly %d RTRs and sees exactly %d damaged slots, and "
            "the hub answers every RTR, has no acknowledgment time-out on either port, refuses nothing and sends no "
            "RTR. Their busy-releases leave 20 us after the model "
            "delivers the trigger.%s This file is written by tests/cases/generators/%s."
            % (PORTS[0], PORTS[1], cable, first[0], first[1] / 1000.0, second[0], second[1] / 1000.0, copies,
               first[0], second[0], copies, copies, later,
               "damaged_trigger_whole_follower.py" if not cable_ns else "damaged_trigger_whole_follower_cable.py")),
        "length": "short",
        "end_ns": end_ns,
        "front_ends": {
            "default": {"data_packets": 8, "busy_ns": 2500, "readout_ns": 2000},
            str(PORTS[0]): dict(loaded),
            str(PORTS[1]): dict(loaded),
        },
        "link_checks": {
            "stay_up": list(range(13)),
            "counters": [
                {"source": "hub", "counter": "refused", "most": 0},
                {"source": "hub", "counter": "rtr_sent", "most": 0},
                {"source": "hub", "counter": "rsm_sent", "ports": list(PORTS), "least": copies},
                {"source": "hub", "counter": "timeouts", "ports": list(PORTS), "most": 0},
                {"source": "far_end", "counter": "rtr_sent", "ports": list(PORTS), "least": copies, "most": copies},
                {"source": "far_end", "counter": "slot_errors", "ports": list(PORTS), "least": copies,
                 "most": copies},
            ],
        },
        "events": events,
    }
    if third:
        data["reply_latency"] = [{"port": port, "number": third[0]} for port in PORTS]
    return data


def write(data, path):
    # Keep each port list on one line
    text = json.dumps(data, indent=1)
    text = re.sub(r"\[\n\s*(\d+(,\n\s*\d+)*)\n\s*\]",
                  lambda found: "[%s]" % ", ".join(re.findall(r"\d+", found.group(1))), text)
    with open(path, "w") as handle:
        handle.write(text + "\n")


if __name__ == "__main__":
    end_ns = int(sys.argv[2]) if len(sys.argv) > 2 else 445000
    write(case("damaged_trigger_whole_follower", 12, 0, (0x3F0E, 56100), (0x3F0F, 57040), end_ns), sys.argv[1])
