#!/usr/bin/env python3
# Causes of the repair buffers

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

import numpy as np

CLASSES = ["test control", "fanout", "long wire", "weak driver", "margin", "estimate meets"]
LN9 = math.log(9.0)


def progress(text):
    print(text, file=sys.stderr, flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')


def parse_liberty(path):
    """Groups as (kind, name, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2][token] = arguments
        else:
            raise ValueError(f"{path}: unexpected Liberty token {token!r}")
    if len(stack) != 1 or not root[3]:
        raise ValueError(f"{path}: unbalanced braces or no library")
    return root[3][0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in re.split(r"[\s,]+", value.strip().strip('"')) if word]


class Table:
    """Output transition by input slew and load, read off a Liberty table."""

    def __init__(self, group, templates):
        attributes = group[2]
        template = templates.get(group[1], {})
        first = numbers(attributes.get("index_1", template.get("index_1", "0")))
        second = numbers(attributes.get("index_2", template.get("index_2", "0")))
        values = np.array(numbers(attributes["values"])).reshape(len(first), len(second))
        if template.get("variable_1", "").startswith("total_output"):
            first, second, values = second, first, values.T
        self.slews = np.array(first)
        self.loads = np.array(second)
        self.values = values

    def __call__(self, slew, load):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = int(np.clip(np.searchsorted(axis, value), 1, len(axis) - 1))
            return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

        i0, i1, u = bracket(self.slews, slew)
        j0, j1, v = bracket(self.loads, load)
        grid = self.values
        low = grid[i0, j0] + (grid[i0, j1] - grid[i0, j0]) * v
        high = grid[i1, j0] + (grid[i1, j1] - grid[i1, j0]) * v
        return float(low + (high - low) * u)


class Pin:
    def __init__(self, direction="input", capacitance=0.0, max_capacitance=None):
        self.direction = direction
        self.capacitance = capacitance
        self.max_capacitance = max_capacitance
        self.transitions = []


class Cell:
    def __init__(self, name, footprint, area):
        self.name = name
        self.footprint = footprint
        self.area = area
        self.pins = {}

    def pin(self, name):
        return self.pins.get(name) or self.pins.get(re.sub(r"\[\d+\]$", "", name))

    def input_capacitance(self):
        return sum(pin.capacitance for pin in self.pins.values() if pin.direction == "input")

    def drive(self):
        match = re.search(r"_(\d+)$", self.name)
        return int(match.group(1)) if match else 0


def transition_tables(group, templates):
    return [Table(table, templates) for timing in group[3] if timing[0] == "timing"
            for table in timing[3] if table[0] in ("rise_transition", "fall_transition")]


def read_liberty(paths):
    cells = {}
    for path in paths:
        progress(f"Reading {path}")
        library = parse_liberty(path)
        templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
        for group in library[3]:
            if group[0] != "cell" or group[1] in cells:
                continue
            cell = Cell(group[1], group[2].get("cell_footprint", group[1]), float(group[2].get("area", 0.0)))
            for child in group[3]:
                if child[0] not in ("pin", "bus"):
                    continue
                attributes = child[2]
                pin = Pin(attributes.get("direction", "input"), float(attributes.get("capacitance", 0.0)),
                          float(attributes["max_capacitance"]) if "max_capacitance" in attributes else None)
                pin.transitions = transition_tables(child, templates)
                # A bus keeps its timing in its member pins.
                for member in child[3]:
                    if member[0] == "pin" and not pin.transitions:
                        pin.transitions = transition_tables(member, templates)
                cell.pins[child[1]] = pin
            cells[cell.name] = cell
    if not cells:
        raise ValueError("the Liberty files hold no cells")
    return cells


# LEF: cell sizes and the pins of blocks

def read_lef(paths):
    sizes = {}
    block_pins = {}
    for path in paths:
        progress(f"Reading {path}")
        macro = pin = None
        block = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, block, pin = words[1], False, None
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif block and words[0] == "PIN":
                    pin = words[1]
                elif block and pin and words[0] == "RECT" and (macro, pin) not in block_pins:
                    values = [float(word) for word in words[1:5]]
                    block_pins[(macro, pin)] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    return sizes, block_pins


# DEF: where the cells and ports stand

def def_statements(handle, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"DEF section {section} has no end")


def read_def(path):
    progress(f"Reading {path}")
    units = None
    components = {}
    ports = {}
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_place = re.compile(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    match = placed.match(statement)
                    if match:
                        components[match.group(1).replace("\\", "")] = (
                            match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
            elif words[0] == "PINS":
                for statement in def_statements(handle, "PINS"):
                    match = pin_place.match(statement)
                    if match:
                        ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                   int(match.group(3)) / units)
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if units is None or not components:
        raise ValueError(f"{path}: no units or no placed components")
    return components, ports


# Verilog netlist: instances and their connections

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    progress(f"Reading {path}")
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;")
    for match in declaration.finditer(body):
        name = clean(match.group(4))
        if match.group(2) is None:
            directions[name] = match.group(1)
            continue
        high, low = int(match.group(2)), int(match.group(3))
        for bit in range(min(high, low), max(high, low) + 1):
            directions[f"{name}[{bit}]"] = match.group(1)
    aliases = {clean(match.group(1)): clean(match.group(2)) for match in
               re.finditer(r"\bassign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;", body)}
    statement = re.compile(r"^\s*(\S+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r")?\s*\)")
    member = re.compile(IDENTIFIER)
    instances = {}
    for match in statement.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin in connection.finditer(match.group(3)):
            if not pin.group(2):
                continue
            if pin.group(2).startswith("{"):
                # a bus, most significant bit first
                bits = [clean(word) for word in member.findall(pin.group(2)[1:-1])]
                for bit, net_name in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{bit}]"] = net_name
            else:
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances, directions, aliases


# Nets and the trees of repair buffers

class Net:
    def __init__(self, name):
        self.name = name
        self.driver = None
        self.sinks = []


def build_nets(instances, directions, aliases, cells):
    def resolve(name):
        for _ in range(100):
            if name not in aliases:
                break
            name = aliases[name]
        return name

    nets = {}
    unknown = Counter()

    def net(name):
        name = resolve(name)
        if name not in nets:
            nets[name] = Net(name)
        return nets[name]

    for port, direction in directions.items():
        if direction == "input":
            net(port).driver = ("port", port)
        elif direction == "output":
            net(port).sinks.append(("port", port))
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin_name, net_name in pins.items():
            pin = cell.pin(pin_name) if cell else None
            if pin is None:
                unknown[master] += 1
            elif pin.direction == "output":
                net(net_name).driver = (name, pin_name)
            elif pin.direction == "input":
                net(net_name).sinks.append((name, pin_name))
    return nets, unknown


class Root:
    def __init__(self, net):
        self.net = net
        self.buffers = []
        self.sinks = []
        self.depth = 0


def collect_roots(nets, instances, cells, prefix, through):
    """Each net that feeds a tree of repair buffers, with the buffers and the loads of the tree."""
    buffers = {name for name in instances if name.startswith(prefix)}

    def single_input(name):
        cell = cells.get(instances[name][0])
        return cell is not None and sum(1 for pin in cell.pins.values() if pin.direction == "input") == 1

    # Timing repair buffers inside such a tree are walked through.
    passing = buffers | {name for name in instances if name.startswith(tuple(through)) and single_input(name)}
    inputs = {}
    outputs = {}
    for name in passing:
        for pin_name, net_name in instances[name][1].items():
            if pin_name in ("X", "Y"):
                outputs[name] = net_name
            else:
                inputs[name] = net_name
    roots = {}
    for name in sorted(buffers):
        net_name = inputs.get(name)
        for _ in range(1000):
            if net_name not in nets or nets[net_name].driver is None or nets[net_name].driver[0] not in passing:
                break
            net_name = inputs.get(nets[net_name].driver[0])
        if net_name not in nets:
            raise ValueError(f"repair buffer {name} has no input net")
        roots.setdefault(net_name, Root(nets[net_name]))
    for root in roots.values():
        front = [(root.net, 0)]
        while front:
            net, depth = front.pop()
            for sink in net.sinks:
                if sink[0] not in passing:
                    root.sinks.append(sink)
                    continue
                if sink[0] in buffers:
                    root.buffers.append(sink[0])
                    root.depth = max(root.depth, depth + 1)
                below = nets.get(outputs.get(sink[0]))
                if below is not None:
                    front.append((below, depth + 1))
    return roots, buffers, outputs


def driver_group(name):
    """The register, bus or kind of cell that a name belongs to, without its indices."""
    if name.startswith("port "):
        return "port " + re.sub(r"\[\d+\]", "", name[5:])
    if re.match(r"^_\d+_$", name):
        return "synthesis gate"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffer"
    control = re.match(r"^(scan_en|test_mode|scan_in|scan_out)_(?:\d+_+)?([a-z]+)", name)
    if control:
        return control.group(1) + " " + control.group(2)
    flow_made = re.match(r"^([a-z_]+?)\d+$", name)
    if flow_made:
        return flow_made.group(1)
    plain = re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))
    parts = [part for part in plain.split(".") if part not in ("g_lane", "u_lane", "g_slot", "g_config")]
    if parts[-1].startswith("u_") and len(parts) > 1:
        tail = ".".join(parts[-2:])
    elif parts[0].startswith("u_") and len(parts) > 1:
        tail = parts[0] + "." + parts[-1]
    else:
        tail = parts[-1]
    return "lane " + tail if plain.startswith("g_lane.") else tail


# Estimate of a root net without its buffers

class Layout:
    def __init__(self, cells, instances, nets, components, ports, sizes, block_pins, options):
        self.cells = cells
        self.instances = instances
        self.nets = nets
        self.components = components
        self.ports = ports
        self.sizes = sizes
        self.block_pins = block_pins
        self.options = options

    def location(self, terminal):
        name, pin = terminal
        if name == "port":
            return self.ports.get(pin)
        if name not in self.components:
            return None
        master, x, y, orient = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if (master, pin) not in self.block_pins:
            return (x + width / 2, y + height / 2)
        dx, dy = self.block_pins[(master, pin)]
        if orient in ("FN", "S"):
            dx = width - dx
        if orient in ("FS", "S"):
            dy = height - dy
        return (x + dx, y + dy)

    def capacitance(self, terminal):
        name, pin_name = terminal
        if name == "port":
            return self.options.port_load
        cell = self.cells.get(self.instances[name][0])
        pin = cell.pin(pin_name) if cell else None
        return pin.capacitance if pin else 0.0

    def wire(self, terminals):
        return mst_length([point for point in map(self.location, terminals) if point is not None])

    def net_capacitance(self, net):
        return sum(map(self.capacitance, net.sinks)) + self.wire([net.driver] + net.sinks) * self.options.wire_cap


def mst_length(points):
    """Length of the rectilinear spanning tree over the points, um."""
    count = len(points)
    if count < 2:
        return 0.0
    points = np.asarray(points)
    inside = np.zeros(count, dtype=bool)
    inside[0] = True
    distance = np.abs(points - points[0]).sum(axis=1)
    total = 0.0
    for _ in range(count - 1):
        nearest = int(np.argmin(np.where(inside, np.inf, distance)))
        total += distance[nearest]
        inside[nearest] = True
        distance = np.minimum(distance, np.abs(points - points[nearest]).sum(axis=1))
    return float(total)


def classify(root, layout):
    options = layout.options
    cells = layout.cells
    driver = root.net.driver
    record = {"net": root.net.name, "buffers": len(root.buffers), "depth": root.depth, "sinks": len(root.sinks)}
    if driver is None:
        raise ValueError(f"root net {root.net.name} has no driver")
    if driver[0] == "port":
        name, cell, pin_name = "port " + driver[1], cells.get(options.port_cell), "X"
        record["cell"] = "port"
    else:
        name, cell, pin_name = driver[0], cells.get(layout.instances[driver[0]][0]), driver[1]
        record["cell"] = layout.instances[driver[0]][0].replace(options.cell_prefix, "")
    record["driver"] = name
    record["group"] = driver_group(name)
    load_groups = Counter(driver_group(sink[0]) for sink in root.sinks if sink[0] != "port")
    record["loads"] = load_groups.most_common(1)[0][0] if load_groups else "ports"

    origin = layout.location(driver)
    places = [place for place in map(layout.location, root.sinks) if place is not None]
    far = max((abs(place[0] - origin[0]) + abs(place[1] - origin[1]) for place in places), default=0.0) \
        if origin else 0.0
    pin_cap = sum(map(layout.capacitance, root.sinks))
    wire = mst_length(([origin] if origin else []) + places)
    wire_cap = wire * options.wire_cap
    load = pin_cap + wire_cap
    record.update(pin_cap=pin_cap, wire=wire, far=far, wire_cap=wire_cap)

    def estimate(candidate):
        pin = candidate.pin(pin_name) if candidate else None
        if pin is None or not pin.transitions:
            return None, None
        slew = max(table(options.input_slew, load) for table in pin.transitions)
        # the wire's own delay to the farthest load, as one lumped Elmore figure
        elmore = options.wire_res * far * (options.wire_cap * far / 2 + load / max(1, len(root.sinks)))
        return math.hypot(slew, LN9 * elmore), load / (pin.max_capacitance or float("inf"))

    def meets(candidate, share):
        slew, cap_share = estimate(candidate)
        return slew is not None and slew <= options.slew_limit * share and cap_share <= share

    aim = 1.0 - options.margin / 100.0
    record["slew"], record["cap_share"] = estimate(cell)
    larger = sorted((other for other in cells.values()
                     if cell and other.footprint == cell.footprint and other.drive() > cell.drive()),
                    key=Cell.drive)[:options.size_steps]
    if record["group"].startswith(("scan_en", "test_mode", "port scan_en", "port test_mode")):
        record["cause"] = "test control"
    elif record["slew"] is None:
        # Tie cells have no table, and repair splits their loads by count and wire.
        record["cause"] = "fanout" if pin_cap >= wire_cap else "long wire"
    elif meets(cell, aim):
        record["cause"] = "estimate meets"
    elif meets(cell, 1.0):
        record["cause"] = "margin"
    elif any(meets(other, aim) for other in larger):
        record["cause"] = "weak driver"
    elif pin_cap >= wire_cap:
        record["cause"] = "fanout"
    else:
        record["cause"] = "long wire"
    return record


# Summaries

def summarize(roots, records, buffers, outputs, layout, power):
    cost = {}
    for name in buffers:
        cell = layout.cells[layout.instances[name][0]]
        net = layout.nets.get(outputs.get(name))
        cost[name] = (cell.area, cell.input_capacitance() + (layout.net_capacitance(net) if net else 0.0))
    totals = defaultdict(lambda: {"roots": 0, "buffers": 0, "area": 0.0, "cap": 0.0, "internal": 0.0,
                                  "switching": 0.0, "leakage": 0.0, "groups": Counter(), "records": []})
    for root in roots.values():
        record = records[root.net.name]
        entry = totals[record["cause"]]
        entry["roots"] += 1
        entry["buffers"] += len(root.buffers)
        entry["groups"][record["group"]] += len(root.buffers)
        entry["records"].append(record)
        for name in root.buffers:
            entry["area"] += cost[name][0]
            entry["cap"] += cost[name][1]
            if name in power:
                entry["internal"] += power[name][0]
                entry["switching"] += power[name][1]
                entry["leakage"] += power[name][2]
    return totals


def median(records, key):
    values = sorted(record[key] for record in records if record.get(key) is not None)
    return values[len(values) // 2] if values else float("nan")


def print_report(totals, layout, roots, buffers, outputs, power, design):
    options = layout.options
    nets = layout.nets
    single_load = Counter()
    for name in buffers:
        net = nets.get(outputs.get(name))
        if net is not None and len(net.sinks) == 1:
            single_load["buffer" if net.sinks[0][0] in buffers else "other"] += 1
    masters = Counter(layout.instances[name][0].replace(options.cell_prefix, "") for name in buffers)
    single_roots = sum(1 for root in roots.values() if len(root.buffers) == 1)

    print(f"Layout: {options.def_file}")
    print(f"Repair buffers: {len(buffers)} on {len(roots)} root nets, {single_roots} of them with one buffer; "
          f"{sum(single_load.values())} buffers drive one load, {single_load['buffer']} of them another repair buffer")
    print("Buffer cells: " + ", ".join(f"{master} {count}" for master, count in masters.most_common(8)))
    print(f"Design: {design['cells']} cells with timing, {design['area']:.0f} um2 of them, "
          f"{design['cap']:.1f} pF on the nets")
    print(f"Estimate: wire {options.wire_cap * 1000:.4f} fF/um and {options.wire_res * 1000:.4f} ohm/um, "
          f"input slew {options.input_slew} ns, limit {options.slew_limit} ns less {options.margin:g}%")
    print()
    header = f"{'cause':<16}{'roots':>7}{'buffers':>9}{'area um2':>11}{'cap pF':>9}"
    if power:
        header += f"{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}"
    print(header)
    grand = Counter()
    for cause in CLASSES + ["all"]:
        entry = grand if cause == "all" else totals.get(cause)
        if entry is None:
            continue
        line = f"{cause:<16}{entry['roots']:>7}{entry['buffers']:>9}{entry['area']:>11.0f}{entry['cap']:>9.2f}"
        if power:
            line += f"{entry['internal'] * 1e3:>13.2f}{entry['switching'] * 1e3:>14.2f}{entry['leakage'] * 1e3:>12.3f}"
        print(line)
        if cause != "all":
            for key in ("roots", "buffers", "area", "cap", "internal", "switching", "leakage"):
                grand[key] += entry[key]
    print()
    print("Buffers by driver of the root net")
    for cause in CLASSES:
        if cause in totals:
            listed = ", ".join(f"{group} {count}" for group, count in totals[cause]["groups"].most_common(options.groups))
            print(f"  {cause}: {listed}")
    print()
    print("Root nets, medians: loads, wire um, farthest load um, estimated slew ns, share of the load limit")
    for cause in CLASSES:
        if cause in totals:
            chosen = totals[cause]["records"]
            print(f"  {cause:<16}{median(chosen, 'sinks'):>6}{median(chosen, 'wire'):>9.0f}{median(chosen, 'far'):>9.0f}"
                  f"{median(chosen, 'slew'):>8.3f}{median(chosen, 'cap_share'):>7.2f}")


def write_rst(path, totals, layout, buffers, power):
    options = layout.options
    rows = []
    for cause in CLASSES:
        if cause not in totals:
            continue
        entry = totals[cause]
        groups = ", ".join(f"{group} {count}" for group, count in entry["groups"].most_common(options.groups))
        row = [cause, f"{entry['roots']:,}", f"{entry['buffers']:,}", f"{entry['area']:,.0f}", f"{entry['cap']:.1f}"]
        if power:
            row.append(f"{(entry['internal'] + entry['switching'] + entry['leakage']) * 1e3:.2f}")
        rows.append(row + [groups])
    heads = ["Cause", "Root nets", "Buffers", "Area (um2)", "Input and load (pF)"]
    if power:
        heads.append("Power of the buffers (mW)")
    heads.append("Largest driver groups (buffers)")
    with open(path, "w") as handle:
        sources = [options.def_file, options.netlist] + ([options.power] if options.power else [])
        handle.write(f".. Generated by scripts/repair_causes.py from {', '.join(sources)}\n\n")
        handle.write(f".. list-table:: {options.title}\n   :header-rows: 1\n\n")
        for row in [heads] + rows:
            handle.write(f"   * - {row[0]}\n")
            for value in row[1:]:
                handle.write(f"     - {value}\n")
        handle.write(f"\nThe table counts {len(buffers):,} cells named ``{options.prefix}*``.")
        if power:
            handle.write(" Their power is the sum of the internal, switching and leakage power of each buffer.")
        handle.write("\n")
    progress(f"Table: {path}")


def main():
    parser = argparse.ArgumentParser(description="Sort a layout's repair buffers by what made the router add them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="slow corner first, macros after")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="load_slew", help="name prefix of the repair buffers")
    parser.add_argument("--through", action="append", default=["rebuffer", "max_cap"],
                        help="name prefix of other repair buffers that the walk to a root net passes")
    parser.add_argument("--slew-limit", type=float, default=0.5)
    parser.add_argument("--margin", type=float, default=10.0, help="percent of the limits that the repair keeps")
    parser.add_argument("--wire-cap", type=float, default=1.72375e-4, help="pF/um, the platform's met1 figure")
    parser.add_argument("--wire-res", type=float, default=8.929e-4, help="kohm/um, the platform's met1 figure")
    parser.add_argument("--input-slew", type=float, default=0.15, help="ns, into each driver")
    parser.add_argument("--port-load", type=float, default=0.020)
    parser.add_argument("--port-cell", default="sky130_fd_sc_hd__buf_4", help="the driving cell of the inputs")
    parser.add_argument("--cell-prefix", default="sky130_fd_sc_hd__")
    parser.add_argument("--size-steps", type=int, default=2, help="larger sizes of a driver that count as a resize")
    parser.add_argument("--power", help="per-instance power, tab-separated, with internal_w, switching_w and leakage_w")
    parser.add_argument("--csv", help="one row per root net")
    parser.add_argument("--rst", help="the table of causes as reStructuredText")
    parser.add_argument("--title", default="Repair buffers by cause")
    parser.add_argument("--groups", type=int, default=6, help="driver groups listed for each cause")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    sizes, block_pins = read_lef(options.lef)
    components, ports = read_def(options.def_file)
    instances, directions, aliases = read_netlist(options.netlist)
    nets, unknown = build_nets(instances, directions, aliases, cells)
    if unknown:
        raise ValueError("cells without Liberty pins: " +
                         ", ".join(f"{master} {count}" for master, count in unknown.most_common(5)))
    missing = [name for name in instances if name not in components]
    if missing:
        raise ValueError(f"{len(missing)} cells of the netlist are not placed in the DEF, such as {missing[0]}")
    layout = Layout(cells, instances, nets, components, ports, sizes, block_pins, options)

    roots, buffers, outputs = collect_roots(nets, instances, cells, options.prefix, options.through)
    if not buffers:
        raise ValueError(f"no cell is named {options.prefix}*")
    progress(f"Repair buffers: {len(buffers)} named {options.prefix}*, on {len(roots)} root nets")
    records = {}
    for count, name in enumerate(sorted(roots), 1):
        records[name] = classify(roots[name], layout)
        if count % 2000 == 0:
            progress(f"  {count} of {len(roots)} root nets estimated")

    power = {}
    if options.power:
        with open(options.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["instance"] in buffers:
                    power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                              float(row["leakage_w"]))
        if len(power) != len(buffers):
            raise ValueError(f"{len(buffers) - len(power)} repair buffers have no row in {options.power}")

    progress("Design totals")
    logic = [cells[master] for master, pins in instances.values() if master in cells and pins]
    design = {"cells": len(logic), "area": sum(cell.area for cell in logic),
              "cap": sum(layout.net_capacitance(net) for net in nets.values() if net.driver and net.sinks)}
    totals = summarize(roots, records, buffers, outputs, layout, power)
    print_report(totals, layout, roots, buffers, outputs, power, design)
    if options.rst:
        write_rst(options.rst, totals, layout, buffers, power)
    if options.csv:
        fields = ["net", "driver", "group", "cell", "cause", "buffers", "depth", "sinks", "loads", "pin_cap",
                  "wire_cap", "wire", "far", "slew", "cap_share"]
        with open(options.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            for name in sorted(records):
                writer.writerow({key: f"{value:.4g}" if isinstance(value, float) else value
                                 for key, value in records[name].items()})
        progress(f"Rows: {options.csv}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"repair_causes: {error}", file=sys.stderr)
        sys.exit(1)
