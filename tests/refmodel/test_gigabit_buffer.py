# Gigabit buffer tests

from hubref import constants as k
from hubref.constants import HDR, TRM, READOUT
from hubref.model import Run
from hubref.scenario import Scenario

# Gigabit FIFO, four datagram slots, and the builder's four block slots of 128 packets and a header
HELD_WORDS = 512 + 4 * 183 + 4 * 129


def test_full_buffer_holds_back_the_readout_status():
    # Twelve ports of 400 DATs come in at about three times the line rate, so the last block waits for room
    scenario = Scenario({"end_ns": 600000, "front_ends": {"default": {"data_packets": 400}},
                         "events": [{"t": 10000, "do": "readout", "number": 1}]})
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    recorder = run.execute(scenario.events)
    status = [(time, ptype, payload) for time, ptype, payload in recorder.rx_log[(0, READOUT)]]
    assert [(ptype, payload) for _, ptype, payload in status] == [(HDR, 0xF000000100000001), (TRM, 0xF000000100000000)]
    assert [(entry["number"], entry["missing"], entry["length"]) for entry in recorder.subevents] == [(1, 0, 4875)]

    # Count the words not yet on the line when the status reaches the uplink
    sent = [(time, (len(data) - 8) // 8) for time, data, _ in recorder.datagrams]
    assert sum(words for _, words in sent) == 4875
    held = sum(words for time, words in sent if time > status[0][0])
    last_data = max(time for time, channel, ptype, _ in run.links[1].far_tx.sent_log if channel == READOUT and ptype == TRM)
    print("status at %d ns, last TRM from port 1 at %d ns, %d words held" % (status[0][0], last_data, held))

    # The builder took the last block once the block, the trailer and a datagram fitted, and a datagram left since
    assert HELD_WORDS - 2 * k.DATAGRAM_WORDS < held <= HELD_WORDS
    assert status[0][0] > last_data + 100000
