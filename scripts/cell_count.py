#!/usr/bin/env python3
"""Cell count of jep_slice by unit and as placed."""

import argparse
import collections
import glob
import os
import re
import sys

LANE_COUNT = 11
LANE_UNITS = {"u_lane": "lane", "u_rx_clk_mux": "wrappers"}
TOP_UNITS = {
    "u_aligner": "aligner",
    "u_elements": "elements",
    "u_window": "window",
    "u_energy": "energy",
    "u_config": "config",
    "u_readout": "readout",
    "u_core_clk_mux": "wrappers",
    "u_ro_clk_mux": "wrappers",
    "u_core_reset_sync": "wrappers",
}
UNIT_ROWS = [
    ("aligner", "lane_aligner", "``u_aligner``"),
    ("elements", "element_adder", "``u_elements``"),
    ("window", "window_stage", "``u_window``"),
    ("energy", "energy_sum", "``u_energy``"),
    ("config", "config_regs", "``u_config``"),
    ("readout", "readout", "``u_readout``"),
    ("wrappers", "Clock and reset wrappers",
     "``u_core_clk_mux``, ``u_ro_clk_mux``, ``g_lane[i].u_rx_clk_mux``, ``u_core_reset_sync``"),
    ("glue", "Top-level glue", "``jep_slice``"),
    ("shared", "Logic shared by several units", ""),
]
ANONYMOUS = re.compile(r"_\d+_")

CLASSES = [
    ("logic", "Logic", True),
    ("clock", "Clock tree", True),
    ("port", "Port buffers", True),
    ("design", "Repair buffers, design repair", True),
    ("setup", "Repair buffers, setup repair", True),
    ("hold", "Hold buffers", True),
    ("antenna", "Antenna diodes and repair cells", True),
    ("tap", "Tap cells", False),
    ("fill", "Fill and decap cells", False),
    ("macro", "SRAM macros", False),
]
CLASS_TITLES = {key: title for key, title, counted in CLASSES}

# Each rule: instance names as shown, what adds them, class, name pattern or test, LEF class of the master.
RULES = [
    ("names kept from synthesis", "synthesis, scan swap", "logic", "synthesized", "CORE"),
    ("``remapN``", "setup repair, rebuilt logic", "logic", r"remap\d+", "CORE"),
    ("``eco_N``", "functional ECO, logic copied from the new netlist", "logic", r"eco_\d+", "CORE"),
    ("``eco_gate_N``", "functional ECO, gates put in at a changed pin", "logic", r"eco_gate_\d+", "CORE"),
    ("``clock_spine_N``, ``clock_tap_N``, ``clock_fall_N*``", "clock tree script, core trunk and taps",
     "clock", r"clock_(spine_\d+|tap_\d+|fall_\d+(_repeat)?)", "CORE"),
    ("``scan_clock_spine_N``", "clock tree script, scan clock spine", "clock", r"scan_clock_spine_\d+", "CORE"),
    ("``clock_tap_*_delay_*``, ``clock_fall_*_delay_*``", "clock tree script, taps held back", "clock",
     r"clock_(tap|fall)_\d+_delay_\d+", "CORE"),
    ("``<clock gate>_word*``", "clock tree script, word buffers", "clock", "word", "CORE"),
    ("``<clock gate>_split_N``", "clock tree script, copies of a word clock gate", "clock", "split", "CORE"),
    ("``<clock mux>_scan_delay_*``", "clock tree script, shift balance", "clock", "scan delay", "CORE"),
    ("``clkbuf_*``, ``clkload*``", "clock tree synthesis", "clock", r"clkbuf_(leaf_)?\d+(_\d+)*_.+|clkload\d+", "CORE"),
    ("``inputN``, ``outputN``", "port buffering", "port", r"(input|output)\d+", "CORE"),
    ("``<port>_port*``", "port buffering, ports that repair left bare", "port", "port", "CORE"),
    ("``<input>_spine_N``, ``<input>_tap_N``", "test control spines", "port", "control", "CORE"),
    ("``scan_out_buffer_N``", "scan stitching", "port", r"scan_out_buffer_\d+", "CORE"),
    ("``load_slewN``, ``max_capN``, ``wireN``", "design repair", "design", r"(load_slew|max_cap|wire)\d+", "CORE"),
    ("``<load>_N``", "design repair, tie cells", "design", "tie", "CORE"),
    ("``rebufferN``", "setup repair", "setup", r"rebuffer\d+", "CORE"),
    ("``holdN``", "hold repair", "hold", r"hold\d+", "CORE"),
    ("``ANTENNA_N``", "antenna repair, diodes", "antenna", r"ANTENNA_\d+", "CORE ANTENNACELL"),
    ("``antbufN``", "antenna repair, repeaters", "antenna", r"antbuf\d+", "CORE"),
    ("``antloadN``", "antenna repair, gates with an open output", "antenna", r"antload\d+", "CORE"),
    ("``TAP_TAPCELL_ROW_*``", "tap insertion", "tap", r"TAP_TAPCELL_ROW_\d+(_\d+)*", "CORE WELLTAP"),
    ("``FILLER_*``, fill cells", "filler placement", "fill", "fill", "CORE SPACER"),
    ("``FILLER_*``, decap cells", "filler placement", "fill", "decap", "CORE"),
    ("SRAM instances of synthesis", "synthesis", "macro", "macro", "BLOCK"),
]
SCAN_PINS = {"SCD", "SCE"}


