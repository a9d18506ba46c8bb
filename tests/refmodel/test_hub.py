# Hub model tests

import pytest

from hubref import constants as k
from hubref.constants import HDR, DAT, TRM
from hubref import packets as pk
from hubref.model import Run
from hubref.scenario import Scenario


def simulate(data):
    scenario = Scenario(data)
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    recorder = run.execute(scenario.events)
    return run, recorder


def received(recorder, port, channel):
    return [(ptype, payload) for _, ptype, payload in recorder.rx_log.get((port, channel), [])]


def words_of(recorder):
    # Join the datagrams of each sub-event into 64-bit words
    by_sequence = {}
    for _, data, (sequence, _) in recorder.datagrams:
        body = data[8:]
        words = [int.from_bytes(body[index:index + 8], "big") for index in range(0, len(body), 8)]
        by_sequence.setdefault(sequence, []).extend(words)
    return by_sequence


def slow_replies(recorder):
    # Leave out the reply to the start-up write of ETHERNET_CONTROL
    replies = received(recorder, 0, 2)
    assert replies[:3] == [(HDR, 0xF00000010001FFF0), (DAT, 0xF000004800000001), (TRM, 0xF000FFF000000000)]
    return replies[3:]


def pattern(port, number, index):
    return (port << 56) | (number << 40) | (((index * 0x9E37) & 0xFFFF) << 16) | index


def test_trigger_reaches_every_active_port_unchanged():
    run, recorder = simulate({"end_ns": 30000, "connected": [0, 1, 7, 12],
                              "events": [{"t": 10000, "do": "trigger", "number": 5, "type": 10, "info": 60}]})
    for port in (1, 7, 12):
        assert received(recorder, port, 0) == [(HDR, 0x0001FFFF0A3C0005)]
    for port in (2, 6, 11):
        assert received(recorder, port, 0) == []


def test_merged_busy_release():
    run, recorder = simulate({"end_ns": 30000, "connected": [0, 1, 2],
                              "front_ends": {"1": {"busy_status": 0x0004}, "2": {"busy_status": 0x0100}},
                              "events": [{"t": 10000, "do": "trigger", "number": 9}]})
    assert received(recorder, 0, 0) == [(HDR, 0xF000000100000009), (TRM, 0xF000000901040000)]


def test_missing_port_mask_after_drop():
    run, recorder = simulate({"end_ns": 40000, "connected": [0, 1, 2, 3],
                              "front_ends": {"default": {"busy_ns": 6000}},
                              "events": [{"t": 10000, "do": "trigger", "number": 1},
                                         {"t": 12000, "port": 3, "do": "drop", "mode": "noise"}]})
    assert received(recorder, 0, 0) == [(HDR, 0xF000000100000001), (TRM, 0xF000000180000008)]
    downs = [time for time, port, state in recorder.links if port == 3 and state == "down"]
    assert downs and 12000 <= downs[0] <= 22000


def test_late_reply_with_old_number_is_discarded():
    run, recorder = simulate({"end_ns": 50000, "connected": [0, 1, 5],
                              "front_ends": {"5": {"busy_ns": 6000}},
                              "events": [{"t": 10000, "do": "trigger", "number": 1},
                                         {"t": 20000, "do": "trigger", "number": 2},
                                         {"t": 22500, "port": 5, "do": "busy_release", "number": 1,
                                          "status": "0x0011"}]})
    assert received(recorder, 0, 0) == [
        (HDR, 0xF000000100000001), (TRM, 0xF000000100000000),
        (HDR, 0xF000000100000002), (TRM, 0xF000000200000000),
    ]
    assert "discard reply port 5 channel 0 number 1" in recorder.notes


def test_trigger_merge_times_out():
    run, recorder = simulate({"end_ns": 60000, "connected": [0, 1, 2],
                              "hub": {"trigger_timeout": 20000},
                              "front_ends": {"2": {"ignore_triggers": [3]}},
                              "events": [{"t": 10000, "do": "trigger", "number": 3}]})
    assert received(recorder, 0, 0) == [(HDR, 0xF000000100000003), (TRM, 0xF000000380000004)]
    assert recorder.rx_log[(0, 0)][-1][0] > 30000


