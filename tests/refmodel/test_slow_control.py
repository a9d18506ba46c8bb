# Slow-control merge tests

from hubref.constants import HDR, DAT, TRM, SLOW
from hubref import packets as pk
from hubref.model import Run
from hubref.scenario import Scenario


def start(data):
    scenario = Scenario(data)
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    return run, run.execute(scenario.events)


def merged_replies(recorder):
    # Leave out the reply to the start-up write of ETHERNET_CONTROL
    replies = recorder.rx_log.get((0, SLOW), [])
    assert [payload for _, _, payload in replies[:3]] == [0xF00000010001FFF0, 0xF000004800000001, 0xF000FFF000000000]
    return replies[3:]


def request_slots(run):
    # Slots of the case's one request on the uplink, after the start-up write
    return [time for time, channel, _, _ in run.links[0].far_tx.sent_log if channel == SLOW and time > 5000]


def test_higher_port_waits_for_a_lower_port():
    # Port 2 answers 10 us before port 1, so its reply must wait in its queue until port 1 has answered
    run, recorder = start({"end_ns": 20000, "connected": [0, 1, 2],
                           "front_ends": {"1": {"slow_ns": 12000, "registers": {"0x0010": "0x11"}},
                                          "2": {"registers": {"0x0010": "0x22"}}},
                           "events": [{"t": 10000, "do": "slow", "number": 3, "target": "0xFFFF",
                                       "accesses": [["read", "0x0010"]]}]})
    print("at 20 us: waiting", sorted(run.hub.merges[SLOW][0].waiting))
    assert [(port, channel) for _, port, channel, _ in recorder.sends[-1:]] == [(2, SLOW)]
    assert sorted(run.hub.merges[SLOW][0].waiting) == [1, 2]
    assert len(run.hub.replies[SLOW][2]) == 1

    # Check the merge closes on port 1's reply and keeps port order
    run.sim.run(80000)
    assert [(ptype, payload) for _, ptype, payload in merged_replies(recorder)] == [
        (HDR, 0xF000000100030003), (DAT, 0xF0000010000003E8), (DAT, 0x0101001000000011),
        (DAT, 0x0102001000000022), (TRM, 0xF000000300000000)]


def test_silent_lower_port_takes_the_higher_ports_with_it():
    # Port 1 never answers, so the replies of ports 2 and 3 still wait at the time-out
    run, recorder = start({"end_ns": 80000, "connected": [0, 1, 2, 3], "hub": {"slow_timeout": 20000},
                           "front_ends": {"1": {"auto": False}},
                           "events": [{"t": 10000, "do": "slow", "number": 3, "target": "0x0102",
                                       "accesses": [["read", "0x0010"]]}]})
    replies = merged_replies(recorder)
    print("merged reply", [(time, "%016x" % payload) for time, _, payload in replies])
    assert [(ptype, payload) for _, ptype, payload in replies] == [(HDR, 0xF000000100000003),
                                                                   (TRM, 0xF00000038000000E)]
    assert replies[0][0] > 10000 + 20000
    assert [port for _, port, channel, _ in recorder.sends if channel == SLOW] == [0, 0, 2, 3]


def test_request_longer_than_the_timeout():
    # 120 writes take about 30 us on the uplink, so the 20 us time-out has run out before the TRM arrives
    run, recorder = start({"end_ns": 150000, "connected": [0, 1, 2], "hub": {"slow_timeout": 20000},
                           "events": [{"t": 10000, "do": "slow", "number": 4, "target": "0xFFFF",
                                       "write_run": {"register": "0x0100", "count": 120, "data": "0x5000"}}]})
    slots = request_slots(run)
    print("request from %d to %d ns" % (slots[0], slots[-1]))
    assert len(slots) == 122 and slots[-1] - slots[0] > 20000
    replies = merged_replies(recorder)
    assert [(ptype, payload) for _, ptype, payload in replies] == [(HDR, 0xF000000100000004),
                                                                   (TRM, 0xF000000480000007)]

    # Check the front ends still took every write and their late replies were discarded
    for port in (1, 2):
        assert len(recorder.rx_log[(port, SLOW)]) == 122
        assert run.front_ends[port].registers == {0x0100 + offset: 0x5000 + offset for offset in range(120)}
        assert "discard reply port %d channel 2 number 4 with no merge" % port in recorder.notes


