#!/usr/bin/env python3
"""Counterexamples of an equivalence report as patterns for the ECO patch"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the equivalence checker")
    parser.add_argument("--patterns", required=True, help="patterns file, extended in place")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    failing = report.get("diagnosis", {}).get("failing") or []
    try:
        patterns = json.load(open(arguments.patterns))
    except FileNotFoundError:
        patterns = {"generated": "by make patch-patterns from the equivalence checker's counterexamples; do not edit",
                    "patterns": []}

    # each failing point names the register outputs and ports that decide it
    added = 0
    for point in failing:
        leaves = point.get("leaves")
        if not leaves:
            continue
        pattern = {}
        for name, value in leaves.items():
            if ":" in name:
                register, pin = name.rsplit(":", 1)
                pattern[f"reg {register} {pin.upper()}"] = int(value)
            else:
                pattern[f"port {name}"] = int(value)
        if pattern not in patterns["patterns"]:
            patterns["patterns"].append(pattern)
            added += 1
    if added == 0:
        sys.exit(f"equiv_patterns: {arguments.report} gives no new counterexample ({len(failing)} failing points)")
    json.dump(patterns, open(arguments.patterns, "w"), indent=1, sort_keys=True)
    print(f"equiv_patterns: {added} patterns added, {len(patterns['patterns'])} in {arguments.patterns}")


if __name__ == "__main__":
    main()
