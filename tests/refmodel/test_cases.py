# Scenario case outcome tests

import json
import os

import pytest

from hubref.generate import generate
from hubref.model import Run
from hubref.constants import HDR as HDR_TYPE
from hubref.scenario import load

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


@pytest.fixture(scope="module")
def outcome(tmp_path_factory):
    results = {}

    def run(name):
        if name not in results:
            outdir = tmp_path_factory.mktemp(name)
            expected, runs = generate(load(os.path.join(CASES, name + ".json")), str(outdir), log=lambda text: None)
            results[name] = expected
        return results[name]
    return run


def summary(expected):
    return [(entry["number"], entry["late"], entry["missing"], entry["errors"], entry["flags"])
            for entry in expected["subevents"]]


def test_power_cycle_is_flagged(outcome):
    expected = outcome("power_cycle_mid_block")
    assert summary(expected) == [(1, False, 0x20, 0x20, 0x2), (2, False, 0, 0, 0)]
    assert expected["drops"] == [{"port": 5, "time_ns": 20000, "latest_ns": 30000}]


def test_lane_drop_resume_sends_the_rest_late(outcome):
    expected = outcome("lane_drop_resume")
    assert summary(expected) == [(1, False, 0x10, 0, 0), (1, True, 0, 0, 0x1), (2, False, 0, 0, 0)]
    assert expected["rejoins"] == [{"port": 4, "time_ns": 40000}]


def test_port_drop_mid_transfer(outcome):
    expected = outcome("port_drop_mid_transfer")
    assert summary(expected) == [(1, False, 0x100, 0, 0), (2, False, 0, 0, 0)]


def test_lane_side_resets_flag_their_ports(outcome):
    assert summary(outcome("reset_lane_left"))[0] == (1, False, 0x7E, 0x7E, 0x2)
    assert summary(outcome("reset_lane_right"))[0] == (1, False, 0x1F80, 0x1F80, 0x2)


def test_core_reset_restarts_the_sequence(outcome):
    expected = outcome("reset_core")
    assert [(entry["number"], entry["sequence"]) for entry in expected["subevents"]] == [(2, 0)]


def test_dead_lane_never_joins(outcome):
    expected = outcome("noisy_dead_lane")
    assert expected["dead"] == [{"port": 9}]
    assert all(not key.startswith("9/") for key in expected["streams"])


def test_large_subevent_fragments(outcome):
    expected = outcome("subevent_over_66k")
    datagrams = expected["udp"][0]
    assert len(expected["udp"]) == 1 and len(datagrams) == 47
    assert expected["subevents"][0]["length"] * 8 == 67992
    assert [bytes.fromhex(item)[6] for item in datagrams] == [0] * 46 + [0x80]


def trigger_entry(expected, number):
    return [entry for entry in expected["triggers"] if entry["number"] == number][0]


def exempt_ports(expected, number):
    return trigger_entry(expected, number)["exempt_ports"]


def test_trigger_behind_a_corrupted_readout_request_keeps_the_bound(outcome):
    expected = outcome("readout_request_error_then_trigger")
    assert exempt_ports(expected, 1) == []
    assert exempt_ports(expected, 2) == []
    assert max(trigger_entry(expected, 2)["model_latency_ns"].values()) <= expected["latency_bound_ns"]

    # Check that trigger 2 leaves the far end within two slots of its offer
    scenario = load(os.path.join(CASES, "readout_request_error_then_trigger.json"))
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    run.execute(scenario.events)
    assert run.links[0].far_tx.corrupted[0][1] == "pkt1"
    assert run.uplink_trigger_slots()[2] <= 15220 + 2 * 220


