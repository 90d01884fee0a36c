#!/usr/bin/env python3
"""Utilization of the jep_slice layout."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checker, check_core, read_def, read_lef, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--low", type=float, default=0.40)
    parser.add_argument("--high", type=float, default=0.60)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.settings] + arguments.lef:
        if not os.path.isfile(path):
            print("FAIL Utilization: missing file %s" % path)
            return 1
    start = time.time()
    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef)
    print("Reading %s" % arguments.def_file, flush=True)
    design = read_def(arguments.def_file)

    # The floorplan check takes its band from the layout settings; here the band is the layout's own limit.
    settings.update(core_utilization=arguments.low, utilization_tolerance=0.0,
                    utilization_growth=arguments.high - arguments.low)
    checker = Checker()
    core = check_core(design, settings, masters, True, checker)
    if core is None or checker.failures:
        print("FAIL Utilization: %s" % "; ".join(checker.failures))
        return 1
    print("Utilization: PASSED in %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
