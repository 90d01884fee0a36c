#!/usr/bin/env python3
"""Tree stage against global routing, path by path"""

import argparse
import glob
import re
import sys
from collections import defaultdict

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(.*)$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
GATE_CELL = re.compile(r"dlclkp")


class ParseError(Exception):
    pass


def parse_rows(block):
    rows = []
    for line in block:
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        rows.append((numbers, match.group(2).strip()))
    return rows


def read_paths(file_name):
    paths = []
    block = None
    with open(file_name) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                block = [line]
            elif block is not None:
                block.append(line)
                if re.search(r"slack \((MET|VIOLATED)\)", line):
                    paths.append(parse_path(block))
                    block = None
    return paths


def parse_path(block):
    head = {}
    for line in block[:6]:
        key, _, value = line.partition(":")
        head[key.strip()] = value.strip()
    path = {
        "start": head["Startpoint"].split(" (")[0],
        "end": head["Endpoint"].split(" (")[0],
        "group": head.get("Path Group", ""),
        "launch": [], "data": [], "capture": [],
        "launch_edge": 0.0, "capture_edge": None,
        "input_delay": 0.0, "setup": 0.0, "crpr": 0.0, "uncertainty": 0.0, "output_delay": 0.0,
        "max_delay": None,
    }
    section = "launch"
    for numbers, text in parse_rows(block):
        pin = PIN.match(text)
        clock_edge = re.match(r"^clock \S+ \((rise|fall) edge\)$", text)
        if clock_edge:
            if section == "launch":
                path["launch_edge"] = numbers[-1]
            else:
                path["capture_edge"] = numbers[-1]
                section = "capture"
            continue
        if text == "data arrival time":
            path["arrival"] = numbers[-1]
            section = "required"
            continue
        if text in ("max_delay", "min_delay"):
            path["max_delay"] = numbers[-1]
            path["capture_edge"] = numbers[-1]
            section = "capture"
            continue
        if text == "data required time":
            path["required"] = numbers[-1]
            continue
        if text.startswith("slack"):
            path["slack"] = numbers[-1]
            continue
        if text == "input external delay":
            path["input_delay"] = numbers[0]
            section = "data"
            continue
        if text == "output external delay":
            path["output_delay"] = numbers[0]
            continue
        if text in ("library setup time", "clock gating setup time", "library recovery time"):
            path["setup"] = -numbers[0]
            continue
        if text == "clock reconvergence pessimism":
            path["crpr"] = numbers[0]
            continue
        if text == "clock uncertainty":
            path["uncertainty"] = -numbers[0]
            continue
        if text in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
                    "time given to startpoint", "time borrowed from endpoint"):
            continue
        if pin is None:
            raise ParseError(f"unparsed row in {path['end']}: {text}")
        cell = pin.group(3)
        name = pin.group(2)
        if len(numbers) == 4:
            cap, slew, delay, time = numbers
        elif len(numbers) == 3:
            cap, (slew, delay, time) = None, numbers
        else:
            raise ParseError(f"row without slew in {path['end']}: {text}")
        if section == "launch" and (name == path["start"] or name.startswith(path["start"] + "/")
                                    and not is_clock_pin(name)):
            section = "data"
        row = {"pin": name, "cell": cell, "cap": cap, "slew": slew, "delay": delay, "time": time}
        if section in ("launch", "data", "capture"):
            path[section].append(row)
        else:
            raise ParseError(f"pin row after the required time in {path['end']}: {text}")
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ParseError(f"no {key} in the path to {path['end']}")
    return path


def is_clock_pin(name):
    return name.rsplit("/", 1)[-1] in ("CLK", "CLK_N", "GATE_N", "clk0", "clk1")


