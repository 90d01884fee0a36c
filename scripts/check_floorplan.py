#!/usr/bin/env python3
"""Floorplan check of jep_slice."""

import argparse
import collections
import math
import re
import sys

Component = collections.namedtuple("Component", "name master x y orient halo")
Pin = collections.namedtuple("Pin", "name x y layers supply")

CLOCK_PORTS = ["core_clk", "ro_clk"]
WEST_PORTS = ["core_clk", "rst_n", "bc0", "l1a", "scan_clk", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]
SOUTH_PORTS = ["res_*", "ro_*"]
BUFFERS = ("__buf_", "__bufbuf_", "__clkbuf_", "__dlygate", "__clkdlybuf")
INVERTERS = ("__inv_", "__clkinv_", "__clkinvlp_")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value.split() if " " in value else value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin.replace("\\", ""))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text):
    """Split a DEF section into its statements, each a list of words."""
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    header = text.split("\nCOMPONENTS", 1)[0]
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(value) / dbu for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups()[1:])
        rows.append((site, x / dbu, y / dbu, count_x * step_x / dbu, count_y, step_y / dbu))

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        x = y = None
        orient = ""
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x, y = float(words[index + 2]) / dbu, float(words[index + 3]) / dbu
                orient = words[index + 5]
            elif word == "HALO":
                halo = [float(value) / dbu for value in words[index + 1:index + 5]]
        components[words[1]] = Component(words[1], words[2], x, y, orient, halo)

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]) / dbu, float(words[index + 3]) / dbu
        supply = "POWER" in words or "GROUND" in words
        pins[words[1].replace("\\", "")] = Pin(words[1].replace("\\", ""), x, y, layers, supply)

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            values = [float(word) / dbu for word in words[index:] if re.match(r"-?\d+$", word)][:4]
            blockages.append(("SOFT" in words, values))

    nets = {}
    wire_layers = set()
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[words[1].replace("\\", "")] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                wire_layers.add(words[position + 1])
    components = {name.replace("\\", ""): value._replace(name=name.replace("\\", ""))
                  for name, value in components.items()}
    return {"dbu": dbu, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "wire_layers": wire_layers}


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, what):
        print("  %-4s %s" % ("ok" if condition else "FAIL", what))
        if not condition:
            self.failures.append(what)
        return condition


def match_any(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def check_core(design, settings, masters, placed, checker):
    print("Core and utilization")
    rows = []
    for site, x, y, width, count, step in design["rows"]:
        height = masters[site]["size"][1] if site in masters else 0.0
        rows.append((x, y, x + width, y + max(count - 1, 0) * step + height))
    if not checker.expect(bool(rows) and all(row[3] > row[1] for row in rows), "the DEF has placement rows of a known site"):
        return None
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area = macro_area = 0.0
    cells = 0
    for component in design["components"].values():
        master = masters.get(component.master)
        if master is None:
            checker.expect(False, "LEF has the master %s of %s" % (component.master, component.name))
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not re.search(r"WELLTAP|SPACER", master["class"]) and "decap" not in component.master:
            cell_area += area
            cells += 1
    utilization = (cell_area + macro_area) / (width * height)
    target = settings["core_utilization"]
    low = target - settings["utilization_tolerance"]
    high = target + (settings["utilization_growth"] if placed else settings["utilization_tolerance"])
    print("  core %.2f x %.2f um = %.0f um2, die %.2f x %.2f um" % (
        width, height, width * height, design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]))
    print("  %d cells of %.0f um2, macros %.0f um2" % (cells, cell_area, macro_area))
    checker.expect(low <= utilization <= high,
                   "utilization %.2f%% within %.1f%% to %.1f%%" % (100 * utilization, 100 * low, 100 * high))
    if "core_width" in settings:
        checker.expect(abs(width - settings["core_width"]) < 0.01 and abs(height - settings["core_height"]) < 0.01,
                       "core %.2f x %.2f um is the fixed outline %.2f x %.2f um" % (
                           width, height, settings["core_width"], settings["core_height"]))
    aspect = width / height
    checker.expect(abs(aspect - settings["core_aspect"]) <= settings["aspect_tolerance"] * settings["core_aspect"],
                   "core aspect %.3f:1 near %.1f:1" % (aspect, settings["core_aspect"]))
    return core


