# Writer of damaged_trigger_rounds_loaded.json
import json
import re
import sys

ports = (3, 10)

# first trigger of each round and the gaps to the next three
rounds = [(25000, (3700, 4300, 3900)), (80600, (4100, 3600, 4400)), (135300, (3800, 4200, 4000)),
          (191100, (4400, 3900, 3600)), (247700, (3600, 4100, 4300)), (302400, (4000, 4400, 3700))]

# Damage the first copy and the first two replays of each trigger, counted by sequence number
events = [{"t": 10000, "do": "readout", "number": 1}]
for index, (time, gaps) in enumerate(rounds):
    for port in ports:
        events.append({"t": time - 1000, "port": port, "do": "corrupt", "slot": "pkt0", "direction": "out",
                       "copies": 3, "repeat": 4})
    for offset, moment in enumerate([time, time + gaps[0], time + gaps[0] + gaps[1], time + sum(gaps)]):
        events.append({"t": moment, "do": "trigger", "number": 10 + 4 * index + offset})

# Every trigger loses three copies at both ports. A round takes at least one time-out before its fourth
# trigger and three after it, and at most three before it, three after it and one that fires before the
# acknowledgment of a whole copy.
triggers = 4 * len(rounds)
case = {
    "name": "damaged_trigger_rounds_loaded",
    "description": ("Ports %d and %d stream a readout transfer of 1500 DATs each, so their front ends send 8 "
                    "packets between ordered sets, while the uplink sends %d rounds of four triggers from 15 us "
                    "after the readout request, the rounds 54 to 58 us apart and the triggers of a round 3.6 to "
                    "4.4 us apart. The copies of every trigger to both ports are damaged on their first "
                    "transmission and on their first two replays, counted by sequence number, and the third "
                    "replays arrive whole. The four triggers of a round and their replays interleave with the "
                    "trigger channel's time-outs, and the far ends see no gap, so only the time-outs recover "
                    "them. Each damaged copy must cost one replay: neither port goes down, both take every "
                    "trigger and stay in every busy-release merge and sub-event, the far ends see exactly %d "
                    "damaged slots and send no RTR, and the hub refuses nothing and sends no RTR. Their "
                    "busy-releases leave 20 us after the model delivers the trigger, behind the third replay. "
                    "This file is written by tests/cases/generators/damaged_trigger_rounds_loaded.py."
                    % (ports[0], ports[1], len(rounds), 3 * triggers)),
    "length": "short",
    "end_ns": int(sys.argv[2]) if len(sys.argv) > 2 else 445000,
    "front_ends": {
        "default": {"data_packets": 8, "busy_ns": 2500, "readout_ns": 2000},
        str(ports[0]): {"data_packets": 1500, "busy_ns": 20000},
        str(ports[1]): {"data_packets": 1500, "busy_ns": 20000},
    },
    "link_checks": {
        "stay_up": list(range(13)),
        "counters": [
            {"source": "hub", "counter": "rsm_sent", "ports": list(ports), "least": 4 * len(rounds),
             "most": 7 * len(rounds) + 2},
            {"source": "hub", "counter": "refused", "most": 0},
            {"source": "hub", "counter": "rtr_sent", "most": 0},
            {"source": "far_end", "counter": "slot_errors", "ports": list(ports), "least": 3 * triggers,
             "most": 3 * triggers},
            {"source": "far_end", "counter": "rtr_sent", "ports": list(ports), "most": 0},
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
