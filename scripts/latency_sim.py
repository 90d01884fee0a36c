#!/usr/bin/env python3
"""Result latency of jep_slice on a netlist across lane phases and skews, at one or more delay corners."""

import argparse
import concurrent.futures
import os
import random
import re
import shlex
import subprocess
import sys
import time

PERIOD = 12.475
LANES = 11
GRAY_BITS = 4
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"

# A lane's lead is the time by which the rising lane edge that launches word A of a crossing comes ahead of
# the core edge that reads it, both at the pins. With READ_DELAY 16 and BUFFER_DEPTH 7 the first routed
# netlist read every lane correctly from 63.0 ns to 111.0 ns at the slow corner, so the cases keep 3 ns inside.
LEAD_EARLIEST = 66.0
LEAD_LATEST = 108.0
SKEW = 25.0


class Failure(Exception):
    pass


# cases

def lane_list(values):
    return [round(value, 3) for value in values]


def build_cases(seed):
    """Name, leads of the eleven lanes in ns, and the pointer edge distance in ps for retimed cases."""
    cases = []

    # one crossing of phase in 24 steps, every lane alike
    steps = 24
    for step in range(steps):
        lead = 76.0 + 2.0 * PERIOD * step / steps
        cases.append(("phase_%02d" % step, lane_list([lead] * LANES), None))

    # rising and falling lane edges at the pins within 100 ps of a core edge
    for name, offset in (("pin_rise_m80", -0.080), ("pin_rise_m30", -0.030), ("pin_rise_p30", 0.030),
                         ("pin_rise_p80", 0.080), ("pin_fall_m50", PERIOD / 2 - 0.050),
                         ("pin_fall_p50", PERIOD / 2 + 0.050)):
        cases.append((name, lane_list([7 * PERIOD + offset] * LANES), None))

    # 100 ps from lane to lane, rotated so that each lane takes every step
    for step in range(11):
        base = 84.0 + 1.1 * step
        cases.append(("stagger_%02d" % step,
                      lane_list([base + 0.1 * ((lane + step) % LANES) for lane in range(LANES)]), None))

    # Pointer data edges within 100 ps of the core edge at each lane's own first synchronizer stage, and
    # earlier, where the slow (about -0.4 ns) and fast (about -0.13 ns) setup and hold windows of that flop lie.
    for distance in (-550, -400, -250, -130, -80, -30, 30, 80):
        name = "sync_%s%d" % ("m" if distance < 0 else "p", abs(distance))
        cases.append((name, lane_list([96.0] * LANES), distance))

    # 25 ns of skew at three phases a third of a period apart, the latest lane leading by 'late' ns
    generator = random.Random(seed)
    for index in range(3):
        late = LEAD_EARLIEST + 2.0 + PERIOD * index / 3
        early = late + SKEW
        suffix = "abc"[index]
        cases.append(("ascending_%s" % suffix, lane_list([early - SKEW * lane / 10 for lane in range(LANES)]), None))
        cases.append(("descending_%s" % suffix, lane_list([late + SKEW * lane / 10 for lane in range(LANES)]), None))
        spread = [0.0, SKEW] + [generator.uniform(0.0, SKEW) for _ in range(LANES - 2)]
        generator.shuffle(spread)
        cases.append(("random_%s" % suffix, lane_list([late + value for value in spread]), None))
        alone = (0, 5, 10)[index]
        cases.append(("lane%02d_late_%s" % (alone, suffix),
                      lane_list([late if lane == alone else early for lane in range(LANES)]), None))

    # smaller skews, ascending
    for skew in (6.25, 12.5, 18.75):
        cases.append(("skew_%s" % ("%g" % skew).replace(".", "p"),
                      lane_list([80.0 + skew - skew * lane / 10 for lane in range(LANES)]), None))

    for name, leads, _ in cases:
        if min(leads) < LEAD_EARLIEST or max(leads) > LEAD_LATEST:
            raise Failure("case %s leaves the lead range %.1f to %.1f ns" % (name, LEAD_EARLIEST, LEAD_LATEST))
    return cases


def parse_added_case(text):
    name, _, values = text.partition("=")
    leads = [float(value) for value in values.split(",") if value.strip()]
    if not name or len(leads) not in (1, LANES):
        raise Failure("--add-case wants NAME=LEAD or NAME=LEAD0,...,LEAD10, not %s" % text)
    if len(leads) == 1:
        leads = leads * LANES
    return (name, lane_list(leads), None)