def check_macros(design, settings, masters, core, checker):
    print("Macro row")
    size = masters[settings["macro_master"]]["size"]
    found = {}
    for component in design["components"].values():
        if component.master != settings["macro_master"]:
            continue
        match = re.search(r"(?:^|[./])(%s)[./]" % "|".join(settings["macro_order"]), component.name)
        if checker.expect(match is not None, "%s belongs to a known memory" % component.name):
            found[match.group(1)] = component
    if not checker.expect(sorted(found) == sorted(settings["macro_order"]),
                          "memories found: %s" % " ".join(sorted(found))):
        return
    for name in settings["macro_order"]:
        component = found[name]
        print("  %-10s %-28s %-3s x %8.2f .. %8.2f  y %7.2f .. %7.2f" % (
            name, component.name, component.orient, component.x, component.x + size[0],
            component.y, component.y + size[1]))
    bottoms = {round(found[name].y, 3) for name in found}
    checker.expect(len(bottoms) == 1, "all memories in one row")
    bottom = min(bottoms)
    top = bottom + size[1]
    channel = bottom - core[1]
    checker.expect(channel >= settings["macro_channel"] - 0.01,
                   "south channel %.2f um >= %.0f um" % (channel, settings["macro_channel"]))
    offset = (top - settings["macro_top_offset"]) % settings["macro_top_grid"]
    offset = min(offset, settings["macro_top_grid"] - offset)
    checker.expect(offset < 0.05, "top edge at %.2f um, %.2f um above a multiple of %.1f um" % (
        top, (top % settings["macro_top_grid"]), settings["macro_top_grid"]))

    by_x = sorted(found, key=lambda name: found[name].x)
    checker.expect(by_x == settings["macro_order"], "west to east: %s" % " ".join(by_x))
    west = int(settings["macro_west_count"])
    for index, name in enumerate(settings["macro_order"]):
        wanted = "N" if index < west else "FN"
        checker.expect(found[name].orient == wanted, "%s is %s" % (name, wanted))
    edges = [core[0]]
    for name in settings["macro_order"]:
        edges += [found[name].x, found[name].x + size[0]]
    edges.append(core[2])
    for index in range(len(settings["macro_order"]) + 1):
        width = edges[2 * index + 1] - edges[2 * index]
        if index in (0, len(settings["macro_order"])):
            checker.expect(width >= settings["macro_end_margin"] - 0.01,
                           "%s end margin %.2f um >= %.0f um" % ("west" if index == 0 else "east", width,
                                                               settings["macro_end_margin"]))
        else:
            label = "centre gap" if index == west else "gap %s-%s" % (
                settings["macro_order"][index - 1], settings["macro_order"][index])
            checker.expect(width >= settings["macro_gap"] - 0.01,
                           "%s %.2f um >= %.0f um" % (label, width, settings["macro_gap"]))

    print("Halos and blockages")
    for name in settings["macro_order"]:
        halo = found[name].halo
        checker.expect(halo is not None and min(halo) > 0, "%s has a halo %s" % (
            name, "" if halo is None else " ".join("%.1f" % value for value in halo)))
    for index in range(len(settings["macro_order"]) + 1):
        if index == west:
            continue
        x0, x1 = edges[2 * index], edges[2 * index + 1]
        covered = any(box[0] <= x0 + 0.5 and box[2] >= x1 - 0.5 and box[1] <= bottom + 0.5 and box[3] >= top - 0.5
                      for _, box in design["blockages"])
        checker.expect(covered, "placement blockage over %.2f .. %.2f um" % (x0, x1))
    return found, edges


