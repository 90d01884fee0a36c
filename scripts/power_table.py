#!/usr/bin/env python3
"""Power by unit and by class"""

import argparse
import collections
import json
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SLOW_LIB = PDK_ROOT + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = PDK_ROOT + "/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CLOCK_PORTS = ["core_clk", "ro_clk", "scan_clk"] + ["rx_clk[%d]" % lane for lane in range(11)]
TOLERANCE_MW = 0.1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]

# key, title, the sign-off group that report.json counts it in, which cells
CLASSES = [
    ("view", "SRAM view", "macro", "the macros' own power (Liberty with a memory group)"),
    ("added", "SRAM added", "macro", "report.json's macro_power_mw less the SRAM view"),
    ("clock", "Clock tree", "clock", "traced from the clock ports"),
    ("register", "Registers", "sequential", "flip-flops and latches off the clock tree"),
    ("design", "Design repair", "combinational", "``load_slewN``, ``max_capN``, ``wireN`` (max length), ``fanoutN``"),
    ("setup", "Setup repair", "combinational", "``rebufferN``, ``splitN``, ``cloneN``"),
    ("hold", "Hold buffers", "combinational", "``holdN``"),
    ("port", "Port buffers", "combinational", "``inputN``, ``outputN``, ``<port>_portN``, ``<input>_spine_N``, "
     "``<input>_tap_N``, ``scan_out_buffer_N``"),
    ("antenna", "Antenna", "combinational", "``ANTENNA_N`` diodes, ``antbufN``, ``antloadN``"),
    ("tie", "Tie cells", "combinational", "conb cells"),
    ("logic", "Logic", "combinational", "the rest: synthesis cells ``_N_``, ``remapN``, ``eco_N``, ``eco_gate_N``"),
    ("fill", "Taps, fill", "combinational", "tap, fill and decap cells"),
]
# by instance name, after the macros, the traced clock tree, the registers, taps, fill and ties
NAME_CLASSES = [
    ("antenna", r"ANTENNA_\d+|antbuf\d+|antload\d+"),
    ("port", r"(input|output)\d+|.+_port\d+|scan_out_buffer_\d+|\w+_(spine|tap)_\d+"),
    ("design", r"(load_slew|max_cap|max_length|max_fanout|fanout|wire)\d+"),
    ("setup", r"(rebuffer|split|clone)\d+"),
    ("hold", r"hold\d+"),
]
KNOWN_LOGIC = r"_\d+_|remap\d+|eco_\d+|eco_gate_\d+"
# what the clock tree's cells are called, to hold against the trace; the clock gates go by their cell
CLOCK_KINDS = [
    ("clock muxes", r".*clk_mux\.u_mux"),
    ("trunk inverters ``clock_spine_*``, ``scan_clock_spine_*``", r"(scan_)?clock_spine_\d+"),
    ("delay cells ``*_delay_*``", r".*_delay_\d+"),
    ("taps ``clock_tap_*``", r"clock_tap_\d+"),
    ("falling-edge branches ``clock_fall_*``", r"clock_fall_\d+(_repeat)?"),
    ("CTS buffers ``clkbuf_*``, ``clkload*``", r"clkbuf_.+|clkload\d+"),
    ("word buffers ``*_word_*``", r".+_word_\d+"),
]
GATES = "clock gates (sdlclkp, dlclkp)"
UNITS = [("lane%d" % lane, "lane %d, ``g_lane[%d].u_lane``" % (lane, lane)) for lane in range(11)] + [
    ("aligner", "aligner, ``u_aligner``"),
    ("elements", "element adders, ``u_elements``"),
    ("window", "window stage, ``u_window``"),
    ("energy", "energy sums, ``u_energy``"),
    ("config", "configuration registers, ``u_config``"),
    ("readout", "readout logic, ``u_readout``"),
    ("pipe", "pipeline-memory SRAMs, ``u_readout.u_pipe*``"),
    ("derand", "derandomizer SRAMs, ``u_readout.u_derand*``"),
    ("reset", "core reset synchronizer, ``u_core_reset_sync``"),
    ("top", "result and tag registers, ``res_*``, ``tag_pipe*``"),
    ("clock", "clock tree (not a unit)"),
    ("fill", "taps, fill and decap (not a unit)"),
    ("none", "unattributed"),
]
TOP_UNITS = {"u_aligner": "aligner", "u_elements": "elements", "u_window": "window", "u_energy": "energy",
             "u_config": "config", "u_readout": "readout", "u_core_reset_sync": "reset"}
NO_UNIT = (None, "clock", "fill")


class PowerError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))