def figures(path):
    """Split a path's timing into the parts that make up its slack."""
    launch_latency = path["launch"][-1]["time"] - path["launch_edge"] if path["launch"] else 0.0
    cell = wire = 0.0
    for row in path["data"]:
        if row["cap"] is not None or row is path["data"][0]:
            cell += row["delay"]
        else:
            wire += row["delay"]
    if path["capture"]:
        capture_latency = path["capture"][-1]["time"] - path["capture_edge"]
    else:
        capture_latency = 0.0
    gate = 0.0
    for side, sign in (("launch", -1.0), ("capture", 1.0)):
        for row in path[side]:
            if GATE_CELL.search(row["cell"]) and row["cap"] is not None:
                gate += sign * row["delay"]
    return {
        "launch": launch_latency, "cell": cell, "wire": wire, "capture": capture_latency,
        "setup": path["setup"], "crpr": path["crpr"], "gate": gate, "slack": path["slack"],
        "input": path["input_delay"],
    }


def unit_of(path):
    for name in (path["start"], path["end"]):
        if ".u_macro" in name:
            return "SRAM ports"
    end = path["end"]
    for prefix, unit in (("g_lane[", "lanes"), ("u_energy.", "sums"), ("u_window", "window"),
                         ("u_readout.", "readout"), ("u_elements.", "elements"), ("u_aligner.", "aligner")):
        if end.startswith(prefix):
            return unit
    if "/" not in end:
        return "output ports"
    return "other"


def net_rows(path):
    """Each driver of the data path with its load and the slew at the load that the path takes."""
    rows = path["data"]
    nets = []
    for index, row in enumerate(rows):
        if row["cap"] is None:
            continue
        load = rows[index + 1] if index + 1 < len(rows) else None
        nets.append({"driver": row["pin"], "cell": row["cell"], "cap": row["cap"], "driver_slew": row["slew"],
                     "load": load["pin"] if load else None, "load_slew": load["slew"] if load else None,
                     "wire": load["delay"] if load else 0.0, "delay": row["delay"]})
    return nets


def read_nets(file_name):
    """Wire capacitance of each net on the paths, by its driver pin: placement estimate, global routes."""
    nets = {}
    with open(file_name) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                raise ParseError(f"unparsed net line: {line.strip()}")
            name, driver, tree, route = fields
            nets[driver] = (name, float(tree), float(route))
    return nets


def is_detour(net, ratio, extra):
    _, tree, route = net
    return route > ratio * tree and route - tree > extra


def split_data(before, after, nets, ratio, extra):
    """Slack lost on the data path, to nets that global routing takes far round and to the others. A cell's
    change goes with its own net, or with its input's net where that one is taken round."""
    detour = other = 0.0
    input_detour = False
    for first, second in zip(before["data"], after["data"]):
        change = second["delay"] - first["delay"]
        if first["cap"] is not None or first is before["data"][0]:
            net = nets.get(first["pin"])
            if net is None:
                raise ParseError(f"no wire figures for the net of {first['pin']}")
            own_detour = is_detour(net, ratio, extra)
            if own_detour or input_detour:
                detour += change
            else:
                other += change
            input_detour = own_detour
        elif input_detour:
            detour += change
        else:
            other += change
    return detour, other


def read_lengths(file_name):
    """Global-route length of each net, in all and by layer, in um."""
    lengths = {}
    with open(file_name) as stream:
        header = stream.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            raise ParseError(f"unknown header in {file_name}: {' '.join(header)}")
        layers = [column[:-3] for column in header if column.endswith("_wl") and column != "total_wl"]
        for line in stream:
            fields = line.split()
            if not fields or fields[0] != "grt:":
                continue
            name = fields[1].replace("\\", "")
            values = [float(value) for value in fields[2:]]
            by_layer = dict(zip(layers, values[-len(layers):])) if layers else {}
            lengths[name] = (values[0], by_layer)
    return lengths


def read_ends(file_name):
    ends = {}
    with open(file_name) as stream:
        for line in stream:
            name, slack = line.rsplit(None, 1)
            ends[name] = float(slack)
    return ends


