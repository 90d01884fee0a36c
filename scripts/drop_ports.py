#!/usr/bin/env python3
"""Turn top-level ports of a netlist into internal wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit(f"drop_ports: module {top} not found")

    # remove the names from the port list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: no port named {', '.join(missing)} on {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # declare each one as a wire instead
    for port in ports:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: no declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_ports: {', '.join(args.port)} made internal in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
