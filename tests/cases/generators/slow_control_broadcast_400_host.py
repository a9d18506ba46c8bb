# Writer of slow_control_broadcast_400_host.json
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "refmodel"))
from hubref import packets as pk
from hubref.constants import TYPE_NAMES

# The request's TRM reaches the far ends 100.06 us after the host sends it, and the merged reply's TRM
# reaches the host at 791 us (hub_tb)
trm_at_far_end_ns = int(sys.argv[2]) if len(sys.argv) > 2 else 100060
end_ns = int(sys.argv[3]) if len(sys.argv) > 3 else 880000

ACCESSES = 400
TIMEOUT_US = 5000
REQUEST_NS = 12000
ANSWER_NS = [300, 1850, 700, 1400, 450, 2000, 1000, 550, 1700, 850, 1250, 1550]
SOURCE = 0x0002
NUMBER = 1

# Set the slow-control time-out from the uplink, then broadcast from the host
accesses = [["read", "0x0000" if index % 2 == 0 else "0x0010"] for index in range(ACCESSES)]
events = [{"t": 5000, "do": "slow", "number": 2, "target": "0xF000",
           "accesses": [["write", "0x0012", str(TIMEOUT_US)]]},
          {"t": REQUEST_NS, "do": "host", "number": NUMBER, "target": "0xFFFF", "accesses": accesses}]
for port in range(1, 13):
    address = 0x0100 + port
    words = [pk.slow_reply_word(address, int(register, 16), 0) for _, register in accesses]
    reply = pk.reply_transfer(address, SOURCE, NUMBER, words, 0)
    events.append({"t": REQUEST_NS + trm_at_far_end_ns + ANSWER_NS[port - 1], "port": port, "do": "send",
                   "channel": 2, "packets": [[TYPE_NAMES[ptype], "%016x" % payload] for ptype, payload in reply]})

case = {
    "name": "slow_control_broadcast_400_host",
    "description": ("The uplink sets SLOW_CONTROL_TIMEOUT to %d us, and the host then reads %d of the hub's "
                    "registers (HUB_ID and TRIGGER_TIMEOUT in turn) at the broadcast address. The request's "
                    "TRM reaches the far ends %.2f us after the host sends it, and every front end answers "
                    "0.3 to 2 us later with HDR, %d DATs and TRM, given here as fixed sends because the "
                    "reference model times a host request from its last byte. A reply of %d packets does not "
                    "fit the 256-packet slow-control receive region, so while it waits for its merge turn "
                    "the hub must hold it in its far end with the slow-control hold of its IDLs and RTRs. "
                    "The merged reply must reach the host with no port missing, the far end of port 12, whose "
                    "reply waits longest, must have been held, and the hub must send no RTR and refuse no "
                    "packet on any port. Of the %d DATs the merge keeps 512 and sets status bit 14. The "
                    "runner prints the reply's times. This file is written by "
                    "tests/cases/generators/slow_control_broadcast_400_host.py."
                    % (TIMEOUT_US, ACCESSES, trm_at_far_end_ns / 1000.0, ACCESSES, ACCESSES + 2,
                       13 * ACCESSES)),
    "length": "short",
    "end_ns": end_ns,
    "front_ends": {"default": {"auto": False}},
    "link_checks": {
        "stay_up": list(range(13)),
        "counters": [
            {"source": "hub", "counter": "refused", "most": 0},
            {"source": "hub", "counter": "rtr_sent", "most": 0},
            {"source": "far_end", "counter": "hold_starts", "ports": [12], "least": 1},
        ],
        "slow_reply_times": True,
    },
    "events": events,
}

# Keep each access, packet and port list on one line
text = json.dumps(case, indent=1)
text = re.sub(r"\[\n\s*(\d+(,\n\s*\d+)*)\n\s*\]",
              lambda found: "[%s]" % ", ".join(re.findall(r"\d+", found.group(1))), text)
text = re.sub(r'\[\n\s*("[^"]*"),\n\s*("[^"]*")\n\s*\]', r"[\1, \2]", text)
text = re.sub(r'\[\n\s*("[^"]*"),\n\s*("[^"]*"),\n\s*("[^"]*")\n\s*\]', r"[\1, \2, \3]", text)
with open(sys.argv[1], "w") as handle:
    handle.write(text + "\n")
