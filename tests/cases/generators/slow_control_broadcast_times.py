# Writer of the slow_control_broadcast_time_N cases
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "refmodel"))
from hubref import packets as pk
from hubref.constants import TYPE_NAMES

SIZES = (20, 62, 84, 150, 300, 400)
UPLINK = 0x0001
NUMBER = 1
TIMEOUT_WRITE_NS = 5000
REQUEST_NS = 12000
ANSWER_NS = 2000

# Time the request's TRM at the far ends by its slot, counting an ordered set after every 8 packets. It arrives
# 836 ns after that slot starts, from the moment the uplink's far end is given the request, at every port (hub_tb
# at 4f8a202 and ecb6deb). The runner prints each port's answer time, so a design that moves the arrival shows.
def trm_at_far_ends_ns(accesses):
    last = accesses + 1
    return 836 + 220 * (last + last // 8)


def timeout_us(accesses):
    return 1000 if accesses <= 150 else 5000


def case(accesses, trm_ns):
    reads = [["read", "0x0000"]] * accesses
    events = [{"t": TIMEOUT_WRITE_NS, "do": "slow", "number": 2, "target": "0xF000",
               "accesses": [["write", "0x0012", str(timeout_us(accesses))]]},
              {"t": REQUEST_NS, "do": "slow", "number": NUMBER, "target": "0xFFFF", "accesses": reads}]

    # Give every front end a fixed reply of HDR, one DAT a read, and TRM
    answer = REQUEST_NS + trm_ns + ANSWER_NS
    for port in range(1, 13):
        address = 0x0100 + port
        words = [pk.slow_reply_word(address, 0x0000, address) for _ in range(accesses)]
        reply = pk.reply_transfer(address, UPLINK, NUMBER, words, 0)
        events.append({"t": answer, "port": port, "do": "send", "channel": 2,
                       "packets": [[TYPE_NAMES[ptype], "%016x" % payload] for ptype, payload in reply]})

    # End well after the merged reply even at the rate of a merge that takes the replies in port order
    kept = min(13 * accesses, 512)
    end_ns = answer + int((accesses + 2) * 800 + (kept + 2) * 247.5) + 40000
    end_ns = (end_ns + 9999) // 10000 * 10000
    name = "slow_control_broadcast_time_%d" % accesses
    return name, {
        "name": name,
        "description": ("Broadcast time for %d accesses. The uplink sets SLOW_CONTROL_TIMEOUT to %d us and then "
                        "sends a read request to 0xFFFF with %d reads of HUB_ID. Every front end answers exactly "
                        "%.2f us after the request's TRM reached it, with HDR, %d DATs and TRM given as fixed "
                        "sends, and no lane has cable delay or a damaged slot. The merged reply must match the "
                        "reference model, and the runner reports the request's HDR leaving the uplink's far end, "
                        "its TRM at the far ends, each reply's TRM and the merged HDR at the uplink's far end, "
                        "which make broadcast-times puts in a table. This file is written by "
                        "tests/cases/generators/slow_control_broadcast_times.py."
                        % (accesses, timeout_us(accesses), accesses, ANSWER_NS / 1000.0, accesses)),
        "length": "full",
        "end_ns": end_ns,
        "front_ends": {"default": {"auto": False}},
        "link_checks": {"stay_up": list(range(13)), "slow_reply_times": True},
        "events": events,
    }


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    sizes = [int(size) for size in sys.argv[2:]] or SIZES
    for accesses in sizes:
        name, data = case(accesses, trm_at_far_ends_ns(accesses))

        # Keep each access, packet and port list on one line
        text = json.dumps(data, indent=1)
        text = re.sub(r"\[\n\s*(\d+(,\n\s*\d+)*)\n\s*\]",
                      lambda found: "[%s]" % ", ".join(re.findall(r"\d+", found.group(1))), text)
        text = re.sub(r'\[\n\s*("[^"]*"),\n\s*("[^"]*")\n\s*\]', r"[\1, \2]", text)
        text = re.sub(r'\[\n\s*("[^"]*"),\n\s*("[^"]*"),\n\s*("[^"]*")\n\s*\]', r"[\1, \2, \3]", text)
        with open(os.path.join(directory, name + ".json"), "w") as handle:
            handle.write(text + "\n")
        print("wrote %s.json (end at %d us)" % (name, data["end_ns"] // 1000))


if __name__ == "__main__":
    main()
