#!/usr/bin/env python3
"""Reset simulation of jep_slice for unknown outputs."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, bench top included")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--label", required=True, help="rtl or netlist, for the log name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    label = "Reset %s:" % arguments.label
    for path in arguments.sources + arguments.model + [arguments.bench]:
        if not os.path.isfile(path):
            print("FAIL %s missing file %s" % (label, path))
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    log_path = os.path.join(arguments.work, "reset_x_%s.log" % arguments.label)

    # run the bench
    print("%s simulating %d sources" % (label, len(arguments.sources)), flush=True)
    start = time.time()
    command = shlex.split(arguments.simulator) + arguments.model + arguments.sources + [arguments.bench]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print("FAIL %s time-out after %d s, see %s" % (label, arguments.timeout, log_path))
        return 1
    except OSError as error:
        print("FAIL %s cannot run the simulator: %s" % (label, error))
        return 1
    print("%s ran in %.1f s" % (label, time.time() - start), flush=True)

    # read its report
    unknown = []
    passed = False
    summary = None
    with open(log_path) as log:
        for line in log:
            if not line.startswith("RESETX") and "RESETX" not in line:
                continue
            print("  " + line.rstrip())
            if line.startswith("RESETX unknown"):
                unknown.append(line.split()[3])
            elif line.startswith("RESETX PASSED"):
                passed = True
            elif re.match(r"RESETX \d+ results", line):
                summary = line
    if result.returncode != 0 or not passed or unknown or summary is None:
        reason = "unknown %s" % " ".join(unknown) if unknown else "exit %d" % result.returncode
        print("FAIL %s %s, see %s" % (label, reason, log_path))
        return 1
    print("%s PASSED, no output unknown after the reset" % label)
    return 0


if __name__ == "__main__":
    sys.exit(main())
