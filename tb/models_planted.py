#!/usr/bin/env python3
# Planted faults in front of the FT232H and SDRAM models
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["tb/models_tb.sv", "tb/ft232h_model.sv", "tb/sdram_model.sv"]

# Each plant and the error that its model must report
PLANTS = [
    ("none", None),
    ("power_up", "inside the power-up wait"),
    ("burst_length", "is not a burst of four"),
    ("trcd", "inside tRCD"),
    ("twr", "inside tWR"),
    ("trp", "inside tRP"),
    ("unwritten", "never written"),
    ("refresh", "no refresh"),
    ("ft_setup", "setup violated"),
    ("ft_oe", "RD# low without OE#"),
    ("ft_siwu", "SIWU# low not right after"),
]


def main():
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "models_tb")
    print("models: building models_tb", flush=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "--top-module", "models_tb",
                                 "--Mdir", os.path.join(work, "obj"), "-o", binary] + SOURCES,
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        print("FAIL models_tb does not build, see %s/build.log" % work)
        print("0 passed, 1 failed")
        return 1

    # The host sends one TRM, which the bench writes back as its reply.
    stimulus = os.path.join(work, "stim.txt")
    with open(stimulus, "w") as handle:
        handle.write("0 host send TRM 0002000100000201\n")

    passed = failed = 0
    for plant, wanted in PLANTS:
        try:
            result = subprocess.run([binary, "+plant=" + plant, "+stim=" + stimulus], cwd=work, capture_output=True,
                                    text=True, timeout=300)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output, result = "", None
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        finished = result is not None and result.returncode == 0 and "SDRAM sequence done" in output \
            and "FT232H sequence done" in output
        if wanted is None:
            good = finished and not errors
            detail = "clean run" if good else "%d errors, first: %s" % (len(errors), errors[:1])
        else:
            good = finished and any(wanted in line for line in errors)
            detail = "caught: %s" % next(line for line in errors if wanted in line) if good else \
                "not caught, %d other errors" % len(errors)
        print("%s %s: %s" % ("PASS" if good else "FAIL", plant, detail), flush=True)
        passed += good
        failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
