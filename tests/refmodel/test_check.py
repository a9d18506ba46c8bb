# Stimulus and checker tests

import json
import os
import re
import subprocess
import sys

import pytest

from hubref.check import Checker, Observation, match_sequence
from hubref.constants import REJOIN_BOUND_NS
from hubref.generate import generate
from hubref.observe import observation_lines
from hubref.scenario import Scenario

REFMODEL = os.environ.get("HUBREF_PATH", os.path.join(os.path.dirname(__file__), "..", "..", "refmodel"))

CASE = {
    "name": "check_case", "end_ns": "rejoin+90000", "connected": [0, 1, 2, 3],
    "front_ends": {"default": {"data_packets": 4}},
    "events": [
        {"t": 10000, "do": "cycle", "number": 1, "readout_after_ns": 1000},
        {"t": 14000, "do": "slow", "number": 1, "target": "0xFFFF", "accesses": [["read", "0x0001"]]},
        {"t": 30000, "port": 3, "do": "drop", "mode": "noise"},
        {"t": 50000, "port": 3, "do": "resume"},
        {"t": "rejoin+60000", "do": "trigger", "number": 2},
    ],
}


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    outdir = tmp_path_factory.mktemp("case")
    expected, runs = generate(Scenario(CASE), str(outdir), log=lambda text: None)
    run, recorder = runs[0]
    lines = observation_lines(run, recorder)
    return outdir, json.loads((outdir / "expected.json").read_text()), lines


def check_lines(expected, lines):
    output = []
    observation = Observation()
    observation.parse(lines)
    good = Checker(expected, observation, output.append).run()
    return good, output


def test_match_sequence_optional_and_wildcard():
    assert match_sequence(["a", {"optional": "b"}, "c"], ["a", "c"])[0]
    assert match_sequence(["a", {"optional": "b"}, "c"], ["a", "b", "c"])[0]
    assert not match_sequence(["a", {"optional": "b"}, "c"], ["a", "b", "b", "c"])[0]
    assert match_sequence(["a", "*", "d"], ["a", "b", "c", "d"])[0]
    assert match_sequence(["a", "*"], ["a"])[0]
    assert not match_sequence(["a", "d"], ["a", "b", "d"])[0]


def test_stimulus_lines(generated):
    outdir, expected, lines = generated
    stim = (outdir / "stim.txt").read_text().splitlines()
    grammar = re.compile(r"^\d+ (\d+ send [0-2] (HDR|DAT|TRM) [0-9a-f]{16}|\d+ (drop (noise|low)|resume|restart|hang|"
                         r"corrupt \S+ (in|out)|respond \d+)|gbe (pause \d+|arp)|hub (config \S+ \S+|reset \S+ \d+|end))$")
    assert all(grammar.match(line) for line in stim)
    times = [int(line.split()[0]) for line in stim]
    assert times == sorted(times)
    assert stim[-1] == "%d hub end" % (REJOIN_BOUND_NS + 90000)
    assert "10000 0 send 0 HDR 0001ffff01000001" in stim
    assert "30000 3 drop noise" in stim

    # Check the start-up write of ETHERNET_CONTROL and the ARP request come before the case's traffic
    start = stim.index("2000 0 send 2 HDR 0001f0000001fff0")
    assert stim[start:start + 4] == ["2000 0 send 2 HDR 0001f0000001fff0", "2000 0 send 2 DAT 0200004800000001",
                                     "2000 0 send 2 TRM 0001fff000000249", "6000 gbe arp"]
    assert all(line.startswith("0 ") for line in stim[:start])
    assert expected["links_up_by_ns"] == 10000


def test_model_observation_passes(generated):
    outdir, expected, lines = generated
    good, output = check_lines(expected, lines)
    assert good, output
    assert output[-1].endswith(" 0 failed")
    assert any(line.startswith("PASS trigger 1 port 2") for line in output)
    assert any(line.startswith("PASS drop 3 at 30000") for line in output)