def test_three_port_subevent_words():
    # Port 1 sends one DAT, port 2 sends 200 DATs in two blocks, port 5 sends none
    run, recorder = simulate({"end_ns": 120000, "connected": [0, 1, 2, 5],
                              "front_ends": {"1": {"data_packets": 1}, "2": {"data_packets": 200},
                                             "5": {"data_packets": 0}},
                              "events": [{"t": 10000, "do": "readout", "number": 7, "type": 1}]})
    port1 = [0xB10C010300030000, 0x0101000100010007, pattern(1, 7, 0), 0x0101000700000800]
    data2 = [pattern(2, 7, index) for index in range(200)]
    port2_first = [0xB10C020100800000, 0x0102000100c80007] + data2[:127]
    port5 = [0xB10C050300020000, 0x0105000100000007, 0x0105000700000000]
    checksum2 = sum((word >> shift) & 0xFFFF for word in data2 for shift in (48, 32, 16, 0)) & 0xFFFF
    port2_second = [0xB10C0202004a0000] + data2[127:] + [0x0102000700000000 | checksum2]
    body = [0xF000000701010000] + port1 + port2_first + port5 + port2_second
    length = len(body) + 2
    assert length == 214
    expected = body + [0xE0F5000000000000, (length << 32) | 0]
    assert words_of(recorder) == {0: expected}
    heads = [data[:8] for _, data, _ in recorder.datagrams]
    assert heads == [bytes([0, 0, 0, 0, 0, 0, 0x00, 1]), bytes([0, 0, 0, 0, 0, 1, 0x80, 1])]
    assert received(recorder, 0, 1) == [(HDR, 0xF000000100000007), (TRM, 0xF000000700000000)]


def test_late_data_after_readout_timeout():
    run, recorder = simulate({"end_ns": 80000, "connected": [0, 1, 2],
                              "hub": {"readout_timeout": 8000},
                              "front_ends": {"1": {"data_packets": 0, "readout_ns": 1500},
                                             "2": {"data_packets": 0, "readout_ns": 20000}},
                              "events": [{"t": 10000, "do": "readout", "number": 4, "type": 2}]})
    words = words_of(recorder)
    assert words[0] == [0xF000000402010000, 0xB10C010300020000, 0x0101000100000004, 0x0101000400000000,
                        0xE0F5000400000004, (6 << 32) | 0]
    assert words[1] == [0xF000000400010000, 0xB10C020300020000, 0x0102000100000004, 0x0102000400000000,
                        0xE0F5000000000001, (6 << 32) | 1]
    flags = [data[6] for _, data, _ in recorder.datagrams]
    assert flags == [0x80, 0xC0]
    assert received(recorder, 0, 1) == [(HDR, 0xF000000100000004), (TRM, 0xF000000480000004)]


def test_power_cycle_flags_the_lost_transfer():
    # Port 3 keeps the sub-event open until port 2 is back with its new session
    run, recorder = simulate({"end_ns": 150000, "connected": [0, 1, 2, 3],
                              "front_ends": {"1": {"data_packets": 0}, "2": {"data_packets": {"1": 200, "default": 0}},
                                             "3": {"data_packets": 200}},
                              "events": [{"t": 10000, "do": "readout", "number": 1},
                                         {"t": 20000, "port": 2, "do": "power_cycle", "off_ns": 5000}]})
    words = words_of(recorder)
    assert list(words) == [0]
    assert words[0][-2] == 0xE0F5000400040002
    downs = [time for time, port, state in recorder.links if port == 2 and state == "down"]
    assert downs and downs[0] <= 30000


def test_lane_drop_resume_loses_nothing():
    run, recorder = simulate({"end_ns": 150000, "connected": [0, 1, 2],
                              "front_ends": {"1": {"data_packets": 0}, "2": {"data_packets": 200}},
                              "events": [{"t": 10000, "do": "readout", "number": 1},
                                         {"t": 20000, "port": 2, "do": "drop", "mode": "noise"},
                                         {"t": 35000, "port": 2, "do": "resume"}]})
    words = words_of(recorder)
    data = [word for word in words[1] if word >> 56 == 2 and (word >> 40) & 0xFFFF == 1]
    assert data == [pattern(2, 1, index) for index in range(200)]
    assert words[0][-2] == 0xE0F5000400000000
    assert words[1][-2] == 0xE0F5000000000001