def test_timeout_counts_from_the_request_header():
    # 60 writes take about 15 us to arrive, and port 2 stays silent, so the merge ends on its time-out
    run, recorder = start({"end_ns": 150000, "connected": [0, 1, 2], "hub": {"slow_timeout": 60000},
                           "front_ends": {"2": {"auto": False}},
                           "events": [{"t": 10000, "do": "slow", "number": 5, "target": "0x0101",
                                       "write_run": {"register": "0x0200", "count": 60, "data": "0x7000"}}]})
    slots = request_slots(run)
    replies = merged_replies(recorder)
    print("request from %d to %d ns, merged reply at %d ns" % (slots[0], slots[-1], replies[0][0]))
    assert slots[-1] - slots[0] > 14000
    assert 0 < replies[0][0] - (slots[0] + 60000) <= 2000
    words = [0x0101000000000000 | ((0x0200 + offset) << 32) | (0x7000 + offset) for offset in range(60)]
    assert [(ptype, payload) for _, ptype, payload in replies] == (
        [(HDR, 0xF000000100000000 | (60 << 16) | 5)] + [(DAT, word) for word in words]
        + [(TRM, 0xF000000580000004)])


def test_write_run_gives_consecutive_registers():
    scenario = Scenario({"end_ns": 40000, "events": [
        {"t": 10000, "do": "slow", "number": 7, "target": "0x0101", "accesses": [["read", "0x0002"]],
         "write_run": {"register": "0xFFFE", "count": 4, "data": "0xFFFFFFFE"}}]})
    sends = [event for event in scenario.events if event["time"] == 10000]
    assert len(sends) == 1 and sends[0]["channel"] == SLOW
    accesses = [0x0100000200000000, 0x0200FFFEFFFFFFFE, 0x0200FFFFFFFFFFFF, 0x0200000000000000, 0x0200000100000001]
    assert sends[0]["packets"] == ([(HDR, 0x0001010100050007)] + [(DAT, access) for access in accesses]
                                   + [(TRM, 0x0001000700000000 | pk.dat_checksum(accesses))])


# Broadcast reads of three hub timeout registers, which the endpoint answers itself
TIMEOUT_REGISTERS = (0x0010, 0x0011, 0x0012)
HUB_TIMEOUTS = {"trigger_timeout": 20000, "readout_timeout": 30000, "slow_timeout": 500000}


def timeout_reads(count):
    return [["read", "0x%04x" % TIMEOUT_REGISTERS[index % 3]] for index in range(count)]


def read_words(address, values, count):
    return [pk.slow_reply_word(address, TIMEOUT_REGISTERS[index % 3], values[index % 3]) for index in range(count)]


def endpoint_words(count):
    return read_words(0xF000, (20, 30, 500), count)


def broadcast(count, front_ends, end_ns, extra=()):
    return start({"end_ns": end_ns, "hub": HUB_TIMEOUTS, "front_ends": front_ends,
                  "events": [{"t": 10000, "do": "slow", "number": 9, "target": "0xFFFF",
                              "accesses": timeout_reads(count)}] + list(extra)})


def reply_at_timeout(run, recorder):
    # Run past the 500 us time-out and check the merged reply follows it within 2 us
    run.sim.run(700000)
    slots = request_slots(run)
    replies = merged_replies(recorder)
    print("request at %d ns, merged reply at %d ns" % (slots[0], replies[0][0]))
    assert 0 < replies[0][0] - (slots[0] + 500000) <= 2000
    return [(ptype, payload) for _, ptype, payload in replies]


