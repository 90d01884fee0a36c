#!/usr/bin/env python3
"""Faulty copies of a jep_slice netlist for the scan checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_lef  # noqa: E402
from scan_shift import Failure, Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"__(sdf|df|edf|sedf|dlx|dlr|dlclkp|sdlclkp)")

# gates that keep their pins under another function, and the output pin of each
OTHER_FUNCTION = {
    "and2": ("or2", "X"), "or2": ("and2", "X"), "nand2": ("nor2", "Y"), "nor2": ("nand2", "Y"),
    "and3": ("or3", "X"), "or3": ("and3", "X"), "nand3": ("nor3", "Y"), "nor3": ("nand3", "Y"),
    "a21oi": ("o21ai", "Y"), "o21ai": ("a21oi", "Y"), "a21o": ("o21a", "X"), "o21a": ("a21o", "X"),
    "a22oi": ("o22ai", "Y"), "o22ai": ("a22oi", "Y"), "a22o": ("o22a", "X"), "o22a": ("a22o", "X"),
    "xor2": ("xnor2", "Y"), "xnor2": ("xor2", "X"),
}


def register_instance(netlist, register):
    names = [name for name in netlist.instances if name.split("$")[0] == register]
    if len(names) != 1:
        raise Failure("%d flops stand for register %s" % (len(names), register))
    return names[0]


def statement_span(text, name):
    match = re.search(r"^\s*\w+\s+\\?%s\s*\(.*?\)\s*;" % re.escape(name), text, re.S | re.M)
    if not match:
        raise Failure("no instance %s in the netlist text" % name)
    return match.start(), match.end()


def edit(text, name, change):
    start, end = statement_span(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def connect(statement, pin, net):
    net = ("\\%s " % net) if re.search(r"[^\w]", net) else net
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda _: ".%s(%s)" % (pin, net),
                             statement)
    if count != 1:
        raise Failure("pin %s not found once in %s" % (pin, statement[:80]))
    return changed


def gate_fault(netlist, text, register):
    """Give the gate nearest to a register's D pin another function."""
    flop = register_instance(netlist, register)
    queue = [netlist.net(flop, "D")]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        name = source[0]
        master = netlist.master(name)
        match = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", master)
        if match and match.group(1) in OTHER_FUNCTION:
            function, output = OTHER_FUNCTION[match.group(1)]
            replacement = "sky130_fd_sc_hd__%s_%s" % (function, match.group(2))
            if replacement not in netlist.masters:
                replacement = "sky130_fd_sc_hd__%s_1" % function
            old_output = "X" if output == "Y" else "Y"
            print("Faults: %s (%s) becomes %s, in the D cone of %s" % (name, master, replacement, flop))

            def change(statement):
                statement = statement.replace(master, replacement, 1)
                return re.sub(r"\.%s\s*\(" % old_output, ".%s(" % output, statement)
            return edit(text, name, change)
        if SEQUENTIAL.search(master):
            continue
        outputs = netlist.masters[master]["outputs"]
        queue += [netlist.resolve(net) for pin, net in netlist.instances[name].pins.items() if pin not in outputs]
    raise Failure("no gate to change in the D cone of %s" % flop)


def swap_data_fault(netlist, text, first, second):
    """Swap the D nets of two flops."""
    names = [register_instance(netlist, register) for register in (first, second)]
    nets = [netlist.instances[name].pins["D"] for name in names]
    print("Faults: D of %s and %s swapped" % tuple(names))
    text = edit(text, names[0], lambda statement: connect(statement, "D", nets[1]))
    return edit(text, names[1], lambda statement: connect(statement, "D", nets[0]))


def scan_enable_fault(netlist, text, register):
    """Take a scan flop's SCE from test_mode."""
    name = register_instance(netlist, register)
    print("Faults: SCE of %s from test_mode" % name)
    return edit(text, name, lambda statement: connect(statement, "SCE", "test_mode"))


def sync_load_fault(netlist, text, register):
    """Load a flop's output with one more gate."""
    name = register_instance(netlist, register)
    net = netlist.instances[name].pins["Q"]
    net = ("\\%s " % net) if re.search(r"[^\w]", net) else net
    print("Faults: %s also drives fault_load/A" % name)
    end = statement_span(text, name)[1]
    cell = "\n wire fault_load_x;\n sky130_fd_sc_hd__and2_1 fault_load (.A(%s), .B(%s), .X(fault_load_x));" % (net, net)
    return text[:end] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jep_slice")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fault", required=True, choices=("gate", "swap-data", "scan-enable", "sync-load"))
    parser.add_argument("--register", action="append", required=True, help="RTL register bit, such as res_et[3]")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top, read_lef(arguments.lef))
        with open(arguments.netlist) as handle:
            text = handle.read()
        if arguments.fault == "gate":
            text = gate_fault(netlist, text, arguments.register[0])
        elif arguments.fault == "swap-data":
            if len(arguments.register) != 2:
                raise Failure("swap-data takes two registers")
            text = swap_data_fault(netlist, text, *arguments.register)
        elif arguments.fault == "scan-enable":
            text = scan_enable_fault(netlist, text, arguments.register[0])
        else:
            text = sync_load_fault(netlist, text, arguments.register[0])
    except Failure as error:
        print("FAIL Faults: %s" % error)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("Faults: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
