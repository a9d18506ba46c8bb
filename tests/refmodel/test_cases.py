# Scenario case outcome tests

import os

import pytest

from hubref.generate import generate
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


def test_trigger_behind_uplink_error_is_exempt(outcome):
    triggers = {entry["number"]: entry for entry in outcome("readout_request_error_then_trigger")["triggers"]}
    assert triggers[1]["exempt_ports"] == []
    assert triggers[2]["exempt_ports"] == list(range(1, 13))


def test_large_subevent_fragments(outcome):
    expected = outcome("subevent_over_66k")
    datagrams = expected["udp"][0]
    assert len(expected["udp"]) == 1 and len(datagrams) == 47
    assert expected["subevents"][0]["length"] * 8 == 67992
    assert [bytes.fromhex(item)[6] for item in datagrams] == [0] * 46 + [0x80]