def pin_edge(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def check_pins(design, settings, core, macro_edges, checker):
    print("Pins")
    pins = design["pins"]
    die = design["die"]
    unplaced = [pin.name for pin in pins.values() if pin.x is None and not pin.supply]
    checker.expect(not unplaced, "every pin placed%s" % (": missing " + " ".join(unplaced[:5]) if unplaced else ""))
    lanes = int(settings["lane_count"])
    tile = (core[2] - core[0]) / lanes
    previous_east = -math.inf
    for lane in range(lanes):
        names = ["rx_clk[%d]" % lane, "rx_rst_n[%d]" % lane] + [
            name for name in pins if name.startswith("rx_data_%02d[" % lane)]
        present = [pins[name] for name in names if name in pins and pins[name].x is not None]
        if not checker.expect(len(present) == 74, "lane %d has %d of 74 pins" % (lane, len(present))):
            continue
        x0, x1 = core[0] + lane * tile, core[0] + (lane + 1) * tile
        north = all(pin_edge(pin, die) == "north" for pin in present)
        inside = all(x0 <= pin.x <= x1 for pin in present)
        west_x, east_x = min(pin.x for pin in present), max(pin.x for pin in present)
        checker.expect(north and inside and west_x > previous_east,
                       "lane %2d on the north edge within its tile %.0f .. %.0f um (pins %.1f .. %.1f)" % (
                           lane, x0, x1, west_x, east_x))
        previous_east = east_x

    west = [pin for name, pin in pins.items() if match_any(name, WEST_PORTS) and pin.x is not None]
    checker.expect(len(west) == 39 and all(pin_edge(pin, die) == "west" for pin in west),
                   "%d clock, timing, reset and scan pins on the west edge" % len(west))
    south = [pin for name, pin in pins.items() if match_any(name, SOUTH_PORTS) and pin.x is not None]
    west_count = int(settings["macro_west_count"])
    gap = (macro_edges[2 * west_count], macro_edges[2 * west_count + 1])
    checker.expect(len(south) == 140 and all(pin_edge(pin, die) == "south" and gap[0] <= pin.x <= gap[1]
                                             for pin in south),
                   "%d result and readout pins on the south edge below the centre gap %.0f .. %.0f um" % (
                       len(south), gap[0], gap[1]))


def check_layers(design, settings, checker):
    print("Layers")
    allowed = ["met1", "met2", "met3", "met4"]
    checker.expect(settings["signal_layer_min"] == "met1" and settings["signal_layer_max"] == "met4",
                   "signal routing set to %s-%s" % (settings["signal_layer_min"], settings["signal_layer_max"]))
    used = sorted({layer for pin in design["pins"].values() if not pin.supply for layer in pin.layers})
    checker.expect(set(used) <= set(allowed), "signal pin layers %s within met1..met4" % " ".join(used))
    supply = sorted({layer for pin in design["pins"].values() if pin.supply for layer in pin.layers})
    checker.expect(supply == ["met5"], "supply pins on %s, the met5 straps" % " ".join(supply))
    wires = sorted(design["wire_layers"])
    checker.expect(set(wires) <= set(allowed + ["li1"]), "signal wire layers %s within met1..met4" % (
        " ".join(wires) if wires else "(no wires yet)"))


def check_scan(design, masters, checker):
    print("Scan chains")
    components = design["components"]
    pins_on_net = collections.defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            pins_on_net[net].append((instance, pin))

    def master_of(instance):
        return components[instance].master if instance in components else ""

    def driver(net):
        for instance, pin in pins_on_net.get(net, []):
            if instance == "PIN" or pin in masters.get(master_of(instance), {}).get("outputs", ()):
                return instance, pin
        return None

    clock_cache = {}

    def clock_root(instance, pin):
        inverted = False
        net = net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None, inverted
            if net in clock_cache:
                root, more = clock_cache[net]
                return root, inverted != more
            source = driver(net)
            if source is None:
                return None, inverted
            if source[0] == "PIN":
                return source[1], inverted
            master = master_of(source[0])
            if any(kind in master for kind in INVERTERS):
                inverted = not inverted
                net = net_of.get((source[0], "A"))
            elif any(kind in master for kind in BUFFERS):
                net = net_of.get((source[0], "A"))
            elif "dlclkp" in master:
                net = net_of.get((source[0], "CLK"))
            elif "__mux2" in master:
                net = net_of.get((source[0], "A0"))
            else:
                return "%s (%s)" % (source[0], master), inverted
        return None, inverted

    flops = {name for name, component in components.items() if "__sdf" in component.master}
    domain = {}
    for name in flops:
        falling = (name, "CLK_N") in net_of
        root, inverted = clock_root(name, "CLK_N" if falling else "CLK")
        inverted = inverted != falling
        domain[name] = (root, "fall" if inverted else "rise")

    def next_links(net):
        """SCD pins and scan outputs reached from a net through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in pins_on_net.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((instance, pin))
                elif pin == "A" and any(kind in master_of(instance) for kind in BUFFERS):
                    output = net_of.get((instance, "X"))
                    if output:
                        queue.append(output)
        return found

    def first_stage(name):
        source = driver(net_of.get((name, "D"), ""))
        return source is not None and source[0] in domain and domain[source[0]][0] != domain[name][0]

    chained = set()
    roots = collections.Counter()
    scan_inputs = sorted((pin for pin in design["pins"] if pin.startswith("scan_in[")),
                         key=lambda pin: int(re.search(r"\d+", pin).group()))
    for port in scan_inputs:
        index = int(re.search(r"\d+", port).group())
        chain = []
        net = net_of.get(("PIN", port))
        ending = None
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                ending = "%d links from net %s" % (len(links), net)
                break
            instance, pin = links[0]
            if instance == "PIN":
                ending = pin
                break
            if instance in chained or instance not in flops:
                ending = "loop or non-flop at %s" % instance
                break
            chained.add(instance)
            chain.append(instance)
            net = net_of.get((instance, "Q"))
        if not checker.expect(ending == "scan_out[%d]" % index and chain,
                              "chain %2d runs from %s to %s" % (index, port, ending)):
            continue
        chain_roots = {domain[name][0] for name in chain}
        edges = [domain[name][1] for name in chain]
        rise_then_fall = any(edges[i] == "rise" and edges[i + 1] == "fall" for i in range(len(edges) - 1))
        root = sorted(chain_roots)[0]
        roots[root] += 1
        checker.expect(len(chain_roots) == 1 and root is not None and not root.startswith("scan_clk"),
                       "chain %2d: %5d flops, one clock domain (%s), edges %s" % (
                           index, len(chain), " ".join(sorted(str(r) for r in chain_roots)),
                           "/".join(sorted(set(edges)))))
        checker.expect(not rise_then_fall, "chain %2d has no rising-to-falling link" % index)
        checker.expect(not first_stage(chain[-1]), "chain %2d ends on %s, no synchronizer's first stage" % (
            index, chain[-1]))
    checker.expect(len(scan_inputs) == 16 and len(roots) == 13 and roots.get("core_clk") == 4,
                   "16 chains: %s" % ", ".join("%s %d" % item for item in sorted(roots.items())))
    missing = flops - chained
    checker.expect(not missing, "every scan flop is in a chain (%d of %d)%s" % (
        len(chained), len(flops), ": not " + " ".join(sorted(missing)[:3]) if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", action="store_true",
                        help="a placed layout with stitched chains, so repair buffers count and chains are checked")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef)
    print("Reading %s" % arguments.def_file)
    design = read_def(arguments.def_file)
    checker = Checker()

    core = check_core(design, settings, masters, arguments.placed, checker)
    if core is not None:
        result = check_macros(design, settings, masters, core, checker)
        if result:
            check_pins(design, settings, core, result[1], checker)
    check_layers(design, settings, checker)
    if arguments.placed:
        check_scan(design, masters, checker)
    else:
        print("Scan chains\n  chains are stitched after global placement, so they are checked on the placed layout")

    if checker.failures:
        print("FAILED: %d checks" % len(checker.failures))
        for failure in checker.failures:
            print("  %s" % failure)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
