#!/usr/bin/env python3
"""Functional ECO patch of a placed layout"""

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 28672
GROUP = 256
ALL_ONES = (1 << WIDTH) - 1
SCAN_TWIN = {"dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfxtp": "sdfxtp", "dfrtn": "sdfrtn"}


def log(message):
    print(f"Patch: {message}", flush=True)


def base_name(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


# Liberty: direction and function of every pin
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        cell = Cell(match.group(1))
        cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, end = 1, pin.end()
            while depth:
                brace = re.compile(r"[{}]").search(body, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            pin_body = body[pin.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                cell.outputs[pin.group(1)] = function.group(1) if function else None
            elif direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
        cells[cell.name] = cell
    if not cells:
        sys.exit(f"eco_patch: no cell read from {path}")
    return cells


COMPILED = {}


def compile_function(function, inputs):
    key = (function, tuple(inputs))
    if key in COMPILED:
        return COMPILED[key]
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"(?<![\w'])({name})(?![\w'])", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    if not re.fullmatch(r"[\s~&|^()0-9]*", re.sub(r"v\['\w+'\]|ONES", "", expression)):
        sys.exit(f"eco_patch: cannot read the function {function!r}")
    COMPILED[key] = eval(f"lambda v: ({expression}) & ONES", {"ONES": ALL_ONES})
    return COMPILED[key]


# Netlists: instances with pins on nets, input ports
class Netlist:
    def __init__(self):
        self.instances = {}
        self.locations = {}
        self.trunk_nets = []
        self.trunk_runs = []
        self.inputs = set()
        self.outputs = set()

    def drivers_and_loads(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = output_pins(library, master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)


def output_pins(library, master, pins):
    if master in library:
        return set(library[master].outputs)
    return {pin for pin in pins if pin.startswith("dout")}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    for direction, width, names in re.findall(r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (netlist.inputs if direction == "input" else netlist.outputs).update(bits)
    for master, name, body in re.findall(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                bits = [clean(bit) for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif connection:
                pins[pin] = clean(connection)
        netlist.instances[clean(name)] = (master, pins)
    return netlist


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def straight_runs(text):
    """Straight wire pieces of a routed DEF net, as (layer, x0, y0, x1, y1) in database units."""
    runs = []
    routing = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", text.split("+ ROUTED", 1)[-1])[0]
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.split()
        if not words or "RECT" in words:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            runs.append((words[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return runs


def trunk_band(runs, layer, least_run, clearance):
    """The box round a trunk's long runs on one layer, widened by the clearance, in database units."""
    long_runs = [run for run in runs if run[0] == layer and run[3] - run[1] >= least_run]
    if not long_runs:
        sys.exit(f"eco_patch: the trunk has no run of {least_run / 1000} um on {layer}")
    return (min(run[1] for run in long_runs) - clearance, min(run[2] for run in long_runs) - clearance,
            max(run[3] for run in long_runs) + clearance, max(run[4] for run in long_runs) + clearance)


def subtract(box, cut):
    """The parts of a box outside another, as up to four boxes."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        parts.append((x0, low, c0, high))
    if c1 < x1:
        parts.append((c1, low, x1, high))
    return parts


def trunk_blockages(runs, layer, clearance, free, over_layer):
    """Boxes on the trunk's layer within the clearance of its runs, less its own wire and spacing, and boxes on
    the layer above that cover each run, as (layer, x0, y0, x1, y1)."""
    own = [run for run in runs if run[0] == layer]
    boxes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for _, x0, y0, x1, y1 in own]
    for _, x0, y0, x1, y1 in own:
        cut = (x0 - free, y0 - free, x1 + free, y1 + free)
        boxes = [part for box in boxes for part in subtract(box, cut)]
    beside = sorted(set((layer,) + box for box in boxes if box[2] > box[0] and box[3] > box[1]))
    over = sorted(set((over_layer, x0 - free, y0 - free, x1 + free, y1 + free) for _, x0, y0, x1, y1 in own)) \
        if over_layer else []
    return beside + over


def read_def(path, trunk_nets=None):
    netlist = Netlist()
    section = None
    statement = []
    for line in open(path):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "NETS", "PINS"):
            section = word
            continue
        if word == "END":
            section = None
            continue
        if section is None:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            fields = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if fields:
                name = unescape(fields.group(1))
                netlist.instances[name] = (fields.group(2), {})
                netlist.locations[name] = (int(fields.group(3)), int(fields.group(4)))
        elif section == "PINS":
            fields = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)", text)
            if fields and "USE POWER" not in text and "USE GROUND" not in text:
                net = unescape(fields.group(2))
                (netlist.inputs if fields.group(3) == "INPUT" else netlist.outputs).add(net)
        elif section == "NETS":
            head = text.split("+", 1)[0]
            fields = re.match(r"\s*-\s+(\S+)", head)
            net = unescape(fields.group(1))
            if trunk_nets and fnmatch.fnmatchcase(net, trunk_nets):
                netlist.trunk_nets.append(net)
                netlist.trunk_runs.extend(straight_runs(text))
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    continue
                instance = unescape(instance)
                if instance in netlist.instances:
                    netlist.instances[instance][1][unescape(pin)] = net
    return netlist


# Random simulation of the combinational logic, registers and ports as free inputs
# patterns given by name: the first bits of every source take these values where a pattern names the source
GIVEN = []


def source_value(key):
    value = random_value(key)
    for bit, pattern in enumerate(GIVEN):
        if key in pattern:
            value = value | (1 << bit) if pattern[key] else value & ~(1 << bit)
    return value


def random_value(key):
    # Two groups of patterns are plain random, six lean to 1 or to 0 for every source, and in the last six
    # every bus (the bits of one register or port name) takes one way of drawing: plain, all ones, all zeros,
    # or leaning. Wide conjunctions, saturation tests and their masks are then reached.
    generator = random.Random(key)
    bus = re.sub(r"\[\d+\]", "", key)
    value = 0
    leaning = [("plain", 1), ("plain", 1), ("high", 2), ("low", 2), ("high", 3), ("low", 3), ("high", 5), ("low", 5)]
    for group in range(WIDTH // GROUP):
        if group % 14 < len(leaning):
            way, count = leaning[group % 14]
        else:
            way, count = random.Random(f"{bus} {group}").choice(
                [("plain", 1), ("ones", 1), ("zeros", 1), ("high", 3), ("low", 3)])
        word = generator.getrandbits(GROUP)
        if way == "ones":
            word = (1 << GROUP) - 1
        elif way == "zeros":
            word = 0
        for _ in range(count - 1):
            other = generator.getrandbits(GROUP)
            word = word | other if way == "high" else word & other
        value |= word << (group * GROUP)
    return value


def simulate(netlist, library, held):
    value = {}
    for port in netlist.inputs:
        value[port] = ALL_ONES if held.get(port) == 1 else 0 if port in held else source_value("port " + port)
    functions = {}
    waiting = {}
    ready = []
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        outputs = output_pins(library, master, pins)
        if cell is None or cell.sequential or any(cell.outputs[pin] is None for pin in outputs if pin in pins):
            for pin in outputs:
                if pin in pins:
                    key = f"reg {name} {'Q' if pin == 'Q_N' else pin}"
                    value[pins[pin]] = source_value(key) ^ (ALL_ONES if pin == "Q_N" else 0)
            continue
        if not outputs & set(pins):
            continue
        functions[name] = {pin: compile_function(cell.outputs[pin], cell.inputs) for pin in outputs if pin in pins}
    dependents = defaultdict(list)
    for name in functions:
        master, pins = netlist.instances[name]
        needed = [pins[pin] for pin in library[master].inputs if pin in pins]
        waiting[name] = sum(1 for net in needed if net not in value)
        for net in needed:
            if net not in value:
                dependents[net].append(name)
        if waiting[name] == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        inputs = {pin: value.get(pins.get(pin), 0) for pin in library[master].inputs}
        for pin, function in functions[name].items():
            net = pins[pin]
            value[net] = function(inputs)
            for dependent in dependents.pop(net, []):
                waiting[dependent] -= 1
                if waiting[dependent] == 0:
                    ready.append(dependent)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        sys.exit(f"eco_patch: {len(stuck)} cells never evaluated (loop or undriven input), first {stuck[:3]}")
    return value


class Crowded(Exception):
    def __init__(self, net):
        super().__init__(net)
        self.net = net


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the placed and routed start")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--inserted", action="append", default=[], help="ports that only the layout drives")
    parser.add_argument("--patterns", help="patterns that the random ones miss, by source name")
    parser.add_argument("--trunk-nets", help="pattern of the names of the clock trunk's nets")
    parser.add_argument("--trunk-layer", default="met3", help="layer of the trunk's long runs")
    parser.add_argument("--trunk-run", type=float, default=50.0, help="least length in um of a run that counts")
    parser.add_argument("--trunk-clearance", type=float, default=10.0, help="um round the trunk with no new cell")
    parser.add_argument("--trunk-keep-off", type=float, default=5.0, help="um round the trunk's runs with no new wire")
    parser.add_argument("--trunk-over-layer", help="layer above the trunk that no new wire crosses it on")
    parser.add_argument("--trunk-free", type=float, default=0.9,
                        help="um from a run's centre line that its own wire and spacing take")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--sinks-per-leaf", type=int, default=4)
    parser.add_argument("--loads-per-net", type=int, default=8, help="new loads on one net of the start")
    parser.add_argument("--least-toggles", type=int, default=256, help="patterns of each value a cut net needs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.patterns:
        GIVEN.extend(json.load(open(arguments.patterns))["patterns"])
        if len(GIVEN) > GROUP:
            sys.exit(f"eco_patch: {len(GIVEN)} given patterns, more than the {GROUP} of the first group")
        log(f"{len(GIVEN)} given patterns from {arguments.patterns}")
    library = read_liberty(arguments.liberty)
    held = {name: int(level) for name, level in (item.split("=") for item in arguments.hold)}
    log(f"{len(library)} cells in the library")

    start = read_def(arguments.layout, arguments.trunk_nets)
    start.drivers_and_loads(library)
    new = read_verilog(arguments.netlist)
    new.drivers_and_loads(library)
    log(f"start layout {len(start.instances)} instances, new netlist {len(new.instances)} instances")

    start_value = simulate(start, library, held)
    new_value = simulate(new, library, held)
    by_value = defaultdict(list)
    # A value that is nearly constant over the patterns says little, and would let a rare decode match
    # an unrelated net: such nets are never cut points.
    def informative(value):
        ones = bin(value).count("1")
        return min(ones, WIDTH - ones) >= arguments.least_toggles
    for net, value in start_value.items():
        if net in start.driver and informative(value):
            by_value[value].append(net)

    def is_register(netlist, name):
        master = netlist.instances[name][0]
        return master not in library or library[master].sequential

    # compare every register, macro and output port of the new netlist with the start
    targets = []
    new_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not is_register(new, name):
            continue
        if name not in start.instances:
            if not re.match(r"sky130_fd_sc_hd__d", master):
                sys.exit(f"eco_patch: new sequential cell {name} ({master}) is not a flip-flop")
            new_registers.append(name)
            continue
        start_pins = start.instances[name][1]
        for pin in sorted(pins):
            if pin in output_pins(library, master, pins) or pin in ("CLK", "GATE", "clk0", "clk1"):
                continue
            if start_value.get(start_pins.get(pin)) != new_value.get(pins[pin]):
                targets.append((name, pin))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if start_value.get(port) != new_value.get(port):
            sys.exit(f"eco_patch: output {port} changes, which the patch does not cover")
    log(f"{len(targets)} register inputs change, {len(new_registers)} registers are new")
    for name, pin in targets:
        if not is_register(start, name) or not start.instances[name][0].startswith("sky130_fd_sc_hd__s"):
            sys.exit(f"eco_patch: {name}/{pin} changes but is not a scan flip-flop's input")

    band = ()
    bands = []
    blockages = []
    if arguments.trunk_nets:
        band = trunk_band(start.trunk_runs, arguments.trunk_layer, arguments.trunk_run * 1000,
                          arguments.trunk_clearance * 1000)
        log(f"trunk band x {band[0] / 1000:.3f} to {band[2] / 1000:.3f} um, "
            f"y {band[1] / 1000:.3f} to {band[3] / 1000:.3f} um")
        bands = [(band[1], band[3])]
        blockages = trunk_blockages(start.trunk_runs, arguments.trunk_layer, round(arguments.trunk_keep_off * 1000),
                                    round(arguments.trunk_free * 1000), arguments.trunk_over_layer)
        log(f"{len(blockages)} blockages keep new wires {arguments.trunk_keep_off} um off the trunk on "
            f"{arguments.trunk_layer} and off its runs on {arguments.trunk_over_layer}")

    # A cut whose start nets have no room for its readers is copied instead, and the plan made again.
    forced = set()
    while True:
        try:
            # copy the logic that the start lacks, cut wherever the start has a net of equal value
            cells = {}
            choices = {}

            def realize(net):
                value = new_value[net]
                if value in by_value and net not in forced:
                    choices.setdefault(net, by_value[value])
                    return ("start", net)
                name, pin = new.driver.get(net, (None, None))
                if name is None or name == "PORT":
                    sys.exit(f"eco_patch: net {net} has no driver that the patch can copy")
                if is_register(new, name):
                    if name not in new_registers:
                        sys.exit(f"eco_patch: net {net} is driven by register {name}, which the start has, and differs")
                    return ("new", net)
                if name not in cells:
                    master, pins = new.instances[name]
                    cells[name] = None
                    cells[name] = {pin_name: realize(pins[pin_name]) for pin_name in library[master].inputs if pin_name in pins}
                return ("new", net)

            def realize_cost(net, seen):
                if new_value[net] in by_value and net not in forced:
                    return 0
                name, _ = new.driver.get(net, (None, None))
                if name in (None, "PORT") or is_register(new, name) or name in cells or name in seen:
                    return 0
                seen.add(name)
                master, pins = new.instances[name]
                return 1 + sum(realize_cost(pins[pin], seen) for pin in library[master].inputs if pin in pins)

            functions = {}

            def evaluate(master, inputs, pin):
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(library[master].outputs[pin], library[master].inputs)
                return functions[key](inputs)

            def single_output(name):
                master, pins = start.instances[name]
                if is_register(start, name) or master not in library:
                    return None
                outputs = [pin for pin in library[master].outputs if pin in pins]
                return outputs[0] if len(outputs) == 1 else None

            # the start's fanout-free cone below a changed pin: each entry overrides one pin, then the cells above it
            def cone_pins(name, pin, depth_limit=3):
                entries = [[]]

                def collect(net, path, depth):
                    driver, _ = start.driver.get(net, (None, None))
                    if driver in (None, "PORT") or single_output(driver) is None or len(start.loads[net]) != 1:
                        return
                    master, pins = start.instances[driver]
                    for input_pin in library[master].inputs:
                        if input_pin in pins:
                            entry = [(driver, input_pin)] + path
                            entries.append(entry)
                            if depth + 1 < depth_limit:
                                collect(pins[input_pin], entry, depth + 1)

                collect(start.instances[name][1][pin], [], 0)
                return entries

            def evaluate_path(entry, value):
                for cell, pin in entry:
                    master, pins = start.instances[cell]
                    inputs = {input_pin: start_value.get(pins.get(input_pin), 0) for input_pin in library[master].inputs}
                    inputs[pin] = value
                    value = evaluate(master, inputs, single_output(cell))
                return value

            def new_cone(net, depth_limit=6):
                found = []
                seen = set()
                frontier = [(net, 0)]
                while frontier:
                    item, depth = frontier.pop()
                    if item in seen:
                        continue
                    seen.add(item)
                    found.append(item)
                    driver, _ = new.driver.get(item, (None, None))
                    if driver in (None, "PORT") or is_register(new, driver) or depth >= depth_limit:
                        continue
                    master, pins = new.instances[driver]
                    for pin in library[master].inputs:
                        if pin in pins:
                            frontier.append((pins[pin], depth + 1))
                return found

            GATES = {
                "wire": (None, lambda x, m: m),
                "or2": ("sky130_fd_sc_hd__or2_1", lambda x, m: x | m),
                "and2": ("sky130_fd_sc_hd__and2_1", lambda x, m: x & m),
                "and2b": ("sky130_fd_sc_hd__and2b_1", lambda x, m: x & ~m & ALL_ONES),
                "or2b": ("sky130_fd_sc_hd__or2b_1", lambda x, m: (x | ~m) & ALL_ONES),
            }
            GATE_PINS = {"or2": ("A", "B"), "and2": ("A", "B"), "and2b": ("B", "A_N"), "or2b": ("A", "B_N")}

            # each changed input: the cheapest single gate (or rewire) on one pin of its cone that gives the new value
            solutions = {}
            for name, pin in targets:
                goal = new_value[new.instances[name][1][pin]]
                candidates = []
                for net in new_cone(new.instances[name][1][pin]):
                    cost = realize_cost(net, set())
                    if cost <= 40:
                        candidates.append((cost, net))
                candidates.sort()
                options = []
                for entry in cone_pins(name, pin):
                    cell, cell_pin = entry[0] if entry else (name, pin)
                    x_net = start.instances[cell][1][cell_pin]
                    x_value = start_value.get(x_net, 0)
                    for cost, m_net in candidates:
                        m_value = new_value[m_net]
                        for gate, (_, combine) in GATES.items():
                            if evaluate_path(entry, combine(x_value, m_value)) == goal:
                                options.append((cost + (gate != "wire"), len(entry), gate, x_net, m_net, entry))
                solutions[(name, pin)] = options

            # share gates: take first the gate that serves most of the changed inputs
            usage = defaultdict(int)
            for options in solutions.values():
                for cost, _, gate, x_net, m_net, _ in options:
                    usage[(gate, x_net, m_net)] += 1
            rewires = []
            register_inputs = {}
            gates = {}
            path_cells = set()
            for (name, pin), options in solutions.items():
                if not options:
                    register_inputs[(name, pin)] = realize(new.instances[name][1][pin])
                    continue
                cost, _, gate, x_net, m_net, entry = min(options, key=lambda option: (option[0] - usage[option[2:5]] / 100.0,
                                                                                    -option[1]))
                cell, cell_pin = entry[0] if entry else (name, pin)
                path_cells.update(item for item, _ in entry)
                if gate == "wire":
                    rewires.append((cell, cell_pin, realize(m_net), f"gives {name}/{pin} its new value"))
                    continue
                # one gate for each value on its first input, fed from the nearest net that carries it
                key = (gate, start_value[x_net], m_net)
                if key not in gates:
                    choices[f"value of {x_net}"] = by_value.get(start_value[x_net]) or [x_net]
                    gates[key] = (f"{arguments.prefix}gate_{len(gates)}", realize(m_net), ("start", f"value of {x_net}"))
                rewires.append((cell, cell_pin, ("gate", gates[key][0]), f"gives {name}/{pin} its new value"))
            for name in new_registers:
                master, pins = new.instances[name]
                register_inputs.update({(name, pin): realize(pins[pin]) for pin in library[master].inputs
                                        if pin in pins and pin != "CLK"})
            log(f"{len(cells)} cells copied from the new netlist, {len(gates)} gates put in, {len(rewires)} pins of the "
                f"start rewired, {len(register_inputs) - sum(1 for key in register_inputs if key[0] in new_registers)} "
                f"register inputs reconnected, {len(new_registers)} registers added")

            # place each new cell among what it drives and reads
            patch_driver = {}
            for name in list(cells) + new_registers:
                master, pins = new.instances[name]
                for pin in output_pins(library, master, pins):
                    if pin in pins:
                        patch_driver[pins[pin]] = name
            gate_inputs = {}
            for (gate, _, m_net), (gate_name, reference, x_reference) in gates.items():
                gate_inputs[gate_name] = (gate, x_reference, reference)
            position = {name: None for name in list(cells) + new_registers + list(gate_inputs)}
            readers = [(name, reference) for name, pins in cells.items() for reference in pins.values()]
            readers += [(name, reference) for (name, _), reference in register_inputs.items()]
            readers += [(cell, reference) for cell, _, reference, _ in rewires]
            readers += [(gate_name, reference) for gate_name, (_, _, reference) in gate_inputs.items()]
            readers += [(gate_name, x_reference) for gate_name, (_, x_reference, _) in gate_inputs.items()]
            edges = defaultdict(list)
            for reader, (kind, net) in readers:
                if kind in ("new", "gate"):
                    driver = patch_driver[net] if kind == "new" else net
                    if reader in position:
                        edges[reader].append(("patch", driver))
                        edges[driver].append(("patch", reader))
                    else:
                        edges[driver].append(("fixed", start.locations[reader]))
                elif reader in position:
                    edges[reader].append(("cut", net))

            def centre_of(points):
                return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

            # a new cell inside a band that must stay clear goes to its nearer edge
            def clear_of_bands(point):
                x, y = point
                for low, high in bands:
                    if low < y < high:
                        y = low if y - low < high - y else high
                return (x, y)

            # Each reader of a cut takes the start net of that value with a pin nearest to it, and no net takes more
            # than a few new loads, so that no driver of the start is overloaded.
            reader_order = sorted({(reader, net) for reader, (kind, net) in readers if kind == "start"})
            chosen = {}
            chosen_point = {}
            for round_number in range(3):
                for iteration in range(80):
                    for name in position:
                        points = []
                        for kind, item in edges[name]:
                            if kind == "patch":
                                point = position[item]
                            elif kind == "fixed":
                                point = item
                            else:
                                point = chosen_point.get((name, item))
                            if point is not None:
                                points.append(point)
                        if points:
                            position[name] = clear_of_bands(centre_of(points))
                added_loads = defaultdict(int)
                for reader, net in reader_order:
                    point = position[reader] if reader in position else start.locations.get(reader)
                    if point is None:
                        continue
                    best = None
                    for candidate in choices[net]:
                        # a net above a rewired pin would close a loop
                        if start.driver[candidate][0] in path_cells or added_loads[candidate] >= arguments.loads_per_net:
                            continue
                        pins = [instance for instance, _ in [start.driver[candidate]] + start.loads[candidate]
                                if instance in start.locations]
                        # a port's net with no placed cell on it is taken only where nothing else serves
                        for instance in pins or [None]:
                            gap = distance(start.locations[instance], point) if instance else float("inf")
                            if best is None or gap < best[0]:
                                best = (gap, candidate, start.locations.get(instance))
                    if best is None:
                        raise Crowded(net)
                    chosen[(reader, net)] = best[1]
                    chosen_point[(reader, net)] = best[2]
                    added_loads[best[1]] += 1
            break
        except Crowded as crowded:
            forced.add(crowded.net)
            log(f"no room on the start nets equal to {crowded.net}: copied from the new netlist instead")
    unplaced = [name for name, point in position.items() if point is None]
    if unplaced:
        sys.exit(f"eco_patch: {len(unplaced)} new cells have nothing placed to sit beside, first {unplaced[:3]}")

    def net_name(reference, reader=None):
        kind, net = reference
        if kind == "start":
            return chosen[(reader, net)]
        if kind == "gate":
            return net + "_out"
        return arguments.prefix + "net_" + re.sub(r"\W", "_", net)

    # clock and scan enable of the new registers, from leaves of the same clock beside them
    clock_value = {name: new_value[new.instances[name][1]["CLK"]] for name in new_registers}
    leaf_nets = defaultdict(list)
    for net, loads in start.loads.items():
        if any(pin == "CLK" and is_register(start, instance) for instance, pin in loads):
            leaf_nets[start_value.get(net)].append(net)
    register_clock = {}
    added_sinks = defaultdict(int)
    for name in sorted(new_registers, key=lambda item: position[item]):
        best = None
        for net in leaf_nets.get(clock_value[name], []):
            if added_sinks[net] >= arguments.sinks_per_leaf:
                continue
            for instance, pin in start.loads[net]:
                if pin == "CLK":
                    gap = distance(start.locations[instance], position[name])
                    if best is None or gap < best[0]:
                        best = (gap, net, instance)
        if best is None:
            sys.exit(f"eco_patch: no clock leaf of the start carries the clock of {name}")
        register_clock[name] = best[1:]
        added_sinks[best[1]] += 1

    clocks = set(clock_value.values())
    scan_flops = [name for name, (master, pins) in start.instances.items()
                  if "SCE" in pins and start_value.get(pins.get("CLK")) in clocks]
    enable_net = {}
    enable_loads = defaultdict(int)
    for name in sorted(new_registers):
        ranked = sorted(scan_flops, key=lambda flop: distance(start.locations[flop], position[name]))
        net = next(start.instances[flop][1]["SCE"] for flop in ranked
                   if enable_loads[start.instances[flop][1]["SCE"]] < arguments.loads_per_net)
        enable_net[name] = net
        enable_loads[net] += 1

    # put each new register into the nearest chain link between two flops of its own clock and edge
    links = {}
    for flop in scan_flops:
        net = start.instances[flop][1].get("SCD")
        previous, pin = start.driver.get(net, (None, None))
        if previous in scan_flops and pin == "Q" and sum(1 for _, load in start.loads[net] if load == "SCD") == 1:
            links[flop] = (previous, net)
    if not links:
        sys.exit("eco_patch: no chain link between two flops of the clock")
    by_link = defaultdict(list)
    for name in new_registers:
        following = min(links, key=lambda flop: distance(start.locations[links[flop][0]], position[name]))
        by_link[following].append(name)
    chain = {}
    for following, names in by_link.items():
        previous, net = links[following]
        point = start.locations[previous]
        remaining = list(names)
        order = []
        while remaining:
            name = min(remaining, key=lambda candidate: distance(position[candidate], point))
            order.append(name)
            remaining.remove(name)
            point = position[name]
        chain[following] = (previous, net, order)

    # write the patch as database edits
    lines = ["# Generated by scripts/eco_patch.py from the start layout and the new netlist; do not edit",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set placed {}",
             "set trunk_band {" + " ".join(str(int(value)) for value in band) + "}",
             "set trunk_nets {" + " ".join("{" + name + "}" for name in sorted(start.trunk_nets)) + "}",
             f"set trunk_layer {arguments.trunk_layer}",
             "set trunk_blockages {" + " ".join("{" + " ".join(str(value) for value in box) + "}" for box in blockages)
             + "}",
             "proc patch_net {name} {",
             "    set net [$::block findNet $name]",
             "    if {$net eq \"NULL\"} {",
             "        set net [odb::dbNet_create $::block $name]",
             "    }",
             "    return $net",
             "}",
             "proc patch_pin {instance pin net} {",
             "    set iterm [[$::block findInst $instance] findITerm $pin]",
             "    if {$iterm eq \"NULL\"} {",
             "        error \"no pin $pin on $instance\"",
             "    }",
             "    if {[$iterm getNet] ne \"NULL\"} {",
             "        $iterm disconnect",
             "    }",
             "    $iterm connect [patch_net $net]",
             "}",
             "proc patch_cell {name master x y} {",
             "    set cell [$::db findMaster $master]",
             "    if {$cell eq \"NULL\"} {",
             "        error \"no master $master\"",
             "    }",
             "    set instance [odb::dbInst_create $::block $cell $name]",
             "    $instance setLocation [expr {round($x)}] [expr {round($y)}]",
             "    $instance setPlacementStatus PLACED",
             "    lappend ::placed $instance",
             "    return $instance",
             "}"]
    report = {"added": [], "rewired": [], "removed": [], "chain": [], "clock": {},
              "trunk_band_um": [value / 1000 for value in band]}

    def tcl(text):
        return "{" + text + "}"

    cell_names = {}
    masters = {}
    for name in list(cells) + new_registers:
        master, pins = new.instances[name]
        if name in new_registers:
            twin = SCAN_TWIN.get(base_name(master))
            if twin is None:
                sys.exit(f"eco_patch: register {name} ({master}) has no scan twin")
            master = master.replace(base_name(master), twin)
            # the database keeps a register's index brackets escaped, as read from the netlist
            cell_names[name] = re.sub(r"([\[\]])", r"\\\1", name)
        else:
            cell_names[name] = arguments.prefix + name.strip("_")
        masters[name] = master
    gate_loads = defaultdict(int)
    for _, _, (kind, net), _ in rewires:
        if kind == "gate":
            gate_loads[net] += 1
    for gate_name, (gate, _, _) in gate_inputs.items():
        cell_names[gate_name] = gate_name
        size = 1 if gate_loads[gate_name] <= 2 else 2 if gate_loads[gate_name] <= 6 else 4
        masters[gate_name] = GATES[gate][0].replace("_1", f"_{size}")
    for name in position:
        x, y = position[name]
        lines.append(f"patch_cell {tcl(cell_names[name])} {masters[name]} {x:.0f} {y:.0f}")
        origin = name if name in new.instances else "inserted gate"
        report["added"].append({"name": cell_names[name], "master": masters[name], "from": origin,
                                "at_um": [round(x / 1000, 2), round(y / 1000, 2)]})
    for name in list(cells) + new_registers:
        master, pins = new.instances[name]
        for pin in output_pins(library, master, pins):
            if pin in pins:
                lines.append(f"patch_pin {tcl(cell_names[name])} {pin} {tcl(net_name(('new', pins[pin])))}")
    for name, pins in cells.items():
        for pin, reference in pins.items():
            lines.append(f"patch_pin {tcl(cell_names[name])} {pin} {tcl(net_name(reference, name))}")
    for gate_name, (gate, x_reference, reference) in gate_inputs.items():
        x_pin, m_pin = GATE_PINS[gate]
        lines.append(f"patch_pin {tcl(gate_name)} {x_pin} {tcl(net_name(x_reference, gate_name))}")
        lines.append(f"patch_pin {tcl(gate_name)} {m_pin} {tcl(net_name(reference, gate_name))}")
        lines.append(f"patch_pin {tcl(gate_name)} X {tcl(net_name(('gate', gate_name)))}")
    for (name, pin), reference in register_inputs.items():
        lines.append(f"patch_pin {tcl(cell_names.get(name, name))} {pin} {tcl(net_name(reference, name))}")
    for cell, pin, reference, reason in rewires:
        lines.append(f"patch_pin {tcl(cell)} {pin} {tcl(net_name(reference, cell))}")
        report["rewired"].append({"cell": cell, "pin": pin, "from": start.instances[cell][1].get(pin),
                                  "to": net_name(reference, cell), "reason": reason})
    for name in new_registers:
        net, neighbour = register_clock[name]
        lines.append(f"patch_pin {tcl(cell_names[name])} CLK {tcl(net)}")
        lines.append(f"patch_pin {tcl(cell_names[name])} SCE {tcl(enable_net[name])}")
        report["clock"][name] = {"leaf": net, "beside": neighbour}
    for following, (previous, link_net, order) in chain.items():
        scan_in = link_net
        for name in order:
            lines.append(f"patch_pin {tcl(cell_names[name])} SCD {tcl(scan_in)}")
            scan_in = net_name(("new", new.instances[name][1]["Q"]))
        lines.append(f"patch_pin {tcl(following)} SCD {tcl(scan_in)}")
        report["chain"].append({"after": previous, "before": following, "registers": order})

    # take out cells of the start left without a load
    loads = {net: set(items) for net, items in start.loads.items()}
    touched = set()
    for cell, pin, _, _ in rewires:
        touched.add(start.instances[cell][1][pin])
        loads[start.instances[cell][1][pin]].discard((cell, pin))
    for (name, pin) in register_inputs:
        if name in start.instances:
            touched.add(start.instances[name][1][pin])
            loads[start.instances[name][1][pin]].discard((name, pin))
    for following, (previous, link_net, order) in chain.items():
        touched.add(link_net)
        loads[link_net].discard((following, "SCD"))
    used = set()
    for line in lines:
        used.update(re.findall(r"patch_pin \{[^}]*\} \w+ \{([^}]*)\}", line))
    removed = []
    # sorted, so that the patch comes out the same on every run
    pending = sorted((net for net in touched if not loads.get(net) and net not in used), reverse=True)
    while pending:
        net = pending.pop()
        driver, _ = start.driver.get(net, (None, None))
        if driver in (None, "PORT") or is_register(start, driver) or driver in removed:
            continue
        master, pins = start.instances[driver]
        outputs = output_pins(library, master, pins)
        if any(loads.get(pins[pin]) or pins[pin] in used for pin in outputs if pin in pins):
            continue
        removed.append(driver)
        for pin, input_net in pins.items():
            if pin not in outputs and input_net in loads:
                loads[input_net].discard((driver, pin))
                if not loads[input_net] and input_net not in used:
                    pending.append(input_net)
        pending.sort(reverse=True)
    removed.sort()
    for name in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(name)}]")
        report["removed"].append({"name": name, "master": start.instances[name][0],
                                  "reason": "left without a load by the patch"})

    # check the patched start against the new netlist by the same simulation
    patched = Netlist()
    patched.inputs = start.inputs
    patched.outputs = start.outputs
    patched.instances = dict(start.instances)
    for name in removed:
        del patched.instances[name]
    edits = defaultdict(dict)
    for line in lines:
        fields = re.match(r"patch_pin \{([^}]*)\} (\w+) \{([^}]*)\}", line)
        if fields:
            edits[unescape(fields.group(1))][fields.group(2)] = fields.group(3)
    for name in position:
        patched.instances[unescape(cell_names[name])] = (masters[name], {})
    for name, pins in edits.items():
        master, old_pins = patched.instances[name]
        patched.instances[name] = (master, {**old_pins, **pins})
    patched.drivers_and_loads(library)
    patched_value = simulate(patched, library, held)
    wrong = []
    for name, (master, pins) in new.instances.items():
        if not is_register(new, name):
            continue
        patched_pins = patched.instances[name][1]
        for pin, net in pins.items():
            if pin in output_pins(library, master, pins) or pin in ("CLK", "GATE", "clk0", "clk1"):
                continue
            if patched_value.get(patched_pins.get(pin)) != new_value.get(net):
                wrong.append(f"{name}/{pin}")
    if wrong:
        sys.exit(f"eco_patch: the patched layout still differs at {len(wrong)} register inputs, first {wrong[:3]}")
    log("the patched layout simulates equal to the new netlist at every register input")

    lines.append(f"puts \"Patch: [llength $placed] cells added, {len(report['rewired'])} pins rewired, "
                 f"{len(removed)} cells taken out\"")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")
    json.dump(report, open(arguments.report, "w"), indent=1)
    log(f"{len(report['added'])} cells added, {len(report['rewired'])} pins rewired, {len(removed)} cells taken out")
    for item in report["chain"]:
        log(f"chain link {item['after']} -> {item['before']} takes {len(item['registers'])} registers")


if __name__ == "__main__":
    main()