def test_slow_control_address_classes():
    access = [["read", "0x0010"], ["write", "0x0040", "0x1234"]]
    run, recorder = simulate({
        "end_ns": 80000, "connected": [0, 1, 2],
        "hub": {"address": "0xF000", "group": "0x22"},
        "front_ends": {"1": {"address": "0x0201", "group": "0x22", "registers": {"0x0010": "0x11"}},
                       "2": {"address": "0x0202", "group": "0x33", "registers": {"0x0010": "0x22"}}},
        "events": [{"t": 10000, "do": "slow", "number": 1, "target": "0xF000", "accesses": access},
                   {"t": 20000, "do": "slow", "number": 2, "target": "0xFFFF", "accesses": access},
                   {"t": 30000, "do": "slow", "number": 3, "target": "0xFF22", "accesses": access},
                   {"t": 40000, "do": "slow", "number": 4, "target": "0x0202", "accesses": access},
                   {"t": 50000, "do": "slow", "number": 5, "target": "0x0000", "accesses": access}]})
    assert slow_replies(recorder) == [
        (HDR, 0xF000000100020001), (DAT, 0xF0000010000003E8), (DAT, 0xF000004000001234), (TRM, 0xF000000100000000),
        (HDR, 0xF000000100060002), (DAT, 0xF0000010000003E8), (DAT, 0xF000004000001234), (DAT, 0x0201001000000011), (DAT, 0x0201004000001234),
        (DAT, 0x0202001000000022), (DAT, 0x0202004000001234), (TRM, 0xF000000200000000),
        (HDR, 0xF000000100040003), (DAT, 0xF0000010000003E8), (DAT, 0xF000004000001234), (DAT, 0x0201001000000011), (DAT, 0x0201004000001234),
        (TRM, 0xF000000300000000),
        (HDR, 0xF000000100020004), (DAT, 0x0202001000000022), (DAT, 0x0202004000001234), (TRM, 0xF000000400000000),
        (HDR, 0xF000000100000005), (TRM, 0xF000000500000000),
    ]
    assert len(received(recorder, 1, 2)) == 4 * 4


def test_port_readded_only_between_merges():
    run, recorder = simulate({"end_ns": 80000, "connected": [0, 1, 2],
                              "hub": {"trigger_timeout": 200000},
                              "front_ends": {"1": {"ignore_triggers": [1]}},
                              "events": [{"t": 10000, "do": "trigger", "number": 1},
                                         {"t": 12000, "port": 2, "do": "drop", "mode": "low"},
                                         {"t": 20000, "port": 2, "do": "resume"},
                                         {"t": 40000, "do": "trigger", "number": 2}]})
    assert [payload & 0xFFFF for ptype, payload in received(recorder, 2, 0)] == [1]


def test_register_status_bits():
    # Read an unused address (status bit 0) and write the read-only HUB_ID (status bit 2)
    run, recorder = simulate({"end_ns": 40000, "connected": [0],
                              "events": [{"t": 10000, "do": "slow", "number": 6, "target": "0xF000",
                                          "accesses": [["read", "0x0099"], ["write", "0x0000", "0x5"],
                                                       ["read", "0x0000"]]}]})
    assert slow_replies(recorder) == [
        (HDR, 0xF000000100030006), (DAT, 0xF000009900000000), (DAT, 0xF000000000000005),
        (DAT, 0xF000000000010100), (TRM, 0xF000000600050000),
    ]


