#!/usr/bin/env python3
# Planted faults in the far-end model
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each fault is one text change to far_end.sv that the loopback checks must catch.
FAULTS = [
    ("duplicate accepted", "    if (ahead != 0) begin", "    if (ahead != 0 && ahead < 128) begin"),
    ("EOB checksum of high halves only", "tx_block_sum = tx_block_sum + packet[63:32] + packet[31:0];",
     "tx_block_sum = tx_block_sum + packet[63:32];"),
    ("ACK without room", "queue_level + BLOCK_PACKETS <= READOUT_DEPTH", "1"),
    ("ACK with zero block and count", "packet = {ACK, ack_queue[0], ack_queue_count[0], 48'd0};",
     "packet = {ACK, 16'd0, 48'd0};"),
]


def main():
    work = os.path.abspath(sys.argv[1])
    with open(os.path.join(ROOT, "tb/far_end.sv")) as handle:
        original = handle.read()
    caught = 0
    for index, (name, before, after) in enumerate(FAULTS):
        directory = os.path.join(work, "fault%d" % index)
        os.makedirs(directory, exist_ok=True)
        if original.count(before) != 1:
            print("FAIL fault %d (%s): its line is gone from far_end.sv" % (index, name), flush=True)
            continue
        with open(os.path.join(directory, "far_end.sv"), "w") as handle:
            handle.write(original.replace(before, after))

        # build the copy and run the loopback checks on it
        print("planted: fault %d (%s) building" % (index, name), flush=True)
        build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                "-Wno-ZERODLY", "-I" + os.path.join(ROOT, "tb"), "--top-module", "loopback_tb",
                                os.path.join(ROOT, "tb/loopback_tb.sv"), os.path.join(directory, "far_end.sv"),
                                "--Mdir", os.path.join(directory, "obj"), "-o", "../loopback_tb"],
                               capture_output=True, text=True)
        if build.returncode != 0:
            print("FAIL fault %d (%s): does not build" % (index, name), flush=True)
            continue
        run = subprocess.run([sys.executable, os.path.join(ROOT, "tb/loopback.py"), "--binary",
                              os.path.join(directory, "loopback_tb"), "--work", directory],
                             capture_output=True, text=True)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode != 0 and failures:
            caught += 1
            print("PASS fault %d (%s) caught: %s" % (index, name, failures[0]), flush=True)
        else:
            print("FAIL fault %d (%s) not caught" % (index, name), flush=True)
    print("%d passed, %d failed" % (caught, len(FAULTS) - caught))
    sys.exit(0 if caught == len(FAULTS) else 1)


if __name__ == "__main__":
    main()
