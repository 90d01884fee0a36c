#!/usr/bin/env python3
"""Wire resistance and capacitance by layer, fitted to a routed layout's extraction."""

import argparse
import math
import os
import re
import shlex
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_stages  # noqa: E402

LAYERS = clock_stages.LAYERS
CUT_LAYERS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"),
              "via3": ("met3", "met4"), "via4": ("met4", "met5")}
LENGTH_BINS = ((0.0, 100.0, "short"), (100.0, 500.0, "medium"), (500.0, math.inf, "long"))


class FitError(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


def plain_name(name):
    return name.replace("\\", "")


# technology LEF: layer directions and pitches, and the cuts of each via

def read_lef(path):
    directions, pitches, widths, vias = {}, {}, {}, {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": [], "cuts": 0}
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                if words[1] == via:
                    via = None
                layer = None
            elif via is not None and words[0] == "LAYER":
                vias[via]["layers"].append(words[1])
            elif via is not None and words[0] == "RECT" and vias[via]["layers"]:
                if vias[via]["layers"][-1] in CUT_LAYERS:
                    vias[via]["cuts"] += 1
            elif layer is not None and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif layer is not None and words[0] == "PITCH":
                pitches.setdefault(layer, float(words[1]))
            elif layer is not None and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
    via_cuts = {}
    for name, via in vias.items():
        cut = [layer for layer in via["layers"] if layer in CUT_LAYERS]
        if cut:
            via_cuts[name] = (cut[0], max(1, via["cuts"]))
    return directions, pitches, widths, via_cuts


# DEF: routed length by layer and vias by cut layer for every net

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def route_items(text):
    """Tokens of a routing statement: layer names, points, via names, RECT patches."""
    return re.findall(r"\([^)]*\)|\S+", text)


def read_def(path, via_cuts):
    progress("reading %s" % path)
    nets = {}
    units = None
    in_nets = in_vias = False
    statement = []
    via_name = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("VIAS "):
                in_vias = True
                continue
            if in_vias:
                if line.startswith("END VIAS"):
                    in_vias = False
                    continue
                words = line.split()
                if words and words[0] == "-":
                    via_name = words[1]
                if via_name and "+ LAYERS" in line:
                    cut = line.split("+ LAYERS")[1].split()[1]
                    rows = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                    count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
                    via_cuts[via_name] = (cut, count)
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net("".join(statement), units or 1000.0, via_cuts)
                if net:
                    nets[net["name"]] = net
                statement = []
    if units is None:
        raise FitError("%s: no UNITS DISTANCE MICRONS line" % path)
    if not nets:
        raise FitError("%s: no routed nets in a NETS section" % path)
    progress("  %d routed nets" % len(nets))
    return nets


def parse_net(text, units, via_cuts):
    header = text.split(None, 2)
    if len(header) < 2 or header[0] != "-":
        return None
    name = plain_name(header[1])
    use = re.search(r"\+ USE (\w+)", text)
    use = use.group(1) if use else "SIGNAL"
    if "+ ROUTED" not in text:
        return None
    lengths = dict.fromkeys(LAYERS, 0.0)
    runs = {"h": dict.fromkeys(LAYERS, 0.0), "v": dict.fromkeys(LAYERS, 0.0)}
    cuts = dict.fromkeys(CUT_LAYERS, 0.0)
    vias = dict.fromkeys(CUT_LAYERS, 0)
    routing = text.split("+ ROUTED", 1)[1]
    routing = re.split(r"\+ (?!ROUTED)(?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", routing)[0]
    for part in re.split(r"\bNEW\b", routing):
        items = route_items(part.replace(";", " "))
        if not items:
            continue
        layer = items[0]
        last = None
        index = 1
        while index < len(items):
            item = items[index]
            index += 1
            if item.startswith("("):
                match = POINT.match(item)
                if not match:
                    raise FitError("net %s: unreadable point %s" % (name, item))
                x = last[0] if match.group(1) == "*" else float(match.group(1))
                y = last[1] if match.group(2) == "*" else float(match.group(2))
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    runs["h"][layer] += abs(x - last[0]) / units
                    runs["v"][layer] += abs(y - last[1]) / units
                last = (x, y)
            elif item == "RECT":
                index += 1
            elif item in ("TAPER", "VIRTUAL"):
                continue
            elif item in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif item in via_cuts:
                cut, count = via_cuts[item]
                if cut in cuts:
                    vias[cut] += 1
                    cuts[cut] += 1.0 / count
                    lower, upper = CUT_LAYERS[cut]
                    layer = upper if layer == lower else lower
            elif re.match(r"^[\d.+-]+$", item):
                continue
            else:
                raise FitError("net %s: unknown via or keyword %s" % (name, item))
    return {"name": name, "use": use, "lengths": lengths, "runs": runs, "vias": vias, "via_shares": cuts,
            "ndr": "NONDEFAULTRULE" in text}


# SPEF: total capacitance and summed resistance of every net

def read_spef(path):
    progress("reading %s" % path)
    names = {}
    nets = {}
    scale_c = scale_r = None
    pin_cap = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*DESIGN_FLOW"):
                found = re.search(r'"PIN_CAP (\w+)"', line)
                pin_cap = found.group(1) if found else None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain_name(names.get(words[1], words[1]))
                current = {"cap": float(words[2]) * scale_c, "res": 0.0, "resistors": 0}
                nets[name] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = "net"
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    current["res"] += float(words[3]) * scale_r
                    current["resistors"] += 1
    if scale_c is None or scale_r is None:
        raise FitError("%s: no *C_UNIT or *R_UNIT line" % path)
    if not nets:
        raise FitError("%s: no *D_NET sections" % path)
    progress("  %d nets, pin capacitance %s" % (len(nets), pin_cap))
    return nets, pin_cap


# Liberty pin capacitance, subtracted where a SPEF's totals include it

def bus_member(pins, pin_name):
    """The pin group of a bus that names its members as a range, such as dout1[31:0]."""
    member = re.match(r"^(.+)\[(\d+)\]$", pin_name)
    if not member:
        return None
    for name, pin in pins.items():
        # The Liberty reader splits a range at its colon, so the group's name is rebuilt from its arguments.
        found = re.match(r"^(.+)\[(\d+):(\d+)\]$", "".join(pin.args))
        if found and found.group(1) == member.group(1):
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            if low <= int(member.group(2)) <= high:
                return pin
    return None


class PinCaps:
    def __init__(self, paths):
        self.libraries = [clock_stages.Liberty(path) for path in paths]
        self.found = {}

    def __call__(self, master, pin_name):
        key = (master, pin_name)
        if key not in self.found:
            self.found[key] = None
            for liberty in self.libraries:
                try:
                    pins = liberty.cell(master).pins
                except clock_stages.ModelError:
                    continue
                pin = pins.get(pin_name) or bus_member(pins, pin_name)
                if pin is not None:
                    self.found[key] = float(pin.attributes.get("capacitance", 0.0)) * liberty.cap_scale
                    break
            if self.found[key] is None:
                raise FitError("no Liberty capacitance for %s/%s" % (master, pin_name))
        return self.found[key]


def def_connections(path):
    progress("reading connections of %s" % path)
    masters = {}
    connections = {}
    section = None
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                masters[plain_name(words[1])] = words[2]
            elif section == "nets" and line.lstrip().startswith("- "):
                header = [line]
            elif header is not None:
                header.append(line)
            # The pins end where the first option or the statement does.
            if header is not None and ("+" in header[-1] or ";" in header[-1]):
                text = "".join(header).split("+")[0].split(";")[0]
                name = plain_name(text.split()[1])
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                connections[name] = [(plain_name(inst), pin) for inst, pin in pins if inst != "PIN"]
                header = None
    return masters, connections


# fits

def nnls(matrix, target, iterations=200):
    """Non-negative least squares by the active set method of Lawson and Hanson."""
    rows, columns = matrix.shape
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-12 * max(1.0, numpy.abs(gradient).max())
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocking = passive & (trial <= 0)
            steps = solution[blocking] / (solution[blocking] - trial[blocking])
            step = steps.min() if steps.size else 0.0
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance * 1e-3
            if not passive.any():
                break
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit_quality(matrix, target, solution):
    predicted = matrix @ solution
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    ratio = predicted[target > 0] / target[target > 0]
    return {"rms": float(math.sqrt((residual ** 2).mean())),
            "r2": float(1.0 - (residual ** 2).sum() / total) if total > 0 else float("nan"),
            "median_ratio": float(numpy.median(ratio)),
            "spread": (float(numpy.percentile(ratio, 10)), float(numpy.percentile(ratio, 90)))}


def fit_layers(nets, quantity, layers, minimum_share):
    """Per-um values of one quantity on the given layers; layers with too little wire are left out."""
    lengths = numpy.array([[net["lengths"][layer] for layer in layers] for net in nets])
    target = numpy.array([net[quantity] for net in nets])
    shares = lengths.sum(axis=0) / lengths.sum()
    used = [index for index, share in enumerate(shares) if share >= minimum_share]
    matrix = lengths[:, used]
    solution = nnls(matrix, target)
    values = dict.fromkeys(layers)
    for column, index in enumerate(used):
        values[layers[index]] = float(solution[column])
    zero = [layers[index] for column, index in enumerate(used) if solution[column] <= 0]
    if zero:
        raise FitError("%s fit is not physical: %s came out at zero or below" % (quantity, ", ".join(zero)))
    return values, fit_quality(matrix, target, solution), {layer: float(shares[i]) for i, layer in enumerate(layers)}


# platform and kit values

def read_platform_clock(path, layers):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["set_wire_rc", "-clock", "-layer"] and words[3] in layers:
                return words[3], layers[words[3]]
    raise FitError("%s: no set_wire_rc -clock -layer line for a known layer" % path)


def read_platform_rc(path):
    layers, vias = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"]:
                options = dict(zip(words[3::2], words[4::2]))
                layers[words[2]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[:2] == ["set_layer_rc", "-via"]:
                vias[words[2]] = float(words[4])
    if not layers:
        raise FitError("%s: no set_layer_rc -layer lines" % path)
    return layers, vias


def read_via_resistance(settings):
    with open(settings) as handle:
        text = handle.read()
    found = re.search(r"^set kit_via_resistance \{([^}]*)\}", text, re.M)
    if not found:
        raise FitError("%s: no kit_via_resistance setting" % settings)
    words = found.group(1).split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def rules_values(path, pitches, widths):
    rules = clock_stages.Rules(path)
    values = {}
    for layer in LAYERS:
        if layer not in pitches or layer not in widths:
            continue
        below, above = rules.default_case(layer)
        width = max(widths[layer], rules.widths[rules.metal(layer)])
        spacing = pitches[layer] - widths[layer]
        wire = rules.wire(layer, width, spacing, below, above)
        alone = rules.wire(layer, width, 100.0, below, above)
        values[layer] = {"resistance": wire["resistance"], "capacitance": wire["capacitance"],
                         "alone": alone["capacitance"]}
    return values


# placement estimate per net

def length_bin(length):
    for low, high, label in LENGTH_BINS:
        if low <= length < high:
            return label
    return LENGTH_BINS[-1][2]


def ratio_table(pairs):
    """Median ratio and 10th to 90th percentile of estimate to extraction, by routed length."""
    table = []
    for _, _, label in LENGTH_BINS + ((0, 0, "all"),):
        ratios = numpy.array([estimate / extracted for length, estimate, extracted in pairs
                              if extracted > 0 and (label == "all" or length_bin(length) == label)])
        if ratios.size == 0:
            table.append((label, 0, float("nan"), float("nan"), float("nan")))
            continue
        table.append((label, int(ratios.size), float(numpy.median(ratios)),
                      float(numpy.percentile(ratios, 10)), float(numpy.percentile(ratios, 90))))
    return table


def print_ratios(title, table):
    print(title)
    print("  %-7s %7s %8s %15s" % ("nets", "count", "median", "10% to 90%"))
    for label, count, median, low, high in table:
        print("  %-7s %7d %8.3f %7.3f %7.3f" % (label, count, median, low, high))


# output

def write_tcl(path, command, run, layer_values, platform, signal, clock, via_resistance, platform_clock):
    lines = ["# Wire resistance and capacitance for estimates, fitted to the slow-corner extraction",
             "# Generated by scripts/wire_rc_fit.py from run %s's layout and extraction: %s" % (run, command),
             "",
             "# routing layers, kohm/um and pF/um, fitted on routed lengths"]
    kept = [layer for layer in LAYERS if layer in platform]
    if kept:
        lines.append("# %s carry too little signal wire to fit and keep the platform's figures." % " and ".join(kept))
    for layer in LAYERS:
        if layer in layer_values:
            resistance, capacitance = layer_values[layer]
            lines.append("set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" % (layer, resistance, capacitance))
    lines += ["", "# vias, kohm a cut"]
    for cut, ohms in via_resistance.items():
        lines.append("set_layer_rc -via %s -resistance %.4e" % (cut, ohms / 1000.0))
    lines += ["",
              "# Placement estimates: the layer mix of each direction, scaled by routed to Steiner length.",
              "set_wire_rc -signal -h_resistance %.4e -h_capacitance %.4e -v_resistance %.4e -v_capacitance %.4e"
              % (signal["h_resistance"], signal["h_capacitance"], signal["v_resistance"], signal["v_capacitance"]),
              "# The clock estimate keeps the platform's %s figures: the clock nets fitted here are the leaf"
              % platform_clock[0],
              "# nets (h %.4e and %.4e, v %.4e and %.4e), and the trunk, which sets the"
              % (clock["h_resistance"], clock["h_capacitance"], clock["v_resistance"], clock["v_capacitance"]),
              "# insertion, runs on met3 and met4 at twice the width.",
              "set_wire_rc -clock -resistance %.4e -capacitance %.4e" % platform_clock[1]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("wrote %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    fit = commands.add_parser("fit", help="fit per-layer values and write the estimate's Tcl")
    fit.add_argument("--def", dest="def_file", required=True, help="routed layout")
    fit.add_argument("--spef", required=True, help="extraction of that layout")
    fit.add_argument("--lef", required=True, help="technology LEF")
    fit.add_argument("--settings", required=True, help="flow settings with kit_via_resistance")
    fit.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    fit.add_argument("--rules", help="extraction rules, for comparison")
    fit.add_argument("--liberty", action="append", default=[],
                     help="Liberty for pin capacitance, needed where the SPEF includes it")
    fit.add_argument("--steiner-h", help="placement estimate SPEF with 1 pF/um horizontal and no vertical wire")
    fit.add_argument("--steiner-v", help="placement estimate SPEF with 1 pF/um vertical and no horizontal wire")
    fit.add_argument("--length-factor-bins", default="short,medium",
                     help="length classes (short, medium, long) whose nets set the length factor")
    fit.add_argument("--minimum-share", type=float, default=0.002,
                     help="share of the wire below which a layer is left out of the fit")
    fit.add_argument("--run", default="R77", help="run that the layout comes from")
    fit.add_argument("--tcl", help="Tcl file to write")
    fit.add_argument("--nets", help="table of nets to write: name, use, routed um, extracted and fitted pF")

    compare = commands.add_parser("compare", help="placement estimates against the extraction")
    compare.add_argument("--def", dest="def_file", required=True, help="routed layout, for the nets' lengths")
    compare.add_argument("--lef", required=True, help="technology LEF")
    compare.add_argument("--spef", required=True, help="extraction of that layout")
    compare.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF", required=True)
    compare.add_argument("--slews-extracted", help="slews at sample pins on the extraction")
    compare.add_argument("--slews", action="append", default=[], metavar="LABEL=TSV")
    compare.add_argument("--example", action="append", default=[], help="net to show")
    arguments = parser.parse_args()

    try:
        return run_fit(arguments) if arguments.command == "fit" else run_compare(arguments)
    except (FitError, clock_stages.ModelError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1


def labelled(pairs):
    found = []
    for pair in pairs:
        if "=" not in pair:
            raise FitError("expected LABEL=FILE, got %s" % pair)
        found.append(pair.split("=", 1))
    return found


def read_slews(path):
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise FitError("%s:%d: expected net, pin and slew" % (path, number))
            try:
                slews[plain_name(words[1])] = (plain_name(words[0]), float(words[2]))
            except ValueError:
                raise FitError("%s:%d: unreadable slew %s" % (path, number, words[2]))
    if not slews:
        raise FitError("%s holds no slews" % path)
    return slews


def run_compare(arguments):
    _, _, _, via_cuts = read_lef(arguments.lef)
    routed = read_def(arguments.def_file, via_cuts)
    extracted, _ = read_spef(arguments.spef)
    lengths = {name: sum(net["lengths"].values()) for name, net in routed.items() if net["use"] == "SIGNAL"}
    estimates = [(label, read_spef(path)[0]) for label, path in labelled(arguments.estimate)]

    print("Net capacitance, estimate over extraction, signal nets by routed length")
    for label, estimate in estimates:
        pairs = [(length, estimate[name]["cap"], extracted[name]["cap"]) for name, length in lengths.items()
                 if name in estimate and name in extracted]
        if len(pairs) < 0.9 * len(lengths):
            raise FitError("estimate %s holds %d of %d signal nets" % (label, len(pairs), len(lengths)))
        print_ratios("  %s values:" % label, ratio_table(pairs))

    if arguments.slews_extracted:
        reference = read_slews(arguments.slews_extracted)
        print("Slew at sample pins, estimate over extraction, by the net's routed length")
        for label, path in labelled(arguments.slews):
            slews = read_slews(path)
            pairs = [(lengths.get(net, 0.0), slews[pin][1], slew) for pin, (net, slew) in reference.items()
                     if pin in slews and net in lengths]
            if len(pairs) < 0.9 * len(reference):
                raise FitError("slews %s hold %d of %d sample pins" % (label, len(pairs), len(reference)))
            print_ratios("  %s values:" % label, ratio_table(pairs))

    for name in arguments.example:
        name = plain_name(name)
        if name not in extracted:
            raise FitError("example net %s is not in %s" % (name, arguments.spef))
        print("Example %s: routed %.1f um, extracted %.2f fF, %s" % (
            name, lengths.get(name, float("nan")), extracted[name]["cap"] * 1000,
            ", ".join("%s %.2f fF" % (label, estimate[name]["cap"] * 1000) for label, estimate in estimates
                      if name in estimate)))
        if arguments.slews_extracted:
            for label, path in [("extracted", arguments.slews_extracted)] + labelled(arguments.slews):
                slews = read_slews(path)
                print("  %s slews: %s" % (label, ", ".join("%s %.3f ns" % (pin, slew) for pin, (net, slew)
                                                          in sorted(slews.items()) if net == name)))
    return 0


def run_fit(arguments):
    directions, pitches, widths, via_cuts = read_lef(arguments.lef)
    via_resistance = read_via_resistance(arguments.settings)
    platform_layers, _ = read_platform_rc(arguments.platform_rc)
    routed = read_def(arguments.def_file, via_cuts)
    extracted, pin_cap = read_spef(arguments.spef)

    # match the nets
    missing = [name for name in routed if name not in extracted]
    if missing:
        raise FitError("%d routed nets have no *D_NET in %s, first %s" % (len(missing), arguments.spef, missing[0]))
    pin_caps = {}
    if pin_cap != "NONE":
        if not arguments.liberty:
            raise FitError("%s does not say PIN_CAP NONE, so its totals may hold pin capacitance: give --liberty"
                           % arguments.spef)
        caps = PinCaps(arguments.liberty)
        masters, connections = def_connections(arguments.def_file)
        for name in routed:
            unplaced = [inst for inst, _ in connections.get(name, []) if inst not in masters]
            if unplaced:
                raise FitError("net %s meets %s, which is not among the components" % (name, unplaced[0]))
            pin_caps[name] = sum(caps(masters[inst], pin) for inst, pin in connections.get(name, []))
    nets = []
    for name, net in routed.items():
        wire_cap = extracted[name]["cap"] - pin_caps.get(name, 0.0)
        used = {cut: share for cut, share in net["via_shares"].items() if share > 0}
        unknown = [cut for cut in used if cut not in via_resistance]
        if unknown:
            raise FitError("net %s has vias on %s, which kit_via_resistance lacks" % (name, unknown[0]))
        via_ohms = sum(share * via_resistance[cut] for cut, share in used.items())
        nets.append(dict(net, cap=wire_cap, res=extracted[name]["res"], wire_res=extracted[name]["res"] - via_ohms,
                         length=sum(net["lengths"].values())))
    if pin_cap == "NONE":
        print("Pin capacitance: the SPEF says PIN_CAP NONE, so its totals hold wire alone and nothing is subtracted.")
    else:
        print("Pin capacitance: Liberty pin capacitance of every net's cell pins subtracted from the SPEF totals.")
    negative = [net["name"] for net in nets if net["cap"] < 0]
    if len(negative) > 0.01 * len(nets):
        raise FitError("%d nets have less extracted capacitance than their pins, first %s" % (len(negative), negative[0]))

    # fit signal and clock nets
    signal = [net for net in nets if net["use"] == "SIGNAL" and net["length"] > 0]
    clock = [net for net in nets if net["use"] == "CLOCK" and net["length"] > 0 and not net["ndr"]]
    if not clock:
        raise FitError("no routed clock nets outside the trunk rule")
    print("Nets: %d signal and %d clock with routing (clock nets with the trunk rule left out); %d nets in the SPEF"
          % (len(signal), len(clock), len(extracted)))
    if len(signal) < 100:
        raise FitError("only %d routed signal nets, too few to fit" % len(signal))
    capacitance, cap_quality, shares = fit_layers(signal, "cap", LAYERS, arguments.minimum_share)
    resistance, res_quality, _ = fit_layers(signal, "wire_res", LAYERS, arguments.minimum_share)
    rules = rules_values(arguments.rules, pitches, widths) if arguments.rules else {}

    print()
    print("Signal nets, per layer (resistance ohm/um, capacitance fF/um; kit via resistance taken off first)")
    print("  %-5s %7s %9s %9s %9s %9s %9s %9s %9s" % ("layer", "share", "R fit", "R plat", "R rules",
                                                    "C fit", "C plat", "C rules", "C alone"))
    layer_values = {}
    kept = []
    for layer in LAYERS:
        fitted_r, fitted_c = resistance[layer], capacitance[layer]
        platform_r, platform_c = platform_layers.get(layer, (float("nan"), float("nan")))
        rule = rules.get(layer, {})
        # A layer too sparse to fit keeps the platform's figures.
        if fitted_r is None or fitted_c is None:
            layer_values[layer] = (platform_r, platform_c)
            kept.append(layer)
        else:
            layer_values[layer] = (fitted_r / 1000.0, fitted_c)
        print("  %-5s %6.1f%% %9s %9.4f %9s %9s %9.4f %9s %9s" % (
            layer, 100 * shares[layer],
            "-" if fitted_r is None else "%.4f" % fitted_r, platform_r * 1000,
            "%.4f" % (rule["resistance"] * 1000) if rule else "-",
            "-" if fitted_c is None else "%.4f" % (fitted_c * 1000), platform_c * 1000,
            "%.4f" % (rule["capacitance"] * 1000) if rule else "-",
            "%.4f" % (rule["alone"] * 1000) if rule else "-"))
    for label, quality, unit, scale in (("capacitance", cap_quality, "fF", 1000.0),
                                        ("resistance", res_quality, "ohm", 1.0)):
        print("Fit of %s: R^2 %.4f, rms residual %.3f %s, fitted to extracted median %.3f (10%% to 90%% %.3f to %.3f)"
              % (label, quality["r2"], quality["rms"] * scale, unit, quality["median_ratio"], *quality["spread"]))

    # Wires off a layer's preferred direction count with the direction they run in.
    def mix(group, direction):
        key = direction[0].lower()
        total = sum(net["runs"][key][layer] for net in group for layer in LAYERS)
        if total == 0:
            raise FitError("no %s wire in the nets" % direction.lower())
        weights = {layer: sum(net["runs"][key][layer] for net in group) / total for layer in LAYERS}
        layers = [layer for layer in LAYERS if weights[layer] > 0]
        r = sum(weights[layer] * layer_values[layer][0] for layer in layers)
        c = sum(weights[layer] * layer_values[layer][1] for layer in layers)
        return r, c, weights, total

    estimates = {}
    for kind, group in (("signal", signal), ("clock", clock)):
        values = {}
        for direction, key in (("HORIZONTAL", "h"), ("VERTICAL", "v")):
            r, c, weights, total = mix(group, direction)
            values[key + "_resistance"], values[key + "_capacitance"] = r, c
            values[key + "_routed"] = total
            print("%s %s wire: %s; %.4f ohm/um, %.4f fF/um" % (
                kind.capitalize(), direction.lower(),
                ", ".join("%s %.1f%%" % (layer, 100 * share) for layer, share in weights.items()), r * 1000, c * 1000))
        estimates[kind] = values

    # routed against Steiner length, from the estimate's wire of each direction
    factors = {kind: {"h": 1.0, "v": 1.0} for kind in estimates}
    if arguments.steiner_h and arguments.steiner_v:
        chosen = arguments.length_factor_bins.split(",")
        print()
        for key, path in (("h", arguments.steiner_h), ("v", arguments.steiner_v)):
            steiner, _ = read_spef(path)
            # Constant nets, those of tie cells among them, are not estimated.
            absent = [net["name"] for net in signal if net["name"] not in steiner]
            if len(absent) > 0.05 * len(signal):
                raise FitError("%d of %d signal nets are not in the estimate %s, first %s"
                               % (len(absent), len(signal), path, absent[0]))
            print("Estimate %s: %d signal nets not estimated, left out" % (os.path.basename(path), len(absent)))
            for kind, group in (("signal", signal), ("clock", clock)):
                sums = {}
                for net in group:
                    if net["name"] in steiner:
                        label = length_bin(net["length"])
                        routed_length, steiner_length = sums.get(label, (0.0, 0.0))
                        sums[label] = (routed_length + sum(net["runs"][key].values()),
                                       steiner_length + steiner[net["name"]]["cap"])
                routed_sum = sum(sums[label][0] for label in chosen if label in sums)
                steiner_sum = sum(sums[label][1] for label in chosen if label in sums)
                if steiner_sum <= 0:
                    raise FitError("the estimate %s has no %s wire on %s nets of the classes %s"
                                   % (path, "horizontal" if key == "h" else "vertical", kind, ", ".join(chosen)))
                factors[kind][key] = routed_sum / steiner_sum
                print("Routed to Steiner length, %s %s: %s; factor over %s %.3f" % (
                    kind, "horizontal" if key == "h" else "vertical",
                    ", ".join("%s %.3f" % (label, sums[label][0] / sums[label][1])
                              for _, _, label in LENGTH_BINS if label in sums and sums[label][1] > 0),
                    "+".join(chosen), factors[kind][key]))
    else:
        print("No Steiner estimates given: the per-um values are not scaled for length.")

    for kind, values in estimates.items():
        for key in ("h", "v"):
            values[key + "_resistance"] *= factors[kind][key]
            values[key + "_capacitance"] *= factors[kind][key]
        print("set_wire_rc -%s: h %.4f ohm/um %.4f fF/um, v %.4f ohm/um %.4f fF/um" % (
            kind, values["h_resistance"] * 1000, values["h_capacitance"] * 1000,
            values["v_resistance"] * 1000, values["v_capacitance"] * 1000))

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("net\tuse\trouted_um\textracted_pf\tfitted_pf\n")
            for net in nets:
                fitted = sum(net["lengths"][layer] * layer_values[layer][1] for layer in LAYERS)
                handle.write("%s\t%s\t%.3f\t%.6g\t%.6g\n" % (net["name"], net["use"], net["length"], net["cap"], fitted))
    if arguments.tcl:
        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/wire_rc_fit.py"] + sys.argv[1:])
        write_tcl(arguments.tcl, command, arguments.run, layer_values, kept, estimates["signal"], estimates["clock"],
                  via_resistance, read_platform_clock(arguments.platform_rc, platform_layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
