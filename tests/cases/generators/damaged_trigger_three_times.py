# Writer of damaged_trigger_three_times.json
import json
import sys

ports = (1, 12)
triggers = [20000, 63300, 107700, 150100, 195700, 238900, 284500, 327100, 371800, 414300, 459600,
            503400, 547000, 592500, 635200]
events = [{"t": 10000, "do": "readout", "number": 1}, {"t": 11000, "do": "readout", "number": 2}]
for index, time in enumerate(triggers):
    for port in ports:
        for copy in range(3):
            events.append({"t": time, "port": port, "do": "corrupt", "slot": "pkt0", "direction": "out"})
    events.append({"t": time, "do": "trigger", "number": 10 + index})
case = {
    "name": "damaged_trigger_three_times",
    "description": ("Ports 1 and 12 stream two readout transfers of 1500 DATs each, so their front ends send "
                    "8 packets between ordered sets, while 15 lone triggers come 42 to 46 us apart. The copy "
                    "of every trigger to ports 1 and 12 is damaged on its first transmission and on its first "
                    "two replays, and the third replay arrives whole. Each damaged copy costs one "
                    "acknowledgment time-out and its replay, so both ports must take every trigger, stay in "
                    "every busy-release merge and every sub-event, and never be taken down as hung. Their "
                    "busy-releases leave 20 us after the trigger reaches them in the reference model, "
                    "behind the third replay. This file is written by "
                    "tests/cases/generators/damaged_trigger_three_times.py."),
    "length": "short",
    "end_ns": int(sys.argv[2]) if len(sys.argv) > 2 else 830000,
    "front_ends": {
        "default": {"data_packets": 8, "busy_ns": 2500, "readout_ns": 2000},
        "1": {"data_packets": 1500, "busy_ns": 20000},
        "12": {"data_packets": 1500, "busy_ns": 20000},
    },
    "events": events,
}
with open(sys.argv[1], "w") as handle:
    json.dump(case, handle, indent=1)
    handle.write("\n")