def test_trm_checksum_error_marks_the_port():
    # Port 2 sends one DAT of 0x0001000100010001 with a TRM checksum of 5 instead of 4
    packets = [["HDR", "0102000100010003"], ["DAT", "0001000100010001"], ["TRM", "0102000300000005"]]
    run, recorder = simulate({"end_ns": 40000, "connected": [0, 2],
                              "front_ends": {"2": {"auto": False}},
                              "events": [{"t": 10000, "do": "readout", "number": 3},
                                         {"t": 14000, "port": 2, "do": "send", "channel": 1, "packets": packets}]})
    words = words_of(recorder)
    assert words[0][-2] == 0xE0F5000000040000


def test_four_readout_requests_are_forwarded_ahead():
    # Port 1 answers each request 20 us after it arrives, so only four requests may reach it before the first status
    run, recorder = simulate({"end_ns": 200000, "connected": [0, 1],
                              "front_ends": {"1": {"data_packets": 0, "readout_ns": 20000}},
                              "events": [{"t": 10000, "do": "readout", "number": 1, "repeat": 5, "period_ns": 500}]})
    arrivals = [(time, payload & 0xFFFF) for time, ptype, payload in recorder.rx_log[(1, 1)] if ptype == HDR]
    assert [number for _, number in arrivals] == [1, 2, 3, 4, 5]
    assert arrivals[3][0] < recorder.subevents[0]["time"] < arrivals[4][0]
    assert [entry["number"] for entry in recorder.subevents] == [1, 2, 3, 4, 5]
    assert [entry["sequence"] for entry in recorder.subevents] == [0, 1, 2, 3, 4]
    assert "readout request 5 held by the open readouts" in recorder.notes


def test_port_that_skips_a_readout_is_missing_at_once():
    # Port 2 answers only request 2, so it must be missing in sub-event 1 without a time-out
    run, recorder = simulate({"end_ns": 120000, "connected": [0, 1, 2],
                              "front_ends": {"default": {"data_packets": 2, "readout_ns": 8000},
                                             "2": {"ignore_readouts": [1]}},
                              "events": [{"t": 10000, "do": "readout", "number": 1},
                                         {"t": 10500, "do": "readout", "number": 2}]})
    assert [(entry["number"], entry["late"], entry["missing"], entry["flags"]) for entry in recorder.subevents] == [
        (1, False, 1 << 2, 0), (2, False, 0, 0)]
    assert recorder.subevents[0]["time"] < 40000


def test_restart_marks_every_queued_readout():
    run, recorder = simulate({"end_ns": "rejoin+100000", "connected": [0, 1, 2],
                              "front_ends": {"default": {"data_packets": 100, "readout_ns": 2000}},
                              "events": [{"t": 10000, "do": "readout", "number": 1, "repeat": 3, "period_ns": 500},
                                         {"t": 14000, "port": 2, "do": "power_cycle", "off_ns": 3000}]})
    assert [(entry["number"], entry["missing"], entry["errors"], entry["flags"])
            for entry in recorder.subevents if not entry["late"]] == [(number, 1 << 2, 1 << 2, 0x2)
                                                                       for number in (1, 2, 3)]


def test_sixth_overlapping_trigger_gets_no_merge():
    run, recorder = simulate({"end_ns": 60000, "connected": [0, 1],
                              "front_ends": {"1": {"busy_ns": 20000}},
                              "events": [{"t": 10000, "do": "trigger", "number": 1, "repeat": 6, "period_ns": 1000}]})
    numbers = [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(0, 0)] if ptype == HDR]
    assert numbers == [1, 2, 3, 4, 5]
    assert [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(1, 0)]] == [1, 2, 3, 4, 5, 6]
    assert "trigger 6 forwarded without a merge" in recorder.notes


def test_first_block_waits_for_the_session_credit():
    scenario = Scenario({"name": "credit", "end_ns": 40000, "connected": [0, 1], "events": []})
    run = Run(scenario, auto=False, corner={"name": "nominal"})
    for link in run.links.values():
        link.start()
    link = run.links[1]

    # Check both senders wait from link up until the credit ACK arrives
    run.sim.run(k.STARTUP_NS)
    assert link.far_tx.awaiting_ack and link.hub_tx.awaiting_ack
    run.sim.run(k.STARTUP_NS + k.ACK_NS)
    assert not link.far_tx.awaiting_ack and not link.hub_tx.awaiting_ack

    # Check a restart owes a new credit
    link.restart()
    run.sim.run(k.STARTUP_NS + k.ACK_NS + k.RESTART_DETECT_NS + k.STARTUP_NS)
    assert link.far_tx.awaiting_ack and link.hub_tx.awaiting_ack
    run.sim.run(k.STARTUP_NS + k.ACK_NS + k.RESTART_DETECT_NS + k.STARTUP_NS + k.ACK_NS)
    assert not link.far_tx.awaiting_ack


