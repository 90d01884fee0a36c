#!/usr/bin/env python3
"""Clock stage delays from the Liberty tables and the extraction rules."""

import argparse
import math
import os
import re
import sys
import tomllib

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBRARY = "sky130_fd_sc_hd"
CORNERS = {
    "ss": ("sky130_fd_sc_hd__ss_100C_1v60.lib", "rules.openrcx.sky130A.max.calibre"),
    "ff": ("sky130_fd_sc_hd__ff_n40C_1v95.lib", "rules.openrcx.sky130A.min.calibre"),
}
# The rules files number their conductors from the bottom and carry no names.
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
EDGES = ("rise", "fall")
OTHER_EDGE = {"rise": "fall", "fall": "rise"}
SPEC_WIRE = {"width_um": 0.6, "spacing_um": 0.6, "ohm_per_um": 0.078, "ff_per_um": 0.19}


class ModelError(Exception):
    pass


_warned = []


def warn(message):
    if message not in _warned:
        _warned.append(message)
        print("warning: " + message, file=sys.stderr)


def progress(message):
    print(message, file=sys.stderr)


def corner_files(corner, pdk_root=PDK_ROOT):
    if corner not in CORNERS:
        raise ModelError("unknown corner %r, expected one of %s" % (corner, ", ".join(CORNERS)))
    liberty, rules = CORNERS[corner]
    return (os.path.join(pdk_root, "sky130A", "libs.ref", CELL_LIBRARY, "lib", liberty),
            os.path.join(pdk_root, "sky130A", "libs.tech", "openlane", rules))


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\s*\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def tokenize(text, path, first_line):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = first_line + text.count("\n", 0, position)
            raise ModelError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("//") or token[0] == "\\"):
            tokens.append((token, position))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, index, group, path):
    while index < len(tokens):
        name = tokens[index][0]
        if name == "}":
            return index + 1
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            group.attributes[name] = " ".join(unquote(token) for token, _ in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            args = []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                end += 1
            index = end + 1
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(name, args)
                index = parse_statements(tokens, index + 1, child, path)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            raise ModelError("%s: unexpected %r after %r in %s %s" % (path, following, name, group.kind,
                                                                     " ".join(group.args)))
    raise ModelError("%s: group %s %s is not closed" % (path, group.kind, " ".join(group.args)))


def numbers(strings):
    return [float(value) for text in strings for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, template, where):
        self.where = where
        variables = template.get("variables", ["input_net_transition", "total_output_net_capacitance"])
        indices = [numbers(group.attributes.get(key, template.get(key, []))) for key in ("index_1", "index_2")]
        rows = [numbers([row]) for row in group.attributes.get("values", [])]
        if not rows:
            raise ModelError("%s has no values" % where)
        self.slew_index, self.load_index = [], []
        for variable, index in zip(variables, indices):
            if variable in ("input_net_transition", "input_transition_time"):
                self.slew_index = index
            elif variable == "total_output_net_capacitance":
                self.load_index = index
            else:
                raise ModelError("%s: variable %s is not handled" % (where, variable))
        self.slew_first = bool(variables) and variables[0] in ("input_net_transition", "input_transition_time")
        self.rows = rows

    def value(self, slew, load):
        if not self.slew_index and not self.load_index:
            return self.rows[0][0]
        if self.slew_index and self.load_index:
            outer, inner = (slew, load) if self.slew_first else (load, slew)
            outer_index, inner_index = ((self.slew_index, self.load_index) if self.slew_first
                                        else (self.load_index, self.slew_index))
            if len(self.rows) != len(outer_index) or any(len(row) != len(inner_index) for row in self.rows):
                raise ModelError("%s: values do not match the indices" % self.where)
            low, high, share = self.bracket(outer_index, outer, "outer")
            return ((1 - share) * self.interpolate(inner_index, self.rows[low], inner)
                    + share * self.interpolate(inner_index, self.rows[high], inner))
        index, point = (self.slew_index, slew) if self.slew_index else (self.load_index, load)
        return self.interpolate(index, self.rows[0], point)

    def interpolate(self, index, row, point):
        if len(index) == 1:
            return row[0]
        low, high, share = self.bracket(index, point, "inner")
        return (1 - share) * row[low] + share * row[high]

    def bracket(self, index, point, axis):
        if len(index) == 1:
            return 0, 0, 0.0
        if point < index[0] or point > index[-1]:
            name = "input slew" if index is self.slew_index else "load"
            warn("%s: %s %.4g outside the table (%.4g to %.4g), extrapolated linearly" %
                 (self.where, name, point, index[0], index[-1]))
        high = 1
        while high < len(index) - 1 and point > index[high]:
            high += 1
        low = high - 1
        return low, high, (point - index[low]) / (index[high] - index[low])


class Liberty:
    def __init__(self, path):
        if not os.path.exists(path):
            raise ModelError("Liberty file %s is missing" % path)
        progress("reading %s" % path)
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.cells = {}

        # units, thresholds and templates of the header
        first_cell = re.search(r"^\s*cell\s*\(", self.text, re.M)
        header = self.text[:first_cell.start()] if first_cell else self.text
        self.time_scale = self.unit_scale(header, r'time_unit\s*:\s*"?1(\w+)"?', {"ns": 1.0, "ps": 1e-3}, "time")
        cap = re.search(r'capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*"?(\w+)"?\s*\)', header)
        if not cap or cap.group(2).lower() not in ("pf", "ff"):
            raise ModelError("%s: no capacitive_load_unit in pF or fF" % path)
        self.cap_scale = float(cap.group(1)) * (1.0 if cap.group(2).lower() == "pf" else 1e-3)
        self.slew_thresholds = {}
        for edge in EDGES:
            low = re.search(r"slew_lower_threshold_pct_%s\s*:\s*([\d.]+)" % edge, header)
            high = re.search(r"slew_upper_threshold_pct_%s\s*:\s*([\d.]+)" % edge, header)
            if not low or not high:
                raise ModelError("%s: slew thresholds for %s are missing" % (path, edge))
            self.slew_thresholds[edge] = (float(low.group(1)), float(high.group(1)))
        derate = re.search(r"slew_derate_from_library\s*:\s*([\d.]+)", header)
        self.slew_derate = float(derate.group(1)) if derate else 1.0
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{(.*?)\}", header, re.S):
            body = match.group(2)
            template = {"variables": re.findall(r"variable_\d\s*:\s*\"?(\w+)\"?", body)}
            for key in ("index_1", "index_2"):
                found = re.search(key + r'\s*\(\s*"([^"]*)"', body)
                if found:
                    template[key] = [found.group(1)]
            self.templates[match.group(1)] = template

    def unit_scale(self, header, pattern, scales, what):
        match = re.search(pattern, header)
        if not match or match.group(1) not in scales:
            raise ModelError("%s: %s unit missing or not handled" % (self.path, what))
        return scales[match.group(1)]

    def ramp_factor(self, edge):
        # A single-pole step crosses the library's slew thresholds this many time constants apart.
        low, high = self.slew_thresholds[edge]
        return math.log((100.0 - low) / (100.0 - high)) / self.slew_derate

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text, re.M)
            if not match:
                raise ModelError("cell %s is not in %s" % (name, self.path))
            depth = 0
            position = match.end() - 1
            for position in range(match.end() - 1, len(self.text)):
                character = self.text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
            # parse only this cell's group
            body = self.text[match.end():position + 1]
            tokens = tokenize(body, self.path, self.text.count("\n", 0, match.end()) + 1)
            group = Group("cell", [name])
            parse_statements(tokens, 0, group, self.path)
            self.cells[name] = Cell(self, group)
        return self.cells[name]