PARTS = [("cell", "data cell delay", 1), ("wire", "data wire delay", 1), ("launch", "launch clock latency", 1),
         ("capture", "capture clock latency", -1), ("setup", "setup time", 1), ("crpr", "clock pessimism credit", -1)]
CAUSES = [("estimate", "wire estimate"), ("detour", "nets taken round"), ("clock", "clock skew"),
          ("gate", "clock gates"), ("setup", "setup time")]


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + rows):
        for column, value in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(value))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--detour-ratio", type=float, default=2.0,
                        help="a net is taken round where its routed wire load exceeds its estimate so many times")
    parser.add_argument("--detour-extra", type=float, default=0.005, help="and by at least so many pF")
    parser.add_argument("--met1-capacitance", type=float, default=1.72375e-4,
                        help="the estimate's signal wire capacitance, pF/um")
    args = parser.parse_args()

    tree = read_paths(f"{args.reports}/tree_paths.rpt")
    route = read_paths(f"{args.reports}/route_paths.rpt")
    if not tree or len(tree) != len(route):
        raise ParseError(f"{len(tree)} paths at the tree stage against {len(route)} at global routing")
    nets = read_nets(f"{args.reports}/nets.txt")
    tree_ends = read_ends(f"{args.reports}/tree_ends.txt")
    route_ends = read_ends(f"{args.reports}/route_ends.txt")
    print(f"tree_gap: {len(tree)} paths read")

    records = []
    for before, after in zip(tree, route):
        if before["end"] != after["end"] or before["start"] != after["start"]:
            raise ParseError(f"path {before['start']} -> {before['end']} differs from {after['start']} -> {after['end']}")
        pins_before = [row["pin"] for row in before["data"]]
        pins_after = [row["pin"] for row in after["data"]]
        if pins_before != pins_after:
            raise ParseError(f"the path to {before['end']} takes other pins at the two estimates")
        first, second = figures(before), figures(after)
        delta = {key: second[key] - first[key] for key in first}
        # slack lost by each part: a later arrival or setup loses, a later capture clock gains
        loss = {key: sign * delta[key] for key, _, sign in PARTS}
        loss["input"] = delta["input"]
        loss["gate"] = -delta["gate"]
        detour, other = split_data(before, after, nets, args.detour_ratio, args.detour_extra)
        cause = {"estimate": other, "detour": detour, "setup": loss["setup"], "gate": loss["gate"],
                 "clock": loss["launch"] + loss["capture"] + loss["crpr"] - loss["gate"]}
        records.append({"start": before["start"], "end": before["end"], "end_pin": before["data"][-1]["pin"],
                        "unit": unit_of(before),
                        "tree": first, "route": second, "loss": loss, "cause": cause, "group": before["group"],
                        "nets": list(zip(net_rows(before), net_rows(after)))})

    # check that the parts add up to the change of slack
    for record in records:
        total = sum(record["loss"][key] for key, _, _ in PARTS) + record["loss"]["input"]
        change = record["tree"]["slack"] - record["route"]["slack"]
        if abs(total - change) > 0.002 * (1 + len(record["nets"])):
            raise ParseError(f"parts of {record['end']} add to {total:.4f} ns against a slack change of {change:.4f} ns")

    records.sort(key=lambda record: record["route"]["slack"])
    worst = records[0]
    out = []
    out.append(f"Paths compared: {len(records)}, one for each of the worst {len(tree_ends)} ends at the tree stage, "
               f"the worst {len(route_ends)} at global routing and the worst paths into and out of the SRAMs, each "
               f"its worst path at global routing, timed at the slow corner.")
    out.append("")

    # by unit and cause
    header = ["Unit", "Paths", "Worst slack tree / GR (ns)", "Slack lost, mean (ns)"] + \
        [f"{label} (ns)" for _, label in CAUSES]
    units = defaultdict(list)
    for record in records:
        units[record["unit"]].append(record)
    rows = []
    for unit, members in sorted(units.items(), key=lambda item: min(r["route"]["slack"] for r in item[1])):
        lost = sum(r["tree"]["slack"] - r["route"]["slack"] for r in members) / len(members)
        means = [sum(r["cause"][key] for r in members) / len(members) for key, _ in CAUSES]
        rows.append([unit, len(members), f"{min(r['tree']['slack'] for r in members):+.3f} / "
                     f"{min(r['route']['slack'] for r in members):+.3f}", f"{lost:.3f}"] +
                    [f"{value:+.3f}" for value in means])
    out.append(table(rows, header))
    out.append("")

    # worst paths at global routing
    header = ["End", "Unit", "Slack tree / GR (ns)"] + [label for _, label in CAUSES] + \
        ["launch / capture latency change (ns)"]
    rows = []
    for record in records[:args.worst]:
        delta_launch = record["route"]["launch"] - record["tree"]["launch"]
        delta_capture = record["route"]["capture"] - record["tree"]["capture"]
        rows.append([f"``{record['end']}``", record["unit"],
                     f"{record['tree']['slack']:+.3f} / {record['route']['slack']:+.3f}"] +
                    [f"{record['cause'][key]:+.3f}" for key, _ in CAUSES] +
                    [f"{delta_launch:+.3f} / {delta_capture:+.3f}"])
    out.append(table(rows, header))
    out.append("")

    # nets on the paths: load and slew at both estimates
    on_paths = {}
    for record in records:
        for before, after in record["nets"]:
            on_paths[before["driver"]] = (before, after)
    wire = [nets[driver] for driver in on_paths]
    ratios = sorted(route / tree for _, tree, route in wire if tree > 0)
    if not ratios:
        raise ParseError("no nets on the paths")
    detours = [net for net in wire if is_detour(net, args.detour_ratio, args.detour_extra)]
    kept = [net for net in wire if net not in detours]
    out.append(f"Nets on the paths: {len(wire)}. Routed wire load over the estimate's: median "
               f"{ratios[len(ratios) // 2]:.3f}, tenth percentile {ratios[len(ratios) // 10]:.3f}, ninetieth "
               f"{ratios[len(ratios) * 9 // 10]:.3f}, all nets together {sum(r for _, _, r in wire) / sum(t for _, t, _ in wire):.3f}, "
               f"without the {len(detours)} nets taken round (over {args.detour_ratio:g} times and "
               f"{args.detour_extra * 1000:g} fF more) {sum(r for _, _, r in kept) / sum(t for _, t, _ in kept):.3f}.")
    out.append("")
    # routed against estimated wire by the net's estimated length
    lengths = read_lengths(f"{args.reports}/route_lengths.txt")
    header = ["Estimated length (um)", "Nets", "Routed length over estimated", "Routed wire load (fF/um)",
              "Routed wire load over estimated", "Share of routed length on met3 and met4"]
    rows = []
    for low, high in ((0, 50), (50, 200), (200, 500), (500, None)):
        members = []
        for name, tree, route in wire:
            estimated = tree / args.met1_capacitance
            if name in lengths and lengths[name][0] > 0 and estimated > 0 and low <= estimated and \
                    (high is None or estimated < high):
                members.append((lengths[name], estimated, tree, route))
        if not members:
            continue
        length_ratio = sorted(length[0] / estimated for length, estimated, _, _ in members)
        per_um = sorted(route / length[0] * 1e3 for length, _, _, route in members)
        load_ratio = sorted(route / tree for _, _, tree, route in members)
        upper = sum(length[1].get("met3", 0) + length[1].get("met4", 0) for length, _, _, _ in members)
        total = sum(sum(length[1].values()) for length, _, _, _ in members)
        middle = len(members) // 2
        rows.append([f"{low} to {high}" if high else f"above {low}", len(members), f"{length_ratio[middle]:.2f}",
                     f"{per_um[middle]:.3f}", f"{load_ratio[middle]:.2f}",
                     f"{100 * upper / total:.0f}%" if total > 0 else "-"])
    out.append("Medians by the net's estimated length (its estimated wire load over the met1 figure):")
    out.append("")
    out.append(table(rows, header))
    out.append("")

    gains = sorted(((after["wire"] - before["wire"] + after["delay"] - before["delay"], before, after)
                    for before, after in on_paths.values()), key=lambda item: -item[0])
    header = ["Driver", "Cell", "Load tree / GR (pF)", "Slew at the load tree / GR (ns)", "Driver and wire delay change (ns)"]
    rows = []
    for change, before, after in gains[:args.worst]:
        rows.append([f"``{before['driver']}``", before["cell"].replace("sky130_fd_sc_hd__", ""),
                     f"{before['cap']:.4f} / {after['cap']:.4f}",
                     f"{before['load_slew'] or 0:.3f} / {after['load_slew'] or 0:.3f}", f"{change:+.3f}"])
    out.append(table(rows, header))
    out.append("")

    # trial estimates of tree-gap-trials, where they were made
    trials = sorted(glob.glob(f"{args.reports}/trial_tree_*.txt"),
                    key=lambda name: float(name.rsplit("_", 1)[1][:-4]))
    if trials:
        route_all = read_ends(f"{args.reports}/route_all.txt")
        by_end = {record["end_pin"]: record for record in records}
        units_shown = [unit for unit in ("window", "sums", "lanes", "SRAM ports") if unit in units]
        header = ["Signal wire"] + [f"{unit} worst / median error (ns)" for unit in units_shown]
        rows = []
        for trial in trials:
            slacks = read_ends(trial)
            if set(slacks) != set(route_all):
                raise ParseError(f"{trial} holds other ends than route_all.txt")
            row = [f"x{float(trial.rsplit('_', 1)[1][:-4]):.2f} the met1 figures"]
            for unit in units_shown:
                missing = [end for end in slacks if end not in by_end]
                if missing:
                    raise ParseError(f"{trial} names ends without a path, such as {missing[0]}")
                ends = [end for end in slacks if by_end[end]["unit"] == unit]
                clean = [end for end in ends if by_end[end]["cause"]["detour"] <= 0.05]
                errors = sorted(slacks[end] - route_all[end] for end in clean)
                worst_trial = min(slacks[end] for end in ends)
                row.append(f"{worst_trial:+.3f} / {errors[len(errors) // 2]:+.3f}" if errors else
                           f"{worst_trial:+.3f} / -")
            rows.append(row)
        out.append("Trial estimates at the tree stage against global routing: the worst slack of each unit's ends, "
                   "and the median of the estimate's slack less the routed one on the ends that lose at most "
                   "0.05 ns to nets taken round:")
        out.append("")
        out.append(table(rows, header))
        out.append("")

    with open(args.rst, "w") as stream:
        stream.write("\n".join(out))
    with open(args.rst.replace(".rst", ".tsv"), "w") as stream:
        stream.write("\t".join(["end", "start", "unit", "group", "tree_slack", "route_slack"] +
                               [f"loss_{key}" for key, _, _ in PARTS] + ["loss_gate", "loss_input"] +
                               [f"cause_{key}" for key, _ in CAUSES]) + "\n")
        for record in records:
            stream.write("\t".join([record["end"], record["start"], record["unit"], record["group"],
                                    f"{record['tree']['slack']:.4f}", f"{record['route']['slack']:.4f}"] +
                                   [f"{record['loss'][key]:.4f}" for key, _, _ in PARTS] +
                                   [f"{record['loss']['gate']:.4f}", f"{record['loss']['input']:.4f}"] +
                                   [f"{record['cause'][key]:.4f}" for key, _ in CAUSES]) + "\n")
    print(f"tree_gap: worst at global routing {worst['end']} {worst['route']['slack']:+.3f} ns "
          f"(tree stage {worst['tree']['slack']:+.3f} ns)")
    print(f"tree_gap: wrote {args.rst}")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"tree_gap: FAIL {error}", file=sys.stderr)
        sys.exit(1)
