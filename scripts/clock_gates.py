#!/usr/bin/env python3
"""Take clock gates out of a flat Verilog netlist, or put gates before macro clock pins."""

import argparse
import fnmatch
import re
import sys

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(\s*)(%s)\s+(%s)\s*\((.*?)\);" % (NAME, NAME), re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(%s|[^()]*?)\s*\)" % NAME, re.S)


def instances(text, cell):
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() == cell:
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
            yield match, match.group(3).strip().lstrip("\\"), pins


def rewrite(text, cell, change):
    pieces = []
    last = 0
    for match, name, pins in list(instances(text, cell)):
        pieces.append(text[last:match.start()])
        pieces.append(change(match.group(0), name, pins))
        last = match.end()
    pieces.append(text[last:])
    return "".join(pieces)


def set_pin(block, pin, net):
    pattern = re.compile(r"(\.%s\s*\()\s*(?:%s|[^()]*?)\s*(\))" % (pin, NAME), re.S)
    block, count = pattern.subn(lambda match: match.group(1) + net + " " + match.group(2), block, count=1)
    if count != 1:
        raise SystemExit(f"clock_gates: no pin {pin} to set")
    return block


def bypass(text, args):
    # find the gates by instance name
    gates = {}
    for _, name, pins in instances(text, args.gate):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.instance):
            gates[pins[args.gate_output]] = (name, pins[args.gate_clock])
    if not gates:
        raise SystemExit("clock_gates: no gate matches " + " ".join(args.instance))

    # move every pin on a gate's output to the gate's clock, but the gate's own
    pin = re.compile(r"(\.\w+\s*\()\s*(%s|[^()]*?)\s*(\))" % NAME, re.S)
    moved = {name: 0 for name, _ in gates.values()}

    def move(match):
        net = match.group(2).strip()
        if net not in gates:
            return match.group(0)
        name, clock = gates[net]
        moved[name] += 1
        return match.group(1) + clock + " " + match.group(3)

    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        block = match.group(0)
        is_gate = match.group(2).strip() == args.gate and match.group(3).strip().lstrip("\\") in moved
        if is_gate and args.assign:
            # drive the gate's output from its clock, for netlists whose registers are not cells
            indent = match.group(1)
            net = next(net for net, (name, _) in gates.items() if name == match.group(3).strip().lstrip("\\"))
            block = f"{indent}assign {net} = {gates[net][1]} ;"
            moved[gates[net][0]] = -1
        elif not is_gate and not args.assign:
            block = pin.sub(move, block)
        pieces.append(text[last:match.start()])
        pieces.append(block)
        last = match.end()
    pieces.append(text[last:])
    changes = [f"{name}: replaced by an assign of its clock" if count < 0 else f"{name}: {count} pins moved to its clock"
               for name, count in sorted(moved.items())]
    return "".join(pieces), changes, len(gates)


def insert(text, args):
    changes = []
    wires = []
    added = []

    # one gate for each macro clock pin, opened by that port's select
    def change(block, name, pins):
        for value in args.port:
            clock, select, instance = (value.split(":") + [""])[:3]
            if clock not in pins or select not in pins:
                raise SystemExit(f"clock_gates: {name} has no pin {clock} or {select}")
            gate = f"{name.rpartition('.')[0]}.{instance}" if instance else f"{name}.{clock}_gate"
            enable = f"\\{gate}.select "
            gated = f"\\{gate}.gated "
            wires.append(f"  wire {enable};\n  wire {gated};\n")
            added.append(f"  assign {enable} = ~{pins[select]};\n"
                         f"  {args.gate} \\{gate}  (\n"
                         f"    .{args.gate_clock}({pins[clock]}),\n"
                         f"    .{args.gate_enable}({enable}),\n"
                         f"    .{args.gate_test}({args.test_enable}),\n"
                         f"    .{args.gate_output}({gated})\n  );\n")
            block = set_pin(block, clock, gated)
            changes.append(f"{name}.{clock}: gated by ~{pins[select]}")
        return block

    text = rewrite(text, args.macro, change)

    # declare the new wires after the top's header, and put the gates at its end
    start = re.search(r"^\s*module\s+%s\b.*?\);\n" % re.escape(args.top), text, re.M | re.S)
    if not start:
        raise SystemExit(f"clock_gates: module {args.top} not found")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    return (text[:start.end()] + "".join(wires) + text[start.end():end.start()] + "\n" + "".join(added)
            + text[end.start():]), changes, len(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["bypass", "insert"],
                        help="bypass: wire all that a gate drives to the gate's own clock; "
                             "insert: put a gate opened by the port's select before each macro clock pin")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="cell of the clock gates")
    parser.add_argument("--instance", action="append", default=[], help="bypass: gate instances, as patterns")
    parser.add_argument("--assign", action="store_true",
                        help="bypass: replace each gate by an assign of its clock to its output, and move no pins")
    parser.add_argument("--macro", help="insert: cell of the macros")
    parser.add_argument("--port", action="append", default=[], help="insert: CLOCK:SELECT pins of a macro port, and the name of its gate beside the macro")
    parser.add_argument("--gate-clock", default="CLK")
    parser.add_argument("--gate-enable", default="GATE")
    parser.add_argument("--gate-test", default="SCE")
    parser.add_argument("--gate-output", default="GCLK")
    parser.add_argument("--test-enable", default="1'b0", help="insert: net on the new gates' test enable")
    parser.add_argument("--expect", type=int, required=True,
                        help="bypass: gates to take out; insert: clock pins to gate")
    args = parser.parse_args()
    if args.action == "bypass" and not args.instance:
        parser.error("bypass needs --instance")
    if args.action == "insert" and not (args.macro and args.port):
        parser.error("insert needs --macro and --port")

    with open(args.netlist) as source:
        text = source.read()
    text, changes, count = (bypass if args.action == "bypass" else insert)(text, args)
    for change in changes:
        print(f"clock_gates: {change}")
    if count != args.expect:
        print(f"clock_gates: {count} changed, {args.expect} expected", file=sys.stderr)
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(f"clock_gates: {count} {'gates taken out' if args.action == 'bypass' else 'clock pins gated'} "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