def read_liberty(paths):
    """{cell: pin directions, clock pins, kind: register, gate (integrated clock gate), macro or logic}."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = cells.setdefault(match.group(1), {"dir": {}, "clock": set(), "kind": "logic"}), None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)', line)
            pin = match.group(2) if match else pin
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin:
                cell["dir"].setdefault(pin, match.group(1))
            if re.match(r'\s*clock\s*:\s*"?true', line) and pin:
                cell["clock"].add(pin)
            for kind, pattern in (("register", r"\s*(ff|latch)\s*\("), ("gate", r"\s*clock_gating_integrated_cell"),
                                  ("macro", r"\s*memory\s*\(")):
                if re.match(pattern, line):
                    cell["kind"] = kind
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhH][0-9a-fA-FxXzZ]+)|(\S)")


def read_netlist(path, lib):
    """{instance: (cell, {pin: [nets]})} of a flat netlist without assigns or vector wires."""
    text = read_text(path)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or re.search(r"^\s*assign\b", text, re.M):
        raise PowerError("%s: expected one flat module without assign statements" % path)
    instances = {}
    for statement in text[text.index(";") + 1:].split(";"):
        tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(statement)]
        if not tokens or tokens[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        try:
            if tokens[2] != "(" or tokens[0] not in lib and tokens[3] != ")":
                raise IndexError
            pins, index = {}, 3
            while index < len(tokens):
                if tokens[index] != ".":
                    index += 1
                    continue
                pin, end, depth = tokens[index + 1], index + 3, 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                pins[pin] = [token for token in tokens[index + 3:end - 1] if token not in "{},"]
                index = end
        except IndexError:
            raise PowerError("%s: cannot read the statement %s (or no Liberty view of it)" % (
                path, " ".join(tokens[:3])))
        lib.setdefault(tokens[0], {"dir": {}, "clock": set(), "kind": "logic"})  # a fill cell, unconnected
        instances[tokens[1]] = (tokens[0], pins)
    return instances


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW."""
    lines = read_text(path).split("\n")
    if lines[0].split("\t") != HEADER:
        raise PowerError("%s: line 1 is not the header %s" % (path, "\t".join(HEADER)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or fields[0] in rows:
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            if line or number != len(lines):
                raise PowerError("%s:%d: cannot read the line %r" % (path, number, line[:80]))
    return rows


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
        return {name: float(figures[name]) for name in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError("%s: no power figures (%s: %s)" % (path, type(error).__name__, error))


def unit_by_name(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if match:
        return "lane" + match.group(1)
    match = re.match(r"u_readout\.u_(pipe|derand)\d+\.", name)
    if match:
        return match.group(1)
    if re.match(r"res_|tag_pipe", name):
        return "top"
    return TOP_UNITS.get(name.split(".")[0]) if "." in name else None


def trace_clocks(instances, lib, loads, ports):
    """The cells that the ports reach through any cell but registers and macros, and through clock gates' clock
    pins, and the register and macro clock pins where they end."""
    tree, sinks, seen, todo = set(), 0, set(ports), list(ports)
    while todo:
        for name, pin in loads.get(todo.pop(), ()):
            cell, pins = instances[name]
            view = lib[cell]
            if view["kind"] in ("register", "macro") or view["kind"] == "gate" and pin not in view["clock"]:
                sinks += pin in view["clock"]
                continue
            outputs = [pin for pin, direction in view["dir"].items() if direction == "output"]
            if outputs:  # not a diode
                tree.add(name)
            for net in (net for pin in outputs for net in pins.get(pin, ())):
                if net not in seen:
                    seen.add(net)
                    todo.append(net)
    return tree, sinks


def attribute(instances, lib, unit, drivers, loads):
    """Give the cells without a unit the unit that most of their input pins are driven from, through the cells
    before them; or else the unit that most of their loads have. Returns how each got its unit."""
    def nets(name, direction):
        cell, pins = instances[name]
        return [net for pin, bits in pins.items() if lib[cell]["dir"].get(pin) == direction for net in bits]
    free = [name for name in instances if name not in unit]
    outputs = {name: nets(name, "output") for name in free}
    inputs = {name: nets(name, "input") for name in free}
    waiting = {name: sum(drivers.get(net) in outputs for net in inputs[name]) for name in free}
    order = [name for name in free if not waiting[name]]
    for name in order:  # topological, from the registers, macros and ports on
        for load, _ in (load for net in outputs[name] for load in loads.get(net, ())):
            if load in waiting:
                waiting[load] -= 1
                if not waiting[load]:
                    order.append(load)
    if len(order) != len(free):
        raise PowerError("a combinational loop through %d cells" % (len(free) - len(order)))
    how, cone = {}, {}
    for name in order:
        votes = [vote for vote in (unit.get(drivers.get(net)) for net in inputs[name]) if vote not in NO_UNIT]
        cone[name] = frozenset(votes).union(*(cone.get(drivers.get(net), ()) for net in inputs[name]))
        if votes:
            unit[name] = collections.Counter(votes).most_common(1)[0][0]
            how[name] = "mixed" if len(cone[name]) > 1 else "cone"
    for name in sorted(reversed(order), key=lambda name: not outputs[name]):  # from the loads back, diodes last
        if name not in unit:
            # a cell without an output (a diode, an open load) goes by the other loads of its input net
            votes = [unit.get(load) for net in outputs[name] or inputs[name] for load, _ in loads.get(net, ())]
            votes = [vote for vote in votes if vote not in NO_UNIT]
            unit[name] = collections.Counter(votes).most_common(1)[0][0] if votes else "none"
            how[name] = "loads" if votes else "none"
    return how


def fold(name):
    return re.sub(r"\d+", "N", name)


def analyse(label, tsv, netlist, report, lib, macro_mw):
    power, instances, figures = read_power(tsv), read_netlist(netlist, lib), read_figures(report)
    if power.keys() != instances.keys():
        raise PowerError("%s and %s name different instances (%d against %d)" % (
            tsv, netlist, len(power), len(instances)))
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = lib[cell]["dir"].get(pin)
            for net in nets:
                if direction == "output":
                    drivers[net] = name
                elif direction == "input":
                    loads[net].append((name, pin))
    tree, sinks = trace_clocks(instances, lib, loads, CLOCK_PORTS)
    scan_only = tree - trace_clocks(instances, lib, loads, [port for port in CLOCK_PORTS if port != "scan_clk"])[0]

    klass, unit = {}, {}
    for name, (cell, pins) in instances.items():
        kind = lib[cell]["kind"]
        if kind == "macro":
            klass[name] = "view"
        elif name in tree:
            klass[name], unit[name] = "clock", "clock"
        elif kind == "register":
            klass[name] = "register"
        elif re.search(r"__(tapvpwrvgnd|fill|decap)_", cell):
            klass[name], unit[name] = "fill", "fill"
        elif "__conb_" in cell:
            klass[name] = "tie"
        else:
            klass[name] = next((key for key, pattern in NAME_CLASSES if re.fullmatch(pattern, name)), "logic")
        if name not in unit and unit_by_name(name):
            unit[name] = unit_by_name(name)
    how = attribute(instances, lib, unit, drivers, loads)

    def clock_kind(name):
        if "dlclkp" in instances[name][0]:
            return GATES
        return next((kind for kind, pattern in CLOCK_KINDS if re.fullmatch(pattern, name)), None)
    named = {name for name in instances if clock_kind(name)}
    disagree = ["``%s`` (%s) is on a clock network but not named as a clock cell" % (name, instances[name][0])
                for name in sorted(tree - named)]
    disagree += ["``%s`` (%s) is named as a clock cell but on no clock network" % (name, instances[name][0])
                 for name in sorted(named - tree)]

    table = collections.defaultdict(float)  # (unit, class): mW
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])  # class: internal, switching, leakage
    for name, (cell, internal, switching, leakage, total) in power.items():
        table[unit[name], klass[name]] += total
        for index, value in enumerate((internal, switching, leakage)):
            parts[klass[name]][index] += value
    macros = [name for name in instances if klass[name] == "view"]
    added = figures["macro_power_mw"] - sum(power[name][4] for name in macros)
    for name in macros:
        table[unit[name], "added"] += added / len(macros)
    kinds = collections.defaultdict(float)
    for name in tree:
        kinds[clock_kind(name) or "named otherwise"] += power[name][4]
    groups = collections.defaultdict(list)
    for name in instances:
        if klass[name] == "register":
            groups[re.sub(r"\[\d+\]", "[N]", name.split("$")[0])].append(power[name][4])
    counts = collections.Counter(klass.values())
    counts["added"] = len(macros)
    return dict(
        label=label, figures=figures, table=table, parts=parts, macros=len(macros), added=added, macro_mw=macro_mw,
        tree=tree, sinks=sinks, disagree=disagree, kinds=kinds, groups=groups, counts=counts, cells=len(instances),
        scan_only=sum(power[name][4] for name in scan_only),
        how={key: sum(power[name][4] for name in how if how[name] == key) for key in ("cone", "mixed", "loads",
                                                                                       "none")},
        left=collections.Counter(fold(name) for name in how if how[name] == "none"),
        names={key: collections.Counter(fold(name) for name in instances if klass[name] == key)
               for key in ("design", "setup", "hold", "port", "antenna", "tie")},
        other=collections.Counter(fold(name) for name in instances if klass[name] == "logic" and not unit_by_name(name)
                                  and not re.fullmatch(KNOWN_LOGIC, name)))


def sums(run):
    rows, columns = collections.defaultdict(float), collections.defaultdict(float)
    for (unit, klass), value in run["table"].items():
        rows[unit] += value
        columns[klass] += value
    return rows, columns


def check(run):
    """[(figure, report.json's value, the table's, what was summed, whether they agree)]"""
    rows, columns = sums(run)
    grand = sum(columns.values())
    compared = [("power_mw", run["figures"]["power_mw"], grand, "grand total")]
    for group in ("macro", "clock", "sequential", "combinational"):
        compared.append((group + "_power_mw", run["figures"][group + "_power_mw"],
                         sum(columns[key] for key, _, of, _ in CLASSES if of == group),
                         " + ".join(title for key, title, of, _ in CLASSES if of == group)))
    for index, part in enumerate(("internal", "switching", "leakage")):
        compared.append(("%s_power_mw" % part, run["figures"]["%s_power_mw" % part],
                         sum(values[index] for values in run["parts"].values()),
                         "instances.tsv's %s, without SRAM added" % part))
    compared.append(("SRAM added", run["macros"] * run["macro_mw"], run["added"],
                     "%d macros x %g mW" % (run["macros"], run["macro_mw"])))
    compared.append(("sum of the unit rows", grand, sum(rows.values()), "grand total"))
    return [(name, expected, value, what, abs(value - expected) <= TOLERANCE_MW)
            for name, expected, value, what in compared]


def number(value, sign=""):
    return ("%" + sign + ".2f") % (round(value, 2) + 0.0)


def list_table(title, widths, header, rows):
    text = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        text += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return "\n".join(text) + "\n"


def write_rst(path, runs, command):
    labels = [run["label"] for run in runs]
    out = [".. Generated by scripts/power_table.py from run%s %s, do not edit. Command:" % (
        "s" * (len(runs) > 1), " and ".join(labels)), ".. " + re.sub(r"\S*?/(signoff|jep_slice)/", r"build/\1/", command), ""]
    heads = labels + ["%s - %s" % (labels[1], labels[0]) for _ in labels[1:]]

    def values(get):
        found = [get(run) for run in runs]
        return [number(value) for value in found] + [number(found[1] - found[0], "+") for _ in found[1:]]
    titles = {key: title for key, title, _, _ in CLASSES}
    lanes = ["lane%d" % lane for lane in range(11)]
    for run in runs:
        rows, columns = sums(run)
        used = [key for key, _, _, _ in CLASSES if columns[key] or run["counts"][key]]
        matrix = []
        for members, title in [(lanes, "lanes 0 to 10, all 11, ``g_lane[i].u_lane``")] + [
                ([key], title) for key, title in UNITS[11:]]:
            cells = [sum(run["table"][unit, klass] for unit in members) for klass in used]
            matrix.append([title] + [number(value) if value else "" for value in cells] + [number(sum(cells))])
        matrix.append(["Total"] + [number(columns[klass]) for klass in used] + [number(sum(columns.values()))])
        out.append(list_table("Power of run %s by unit and class (mW)" % run["label"], [22] + [6] * (len(used) + 1),
                              ["Unit"] + [titles[key] for key in used] + ["Total"], matrix))
        out.append(list_table("Run %s against its report.json (mW)" % run["label"], [30, 15, 15, 40],
                              ["Figure", "report.json", "This table", "Sum of"],
                              [[name, number(expected), number(value), what]
                               for name, expected, value, what, _ in check(run)]))
    out.append(list_table("Power by unit (mW)", [50] + [12] * len(heads), ["Unit"] + heads,
                          [[title] + values(lambda run: sums(run)[0][key]) for key, title in UNITS] +
                          [["Total"] + values(lambda run: sum(sums(run)[0].values()))]))
    out.append(list_table("Power by class (mW)", [16, 40, 14] + [10] * (len(runs) + len(heads)),
                          ["Class", "Which cells", "Sign-off group"] + ["Cells, %s" % label for label in labels] +
                          heads,
                          [[title, rule, of] + [str(run["counts"][key]) for run in runs] +
                           values(lambda run: sums(run)[1][key]) for key, title, of, rule in CLASSES] +
                          [["Total", "", ""] + [str(run["cells"]) for run in runs] +
                           values(lambda run: sum(sums(run)[1].values()))]))
    kinds = [kind for kind, _ in CLOCK_KINDS] + [GATES, "named otherwise"]
    out.append(list_table("Clock tree by kind of cell (mW)", [50] + [12] * len(heads), ["Cells"] + heads,
                          [[kind] + values(lambda run: run["kinds"][kind]) for kind in kinds] +
                          [["Total"] + values(lambda run: sum(run["kinds"].values()))]))
    for run in runs:
        rows, how = sums(run)[0], run["how"]
        power = [rows[lane] for lane in lanes]
        left = ", ".join("%d ``%s``" % (count, name) for name, count in run["left"].most_common(4)) or "no cell"
        out.append("Notes on run %s:\n" % run["label"])
        out.append(
            "- Clock tree: every cell that core_clk, rx_clk[0:10], ro_clk and scan_clk reach through muxes, buffers, "
            "inverters and clock gates on the way to register and macro clock pins, %d cells before %d clock pins. "
            "The cells on scan_clk's way alone, %.4f mW, are combinational to the sign-off, whose timer has "
            "scan_clk off. %s\n" % (len(run["tree"]), run["sinks"], run["scan_only"], "Name and trace disagree: %s." % (
                "; ".join(run["disagree"])) if run["disagree"] else "Names and trace agree."))
        out.append(
            "- Registers are the other flip-flops and latches; the other classes go by instance name. SRAM added is "
            "report.json's macro_power_mw less the SRAM view, %.2f mW for %d macros, shared evenly.\n" % (
                run["added"], run["macros"]))
        out.append(
            "- Units: a cell goes by its name's prefix. A cell without one (synthesis cells, repair and port "
            "buffers, diodes) takes the unit that most of its input pins are driven from, through the cells before "
            "it back to the registers and macros of its input cone: %.2f mW, %.2f mW of it in cones that reach more "
            "than one unit. Failing that (a cone of ports and ties only) it takes the unit that most of its loads "
            "belong to: %.2f mW. Unattributed, with no unit before or after it but the clock tree: %.4f mW (%s).\n" % (
                how["cone"] + how["mixed"], how["mixed"], how["loads"], how["none"], left))
        out.append("- Lanes: %.2f to %.2f mW each, mean %.2f mW; lane 0 %.2f mW.\n" % (
            min(power), max(power), sum(power) / len(power), power[0]))
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def report(run):
    """Print the comparison, the naming found, the top register groups and the design repair's power."""
    print("run %s: %d cells on the clock networks, %d clock pins" % (run["label"], len(run["tree"]), run["sinks"]))
    for line in run["disagree"]:
        print("  name and trace disagree: " + line.replace("``", ""))
    for name, expected, value, what, ok in check(run):
        print("  %-22s report %9.3f  table %9.3f  %-4s (%s)" % (name, expected, value, "ok" if ok else "DIFF", what))
    for key, found in list(run["names"].items()) + [("logic by no naming rule", run["other"])]:
        if found:
            print("  %s: %s" % (key, ", ".join("%s %d" % item for item in found.most_common(6))))
    print("  top 30 register groups: mW, flops, mean uW per flop")
    for group, watts in sorted(run["groups"].items(), key=lambda item: -sum(item[1]))[:30]:
        print("    %7.3f %5d %6.2f  %s" % (sum(watts), len(watts), 1e3 * sum(watts) / len(watts), group))
    print("  design-repair buffers: %.3f mW internal, %.3f mW switching, %.4f mW leakage" % tuple(
        run["parts"]["design"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("LABEL", "TSV", "NETLIST", "REPORT"))
    parser.add_argument("--liberty", action="append", help="views for the pin directions (default: %s and %s)" % (
        SLOW_LIB, SRAM_LIB))
    parser.add_argument("--macro-mw", type=float, default=8.0, help="mW that the configuration adds to each SRAM")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    if len(args.run) > 2:
        parser.error("one or two runs")
    try:
        lib = read_liberty(args.liberty or [SLOW_LIB, SRAM_LIB])
        runs = [analyse(*run, lib, args.macro_mw) for run in args.run]
    except PowerError as error:
        print("power_table: error: %s" % error, file=sys.stderr)
        return 1
    for run in runs:
        report(run)
    command = " ".join(["python3 scripts/power_table.py"] + ["--run " + " ".join(run) for run in args.run] +
                       ["--liberty " + path for path in args.liberty or []] + ["--rst", args.rst])
    write_rst(args.rst, runs, command)
    good = all(ok for run in runs for *_, ok in check(run))
    print("power_table: wrote %s%s" % (args.rst, "" if good else "; its totals DISAGREE with report.json"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
