#!/usr/bin/env python3
"""Structural proof of the shift-mode false paths of jep_slice."""

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402
from scan_capture import functional_clock  # noqa: E402
from scan_shift import BUFFERS, INVERTERS, Failure, Netlist, trace_source  # noqa: E402

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")
RESET_MUX = re.compile(r"__mux2i?_\d+$")
OBJECT = re.compile(r"-(from|to|through)\s+\[\s*(get_\w+)\s+(\{[^}]*\}|[^\]\s]+)\s*\]")

FalsePath = collections.namedtuple("FalsePath", "line text options")


def read_lef_pins(paths):
    """Every pin name of every LEF macro."""
    pins = collections.defaultdict(set)
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pins[name].add(words[1].replace("\\", ""))
                elif name and words[:2] == ["END", name]:
                    name = None
    return pins


def read_false_paths(path):
    """Every set_false_path command of an SDC file with its line number."""
    commands = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        words = text.split()
        if not words or words[0] != "set_false_path":
            continue
        options = {"flags": {word for word in words if word in ("-setup", "-hold", "-rise", "-fall")}}
        for side, command, patterns in OBJECT.findall(text):
            if side in options:
                raise Failure("line %d: two -%s lists" % (first, side))
            options[side] = (command, patterns.strip("{}").split())
        stripped = OBJECT.sub("", text).split()[1:]
        unparsed = [word for word in stripped if word not in options["flags"]]
        if unparsed:
            raise Failure("line %d: cannot read %s" % (first, " ".join(unparsed)))
        commands.append(FalsePath(first, text.strip(), options))
    return commands