def test_first_block_leaves_one_ack_after_link_up():
    run, recorder = simulate({"name": "credit_block", "end_ns": 60000, "connected": [0, 1],
                              "events": [{"t": 500, "port": 1, "do": "readout_data", "number": 1, "count": 2}]})
    first = [time for time, channel, _, _ in run.links[1].far_tx.sent_log if channel == 1]
    assert first and first[0] >= k.STARTUP_NS + k.ACK_NS


def test_ethernet_port_waits_for_its_enable():
    late_data = {"end_ns": 60000, "front_ends": {"1": {"auto": False}},
                 "events": [{"t": 10000, "port": 1, "do": "readout_data", "number": 3, "count": 4}]}
    run, recorder = simulate(dict(late_data, connected=[0, 1]))
    assert len(recorder.datagrams) == 1 and run.hub.registers.values[0x0048] == 1
    run, recorder = simulate(dict(late_data, connected=[1]))
    assert recorder.datagrams == [] and len(run.hub.gbe.queue) == 1


def test_core_reset_clears_the_enable():
    events = [{"t": 10000, "do": "cycle", "number": 1, "readout_after_ns": 1000},
              {"t": 30000, "port": "hub", "do": "reset", "domain": "core", "length_ns": 400},
              {"t": "rejoin+40000", "do": "cycle", "number": 2, "readout_after_ns": 1000}]
    write = {"t": "rejoin+30000", "do": "slow", "number": 5, "target": "0xF000", "accesses": [["write", "0x0048", "1"]]}
    for extra, sent in (([], 1), ([write], 2)):
        run, recorder = simulate({"end_ns": "rejoin+90000", "connected": [0, 1, 2], "events": events + extra})
        assert len(recorder.datagrams) == sent


def port_changes(recorder, port):
    return [(time, state) for time, port_seen, state in recorder.links if port_seen == port]


def test_hung_port_is_dropped_and_rejoins():
    run, recorder = simulate({"end_ns": "rejoin+300000", "connected": [0, 1, 9],
                              "front_ends": {"default": {"data_packets": 254, "readout_ns": 2000}},
                              "events": [{"t": 10000, "do": "readout", "number": 1},
                                         {"t": 20000, "port": 9, "do": "hang"},
                                         {"t": 22000, "do": "trigger", "number": 2, "repeat": 10,
                                          "period_ns": 2000},
                                         {"t": 150000, "port": 9, "do": "resume"}]})
    changes = port_changes(recorder, 9)
    assert changes[1][1] == "down" and 22000 + k.HANG_TIMEOUTS_NS < changes[1][0] <= 22000 + 1420 + k.HANG_TIMEOUTS_MAX_NS
    assert changes[2][1] == "up" and changes[2][0] >= changes[1][0] + k.HANG_HOLD_OFF_NS
    assert [(entry["number"], entry["late"], entry["missing"], entry["flags"]) for entry in recorder.subevents] == [
        (1, False, 1 << 9, 0x8), (1, True, 0, 0x1)]

    # The triggers sent before the drop reach the port after the rejoin, in order
    numbers = [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(9, 0)]]
    assert numbers == list(range(2, 12))
    assert recorder.rx_log[(9, 0)][0][0] > changes[2][0]


def hung_scenario(triggers, resume=240000):
    return {"end_ns": "rejoin+300000", "connected": [0, 1, 9],
            "events": [{"t": 20000, "port": 9, "do": "hang"}] + triggers + [
                {"t": resume, "port": 9, "do": "resume"}]}