def test_missing_packet_fails(generated):
    outdir, expected, lines = generated
    victim = next(index for index, line in enumerate(lines) if " 2 rx 2 DAT" in line)
    good, output = check_lines(expected, lines[:victim] + lines[victim + 1:])
    assert not good
    assert any(line.startswith("FAIL stream 2/2") for line in output)


def test_reordered_transfers_fail(generated):
    outdir, expected, lines = generated
    uplink = [index for index, line in enumerate(lines) if " 0 rx 0 " in line]
    changed = list(lines)
    changed[uplink[0]], changed[uplink[2]] = changed[uplink[2]], changed[uplink[0]]
    good, output = check_lines(expected, changed)
    assert any(line.startswith("FAIL stream 0/0") for line in output)


def test_slow_trigger_fails(generated):
    outdir, expected, lines = generated
    start = next(int(line.split()[0]) for line in lines if line.endswith("0 trig_first 1"))
    changed = [line for line in lines if not line.endswith("1 trig_last 1")]
    changed.append("%d 1 trig_last 1" % (start + 1201))
    good, output = check_lines(expected, changed)
    assert "FAIL trigger 1 port 1: latency 1201 ns over 1200 ns" in output


def test_late_link_down_fails(generated):
    outdir, expected, lines = generated
    changed = [line for line in lines if not line.endswith("3 link down")]
    changed.append("40001 3 link down")
    good, output = check_lines(expected, changed)
    assert any(line.startswith("FAIL drop 3 at 30000") for line in output)


def test_changed_datagram_fails(generated):
    outdir, expected, lines = generated
    index = next(index for index, line in enumerate(lines) if " gbe udp " in line)
    text = lines[index]
    lines = list(lines)
    lines[index] = text[:-1] + ("0" if text[-1] != "0" else "1")
    good, output = check_lines(expected, lines)
    assert any(line.startswith("FAIL udp") for line in output)


def test_unparsed_line_fails(generated):
    outdir, expected, lines = generated
    good, output = check_lines(expected, lines + ["12345 1 rx 9 HDR 00"])
    assert not good
    assert output[0].startswith("FAIL parse")


def test_command_line_exit_status(generated, tmp_path):
    outdir, expected, lines = generated
    observed = tmp_path / "observed.txt"
    observed.write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, PYTHONPATH=REFMODEL)
    command = [sys.executable, "-m", "hubref", "check", str(outdir / "expected.json"), str(observed)]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^\d+ passed, 0 failed$", result.stdout.splitlines()[-1])
    observed.write_text("\n".join(lines) + "\nnonsense\n")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].endswith("1 failed")


def test_frame_headers(generated):
    outdir, expected, lines = generated
    good, output = check_lines(expected, lines)
    assert "PASS frame 0" in output
    index = next(index for index, line in enumerate(lines) if " gbe frame " in line)
    time, _, _, data = lines[index].split()
    frame = bytearray.fromhex(data)
    frame[22] = 63
    changed = list(lines)
    changed[index] = "%s gbe frame %s" % (time, frame.hex())
    good, output = check_lines(expected, changed)
    assert "FAIL frame 0: TTL, IPv4 header checksum" in output


def test_generate_refuses_fragile_cases(tmp_path):
    held = {"name": "held", "end_ns": 150000, "connected": [0, 1],
            "front_ends": {"1": {"data_packets": 0, "readout_ns": 20000}},
            "events": [{"t": 10000, "do": "readout", "number": 1, "repeat": 5, "period_ns": 2000}]}
    with pytest.raises(ValueError, match="readout request 5 held"):
        generate(Scenario(held), str(tmp_path / "held"), log=lambda text: None)
    quick = {"name": "quick", "end_ns": 50000, "front_ends": {"default": {"busy_ns": 1000}}, "events": []}
    with pytest.raises(ValueError, match="busy_ns must be at least 1500"):
        Scenario(quick)
    short = {"name": "short", "end_ns": 20000, "events": [{"t": 10000, "do": "trigger", "number": 1}]}
    with pytest.raises(ValueError, match="end_ns must be at least"):
        generate(Scenario(short), str(tmp_path / "short"), log=lambda text: None)
    rejoining = {"name": "rejoining", "end_ns": "rejoin+60000", "connected": [0, 1, 2],
                 "events": [{"t": 10000, "port": 2, "do": "drop", "mode": "noise"},
                            {"t": 30000, "port": 2, "do": "resume"},
                            {"t": 40000, "do": "trigger", "number": 1}]}
    with pytest.raises(ValueError, match="while port 2 may still be rejoining"):
        generate(Scenario(rejoining), str(tmp_path / "rejoining"), log=lambda text: None)