class CountError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def mangle(name):
    return re.sub(r"[.\[\]]", "_", name)


def number(value):
    return "{:,}".format(value)


def plain(text):
    return text.replace("``", "")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": set(), "pins": set(), "register": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pg_pin|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if match:
                    pin = None if match.group(1) == "pg_pin" else match.group(2)
                    if pin:
                        cells[cell]["pins"].add(pin)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin and match.group(1) == "output":
                    cells[cell]["outputs"].add(pin)
                if re.match(r"\s*ff\s*\(", line):
                    cells[cell]["register"] = True
    return cells


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def connection_bits(words):
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "[":
            bits.append("%s[%s]" % (word, words[position + 2]))
            position += 4
        else:
            bits.append(word)
            position += 1
    return bits


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise CountError("%s: expected one flat module" % path)

    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        tokens = [next(group for group in match.groups() if group is not None) for match in token.finditer(statement)]
        if not tokens or tokens[0] in ("module", "endmodule", "inout", "wire"):
            continue
        if tokens[0] == "assign":
            raise CountError("%s: assign statements are not read" % path)
        if tokens[0] in ("input", "output"):
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                inputs.update("%s[%d]" % (tokens[6], bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(tokens[1])
            continue

        master, name = tokens[0], tokens[1]
        if master not in cells:
            raise CountError("%s: no Liberty view of %s (%s)" % (path, master, name))
        if len(tokens) < 3 or tokens[2] != "(":
            raise CountError("%s: cannot read the statement at %s" % (path, " ".join(tokens[:4])))
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            if pin not in cells[master]["pins"]:
                raise CountError("%s: %s has no pin %s (%s)" % (path, master, pin, name))
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = connection_bits(tokens[index + 3:end - 1])
            index = end
        instances[name] = (master, pins)
    return instances, inputs


def read_def(path):
    components = {}
    connections = collections.defaultdict(list)
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", line)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        declared = int(match.group(2))
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                raise CountError("%s: cannot read %s statement %s" % (path, section, " ".join(words[:4])))
            if section == "COMPONENTS":
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                components[unescape(words[1])] = (words[2], status)
            else:
                net = unescape(words[1])
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    connections[net].append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
    if declared is None:
        raise CountError("%s: no COMPONENTS section" % path)
    if declared != len(components):
        raise CountError("%s: COMPONENTS declares %d instances, %d read" % (path, declared, len(components)))
    if not connections:
        raise CountError("%s: no NETS section" % path)
    return components, connections


# Top-level cells of synthesis are registers named after their RTL signal, so any other top-level name
# is new and stops the count.
def unit_of_name(name, is_cell):
    if "." not in name:
        if is_cell and "$" not in name:
            raise CountError("no unit for the top-level cell %s" % name)
        return "glue"
    match = re.match(r"g_lane\[(\d+)\]\.(\w+)\.", name)
    if match:
        if match.group(2) not in LANE_UNITS or int(match.group(1)) >= LANE_COUNT:
            raise CountError("no unit for %s" % name)
        unit = LANE_UNITS[match.group(2)]
        return "lane%d" % int(match.group(1)) if unit == "lane" else unit
    head = name.split(".")[0]
    if head not in TOP_UNITS:
        raise CountError("no unit for %s" % name)
    return TOP_UNITS[head]


# A cell with a kept name belongs to its instance. A cell that synthesis left unnamed belongs to the unit
# of the named net it drives, or else to the units of the cells it drives. Those that drive more than one
# unit are counted as shared.
def synthesis_units(instances, cells):
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        outputs[name] = [bit for pin, bits in pins.items() if pin in cells[master]["outputs"] for bit in bits]
        for pin, bits in pins.items():
            if pin not in cells[master]["outputs"]:
                for bit in bits:
                    loads[bit].append(name)

    found = {}
    for name in instances:
        if not ANONYMOUS.fullmatch(name):
            found[name] = frozenset([unit_of_name(name, True)])

    # walk forward from each unnamed cell, depth first
    for start in instances:
        if start in found:
            continue
        stack = [start]
        open_cells = set()
        while stack:
            name = stack[-1]
            if name in found:
                stack.pop()
                continue
            named = [net for net in outputs[name] if not ANONYMOUS.fullmatch(net) and "'" not in net]
            if named:
                found[name] = frozenset(unit_of_name(net, False) for net in named)
                stack.pop()
                continue
            pending = [load for net in outputs[name] for load in loads[net] if load not in found]
            if pending:
                if name in open_cells:
                    raise CountError("combinational loop through %s" % name)
                open_cells.add(name)
                for load in pending:
                    if load in open_cells:
                        raise CountError("combinational loop through %s" % load)
                    stack.append(load)
                continue
            units = frozenset().union(*[found[load] for net in outputs[name] for load in loads[net]])
            if not units:
                raise CountError("%s drives no cell of any unit" % name)
            found[name] = units
            open_cells.discard(name)
            stack.pop()

    return {name: next(iter(units)) if len(units) == 1 else "shared" for name, units in found.items()}


def base_in(pattern, name, names):
    match = re.fullmatch(pattern, name)
    return match is not None and match.group(1) in names


def rule_tests(instances, inputs, masters):
    synthesized = set(instances)
    mangled = {mangle(name) for name in instances}
    gates = {mangle(name) for name, (master, pins) in instances.items() if "dlclkp" in master}
    ports = {mangle(name) for name in inputs}
    filler = re.compile(r"FILLER_\d+_\d+")
    special = {
        "synthesized": lambda name, master: name in synthesized and masters[master]["class"] != "BLOCK",
        "macro": lambda name, master: name in synthesized and masters[master]["class"] == "BLOCK",
        "word": lambda name, master: base_in(r"(.+)_word(?:_\d+)?", name, gates),
        "split": lambda name, master: "dlclkp" in master and base_in(r"(.+)_split_\d+", name, gates),
        "scan delay": lambda name, master: base_in(r"(.+)_scan_delay_\d+", name, mangled),
        "port": lambda name, master: base_in(r"(.+)_port\d*", name, ports),
        "control": lambda name, master: base_in(r"(.+)_(?:spine|tap)_\d+", name, inputs),
        "tie": lambda name, master: "conb" in master and name not in synthesized and
        base_in(r"(.+)_\d+", name, synthesized),
        "fill": lambda name, master: filler.fullmatch(name) is not None and "decap" not in master,
        "decap": lambda name, master: filler.fullmatch(name) is not None and "decap" in master,
    }
    tests = []
    for shown, origin, group, pattern, lef_class in RULES:
        if pattern in special:
            test = special[pattern]
        else:
            test = lambda name, master, regex=re.compile(pattern): regex.fullmatch(name) is not None
        tests.append((shown, group, test, lef_class))
    return tests


def classify(components, tests, masters):
    by_rule = collections.Counter()
    group_of = {}
    misfits = []
    for name, (master, status) in components.items():
        if master not in masters:
            raise CountError("no LEF view of %s (%s)" % (master, name))
        if status not in ("PLACED", "FIXED", "COVER"):
            raise CountError("%s is not placed" % name)
        matched = [(shown, group, lef_class) for shown, group, test, lef_class in tests if test(name, master)]
        if len(matched) != 1:
            misfits.append("%s (%s) fits %s" % (name, master, " and ".join(plain(shown) for shown, group, lef_class
                                                                              in matched) or "no rule"))
            continue
        shown, group, lef_class = matched[0]
        if masters[master]["class"] != lef_class:
            misfits.append("%s (%s) fits %s, but its LEF class is %s" % (
                name, master, plain(shown), masters[master]["class"]))
            continue
        by_rule[shown] += 1
        group_of[name] = group
    if misfits:
        for line in misfits[:20]:
            print("cell_count:   %s" % line)
        if len(misfits) > 20:
            print("cell_count:   and %d more" % (len(misfits) - 20))
        raise CountError("%d instances of the layout fit no naming rule or more than one" % len(misfits))
    return by_rule, group_of


# Count added cells whose loads are scan pins, scan outputs or other such cells alone.
def scan_only(components, connections, masters, group_of):
    sinks_of = collections.defaultdict(list)
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst != "PIN" and inst not in components:
                raise CountError("net %s reaches %s, which is no component" % (net, inst))
        drivers = {inst for inst, pin in pins if inst != "PIN" and pin in masters[components[inst][0]]["outputs"]}
        for inst in drivers:
            sinks_of[inst].extend((other, pin) for other, pin in pins if other not in drivers)

    found = set()
    changed = True
    while changed:
        changed = False
        for inst, sinks in sinks_of.items():
            if inst in found or group_of[inst] in ("logic", "macro", "tap", "fill"):
                continue
            if sinks and all(pin in SCAN_PINS or other in found or (other == "PIN" and pin.startswith("scan_out"))
                             for other, pin in sinks):
                found.add(inst)
                changed = True
    return collections.Counter(group_of[inst] for inst in found)


def rst_table(title, widths, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - %s" if index == 0 else "     - %s") % cell)
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/jep_slice", help="build folder of the design")
    parser.add_argument("--netlist", help="synthesized netlist (default BUILD/synth.v)")
    parser.add_argument("--layout", help="layout DEF (default BUILD/final.def)")
    parser.add_argument("--start-netlist", help="synthesized netlist of an ECO's start, whose names the layout keeps")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeated (default: slow cells and BUILD/lib)")
    parser.add_argument("--lef", action="append", help="LEF file, repeated (default: kit cells and BUILD/lef)")
    parser.add_argument("--rst", help="write the tables to this reStructuredText file")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    netlist = args.netlist or os.path.join(args.build, "synth.v")
    layout = args.layout or os.path.join(args.build, "final.def")
    liberty = args.liberty or [
        os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    ] + sorted(glob.glob(os.path.join(args.build, "lib", "*.lib")))
    lef = args.lef or [
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
    ] + sorted(glob.glob(os.path.join(args.build, "lef", "*.lef")))
    for path in [netlist, layout] + liberty + lef:
        if not os.path.isfile(path):
            raise CountError("missing input %s" % path)

    # read the libraries
    print("cell_count: reading %d Liberty and %d LEF files" % (len(liberty), len(lef)), flush=True)
    cells = read_liberty(liberty)
    masters = read_lef(lef)

    # count the synthesized netlist by unit
    print("cell_count: reading %s" % netlist, flush=True)
    instances, inputs = read_netlist(netlist, cells)
    unit = synthesis_units(instances, cells)
    unit_cells = collections.Counter()
    unit_registers = collections.Counter()
    macros = 0
    for name, (master, pins) in instances.items():
        if masters.get(master, {}).get("class") == "BLOCK":
            macros += 1
            continue
        unit_cells[unit[name]] += 1
        if cells[master]["register"]:
            unit_registers[unit[name]] += 1
    lanes = ["lane%d" % lane for lane in range(LANE_COUNT)]
    if not all(unit_cells[lane] for lane in lanes):
        raise CountError("expected %d lane receivers with cells" % LANE_COUNT)
    registers = sum(unit_registers.values())
    print("cell_count: %s cells, %s of them registers, and %d macros" % (
        number(len(instances) - macros), number(registers), macros))
    for key in lanes + [key for key, title, instance in UNIT_ROWS]:
        print("cell_count:   %-9s %7s cells %6s registers" % (
            key, number(unit_cells[key]), number(unit_registers[key])))

    # classify the layout by instance name
    print("cell_count: reading %s" % layout, flush=True)
    components, connections = read_def(layout)
    named = dict(instances)
    if args.start_netlist:
        print("cell_count: reading %s" % args.start_netlist, flush=True)
        named.update(read_netlist(args.start_netlist, cells)[0])
    by_rule, group_of = classify(components, rule_tests(named, inputs, masters), masters)
    by_class = collections.Counter(group_of.values())
    counted = sum(by_class[key] for key, title, is_counted in CLASSES if is_counted)
    removed = sum(1 for name in instances if name not in components)
    scan = scan_only(components, connections, masters, group_of)
    print("cell_count: %s instances, %s counted by sign-off (no tap, fill, decap or macro)" % (
        number(len(components)), number(counted)))
    for shown, origin, group, pattern, lef_class in RULES:
        print("cell_count:   %-74s %-8s %8s" % (plain(shown), group, number(by_rule[shown])))
    print("cell_count: %s cells of the synthesized netlist are not in the layout" % number(removed))
    print("cell_count: %s added cells drive scan pins alone (%s)" % (
        number(sum(scan.values())), ", ".join("%s %s" % (key, number(value)) for key, value in sorted(scan.items()))))
    if not args.rst:
        return 0

    # write the tables
    unit_rows = [
        ["lane_receiver, all 11", "``g_lane[0:10].u_lane``",
         number(sum(unit_cells[lane] for lane in lanes)), number(sum(unit_registers[lane] for lane in lanes))],
        ["of these, lane 0", "``g_lane[0].u_lane``", number(unit_cells["lane0"]), number(unit_registers["lane0"])],
        ["of these, lane 1", "``g_lane[1].u_lane``", number(unit_cells["lane1"]), number(unit_registers["lane1"])],
    ]
    for key, title, instance in UNIT_ROWS:
        unit_rows.append([title, instance, number(unit_cells[key]), number(unit_registers[key])])
    unit_rows.append(["SRAM macros", "``u_readout``", number(macros), "0"])
    unit_rows.append(["Total", "", number(len(instances)), number(registers)])

    class_rows = [[title, number(by_class[key]), "%.1f" % (100.0 * by_class[key] / counted)]
                  for key, title, is_counted in CLASSES if is_counted]
    class_rows.append(["Sign-off count", number(counted), "100.0"])
    class_rows += [[title, number(by_class[key]), ""] for key, title, is_counted in CLASSES if not is_counted]
    class_rows.append(["All instances of the layout", number(len(components)), ""])

    rule_rows = [[shown, origin, CLASS_TITLES[group], number(by_rule[shown])]
                 for shown, origin, group, pattern, lef_class in RULES]

    command = " ".join(["python3", "scripts/cell_count.py"] + sys.argv[1:])
    with open(args.rst, "w") as handle:
        handle.write(".. Generated by scripts/cell_count.py, do not edit. Command:\n.. %s\n\n" % command)
        handle.write(rst_table("Synthesized cells and registers by unit", [34, 30, 18, 18],
                               ["Unit", "Instance", "Cells", "Registers"], unit_rows))
        handle.write("\n")
        handle.write(rst_table("Placed cells by class", [50, 25, 25], ["Class", "Cells", "Share (%)"], class_rows))
        handle.write("\n")
        handle.write(rst_table("Placed cells by naming rule", [34, 34, 20, 12],
                               ["Instance names", "Added by", "Class", "Cells"], rule_rows))
        handle.write("\n%s of the added cells drive scan pins and scan outputs alone, and %s cells of the "
                     "synthesized netlist are no longer in the layout.\n" % (
                         number(sum(scan.values())), number(removed)))
    print("cell_count: wrote %s" % args.rst)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CountError, OSError) as error:
        print("cell_count: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
