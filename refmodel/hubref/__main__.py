# Command line

import argparse
import os
import sys

from . import scenario as scenario_file
from .check import check
from .generate import generate
from .observe import observation_lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m hubref")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write stim.txt and expected.json for a scenario")
    make.add_argument("case")
    make.add_argument("outdir")
    make.add_argument("--observe", action="store_true", help="also write the model's own observation log")
    compare = commands.add_parser("check", help="compare an observation log with expected.json")
    compare.add_argument("expected")
    compare.add_argument("observed")
    arguments = parser.parse_args(argv)

    if arguments.command == "generate":
        scenario = scenario_file.load(arguments.case)
        expected, runs = generate(scenario, arguments.outdir)
        if arguments.observe:
            run, recorder = runs[0]
            path = os.path.join(arguments.outdir, "model_observed.txt")
            with open(path, "w") as handle:
                handle.write("\n".join(observation_lines(run, recorder)) + "\n")
            print("generate: model observation written to %s" % path)
        return 0

    try:
        good = check(arguments.expected, arguments.observed)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL check could not run: %s" % error)
        print("0 passed, 1 failed")
        return 1
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
