# Writer of slow_control_broadcast_84_host.json
import json
import re
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "refmodel"))
from hubref import packets as pk
from hubref.constants import TYPE_NAMES

REQUEST_NS = 10000
TRM_AT_FAR_END_NS = int(sys.argv[2]) if len(sys.argv) > 2 else 21756
ANSWER_NS = [300, 1850, 700, 1400, 450, 2000, 1000, 550, 1700, 850, 1250, 1550]
ACCESSES = 84
SOURCE = 0x0002
NUMBER = 1

accesses = [["read", "0x0000" if index % 2 == 0 else "0x0010"] for index in range(ACCESSES)]
events = [{"t": REQUEST_NS, "do": "host", "number": NUMBER, "target": "0xFFFF", "accesses": accesses}]
for port in range(1, 13):
    address = 0x0100 + port
    words = [pk.slow_reply_word(address, int(register, 16), 0) for _, register in accesses]
    reply = pk.reply_transfer(address, SOURCE, NUMBER, words, 0)
    events.append({"t": REQUEST_NS + TRM_AT_FAR_END_NS + ANSWER_NS[port - 1], "port": port, "do": "send",
                   "channel": 2, "packets": [[TYPE_NAMES[ptype], "%016x" % payload] for ptype, payload in reply]})
case = {
    "name": "slow_control_broadcast_84_host",
    "description": ("The host reads 84 of the hub's registers (HUB_ID and TRIGGER_TIMEOUT in turn) at the "
                    "broadcast address with the default slow-control time-out of 100 us. The request's TRM "
                    "reaches the far ends 21.76 us after the host sends it, and every front end answers "
                    "0.3 to 2 us later with HDR, 84 DATs and TRM, given here as fixed sends because the "
                    "reference model times a host request from its last byte. Each reply of 86 packets "
                    "must wait whole in its port's slow-control receive queue until the merge reaches the "
                    "port, so the merge must end within the time-out with no port missing. Of the 1092 "
                    "DATs the merge keeps 512 and sets status bit 14. This file is written by "
                    "tests/cases/generators/slow_control_broadcast_84_host.py."),
    "length": "short",
    "end_ns": 650000,
    "front_ends": {"default": {"auto": False}},
    "events": events,
}
# Keep each access and packet on one line
text = json.dumps(case, indent=1)
text = re.sub(r'\[\n\s*("[^"]*"),\n\s*("[^"]*")\n\s*\]', r"[\1, \2]", text)
with open(sys.argv[1], "w") as handle:
    handle.write(text + "\n")