def test_hung_port_waits_for_the_seventeenth_time_out():
    # Every trigger time-out restarts the hung count, so the seventeenth after the first store drops the
    # port, whether the trigger is alone or more follow it closer than a time-out or further apart
    spacings = [[{"t": 22000, "do": "trigger", "number": 2}],
                [{"t": 22000, "do": "trigger", "number": 2, "repeat": 10, "period_ns": 2000}],
                [{"t": 22000, "do": "trigger", "number": 2, "repeat": 5, "period_ns": 6000}]]
    drops = []
    for triggers in spacings:
        run, recorder = simulate(hung_scenario(triggers))
        changes = port_changes(recorder, 9)
        assert [state for _, state in changes] == ["up", "down", "up"]
        assert changes[2][0] >= changes[1][0] + k.HANG_HOLD_OFF_NS
        drops.append(changes[1][0])
    assert drops[0] == drops[1] == drops[2]
    assert 22000 + k.HANG_TIMEOUTS_NS < drops[0] <= 22000 + 1420 + k.HANG_TIMEOUTS_MAX_NS

    # The sixteenth time-out at the latest cadence still comes before the drop
    assert drops[0] > 22000 + 1420 + 568 * 8 + 15 * k.HANG_TIMEOUT_NS


def test_hung_port_resumed_in_time_stays_up():
    run, recorder = simulate(hung_scenario([{"t": 22000, "do": "trigger", "number": 2, "repeat": 10,
                                             "period_ns": 2000}], resume=60000))
    assert [state for _, state in port_changes(recorder, 9)] == ["up"]
    numbers = [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(9, 0)]]
    assert numbers == list(range(2, 12))


def test_hung_drop_bound_ignores_the_trigger_spacing():
    from hubref.generate import hangs, drops_and_rejoins
    earliest = 22000 + k.HANG_TIMEOUTS_NS
    latest = 22000 + k.SLOT_NS + k.LATENCY_BOUND_NS + k.HANG_TIMEOUTS_MAX_NS
    spacings = [[{"t": 22000, "do": "trigger", "number": 2, "repeat": 10, "period_ns": 2000}],
                [{"t": 22000, "do": "trigger", "number": 2, "repeat": 55, "period_ns": 220}],
                [{"t": 22000, "do": "trigger", "number": 2}],
                [{"t": 22000, "do": "trigger", "number": 2, "repeat": 5, "period_ns": 6000}]]
    for triggers in spacings:
        scenario = Scenario(hung_scenario(triggers, resume=150000))
        assert hangs(scenario) == [(9, 20000, earliest, latest, 150000, True)]

        # The drop is checked from the hang, the rejoin from the hold-off after the earliest drop
        drops, rejoins, _ = drops_and_rejoins(scenario, [])
        assert {"port": 9, "time_ns": 20000, "latest_ns": latest} in drops
        assert rejoins == [{"port": 9, "time_ns": earliest + k.HANG_HOLD_OFF_NS}]

    # A resume between the earliest and the latest drop leaves the drop open, one before the earliest
    # expects none
    triggers = [{"t": 22000, "do": "trigger", "number": 2}]
    assert hangs(Scenario(hung_scenario(triggers, resume=100000))) == [(9, 20000, earliest, latest, 100000, False)]
    assert hangs(Scenario(hung_scenario(triggers, resume=60000))) == [(9, 20000, None, None, 60000, False)]
    drops, rejoins, _ = drops_and_rejoins(Scenario(hung_scenario(triggers, resume=100000)), [])
    assert all(entry["port"] != 9 for entry in drops + rejoins)