def glob(pattern):
    """SDC name pattern, with * and ? only, as a regular expression."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
                      + "$")


def match_pins(netlist, lef_pins, pattern):
    if "/" not in pattern:
        raise Failure("pin pattern %s has no /" % pattern)
    cell_pattern, pin_pattern = pattern.rsplit("/", 1)
    cells, pins = glob(cell_pattern), glob(pin_pattern)
    return [(name, pin) for name, inst in netlist.instances.items() if cells.match(name)
            for pin in sorted(lef_pins[inst.master]) if pins.match(pin)]


def match_cells(netlist, pattern):
    cells = glob(pattern)
    return [name for name in netlist.instances if cells.match(name)]


def fanout(netlist, net):
    """Loads that a net reaches through buffers and inverters."""
    loads = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name != "PIN" and pin == "A" and any(kind in netlist.master(name) for kind in BUFFERS + INVERTERS):
                queue.append(netlist.output(name))
            else:
                loads.append((name, pin))
    return loads


def reset_pins_reached(netlist, flops):
    """Flop pins that the outputs of some flops reach through combinational cells."""
    reached = set()
    queue = [netlist.net(name, "Q") for name in flops if netlist.net(name, "Q")]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "PIN":
                continue
            master = netlist.master(name)
            if FLOP.match(master) or "dlclkp" in master or netlist.masters[master]["class"].startswith("BLOCK"):
                reached.add((name, pin))
            else:
                queue += [netlist.resolve(output) for output_pin, output in netlist.instances[name].pins.items()
                          if output_pin in netlist.masters[master]["outputs"]]
    return reached


def clock_domain(netlist, name, cache):
    """Functional clock port of a flop."""
    pin = "CLK_N" if "CLK_N" in netlist.instances[name].pins else "CLK"
    net = netlist.net(name, pin)
    if net not in cache:
        try:
            cache[net] = functional_clock(netlist, net)[0]
        except Failure as error:
            cache[net] = str(error)
    return cache[net]


def source_of(netlist, net, cache):
    if net not in cache:
        try:
            cache[net] = trace_source(netlist, net)
        except Failure as error:
            cache[net] = (str(error), False)
    return cache[net]


def prove_scan_data(netlist, lef_pins, exception, sources, problems):
    """Each D endpoint is on a scan flop whose SCE follows scan_en."""
    patterns = exception.options["to"][1]
    total = 0
    for pattern in patterns:
        pins = match_pins(netlist, lef_pins, pattern)
        flops = collections.Counter()
        for name, pin in pins:
            master = netlist.master(name)
            if pin != "D" or not SCAN_FLOP.match(master):
                problems.append("line %d: %s/%s is no scan flop's D (%s)" % (exception.line, name, pin, master))
                continue
            if "SCE" not in netlist.instances[name].pins:
                problems.append("line %d: %s has no SCE connection" % (exception.line, name))
                continue
            port, inverted = source_of(netlist, netlist.net(name, "SCE"), sources)
            if port != "scan_en" or inverted:
                problems.append("line %d: SCE of %s comes from %s%s, not scan_en" % (
                    exception.line, name, "inverted " if inverted else "", port))
                continue
            flops[master] += 1
        if not pins:
            problems.append("line %d: %s matches no pin" % (exception.line, pattern))
        total += len(pins)
        print("Exceptions: line %d  %-24s %5d D pins  %s" % (
            exception.line, pattern, len(pins), " ".join("%s %d" % item for item in sorted(flops.items()))),
            flush=True)
    return total


def prove_reset_sync(netlist, lef_pins, exception, sources, problems):
    """Each synchronizer stage reaches only the next stage and the A0 input of a reset mux selected by test_mode."""
    starts = []
    for pattern in exception.options["from"][1]:
        cells = match_cells(netlist, pattern)
        starts += [name for name in cells if FLOP.match(netlist.master(name))]
        if not cells:
            problems.append("line %d: %s matches no cell" % (exception.line, pattern))
        masters = collections.Counter(netlist.master(name).replace("sky130_fd_sc_hd__", "") for name in cells)
        print("Exceptions: line %d  from %-19s %5d cells  %s" % (
            exception.line, pattern, len(cells), " ".join("%s %d" % item for item in sorted(masters.items()))),
            flush=True)

    stages = set()
    for pattern in exception.options["to"][1]:
        pins = match_pins(netlist, lef_pins, pattern)
        if not pins:
            problems.append("line %d: %s matches no pin" % (exception.line, pattern))
        for name, pin in pins:
            if pin != "RESET_B" or not FLOP.match(netlist.master(name)):
                problems.append("line %d: %s/%s is no flop's reset pin" % (exception.line, name, pin))
            else:
                stages.add(name)
        print("Exceptions: line %d  to %-21s %5d reset pins" % (exception.line, pattern, len(pins)), flush=True)

    # count the stage reset pins that the start flops reach, to show the exception is not empty
    reached = reset_pins_reached(netlist, starts) & {(name, "RESET_B") for name in stages}
    print("Exceptions: line %d  %d start flops reach %d of the %d stage reset pins" % (
        exception.line, len(starts), len(reached), len(stages)), flush=True)

    # group the stages of each synchronizer and follow every stage output
    groups = collections.defaultdict(list)
    for name in stages:
        groups[re.sub(r"\.stage\b.*$", "", name)].append(name)
    muxes = collections.Counter()
    clocks = {}
    for group, members in sorted(groups.items()):
        next_stage = {}
        ends = []
        for name in members:
            loads = fanout(netlist, netlist.net(name, "Q"))
            if not loads:
                problems.append("line %d: %s drives nothing" % (exception.line, name))
            for load, pin in loads:
                if load in members and pin == "D":
                    next_stage.setdefault(name, []).append(load)
                elif load != "PIN" and RESET_MUX.search(netlist.master(load)) and pin == "A0":
                    select, select_inverted = source_of(netlist, netlist.net(load, "S"), sources)
                    test_reset, test_inverted = source_of(netlist, netlist.net(load, "A1"), sources)
                    if (select, select_inverted) != ("test_mode", False):
                        problems.append("line %d: mux %s after %s is selected by %s%s, not test_mode" % (
                            exception.line, load, name, "inverted " if select_inverted else "", select))
                    elif (test_reset, test_inverted) != ("rst_n", False):
                        problems.append("line %d: mux %s after %s passes %s%s in test mode, not rst_n" % (
                            exception.line, load, name, "inverted " if test_inverted else "", test_reset))
                    else:
                        ends.append((name, load))
                else:
                    problems.append("line %d: %s reaches %s/%s" % (exception.line, name, load, pin))

        # require one chain of stages that ends on one reset mux
        firsts = [name for name in members if not any(name in loads for loads in next_stage.values())]
        order = firsts[:1]
        while order and len(next_stage.get(order[-1], [])) == 1 and len(order) <= len(members):
            order.append(next_stage[order[-1]][0])
        if len(firsts) != 1 or len(order) != len(members) or any(len(loads) > 1 for loads in next_stage.values()):
            problems.append("line %d: the stages of %s form no single chain" % (exception.line, group))
        elif len(ends) != 1 or ends[0][0] != order[-1]:
            problems.append("line %d: %s ends on %d reset muxes, from %s" % (
                exception.line, group, len(ends), " ".join(name for name, _ in ends) or "no stage"))
        else:
            mux = ends[0][1]
            muxes[mux] += 1
            domain = clock_domain(netlist, order[-1], clocks)
            domains = collections.Counter(clock_domain(netlist, load, clocks)
                                          for load, pin in fanout(netlist, netlist.output(mux))
                                          if pin in ("RESET_B", "SET_B") and FLOP.match(netlist.master(load)))
            if set(domains) != {domain}:
                problems.append("line %d: the reset mux %s of %s (%s) clears flops of %s" % (
                    exception.line, mux, group, domain, " ".join(sorted(domains)) or "no domain"))
            print("Exceptions: line %d  %-38s %d stages, mux %s clears %d flops of %s" % (
                exception.line, group, len(order), mux, sum(domains.values()), domain), flush=True)
    print("Exceptions: line %d  %d synchronizers of %d stages, each into its own reset mux" % (
        exception.line, len(groups), len(stages)), flush=True)
    for mux, count in muxes.items():
        if count > 1:
            problems.append("line %d: %d synchronizers share the reset mux %s" % (exception.line, count, mux))
    return len(stages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jep_slice")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode constraints")
    arguments = parser.parse_args()

    start = time.time()
    problems = []
    try:
        for path in [arguments.netlist, arguments.sdc] + arguments.lef:
            if not os.path.isfile(path):
                raise Failure("missing file %s" % path)

        # sort the exceptions by the rule that proves them
        exceptions = read_false_paths(arguments.sdc)
        proven = []
        for exception in exceptions:
            options = exception.options
            sides = sorted(side for side in options if side != "flags")
            to = options.get("to", ("", []))
            if sides == ["to"] and to[0] == "get_pins" and all(pattern.endswith("/D") for pattern in to[1]):
                proven.append(("scan data", exception))
            elif (sides == ["from", "to"] and options["from"][0] == "get_cells" and to[0] == "get_pins"
                  and all(pattern.endswith("/RESET_B") for pattern in to[1])):
                proven.append(("reset synchronizer", exception))
            elif all(options[side][0] == "get_ports" for side in sides):
                print("Exceptions: line %d  ports only, outside this proof: %s" % (exception.line, exception.text))
            else:
                raise Failure("line %d: no rule proves %s" % (exception.line, exception.text))
        if not proven:
            raise Failure("%s has no false path on pins or cells" % arguments.sdc)

        # read the netlist
        print("Exceptions: reading %s" % arguments.netlist, flush=True)
        netlist = Netlist(arguments.netlist, arguments.top, read_lef(arguments.lef))
        lef_pins = read_lef_pins(arguments.lef)

        # prove each exception
        sources = {}
        results = []
        for rule, exception in proven:
            before = len(problems)
            if rule == "scan data":
                count = prove_scan_data(netlist, lef_pins, exception, sources, problems)
            else:
                count = prove_reset_sync(netlist, lef_pins, exception, sources, problems)
            results.append((exception.line, rule, count, len(problems) - before))

        print("Exceptions: %-6s %-20s %8s %9s" % ("line", "rule", "pins", "problems"))
        for line, rule, count, found in results:
            print("Exceptions: %-6d %-20s %8d %9d" % (line, rule, count, found))
        if problems:
            for problem in problems[:20]:
                print("FAIL Exceptions: %s" % problem)
            raise Failure("%d problems, %d shown" % (len(problems), min(len(problems), 20)))
    except OSError as error:
        print("FAIL Exceptions: cannot read: %s" % error)
        return 1
    except Failure as error:
        print("FAIL Exceptions: %s" % error)
        return 1
    print("Exceptions: PASSED, %d false paths proven in %.0f s" % (len(proven), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