def test_corrupted_trigger_is_exempt(tmp_path):
    scenario = {"name": "corrupted_trigger", "length": "short", "end_ns": 50000,
                "front_ends": {"default": {"data_packets": 2}},
                "events": [{"t": 10000, "do": "trigger", "number": 1},
                           {"t": 15000, "do": "corrupt", "slot": "pkt0"},
                           {"t": 15000, "do": "trigger", "number": 2},
                           {"t": 20000, "do": "trigger", "number": 3}]}
    path = tmp_path / "corrupted_trigger.json"
    path.write_text(json.dumps(scenario))
    expected, runs = generate(load(str(path)), str(tmp_path / "out"), log=lambda text: None)
    assert exempt_ports(expected, 1) == []
    assert exempt_ports(expected, 2) == list(range(1, 13))
    assert exempt_ports(expected, 3) == []


def test_trigger_behind_a_corrupted_slow_control_request_keeps_the_bound(outcome):
    expected = outcome("slow_control_error_then_trigger")
    assert exempt_ports(expected, 2) == []
    scenario = load(os.path.join(CASES, "slow_control_error_then_trigger.json"))
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    run.execute(scenario.events)
    assert [kind for _, kind in run.links[0].far_tx.corrupted] == ["pkt2"]
    assert run.uplink_trigger_slots()[2] <= 15220 + 2 * 220


def test_busy_release_behind_a_corrupted_readout_packet(outcome):
    expected = outcome("readout_error_then_busy_release_right")
    assert expected["replies"] == [{"port": 10, "number": 1, "bound_ns": 1200}]

    # Check the busy-release leaves port 10 right behind the hit packet and is the merge's last reply
    scenario = load(os.path.join(CASES, "readout_error_then_busy_release_right.json"))
    run = Run(scenario, auto=True, corner={"name": "nominal"})
    recorder = run.execute(scenario.events)
    hit = run.links[10].far_tx.corrupted[0][0]
    assert run.reply_slots(10)[1] <= hit + 3 * 220
    assert max(run.reply_slots(port)[1] for port in range(1, 13)) == run.reply_slots(10)[1]
    merged = [time for time, ptype, payload in recorder.rx_log[(0, 0)] if ptype == HDR_TYPE]
    assert merged[0] - run.reply_slots(10)[1] <= 1200


def test_code_error_runs_drop_only_the_port_of_sixteen(outcome):
    expected = outcome("code_error_runs")
    assert expected["drops"] == [{"port": 3, "time_ns": 23000, "latest_ns": 23000 + 1000}]
    assert expected["rejoins"] == [{"port": 3, "time_ns": 23000}]
    assert summary(expected) == [(1, False, 0x8, 0, 0), (1, True, 0, 0, 0x1), (10, False, 0, 0, 0)]


def test_trigger_rounds_exempt_only_the_damaged_ports(outcome):
    expected = outcome("damaged_trigger_rounds_loaded")
    assert [entry["number"] for entry in expected["triggers"]] == list(range(10, 34))
    for entry in expected["triggers"]:
        assert entry["ports"] == list(range(1, 13)) and entry["exempt_ports"] == [3, 10]
    assert expected["drops"] == [] and expected["rejoins"] == []
    assert [(entry["number"], entry["missing"], entry["flags"]) for entry in expected["subevents"]] == [(1, 0, 0)]


def test_garble_stimulus_and_idle_lane(tmp_path):
    scenario = {"name": "idle_garble", "length": "short", "end_ns": 160000,
                "front_ends": {"default": {"data_packets": 40}},
                "events": [{"t": 10000, "do": "cycle", "number": 1},
                           {"t": 16000, "port": 5, "do": "garble", "symbols": 16}]}
    path = tmp_path / "idle_garble.json"
    path.write_text(json.dumps(scenario))
    generate(load(str(path)), str(tmp_path / "busy"), log=lambda text: None)
    assert "16000 5 garble 16" in (tmp_path / "busy" / "stim.txt").read_text().splitlines()

    # Refuse a garble on a lane that has nothing to send, where the far end would start the run late
    scenario["events"][1]["t"] = 40000
    path.write_text(json.dumps(scenario))
    with pytest.raises(ValueError, match="finds no packet"):
        generate(load(str(path)), str(tmp_path / "idle"), log=lambda text: None)