def test_front_end_queues_a_readout_request_behind_its_transfer():
    run, recorder = simulate({"end_ns": 200000, "connected": [0, 1], "front_ends": {"1": {"data_packets": 300}},
                              "events": [{"t": 10000, "do": "readout", "number": 1}]})
    front_end = run.front_ends[1]
    requests = {}
    for number in (7, 8):
        request = pk.readout_request(0x0001, number, 1)
        for ptype, payload in request:
            front_end.receive(1, ptype, payload)
        requests[number] = run.sim.now

    # Check the reply to request 8 waits for the end of the transfer of 7, then for its own response time
    run.sim.run(400000)
    starts = [time for time, port, channel, packets in recorder.sends if port == 1 and channel == 1]
    ends = [time for time, channel, ptype, payload in run.links[1].far_tx.sent_log if channel == 1 and ptype == TRM]
    numbers = [packets[0][1] & 0xFFFF for _, port, channel, packets in recorder.sends if port == 1 and channel == 1]
    assert numbers == [1, 7, 8]
    assert starts[1] == requests[7] + 3000 and requests[8] < ends[1] and starts[2] == ends[1] + 3000


def garble_scenario(symbols):
    return {"end_ns": 150000, "connected": [0, 1, 2],
            "front_ends": {"1": {"data_packets": 0}, "2": {"data_packets": 60}},
            "events": [{"t": 10000, "do": "readout", "number": 1},
                       {"t": 20000, "port": 2, "do": "garble", "symbols": symbols}]}


def transfer_words(recorder, port, number):
    words = words_of(recorder)
    return [word for sequence in sorted(words) for word in words[sequence]
            if word >> 56 == port and (word >> 40) & 0xFFFF == number]


def test_code_error_run_of_sixteen_drops_the_port_and_loses_nothing():
    run, recorder = simulate(garble_scenario(16))
    changes = [(time, state) for time, port, state in recorder.links if port == 2]
    assert [state for _, state in changes] == ["up", "down", "up"]
    assert 20000 + k.LOCK_LOSS_SYMBOLS * k.SYMBOL_NS <= changes[1][0] <= 20000 + k.GARBLE_DROP_BOUND_NS
    assert transfer_words(recorder, 2, 1) == [pattern(2, 1, index) for index in range(60)]
    assert [(entry["number"], entry["late"], entry["missing"]) for entry in recorder.subevents] == [
        (1, False, 1 << 2), (1, True, 0)]


def test_code_error_run_of_fifteen_only_delays_packets():
    clean_run, clean = simulate({**garble_scenario(15), "events": garble_scenario(15)["events"][:1]})
    run, recorder = simulate(garble_scenario(15))
    assert [state for _, port, state in recorder.links if port == 2] == ["up"]
    assert transfer_words(recorder, 2, 1) == [pattern(2, 1, index) for index in range(60)]
    assert [(entry["number"], entry["late"], entry["missing"]) for entry in recorder.subevents] == [(1, False, 0)]

    # Check the run lost the packets of the slots it covered and each came again later
    lost = [time for time, kind in run.links[2].far_tx.corrupted if kind == "garble"]
    assert 1 <= len(lost) <= 3 and all(20000 <= time < 20000 + k.SLOT_NS + 15 * k.SYMBOL_NS for time in lost)
    assert recorder.subevents[0]["time"] > clean.subevents[0]["time"]


def test_trigger_copies_damaged_by_sequence_number():
    from hubref.generate import stimulus
    data = {"end_ns": 80000, "connected": [0, 1, 2],
            "events": [{"t": 9000, "port": 1, "do": "corrupt", "slot": "pkt0", "direction": "out", "copies": 3,
                        "repeat": 2},
                       {"t": 10000, "do": "trigger", "number": 5},
                       {"t": 10500, "do": "trigger", "number": 6},
                       {"t": 30000, "do": "trigger", "number": 7}]}
    run, recorder = simulate(data)

    # Each claim takes the next trigger not yet delivered and damages three of its copies
    assert [number for _, number in run.links[1].hub_tx.corrupted_triggers] == [5, 5, 5, 6, 6, 6]
    assert run.links[2].hub_tx.corrupted_triggers == []
    assert [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(1, 0)]] == [5, 6, 7]
    assert [line for line in stimulus(Scenario(data), []) if "corrupt" in line] == ["9000 1 corrupt pkt0 out 3"] * 2

    # Copies are counted for the hub's packets of channels 0 and 2 only
    for slot, direction in (("pkt0", "in"), ("pkt1", "out"), ("IDL", "out")):
        event = {"t": 9000, "port": 1, "do": "corrupt", "slot": slot, "direction": direction, "copies": 3}
        with pytest.raises(ValueError):
            Scenario({"end_ns": 80000, "events": [event]})