def test_replies_after_a_lane_reset_follow_the_rejoin_bound(tmp_path):
    with open(os.path.join(os.path.dirname(__file__), "..", "cases", "reset_lane_left.json")) as handle:
        scenario = Scenario(json.load(handle))
    generate(scenario, str(tmp_path), log=lambda text: None)
    reset_end = next(event["time"] + event["length_ns"] for event in scenario.events if event["event"] == "reset")

    # Check no busy-release for the trigger sent at the reset end can precede the uplink's latest rejoin
    replies = [int(line.split()[0]) for line in (tmp_path / "stim.txt").read_text().splitlines()
               if re.match(r"^\d+ ([1-9]|1[0-2]) send 0 HDR [0-9a-f]{12}0064$", line)]
    assert replies and min(replies) >= reset_end + REJOIN_BOUND_NS

    # Check the ports of the reset side may miss that trigger, while the other side must get it in time
    expected = json.loads((tmp_path / "expected.json").read_text())
    entry = next(trigger for trigger in expected["triggers"] if trigger["number"] == 100)
    assert entry["ports"] == list(range(7, 13))
    assert set(range(1, 7)) <= set(entry["optional_ports"]) and set(range(1, 7)) <= set(entry["exempt_ports"])


def test_subevent_structure_check():
    from hubref import subevent as se
    from hubref.check import subevent_problems
    words = se.subevent_words(0xF000, 1, 1, [(2, 3, [(1, 0x11), (2, 0x22)])], 0, 0, 0, 5)
    good = [item.hex() for item in se.fragment(words, 5, late=False)]
    assert subevent_problems(good) == [("subevent 5 structure", None)]
    words[-1] = (7 << 32) | 5
    bad = [item.hex() for item in se.fragment(words, 5, late=False)]
    assert subevent_problems(bad) == [("subevent 5 structure", "trailer 1 gives length 7 and sequence 5")]
    long_words = list(words[:3]) + [0xB10C020300000000 | (200 << 16)] + [0] * 200 + words[-2:]
    cut = [item.hex() for item in se.fragment(long_words, 5, late=False)][:-1]
    assert subevent_problems(cut)[-1] == ("subevent 5 structure", "no last fragment")


def test_rejoin_after_the_bound_fails(generated):
    outdir, expected, lines = generated
    rejoin = expected["rejoins"][0]
    late = rejoin["time_ns"] + expected["rejoin_bound_ns"] + 1000
    moved = []
    for line in lines:
        fields = line.split()
        if fields[1:] == [str(rejoin["port"]), "link", "up"] and int(fields[0]) >= rejoin["time_ns"]:
            line = "%d %d link up" % (late, rejoin["port"])
        moved.append(line)
    short = dict(expected, end_ns=late + 1000)
    good, output = check_lines(short, sorted(moved, key=lambda text: int(text.split()[0])))
    assert not good
    assert any(text.startswith("FAIL rejoin") for text in output)