class Cell:
    def __init__(self, library, group):
        self.library = library
        self.name = group.args[0]
        self.pins = {}
        for pin in group.named("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        for bus in group.named("bus") + group.named("bundle"):
            for pin in bus.named("pin"):
                for pin_name in pin.args:
                    self.pins[pin_name] = pin

    def pin(self, name):
        if name not in self.pins:
            raise ModelError("cell %s has no pin %s (pins: %s)" % (self.name, name, " ".join(sorted(self.pins))))
        return self.pins[name]

    def input_cap(self, name, edge):
        pin = self.pin(name)
        if pin.attributes.get("direction") not in ("input", "inout"):
            raise ModelError("%s/%s is not an input" % (self.name, name))
        value = pin.attributes.get(edge + "_capacitance", pin.attributes.get("capacitance"))
        if value is None:
            raise ModelError("%s/%s has no capacitance" % (self.name, name))
        return float(value) * self.library.cap_scale

    def arcs(self, input_name, output_name):
        self.pin(input_name)
        found = [timing for timing in self.pin(output_name).named("timing")
                 if input_name in timing.attributes.get("related_pin", "").split()
                 and timing.attributes.get("timing_type", "combinational") in
                 ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge")]
        if not found:
            raise ModelError("cell %s has no timing arc from %s to %s" % (self.name, input_name, output_name))
        return found

    def table(self, timing, kind, input_name, output_name):
        where = "%s %s->%s %s" % (self.name, input_name, output_name, kind)
        tables = timing.named(kind)
        if not tables:
            raise ModelError("%s: table missing" % where)
        group = tables[0]
        template = self.library.templates.get(group.args[0] if group.args else "", {})
        if group.args and group.args[0] != "scalar" and not template:
            raise ModelError("%s: template %s not in the library header" % (where, group.args[0]))
        return Table(group, template, where)

    def input_edges(self, timing, output_edge):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind == "rising_edge":
            return ["rise"]
        if kind == "falling_edge":
            return ["fall"]
        if kind == "combinational_rise" and output_edge != "rise" or kind == "combinational_fall" and output_edge != "fall":
            return []
        sense = timing.attributes.get("timing_sense", "non_unate")
        if sense == "positive_unate":
            return [output_edge]
        if sense == "negative_unate":
            return [OTHER_EDGE[output_edge]]
        return list(EDGES)

    def candidates(self, input_name, output_name, output_edge, input_slews, load):
        """(delay, slew, input edge) of every arc that gives output_edge, load in pF, slews in ns."""
        found = []
        scale = self.library.time_scale
        for timing in self.arcs(input_name, output_name):
            for input_edge in self.input_edges(timing, output_edge):
                slew_in = input_slews[input_edge] / scale
                load_in = load / self.library.cap_scale
                delay = self.table(timing, "cell_" + output_edge, input_name, output_name).value(slew_in, load_in)
                slew = self.table(timing, output_edge + "_transition", input_name, output_name).value(slew_in, load_in)
                found.append((delay * scale, slew * scale, input_edge))
        if not found:
            raise ModelError("cell %s: no arc from %s gives a %s at %s" % (self.name, input_name, output_edge,
                                                                         output_name))
        return found

    def stage(self, input_name, output_name, output_edge, input_slews, load):
        return max(self.candidates(input_name, output_name, output_edge, input_slews, load))


# extraction rules

class Rules:
    def __init__(self, path):
        if not os.path.exists(path):
            raise ModelError("extraction rules %s are missing" % path)
        progress("reading %s" % path)
        self.path = path
        self.resistance = {}
        self.capacitance = {}
        self.widths = {}
        with open(path) as handle:
            lines = handle.read().splitlines()
        count = re.search(r"^LayerCount\s+(\d+)", "\n".join(lines), re.M)
        if not count or int(count.group(1)) != len(LAYERS):
            raise ModelError("%s: expected LayerCount %d for %s" % (path, len(LAYERS), " ".join(LAYERS)))

        # tables by conductor and neighbour case
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if len(words) < 3 or words[0] != "Metal" or len(words) == 3:
                continue
            metal = int(words[1])
            header = words[2:]
            if index >= len(lines) or not lines[index].startswith("DIST count"):
                continue
            dist = lines[index].split()
            width = float(dist[dist.index("width") + 1])
            rows = []
            index += 1
            while index < len(lines) and not lines[index].startswith("END DIST"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            if not rows:
                continue
            self.widths[metal] = width
            if header[0] == "RESOVER":
                if any(row[-1] != rows[0][-1] for row in rows):
                    raise ModelError("%s: Metal %d RESOVER varies with its neighbours, which is not handled"
                                     % (path, metal))
                self.resistance.setdefault(metal, rows[0][-1])
            elif header[0] == "OVER" and len(header) == 2:
                self.capacitance[(metal, int(header[1]), None)] = rows
            elif header[0] == "UNDER":
                self.capacitance[(metal, 0, int(header[1]))] = rows
            elif header[0] == "OVER" and len(header) == 4 and header[2] == "UNDER":
                self.capacitance[(metal, int(header[1]), int(header[3]))] = rows
        if not self.resistance or not self.capacitance:
            raise ModelError("%s: no resistance or capacitance tables found" % path)

    @staticmethod
    def metal(layer):
        if layer not in LAYERS:
            raise ModelError("layer %s is not one of %s" % (layer, " ".join(LAYERS)))
        return LAYERS.index(layer) + 1

    def cases(self, layer):
        metal = self.metal(layer)
        return sorted(((below, above) for (found, below, above) in self.capacitance if found == metal),
                      key=lambda case: (case[0], case[1] or 0))

    @staticmethod
    def case_name(below, above):
        under = "substrate" if below == 0 else LAYERS[below - 1]
        return "over %s, %s" % (under, "nothing above" if above is None else "under " + LAYERS[above - 1])

    def default_case(self, layer):
        metal = self.metal(layer)
        above = metal + 1 if metal < len(LAYERS) else None
        return "substrate", None if above is None else LAYERS[above - 1]

    def wire(self, layer, width, spacing, below="substrate", above=None):
        """Resistance in kohm/um and capacitance in pF/um, with its coupling and ground shares."""
        metal = self.metal(layer)
        below_index = 0 if below in (None, "substrate") else self.metal(below)
        above_index = None if above in (None, "none") else self.metal(above)
        key = (metal, below_index, above_index)
        if key not in self.capacitance:
            raise ModelError("%s: no capacitance table for %s %s; the file has %s" % (
                self.path, layer, self.case_name(below_index, above_index),
                "; ".join(self.case_name(*case) for case in self.cases(layer))))
        if metal not in self.resistance:
            raise ModelError("%s: no resistance table for %s" % (self.path, layer))
        table_width = self.widths[metal]
        if width < table_width:
            raise ModelError("%s width %.3f um is under the table's %.3f um" % (layer, width, table_width))
        # spacing interpolation, the last row having no neighbour
        rows = self.capacitance[key]
        spacings = [row[0] for row in rows]
        if spacing < spacings[0]:
            warn("%s spacing %.3f um is under the table's first %.3f um, extrapolated linearly" %
                 (layer, spacing, spacings[0]))
        if spacing >= spacings[-1]:
            coupling, ground = rows[-1][1], rows[-1][2]
        else:
            high = 1
            while high < len(rows) - 1 and spacing > spacings[high]:
                high += 1
            low = high - 1
            share = (spacing - spacings[low]) / (spacings[high] - spacings[low])
            coupling = (1 - share) * rows[low][1] + share * rows[high][1]
            ground = (1 - share) * rows[low][2] + share * rows[high][2]
        # Each row is one edge's share, so a wire with a neighbour on either side takes it twice.
        coupling, ground = 2 * coupling, 2 * ground
        # The table has one width, so resistance goes as the inverse of the width at a fixed sheet resistance.
        resistance = self.resistance[metal] * table_width / width
        return {"resistance": resistance, "capacitance": coupling + ground, "coupling": coupling,
                "ground": ground, "table_width": table_width}


# stage chain

def load_pins(liberty, loads, edge):
    total = 0.0
    for load in loads:
        if "/" not in load:
            raise ModelError("load %r must be CELL/PIN" % load)
        cell, pin = load.rsplit("/", 1)
        total += liberty.cell(cell).input_cap(pin, edge)
    return total


STAGE_KEYS = {"name", "cell", "input", "output", "wire_um", "layer", "width_um", "spacing_um", "below", "above",
              "loads", "extra_pf", "extra_at", "branches"}


def per_corner(setup, key, corner):
    value = setup.get(key, 0.0)
    if isinstance(value, dict):
        if corner not in value:
            raise ModelError("%s has no value for corner %s" % (key, corner))
        value = value[corner]
    return float(value)


def compute_chain(setup, liberty, rules, corner):
    slews = {edge: per_corner(setup, "input_slew_ns", corner) for edge in EDGES}
    arrivals = {edge: per_corner(setup, "input_arrival_ns", corner) for edge in EDGES}
    sources = {edge: edge for edge in EDGES}
    stages = setup.get("stage")
    if not stages:
        raise ModelError("the stage file has no [[stage]] entries")
    results = []
    for number, stage in enumerate(stages, 1):
        unknown = set(stage) - STAGE_KEYS
        if unknown:
            raise ModelError("stage %d: unknown keys %s" % (number, ", ".join(sorted(unknown))))
        for key in ("name", "cell", "input", "output"):
            if key not in stage:
                raise ModelError("stage %d: %s is missing" % (number, key))
        cell = liberty.cell(stage["cell"])
        length = float(stage.get("wire_um", 0.0))
        branches = int(stage.get("branches", 1))
        extra = float(stage.get("extra_pf", 0.0))
        extra_at = float(stage.get("extra_at", 1.0))
        if length > 0:
            layer = stage.get("layer")
            if layer is None or "width_um" not in stage or "spacing_um" not in stage:
                raise ModelError("stage %s: a wire needs layer, width_um and spacing_um" % stage["name"])
            below, above = rules.default_case(layer)
            below, above = stage.get("below", below), stage.get("above", above)
            wire = rules.wire(layer, float(stage["width_um"]), float(stage["spacing_um"]), below, above)
            wire["case"] = ("" if below in (None, "substrate") else "over %s, " % below) + (
                "open above" if above in (None, "none") else "under %s" % above)
        else:
            wire = {"resistance": 0.0, "capacitance": 0.0}

        # one branch of wire, with its far-end pins
        wire_resistance = wire["resistance"] * length
        wire_capacitance = wire["capacitance"] * length
        row = {"stage": stage, "wire": wire, "edges": {}}
        next_slews, next_arrivals, next_sources = {}, {}, {}
        for edge in EDGES:
            pins = load_pins(liberty, stage.get("loads", []), edge)
            load = branches * (wire_capacitance + pins) + extra
            # each output edge from the latest of the input edges that cause it
            delay, driver_slew, input_edge = max(
                cell.candidates(stage["input"], stage["output"], edge, slews, load),
                key=lambda candidate: (arrivals[candidate[2]] + candidate[0], candidate[1]))
            elmore = wire_resistance * (wire_capacitance / 2 + pins) + wire["resistance"] * extra_at * length * extra
            end_slew = math.hypot(driver_slew, liberty.ramp_factor(edge) * elmore)
            driver_arrival = arrivals[input_edge] + delay
            row["edges"][edge] = {"load": load, "pins": pins, "delay": delay, "wire": elmore,
                                  "driver_slew": driver_slew, "end_slew": end_slew,
                                  "driver_arrival": driver_arrival, "end_arrival": driver_arrival + elmore,
                                  "source": sources[input_edge]}
            next_slews[edge] = end_slew
            next_arrivals[edge] = driver_arrival + elmore
            next_sources[edge] = sources[input_edge]
        slews, arrivals, sources = next_slews, next_arrivals, next_sources
        results.append(row)
    return results


def rising_source(row, point):
    return max(values[point] for values in row["edges"].values() if values["source"] == "rise")


def worst(row, key):
    return max(values[key] for values in row["edges"].values())


def wire_text(row):
    stage = row["stage"]
    length = float(stage.get("wire_um", 0.0))
    if length <= 0:
        return "none"
    branches = int(stage.get("branches", 1))
    return "%s%.0f um %s %.2f/%.2f, %s" % ("%d x " % branches if branches > 1 else "", length, stage["layer"],
                                           float(stage["width_um"]), float(stage["spacing_um"]),
                                           row["wire"]["case"])


def pair(row, key, scale=1.0, digits=3):
    return "%.*f / %.*f" % (digits, row["edges"]["rise"][key] * scale, digits, row["edges"]["fall"][key] * scale)


def table_rows(results, fast):
    header = ["Stage", "Cell", "Wire (width/spacing um, neighbours)", "Load r/f (fF)", "Cell delay r/f (ns)",
              "Wire delay r/f (ns)", "Slew at driver r/f (ns)", "Slew at far end r/f (ns)", "Arrival r/f (ns)",
              "Rising source edge (ns)", "Worst edge (ns)"]
    if fast:
        header += ["Rising source edge at ff (ns)", "Worst edge at ff (ns)"]
    rows = []
    for index, row in enumerate(results):
        stage = row["stage"]
        cells = [stage["name"], stage["cell"].replace(CELL_LIBRARY + "__", ""), wire_text(row),
                 pair(row, "load", 1000.0, 1), pair(row, "delay"), pair(row, "wire"), pair(row, "driver_slew"),
                 pair(row, "end_slew"), pair(row, "end_arrival"), "%.3f" % rising_source(row, "end_arrival"),
                 "%.3f" % worst(row, "end_arrival")]
        if fast:
            cells += ["%.3f" % rising_source(fast[index], "end_arrival"), "%.3f" % worst(fast[index], "end_arrival")]
        rows.append(cells)
    return header, rows


def print_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    for line in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def point_arrival(results, name, point):
    for row in results:
        if row["stage"]["name"] == name:
            return rising_source(row, "driver_arrival" if point == "driver" else "end_arrival")
    raise ModelError("no stage named %r" % name)


def comparisons(setup, results):
    lines = []
    for measured in setup.get("measured", []):
        value = point_arrival(results, measured["at"], measured.get("point", "end"))
        if "from" in measured:
            value -= point_arrival(results, measured["from"], measured.get("from_point", "end"))
        lines.append([measured["name"], "%.3f" % measured["ns"], "%.3f" % value, "%+.3f" % (value - measured["ns"])])
    return lines


def write_rst(path, source, setup, header, rows, compared, notes):
    def list_table(title, header, rows, widths=None):
        text = [".. list-table:: " + title, "   :header-rows: 1"]
        if widths:
            text.append("   :widths: " + " ".join(str(width) for width in widths))
        text.append("")
        for line in [header] + rows:
            text.append("   * - " + line[0])
            text.extend("     - " + cell for cell in line[1:])
        return text + [""]

    lines = [".. Generated by scripts/clock_stages.py from %s, do not edit. Command:" % os.path.basename(source),
             ".. python3 scripts/clock_stages.py chain %s --rst %s" % (source, path), ""]
    lines += list_table("%s stages at %s" % (setup.get("title", "Clock"), setup.get("corner", "ss")), header, rows)
    if compared:
        lines += list_table("Calculated against measured, rising source edge",
                            ["Figure", "Measured (ns)", "Calculated (ns)", "Difference (ns)"], compared)
    lines += notes
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def run_chain(arguments):
    with open(arguments.stages, "rb") as handle:
        setup = tomllib.load(handle)
    corner = setup.get("corner", "ss")
    liberty_path, rules_path = corner_files(corner, arguments.pdk_root)
    liberty = Liberty(arguments.liberty or liberty_path)
    rules = Rules(arguments.rules or rules_path)
    progress("computing %d stages at %s" % (len(setup.get("stage", [])), corner))
    results = compute_chain(setup, liberty, rules, corner)

    # fast corner column
    fast = None
    if arguments.fast_corner and corner != "ff":
        fast_liberty, fast_rules = corner_files("ff", arguments.pdk_root)
        progress("computing the same stages at ff")
        fast = compute_chain(setup, Liberty(fast_liberty), Rules(fast_rules), "ff")
    header, rows = table_rows(results, fast)
    print_table(header, rows)

    # measured figures, and the model's terms
    compared = comparisons(setup, results)
    if compared:
        print()
        print_table(["Figure", "Measured (ns)", "Calculated (ns)", "Difference (ns)"], compared)
    last = results[-1]
    notes = ["The chain gives %.3f ns at %s on the rising source edge (%.3f ns on the worse edge)" % (
        rising_source(last, "end_arrival"), corner, worst(last, "end_arrival"))
        + (" and %.3f ns at ff (%.3f ns)." % (rising_source(fast[-1], "end_arrival"), worst(fast[-1], "end_arrival"))
           if fast else "."),
             "",
             "Rise and fall (r/f) are the output edges of each stage. Cell delays are looked up at the whole load of",
             "the stage (wire and pins, without resistive shielding). The wire delay is the Elmore delay of one",
             "branch and its far-end pins, and the far-end slew is the driver's slew combined in quadrature with",
             "%.2f times the Elmore delay (a single pole between the library's %.0f%% and %.0f%% thresholds)." % (
                 liberty.ramp_factor("rise"), *liberty.slew_thresholds["rise"]),
             "Wire capacitance comes from the extraction rules at the table's width, with a neighbour at the given",
             "spacing on either side, and resistance from the rules' one width scaled inversely with the width."]
    if _warned:
        notes += ["", "Warnings:", ""] + ["* " + message for message in _warned]
    print("\n" + "\n".join(notes))
    if arguments.rst:
        write_rst(arguments.rst, arguments.stages, setup, header, rows, compared, [""] + notes)
        progress("wrote %s" % arguments.rst)


def run_wires(arguments):
    for corner in arguments.corners.split(","):
        rules_path = corner_files(corner, arguments.pdk_root)[1]
        rules = Rules(rules_path)
        print("Corner %s, %s" % (corner, os.path.basename(rules_path)))
        header = ["Layer", "Neighbours", "Width/spacing (um)", "R (ohm/um)", "C (fF/um)", "Coupling (fF/um)",
                  "Ground (fF/um)"]
        rows = []
        for layer in arguments.layers.split(","):
            table_width = rules.widths[rules.metal(layer)]
            metal = rules.metal(layer)
            usual = [(0, None), (0, metal + 1), (metal - 1, None), (metal - 1, metal + 1)]
            for below, above in rules.cases(layer):
                if not arguments.all_cases and (below, above) not in usual:
                    continue
                below_name = "substrate" if below == 0 else LAYERS[below - 1]
                above_name = None if above is None else LAYERS[above - 1]
                for multiple in (1, 2, 3):
                    size = table_width * multiple
                    wire = rules.wire(layer, size, size, below_name, above_name)
                    rows.append([layer, rules.case_name(below, above), "%.2f/%.2f" % (size, size),
                                 "%.3f" % (wire["resistance"] * 1000), "%.3f" % (wire["capacitance"] * 1000),
                                 "%.3f" % (wire["coupling"] * 1000), "%.3f" % (wire["ground"] * 1000)])
        print_table(header, rows)
        print()
    print("The specification gives %.3f ohm/um and %.2f fF/um at %.1f um width and %.1f um spacing." % (
        SPEC_WIRE["ohm_per_um"], SPEC_WIRE["ff_per_um"], SPEC_WIRE["width_um"], SPEC_WIRE["spacing_um"]))


def run_lookup(arguments):
    liberty = Liberty(arguments.liberty or corner_files(arguments.corner, arguments.pdk_root)[0])
    cell = liberty.cell(arguments.cell)
    slews = {edge: arguments.slew for edge in EDGES}
    print("%s %s->%s at %s, input slew %.4f ns, load %.4f pF" % (arguments.cell, arguments.input, arguments.output,
                                                                 arguments.corner, arguments.slew, arguments.load))
    for edge in EDGES:
        delay, slew, input_edge = cell.stage(arguments.input, arguments.output, edge, slews, arguments.load)
        print("  output %s (input %s): delay %.4f ns, slew %.4f ns" % (edge, input_edge, delay, slew))
    print("  input capacitance rise %.4f pF, fall %.4f pF" % (cell.input_cap(arguments.input, "rise"),
                                                               cell.input_cap(arguments.input, "fall")))


def main():
    parser = argparse.ArgumentParser(description="Clock stage delays from the Liberty tables and extraction rules.")
    parser.add_argument("--pdk-root", default=PDK_ROOT)
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain", help="time a chain of stages from a TOML stage file")
    chain.add_argument("stages")
    chain.add_argument("--rst", help="write the table as a reStructuredText list-table")
    chain.add_argument("--liberty", help="Liberty file instead of the corner's")
    chain.add_argument("--rules", help="extraction rules instead of the corner's")
    chain.add_argument("--no-fast-corner", dest="fast_corner", action="store_false",
                       help="leave out the ff column")
    wires = commands.add_parser("wires", help="wire resistance and capacitance per um")
    wires.add_argument("--corners", default="ss,ff")
    wires.add_argument("--layers", default="met3,met4")
    wires.add_argument("--all-cases", action="store_true", help="every neighbour layer in the rules, not the usual four")
    lookup = commands.add_parser("lookup", help="one arc of one cell")
    lookup.add_argument("cell")
    lookup.add_argument("input")
    lookup.add_argument("output")
    lookup.add_argument("slew", type=float, help="input slew, ns")
    lookup.add_argument("load", type=float, help="output load, pF")
    lookup.add_argument("--corner", default="ss")
    lookup.add_argument("--liberty")
    arguments = parser.parse_args()
    try:
        {"chain": run_chain, "wires": run_wires, "lookup": run_lookup}[arguments.command](arguments)
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
