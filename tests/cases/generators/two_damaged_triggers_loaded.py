# Writer of two_damaged_triggers_loaded.json
import json
import re
import sys

ports = (4, 8)

# first trigger of each pair and the gap to the second
pairs = [(20000, 1200), (63400, 600), (108100, 1900), (151500, 800), (196800, 1500), (239900, 500),
         (285300, 2000), (328600, 1100), (373700, 700), (416900, 1700), (461800, 900), (505100, 1400),
         (549600, 550), (592800, 1800), (637000, 1000), (680300, 1300)]

# Damage both copies of the first transmission and of the first two replays
events = [{"t": 10000, "do": "readout", "number": 1}, {"t": 11000, "do": "readout", "number": 2}]
for index, (time, gap) in enumerate(pairs):
    for port in ports:
        events.append({"t": time - 1000, "port": port, "do": "corrupt", "slot": "pkt0", "direction": "out",
                       "repeat": 6})
    events.append({"t": time, "do": "trigger", "number": 10 + 2 * index})
    events.append({"t": time + gap, "do": "trigger", "number": 11 + 2 * index})

# Each pair costs three trigger time-outs at both ports, so three resend markers and no more
timeouts = 3 * len(pairs)
case = {
    "name": "two_damaged_triggers_loaded",
    "description": ("Ports 4 and 8 stream two readout transfers of 1500 DATs each, so their front ends send "
                    "8 packets between ordered sets, while the uplink sends %d pairs of triggers, the pairs "
                    "42 to 46 us apart and the two triggers of a pair 0.5 to 2 us apart. The copies of both "
                    "triggers to ports 4 and 8 are damaged on their first transmission and on their first "
                    "two replays, and the third replays arrive whole, so the trigger channel holds two "
                    "triggers through three acknowledgment time-outs. Each damaged copy must cost one "
                    "replay: the hub sends exactly three time-out resend markers a pair to each of the two "
                    "ports (and at most two more at the start), the far ends send no RTR and see no "
                    "duplicate, neither port goes down, and both take every trigger and stay in every "
                    "busy-release merge and sub-event. Their busy-releases leave 20 us after the model "
                    "delivers the trigger, behind the third replay. This file is written by "
                    "tests/cases/generators/two_damaged_triggers_loaded.py." % len(pairs)),
    "length": "short",
    "end_ns": int(sys.argv[2]) if len(sys.argv) > 2 else 830000,
    "front_ends": {
        "default": {"data_packets": 8, "busy_ns": 2500, "readout_ns": 2000},
        "4": {"data_packets": 1500, "busy_ns": 20000},
        "8": {"data_packets": 1500, "busy_ns": 20000},
    },
    "link_checks": {
        "stay_up": list(range(13)),
        "counters": [
            {"source": "hub", "counter": "rsm_sent", "ports": list(ports), "least": timeouts, "most": timeouts + 2},
            {"source": "hub", "counter": "refused", "most": 0},
            {"source": "hub", "counter": "rtr_sent", "most": 0},
            {"source": "far_end", "counter": "slot_errors", "ports": list(ports), "least": 6 * len(pairs),
             "most": 6 * len(pairs)},
            {"source": "far_end", "counter": "rtr_sent", "ports": list(ports), "most": 0},
            {"source": "far_end", "counter": "duplicates", "ports": list(ports), "most": 0},
        ],
    },
    "events": events,
}
# Keep each port list on one line
text = json.dumps(case, indent=1)
text = re.sub(r"\[\n\s*(\d+(,\n\s*\d+)*)\n\s*\]",
              lambda found: "[%s]" % ", ".join(re.findall(r"\d+", found.group(1))), text)
with open(sys.argv[1], "w") as handle:
    handle.write(text + "\n")
