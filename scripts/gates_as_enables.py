#!/usr/bin/env python3
"""Formal model of RTL with its library clock gates read as enables (run as yosys -y gates_as_enables.py -- ARGS)."""

import argparse
import fnmatch
import sys

from pyosys import libyosys as ys

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe")


def name_of(thing):
    return thing.name.str().lstrip("\\")


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.is_wire() else ("", str(bit.data))


class Nets:
    """Bits joined by the module's connections, as SigMap would give them."""

    def __init__(self, module):
        self.parent = {}
        for pair in module.connections():
            for left, right in zip(pair[0].to_sigbit_vector(), pair[1].to_sigbit_vector()):
                self.join(bit_key(left), bit_key(right))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def __call__(self, signal):
        return [self.find(bit_key(bit)) for bit in signal.to_sigbit_vector()]


def gate_enables(module, args):
    sigmap = Nets(module)
    gates = [cell for cell in module.selected_cells() if cell.type.str() == "\\" + args.gate]
    if not gates:
        raise SystemExit(f"gates_as_enables: no cell {args.gate} in {name_of(module)}")

    # index the flops by their clock
    flops = {}
    clock_users = {}
    for cell in module.selected_cells():
        for pin, signal in cell.connections_.items():
            for bit in sigmap(signal):
                clock_users.setdefault(bit, []).append((cell, pin.str()))
        if cell.type.str() in FLOPS:
            flops.setdefault(sigmap(cell.getPort(ys.IdString("\\CLK")))[0], []).append(cell)

    bypassed = 0
    for index, gate in enumerate(gates):
        name = name_of(gate)
        clock = gate.getPort(ys.IdString("\\CLK"))
        enable = gate.getPort(ys.IdString("\\GATE"))
        test = gate.getPort(ys.IdString("\\SCE"))
        gated = gate.getPort(ys.IdString("\\GCLK"))
        gated_bit = sigmap(gated)[0]
        driven = flops.get(gated_bit, [])
        others = [f"{name_of(cell)}.{pin}" for cell, pin in clock_users.get(gated_bit, [])
                  if cell is not gate and cell not in driven]
        if others:
            raise SystemExit(f"gates_as_enables: {name} drives {', '.join(others[:4])}, not only flop clocks")
        module.remove(gate)

        # wire a bypassed gate's flops to its clock
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.bypass):
            module.connect(gated, clock)
            print(f"gates_as_enables: {name}: {len(driven)} flops on its clock")
            bypassed += 1
            continue

        # the latch holds GATE | SCE through the high phase, so each edge loads exactly when it was set
        open_signal = module.Or(ys.IdString(f"$gate_open${index}"), enable, test)
        for flop in driven:
            kind = flop.type.str()
            if flop.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
                raise SystemExit(f"gates_as_enables: {name_of(flop)} behind {name} takes the falling edge")
            data = flop.getPort(ys.IdString("\\D"))
            output = flop.getPort(ys.IdString("\\Q"))
            flop_enable = open_signal
            if kind.endswith("e"):
                own = flop.getPort(ys.IdString("\\EN"))
                if flop.getParam(ys.IdString("\\EN_POLARITY")).as_int() == 0:
                    own = module.Not(ys.IdString(f"$own_not${name_of(flop)}"), own)
                flop_enable = module.And(ys.IdString(f"$own_and${name_of(flop)}"), own, open_signal)
            flop_name = flop.name
            if kind.startswith("$aldff"):
                load = flop.getPort(ys.IdString("\\ALOAD"))
                value = flop.getPort(ys.IdString("\\AD"))
                polarity = flop.getParam(ys.IdString("\\ALOAD_POLARITY")).as_int() == 1
                module.remove(flop)
                module.addAldffe(flop_name, clock, flop_enable, load, data, output, value, True, True, polarity)
            elif kind.startswith("$adff"):
                reset = flop.getPort(ys.IdString("\\ARST"))
                value = flop.getParam(ys.IdString("\\ARST_VALUE"))
                polarity = flop.getParam(ys.IdString("\\ARST_POLARITY")).as_int() == 1
                module.remove(flop)
                module.addAdffe(flop_name, clock, flop_enable, reset, data, output, value, True, True, polarity)
            else:
                module.remove(flop)
                module.addDffe(flop_name, clock, flop_enable, data, output, True, True)
        print(f"gates_as_enables: {name}: {len(driven)} flops take GATE | SCE as their enable")

    return len(gates), bypassed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="cell of the clock gates")
    parser.add_argument("--bypass", action="append", default=[], help="gate instances wired to their clock, as patterns")
    parser.add_argument("--expect", type=int, required=True, help="gates in the design")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(sys.argv[1:])

    design = ys.Design()
    ys.run_pass(f"read_slang --top {args.top} " + " ".join(args.files), design)
    ys.run_pass(f"hierarchy -check -top {args.top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory", design)
    ys.run_pass("opt_clean", design)

    module = design.top_module()
    count, bypassed = gate_enables(module, args)
    ys.run_pass("check -assert", design)
    ys.run_pass(f"write_rtlil {args.output}", design)
    print(f"gates_as_enables: {count} gates, {bypassed} wired to their clock, {count - bypassed} read as enables, in {args.output}")
    if count != args.expect:
        print(f"gates_as_enables: {count} gates found, {args.expect} expected", file=sys.stderr)
        sys.exit(1)


main()