def reply_after_port1(run, recorder):
    # Check the merged reply follows port 1's TRM within 2 us
    port1_end = [time for time, channel, ptype, _ in run.links[1].far_tx.sent_log if channel == SLOW and ptype == TRM]
    replies = merged_replies(recorder)
    print("port 1 reply ends at %d ns, merged reply at %d ns" % (port1_end[0], replies[0][0]))
    assert 0 < replies[0][0] - port1_end[0] <= 2000
    return replies[0][0], [(ptype, payload) for _, ptype, payload in replies]


def test_silent_port_holds_back_the_rest_below_a_full_buffer():
    # 511 endpoint words leave room in the buffer, so port 1 keeps ports 2 to 12 waiting until the time-out
    run, recorder = broadcast(511, {"1": {"auto": False}}, 500000)
    merge = run.hub.merges[SLOW][0]
    print("at 500 us: waiting", sorted(merge.waiting), "held", [port for port in range(2, 13)
                                                               if run.hub.replies[SLOW][port]])
    assert sorted(merge.waiting) == list(range(1, 13)) and not merge.replies
    assert all(len(run.hub.replies[SLOW][port]) == 1 for port in range(2, 13))

    # Check every port is missing in the reply closed by the time-out
    assert reply_at_timeout(run, recorder) == (
        [(HDR, 0xF000000101FF0009)] + [(DAT, word) for word in endpoint_words(511)]
        + [(TRM, 0xF000000980001FFE)])


def test_full_buffer_frees_the_ports_behind_a_silent_port():
    # The endpoint fills the buffer, so ports 2 to 12 are taken as they answer and only port 1 is missing
    for count in (512, 520):
        run, recorder = broadcast(count, {"1": {"auto": False}}, 500000)
        merge = run.hub.merges[SLOW][0]
        print("%d reads, at 500 us: waiting" % count, sorted(merge.waiting), "taken", sorted(merge.replies))
        assert sorted(merge.waiting) == [1] and sorted(merge.replies) == list(range(2, 13))

        # Check the reply closed by the time-out keeps the first 512 DATs with bits 15 and 14 set
        assert reply_at_timeout(run, recorder) == (
            [(HDR, 0xF000000102000009)] + [(DAT, word) for word in endpoint_words(512)]
            + [(TRM, 0xF0000009C0000002)])


def test_full_buffer_keeps_the_strict_order_content():
    port1 = {"slow_ns": 60000, "registers": {"0x0010": "0x11", "0x0011": "0x12", "0x0012": "0x13"}}

    # Port 1 answers last while the 300 endpoint words still leave room in the buffer
    run, recorder = broadcast(300, {"1": port1}, 700000)
    _, packets = reply_after_port1(run, recorder)
    assert packets == (
        [(HDR, 0xF000000102000009)] + [(DAT, word) for word in endpoint_words(300)]
        + [(DAT, word) for word in read_words(0x0101, (0x11, 0x12, 0x13), 212)]
        + [(TRM, 0xF000000940000000)])

    # Port 1 answers last behind a full buffer, and port 7 reports status bit 2 by hand
    port7_reply = [["HDR", "0107000100000009"], ["TRM", "0107000900040000"]]
    extra = [{"t": 300000, "port": 7, "do": "send", "channel": 2, "packets": port7_reply}]
    run, recorder = broadcast(520, {"1": port1, "7": {"auto": False}}, 450000, extra)
    merge = run.hub.merges[SLOW][0]
    print("at 450 us: waiting", sorted(merge.waiting), "taken", sorted(merge.replies))
    assert sorted(merge.waiting) == [1] and sorted(merge.replies) == list(range(2, 13))

    # Check the reply matches the strict order once port 1 answers, well before the time-out
    run.sim.run(700000)
    reply_time, packets = reply_after_port1(run, recorder)
    assert reply_time < 510000
    assert packets == (
        [(HDR, 0xF000000102000009)] + [(DAT, word) for word in endpoint_words(512)]
        + [(TRM, 0xF000000940040000)])