# probes

def find_register(text, register, pins):
    """Nets on the pins of the flip-flop that synthesis made from a register, by its RTL name."""
    position = text.find("\\%s$" % register)
    if position < 0:
        raise Failure("no register %s in the netlist" % register)
    end = text.find(";", position)
    nets = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[position:end]))
    for pin in pins:
        if not nets.get(pin):
            raise Failure("register %s has no net on %s" % (register, pin))
    return [nets[pin] for pin in pins]


def reference(net):
    net = net.strip()
    if net.startswith("\\"):
        return "dut.%s " % net
    return "dut.%s" % net


def write_probes(netlist_path, probe_dir):
    """Bind the bench's probes to the netlist by register names."""
    with open(netlist_path) as handle:
        text = handle.read()
    lines = ["// Probes of the netlist %s, generated by scripts/latency_sim.py" % netlist_path]
    net, = find_register(text, "u_aligner.word_a", ["Q"])
    lines.append("assign probe_read = %s;" % reference(net))
    for bit in range(12):
        net, = find_register(text, "u_aligner.word_a_bcn[%d]" % bit, ["Q"])
        lines.append("assign probe_bcn[%d] = %s;" % (bit, reference(net)))
    for lane in range(LANES):
        for bit in range(GRAY_BITS):
            register = "g_lane[%d].u_lane.g_pointer_sync[%d].u_sync.stage[0]" % (lane, bit)
            data, clock = find_register(text, register, ["D", "CLK"])
            lines.append("assign sync_d[%d][%d] = %s;" % (lane, bit, reference(data)))
            lines.append("assign sync_clk[%d][%d] = %s;" % (lane, bit, reference(clock)))
    macros = re.findall(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % SRAM_MASTER, text, re.M)
    for name in macros:
        lines.append("defparam %s.VERBOSE = 0;" % reference(name))
    os.makedirs(probe_dir, exist_ok=True)
    with open(os.path.join(probe_dir, "latency_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 + 12 + 2 * LANES * GRAY_BITS, len(macros)


# runs

def run_case(arguments, corner, sdf, case, probe_dir):
    name, leads, near = case
    folder = os.path.join(arguments.work, corner)
    log_path = os.path.join(folder, "%s.log" % name)
    checks_path = os.path.join(folder, "%s.checks" % name)
    command = shlex.split(arguments.simulator)
    if sdf:
        command += shlex.split(arguments.sdf_options.format(sdf=sdf, checks=checks_path))
    else:
        command += shlex.split(arguments.zero_delay_options)
    command += ["-I", probe_dir] + arguments.model + [arguments.package, arguments.netlist, arguments.bench]
    command += ["+case=%s" % name, "+crossings=%d" % arguments.crossings, "+seed=%d" % arguments.seed]
    command += ["+lead%d=%.3f" % (lane, lead) for lane, lead in enumerate(leads)]
    if near is not None:
        command.append("+near_ps=%d" % near)
    if os.path.exists(checks_path):
        os.remove(checks_path)

    start = time.time()
    outcome = {"corner": corner, "case": name, "leads": leads, "near": near, "log": log_path, "problems": []}
    try:
        with open(log_path, "w") as log:
            log.write("# %s\n" % " ".join(shlex.quote(word) for word in command))
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        outcome["exit"] = result.returncode
    except subprocess.TimeoutExpired:
        outcome["exit"] = None
        outcome["problems"].append("time-out after %d s" % arguments.timeout)
    except OSError as error:
        outcome["exit"] = None
        outcome["problems"].append("cannot run the simulator: %s" % error)
    outcome["seconds"] = time.time() - start
    read_log(arguments, outcome, sdf)
    if sdf and outcome["exit"] is not None:
        read_checks(outcome, checks_path)
    return outcome


def read_log(arguments, outcome, sdf):
    summary = None
    verdict = None
    lanes = {}
    release = None
    annotated = False
    try:
        with open(outcome["log"], errors="replace") as log:
            for line in log:
                if arguments.annotation_pattern and re.search(arguments.annotation_pattern, line):
                    annotated = True
                if not line.startswith("LATENCY "):
                    continue
                match = re.match(r"LATENCY SUMMARY (.*)", line)
                if match:
                    summary = dict(item.split("=", 1) for item in match.group(1).split())
                match = re.match(r"LATENCY (PASS|FAIL) ", line)
                if match:
                    verdict = match.group(1)
                match = re.match(r"LATENCY resets released at ([\d.]+) ns", line)
                if match:
                    release = float(match.group(1))
                match = re.match(r"LATENCY lane (\d+) lead ([-\d.]+) ns, pointer data ([-\d.]+) ns after its edge, "
                                 r"sync clock ([-\d.]+) ns after the core edge, closest pointer edge ([-\d.]+) ps", line)
                if match:
                    lanes[int(match.group(1))] = [float(value) for value in match.groups()[1:]]
                if line.startswith("LATENCY ERROR") and len(outcome["problems"]) < 3:
                    outcome["problems"].append(line.split(":", 1)[-1].strip())
    except OSError as error:
        outcome["problems"].append("no log: %s" % error)
    outcome["release_ns"] = release
    outcome["lanes"] = lanes
    outcome["closest_ps"] = None
    if summary is None or verdict is None or len(lanes) != LANES:
        outcome["problems"].append("no summary in the log")
        outcome["latency"] = outcome["offset"] = None
        return
    try:
        latency = (int(summary["latency_min"]), int(summary["latency_max"]))
        offset = (int(summary["offset_min"]), int(summary["offset_max"]))
        checked = int(summary["checked"])
        crossings = int(summary["crossings"])
        outcome["closest_ps"] = float(summary["closest_ps"])
    except (KeyError, ValueError):
        outcome["problems"].append("summary not understood")
        outcome["latency"] = outcome["offset"] = None
        return
    outcome["latency"] = latency if latency[1] >= 0 else None
    outcome["offset"] = offset if offset[1] >= 0 else None
    outcome["leads"] = [values[0] for _, values in sorted(lanes.items())]
    if verdict != "PASS" or checked != crossings:
        outcome["problems"].append("bench verdict %s, %d of %d crossings checked" % (verdict, checked, crossings))
    if outcome["exit"] != 0 and outcome["exit"] is not None:
        outcome["problems"].append("simulator exit %d" % outcome["exit"])
    if outcome["latency"] and outcome["latency"][0] != outcome["latency"][1]:
        outcome["problems"].append("latency varied from %d to %d cycles" % outcome["latency"])
    if outcome["offset"] and outcome["offset"][0] != outcome["offset"][1]:
        outcome["problems"].append("result cycle varied from %d to %d" % outcome["offset"])

    if outcome["near"] is not None and abs(outcome["near"]) <= 100 and outcome["closest_ps"] > 100.0:
        outcome["problems"].append("pointer edge %.0f ps from the core edge, not within 100 ps" % outcome["closest_ps"])

    # Clock arrival at the synchronizers shows whether delays were applied.
    arrivals = [values[2] for values in lanes.values()]
    if sdf:
        if arguments.annotation_pattern and not annotated:
            outcome["problems"].append("no line of a complete delay annotation in the log")
        if min(arrivals) <= 0.0:
            outcome["problems"].append("clock arrives at a synchronizer without delay, delays not applied")
    elif max(arrivals) != 0.0:
        outcome["problems"].append("zero-delay run with clock delay at a synchronizer")


# First synchronizer stages and reset synchronizers take asynchronous inputs. The crossing-0 search flags load
# every buffer slot at the read of crossing 0, the slot being written included, which the search never uses.
ASYNCHRONOUS = (
    ("synchronizer", re.compile(r"\.stage\[0\]\$|reset_sync\.stage\[\d\]\$")),
    ("search_flags", re.compile(r"\.u_lane\.(header|status)_flags\[\d+\]\$")),
)


def read_checks(outcome, path):
    """Timing-check violations after the reset, sorted into asynchronous inputs and the rest."""
    outcome["violations"] = {kind: 0 for kind, _ in ASYNCHRONOUS}
    other = []
    if not os.path.exists(path):
        outcome["problems"].append("no timing-check report")
        return
    release_ps = (outcome["release_ns"] or 0.0) * 1000.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "t" not in header or "instance" not in header or "check" not in header:
            outcome["problems"].append("timing-check report not understood")
            return
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                when = float(fields["t"])
            except (KeyError, ValueError):
                outcome["problems"].append("timing-check row not understood: %s" % line.strip()[:80])
                return
            if when < release_ps:
                continue
            instance = fields["instance"]
            for kind, pattern in ASYNCHRONOUS:
                if pattern.search(instance):
                    outcome["violations"][kind] += 1
                    break
            else:
                other.append("%s %s at %.3f ns" % (fields["check"], instance, when / 1000.0))
    if other:
        outcome["problems"].append("%d timing-check violations on synchronous paths, first %s" % (len(other), other[0]))


# report

def rst_table(rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(arguments, cases, corners, outcomes, path):
    columns = ["Case", "Lead (ns)", "Skew (ns)"]
    for corner, sdf in corners:
        label = corner if sdf else "%s (no delays)" % corner
        columns += ["%s latency" % label, "%s closest (ps)" % label]
        if sdf:
            columns.append("%s sync violations" % label)
    columns.append("Result")
    rows = []
    sdf_of = dict(corners)
    for name, _, _ in cases:
        row = [name]
        first = outcomes[(corners[0][0], name)]
        leads = first["leads"]
        row.append("%.2f to %.2f" % (min(leads), max(leads)) if max(leads) != min(leads) else "%.2f" % leads[0])
        row.append("%.2f" % (max(leads) - min(leads)))
        verdict = "pass"
        for corner, _ in corners:
            outcome = outcomes[(corner, name)]
            if outcome["latency"] and outcome["offset"]:
                row.append("%d (%d)" % (outcome["latency"][1], outcome["offset"][1]))
            else:
                row.append("none")
            row.append("%.0f" % outcome["closest_ps"] if outcome["closest_ps"] is not None else "none")
            if sdf_of[corner]:
                row.append(str(outcome["violations"]["synchronizer"]) if "violations" in outcome else "none")
            if outcome["problems"]:
                verdict = "FAIL"
        row.append(verdict)
        rows.append(row)
    lines = [".. Generated by scripts/latency_sim.py from %s" % arguments.netlist, "",
             ".. table:: Aligned read to result register in core cycles, with the result register load after the "
             "counter reaches 2n in parentheses, the closest pointer data edge to a core clock edge on the nets of "
             "the first synchronizer stages, and the setup and hold violations at synchronizer inputs after the "
             "reset. Retimed cases give the first corner's leads%s" % (
                 "" if all(sdf for _, sdf in corners) else ". Columns marked (no delays) ran WITHOUT layout delays"),
             ""]
    lines += ["   " + line for line in rst_table(rows, columns)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=SDF, or NAME=none for a zero-delay run")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command, bench top included")
    parser.add_argument("--sdf-options", required=True, help="options that apply {sdf} and write {checks}")
    parser.add_argument("--zero-delay-options", default="")
    parser.add_argument("--annotation-pattern", default="", help="a line that shows a complete annotation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--crossings", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency-limit", type=int, default=12)
    parser.add_argument("--expect-latency", type=int)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", help="run the cases whose names match this pattern")
    parser.add_argument("--add-case", action="append", default=[], help="NAME=LEAD or NAME=LEAD0,...,LEAD10 in ns")
    arguments = parser.parse_args()

    start = time.time()
    try:
        for path in [arguments.netlist, arguments.bench, arguments.package] + arguments.model:
            if not os.path.isfile(path):
                raise Failure("missing file %s" % path)
        corners = []
        for text in arguments.corner:
            name, _, sdf = text.partition("=")
            sdf = "" if sdf in ("", "none") else os.path.abspath(sdf)
            if sdf and not os.path.isfile(sdf):
                raise Failure("missing SDF %s" % sdf)
            corners.append((name, sdf))
        cases = build_cases(arguments.seed) + [parse_added_case(text) for text in arguments.add_case]
        if arguments.only:
            cases = [case for case in cases if re.search(arguments.only, case[0])]
        if not cases:
            raise Failure("no case selected")
        os.makedirs(arguments.work, exist_ok=True)
        for corner, _ in corners:
            os.makedirs(os.path.join(arguments.work, corner), exist_ok=True)

        # bind the probes
        probe_dir = os.path.join(arguments.work, "probes")
        probes, macros = write_probes(arguments.netlist, probe_dir)
        print("Latency: %d probes bound by register name, %d SRAM models quietened" % (probes, macros), flush=True)
        for corner, sdf in corners:
            print("Latency: corner %s, %s" % (corner, "delays from %s" % sdf if sdf else
                                              "ZERO DELAY, no layout delays simulated"), flush=True)
        print("Latency: %d cases of %d crossings at %d corners, %d at a time" % (
            len(cases), arguments.crossings + 1, len(corners), arguments.jobs), flush=True)
    except (Failure, OSError) as error:
        print("Latency: FAILED, %s" % error)
        return 1

    # run every case at every corner
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_case, arguments, corner, sdf, case, probe_dir): (corner, case[0])
                   for corner, sdf in corners for case in cases}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            corner, name = futures[future]
            outcome = future.result()
            outcomes[(corner, name)] = outcome
            if outcome["latency"] and outcome["latency"][1] > arguments.latency_limit:
                outcome["problems"].append("latency %d over %d cycles" % (outcome["latency"][1],
                                                                         arguments.latency_limit))
            if (outcome["latency"] and arguments.expect_latency is not None
                    and outcome["latency"][1] != arguments.expect_latency):
                outcome["problems"].append("latency %d, expected %d cycles" % (outcome["latency"][1],
                                                                               arguments.expect_latency))
            latency = "latency %d, result %d cycles after the counter" % (
                outcome["latency"][1], outcome["offset"][1]) if outcome["latency"] and outcome["offset"] else "no latency"
            print("Latency: [%d/%d] %s %s %s, %s, %.1f s%s" % (
                done, len(futures), corner, name, "FAIL" if outcome["problems"] else "pass", latency,
                outcome["seconds"], "" if not outcome["problems"] else ": " + "; ".join(outcome["problems"])),
                flush=True)

    # judge across cases and corners
    problems = []
    latencies = set()
    offsets = set()
    for (corner, name), outcome in sorted(outcomes.items()):
        if outcome["problems"]:
            problems.append("%s %s: %s" % (corner, name, outcome["problems"][0]))
        if outcome["latency"]:
            latencies.update(outcome["latency"])
        if outcome["offset"]:
            offsets.update(outcome["offset"])
    if len(latencies) > 1:
        problems.append("latency differs between cases: %s" % sorted(latencies))
    if len(offsets) > 1:
        problems.append("result cycle differs between cases: %s" % sorted(offsets))

    for corner, _ in corners:
        mine = [outcome for (where, _), outcome in outcomes.items() if where == corner]
        passing = [outcome for outcome in mine if not outcome["problems"]]
        values = [value for outcome in mine if outcome["latency"] for value in outcome["latency"]]
        closest = [outcome["closest_ps"] for outcome in mine if outcome["closest_ps"] is not None]
        print("FIGURE latency_cases_run_%s %d" % (corner, len(mine)))
        print("FIGURE latency_cases_passing_%s %d" % (corner, len(passing)))
        print("FIGURE latency_min_cycles_%s %s" % (corner, min(values) if values else "none"))
        print("FIGURE latency_max_cycles_%s %s" % (corner, max(values) if values else "none"))
        print("FIGURE latency_closest_pointer_edge_ps_%s %s" % (corner, "%.0f" % min(closest) if closest else "none"))
        if dict(corners)[corner]:
            for kind, _ in ASYNCHRONOUS:
                print("FIGURE latency_%s_violations_%s %d" % (
                    kind, corner, sum(outcome.get("violations", {}).get(kind, 0) for outcome in mine)))
        else:
            print("FIGURE latency_zero_delay_%s 1" % corner)
    if offsets:
        print("FIGURE latency_result_cycle_after_counter %s" % "/".join(str(value) for value in sorted(offsets)))

    table = write_table(arguments, cases, corners, outcomes, os.path.join(arguments.work, "latency_table.rst"))
    print("\n".join(table))
    failed = len([outcome for outcome in outcomes.values() if outcome["problems"]])
    print("Latency: %d passed, %d failed" % (len(outcomes) - failed, failed))
    print("Latency: %s in %.0f s, table in %s" % ("FAILED" if problems else "PASSED", time.time() - start,
                                                  os.path.join(arguments.work, "latency_table.rst")))
    for problem in problems[:20]:
        print("  %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