def damaged_trigger_scenario(copies, follower=True, cable_ns=0):
    front_end = {"cable_ns": cable_ns} if cable_ns else {}
    events = [{"t": 9000, "port": 3, "do": "corrupt", "slot": "pkt0", "direction": "out", "copies": copies},
              {"t": 10000, "do": "trigger", "number": 5}]
    if follower:
        events.append({"t": 10940, "do": "trigger", "number": 6})
    return {"end_ns": "rejoin+200000", "connected": [0, 1, 3], "front_ends": {"3": front_end}, "events": events}


def test_rtr_round_counts_as_a_try():
    # A whole follower shows the far end the gap, so every replay comes from an RTR round, which must restart
    # the hung count like a time-out. Fifteen damaged copies keep the port, also behind 700 ns of cable.
    for copies, follower, cable_ns, kind in ((12, True, 0, "rtr"), (15, True, 0, "rtr"), (15, True, 700, "rtr"),
                                             (15, False, 0, "timeout")):
        run, recorder = simulate(damaged_trigger_scenario(copies, follower, cable_ns))
        tries = run.links[3].hub_tx.tries
        assert [state for _, state in port_changes(recorder, 3)] == ["up"]
        assert [(found, count) for _, found, count in tries] == [(kind, index + 1) for index in range(copies)]
        assert all(later - earlier == k.RETRANSMIT_NS + 2 * cable_ns
                   for (earlier, _, _), (later, _, _) in zip(tries, tries[1:]))
        numbers = [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(3, 0)]]
        assert numbers == ([5, 6] if follower else [5])


def test_seventeenth_try_drops_a_working_far_end():
    for follower in (True, False):
        run, recorder = simulate(damaged_trigger_scenario(17, follower))
        tries = run.links[3].hub_tx.tries
        changes = port_changes(recorder, 3)
        assert [state for _, state in changes] == ["up", "down", "up"]
        assert len(tries) == 17 and changes[1][0] == tries[-1][0]
        assert changes[2][0] >= changes[1][0] + k.HANG_HOLD_OFF_NS

        # The port rejoins with its session kept, and the eighteenth copy brings the triggers in order
        numbers = [payload & 0xFFFF for _, ptype, payload in recorder.rx_log[(3, 0)]]
        assert numbers == ([5, 6] if follower else [5])
        assert recorder.rx_log[(3, 0)][0][0] > changes[2][0]


def test_sixteen_damaged_copies_refused():
    from hubref.generate import generate
    with pytest.raises(ValueError, match="loses 16 copies"):
        generate(Scenario(damaged_trigger_scenario(16)), "/nonexistent/never-written", log=lambda text: None)


def test_cable_delays_both_directions():
    from hubref.generate import stimulus
    data = damaged_trigger_scenario(2, cable_ns=700)
    run, recorder = simulate(data)
    plain_run, plain = simulate(damaged_trigger_scenario(2))

    # Each round grows by the cable both ways, and the far end's arrivals are logged at the hub's pin
    assert [time for time, _, _ in run.links[3].hub_tx.tries] == [
        time + (index + 1) * 1400 for index, (time, _, _) in enumerate(plain_run.links[3].hub_tx.tries)]
    assert recorder.rx_log[(3, 0)][0][0] == plain.rx_log[(3, 0)][0][0] + 2 * 1400
    assert recorder.rx_log[(1, 0)] == plain.rx_log[(1, 0)]
    assert [line for line in stimulus(Scenario(data), []) if "cable" in line] == ["0 3 cable 700"]

    # The busy-release leaves the far end a cable later and reaches the hub another cable later
    assert run.reply_slots(3)[5] == plain_run.reply_slots(3)[5] + 2 * 1400 + 2 * 700
    for cable_ns in (-1, k.CABLE_MAX_NS + 1):
        with pytest.raises(ValueError):
            Scenario(damaged_trigger_scenario(2, cable_ns=cable_ns))