def test_core_reset_allows_a_cut_subevent_only_at_the_reset(tmp_path):
    with open(os.path.join(os.path.dirname(__file__), "..", "cases", "reset_core.json")) as handle:
        scenario = Scenario(json.load(handle))
    expected, runs = generate(scenario, str(tmp_path), log=lambda text: None)
    expected = json.loads((tmp_path / "expected.json").read_text())
    run, recorder = runs[0]
    lines = [line for line in observation_lines(run, recorder) if " gbe frame " not in line]
    reset = next(event["time"] for event in scenario.events if event["event"] == "reset")

    # Place a header-only datagram marked last, as a core reset leaves it, right after the reset
    cut = "%d gbe udp 0000000000008001f000000101010000" % (reset + 1000)
    good, output = check_lines(expected, sorted(lines + [cut], key=lambda text: int(text.split()[0])))
    assert good, [text for text in output if text.startswith("FAIL")]

    # Check the same datagram after the next sub-event fails
    late = "%d gbe udp 0000000000008001f000000101010000" % (scenario.end_ns - 1000)
    good, output = check_lines(expected, sorted(lines + [late], key=lambda text: int(text.split()[0])))
    assert not good


def test_enable_reply_must_carry_status_zero(generated):
    outdir, expected, lines = generated
    reply = [index for index, line in enumerate(lines) if " 0 rx 2 TRM f000fff0" in line][0]
    time = lines[reply].split()[0]
    for status, good in (("0000", True), ("0001", False), ("0004", False)):
        changed = list(lines)
        changed[reply] = "%s 0 rx 2 TRM f000fff0%s0000" % (time, status)
        result, output = check_lines(expected, changed)
        assert result == good, (status, [text for text in output if text.startswith("FAIL")])


def rate_lines(count, gap_ns, size):
    payload = "00" * size
    return ["%d gbe udp %s" % (10000 + index * gap_ns, payload) for index in range(count)]


def test_rate_check():
    expected = {"streams": {}, "udp": [["*"]], "triggers": [], "connected": [], "dead": [], "drops": [],
                "rejoins": [], "links_up_by_ns": 0, "latency_bound_ns": 1200, "exempt_latency_bound_ns": 20000,
                "rejoin_bound_ns": 70000, "end_ns": 3000000, "frame": {},
                "rate": {"bound_mb_s": 100.0, "span_ns": 2000000}}

    # 1472 bytes every 14.72 us is 100 MB/s, and one nanosecond more per datagram is under it
    good, output = check_lines(expected, rate_lines(201, 14720, 1472))
    assert good and "PASS rate 100.00 MB/s over 2944 us in 201 datagrams" in output
    good, output = check_lines(expected, rate_lines(201, 14721, 1472))
    assert not good and any(text.startswith("FAIL rate 99.99 MB/s") for text in output)

    # Check a span under 2 ms fails however fast, and so does a run without datagrams
    good, output = check_lines(expected, rate_lines(100, 12000, 1472))
    assert not good and any(text.endswith("span shorter than 2000 us") for text in output)
    good, output = check_lines(expected, [])
    assert not good and any(text.startswith("FAIL rate 0.00 MB/s over 0 us in 0 datagrams") for text in output)


def test_reply_latency_check():
    expected = {"streams": {"0/0": [[["HDR f000000100000007", "TRM f000000700000000"]]]}, "udp": [[]],
                "triggers": [], "connected": [], "dead": [], "drops": [], "rejoins": [], "links_up_by_ns": 0,
                "latency_bound_ns": 1200, "exempt_latency_bound_ns": 20000, "rejoin_bound_ns": 70000,
                "end_ns": 50000, "frame": {}, "replies": [{"port": 10, "number": 7, "bound_ns": 1200}]}
    for merged, good in ((21200, True), (21201, False)):
        lines = ["20000 10 reply_first 7", "%d 0 rx 0 HDR f000000100000007" % merged,
                 "%d 0 rx 0 TRM f000000700000000" % (merged + 220)]
        result, output = check_lines(expected, lines)
        assert result == good, output
    result, output = check_lines(expected, ["21000 0 rx 0 HDR f000000100000007", "21220 0 rx 0 TRM f000000700000000"])
    assert not result and "FAIL reply 7 port 10: no reply_first on port 10 or no merged HDR on the uplink" in output
