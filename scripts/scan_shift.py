#!/usr/bin/env python3
"""Scan shift simulation of jep_slice."""

import argparse
import collections
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402

BUFFERS = ("__buf_", "__clkbuf_", "__bufbuf_", "__dlygate", "__clkdlybuf", "__dlymetal")
INVERTERS = ("__inv_", "__clkinv_", "__clkinvlp_", "__bufinv_")
SPARE_CELLS = re.compile(r"^\s*sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_\d+\s+\S+\s*\(\s*\)\s*;\s*$")

Instance = collections.namedtuple("Instance", "name master pins")


class Failure(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    """Instances, port widths and net aliases of the top module of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise Failure("no module %s in %s" % (top, path))
    ports = {}
    aliases = {}
    instances = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = 1
            if words[1].startswith("["):
                high, low = (int(value) for value in re.findall(r"-?\d+", words[1]))
                width = abs(high - low) + 1
            for name in " ".join(words[2:] if width > 1 else words[1:]).split(","):
                ports[net_name(name)] = (words[0], width)
        elif words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
        elif re.match(r"\w+\s+(\\\S+|\w+)\s*\(", statement, re.S):
            inst = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not inst:
                raise Failure("unparsed statement in %s: %s" % (path, statement[:120]))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", inst.group(3)):
                if net and not net.startswith("{"):
                    pins[pin] = net_name(net)
            instances.append(Instance(net_name(inst.group(2)), inst.group(1), pins))
        elif words[0] not in ("module", "endmodule", "timescale"):
            raise Failure("unparsed statement in %s: %s" % (path, statement[:120]))
    return ports, aliases, instances


class Netlist:
    def __init__(self, path, top, masters):
        self.masters = masters
        self.ports, aliases, instances = read_netlist(path, top)
        self.instances = {inst.name: inst for inst in instances}

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, width) in self.ports.items():
            for bit in ([name] if width == 1 else ["%s[%d]" % (name, index) for index in range(width)]):
                if direction == "input":
                    self.driver[resolve(bit)] = ("PIN", bit)
                else:
                    self.loads[resolve(bit)].append(("PIN", bit))
        unknown = set()
        for inst in instances:
            if inst.master not in masters:
                unknown.add(inst.master)
                continue
            outputs = masters[inst.master]["outputs"]
            for pin, net in inst.pins.items():
                net = resolve(net)
                if pin in outputs:
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        if unknown:
            raise Failure("no LEF master for %s" % " ".join(sorted(unknown)))
        self.resolve = resolve

    def master(self, name):
        return self.instances[name].master

    def output(self, name):
        for pin, net in self.instances[name].pins.items():
            if pin in self.masters[self.master(name)]["outputs"]:
                return self.resolve(net)
        return ""

    def net(self, name, pin):
        return self.resolve(self.instances[name].pins.get(pin, ""))


def is_flop(master):
    return "__sdf" in master


def trace_source(netlist, net, select_port=None):
    """Port behind a net through buffers, inverters, clock gates and clock muxes, and its inversion."""
    inverted = False
    for _ in range(256):
        source = netlist.driver.get(net)
        if source is None:
            raise Failure("net %s has no driver" % net)
        name, pin = source
        if name == "PIN":
            return pin, inverted
        master = netlist.master(name)
        if any(kind in master for kind in INVERTERS):
            inverted = not inverted
            net = netlist.net(name, "A")
        elif any(kind in master for kind in BUFFERS):
            net = netlist.net(name, "A")
        elif "dlclkp" in master:
            net = netlist.net(name, "CLK")
        elif "__mux2_" in master and select_port is not None:
            # in test mode every clock mux passes its scan input
            select, select_inverted = trace_source(netlist, netlist.net(name, "S"))
            if select != select_port or select_inverted:
                raise Failure("clock mux %s is selected by %s%s, not %s" % (
                    name, "inverted " if select_inverted else "", select, select_port))
            net = netlist.net(name, "A1")
        else:
            raise Failure("net %s is driven by %s (%s)" % (net, name, master))
    raise Failure("net %s: source not found in 256 steps" % net)


def next_links(netlist, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with inversion."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "PIN":
                if pin.startswith("scan_out["):
                    found.append((name, pin, inverted))
                continue
            master = netlist.master(name)
            if pin == "SCD" and is_flop(master):
                found.append((name, pin, inverted))
            elif pin == "A" and any(kind in master for kind in BUFFERS + INVERTERS):
                queue.append((netlist.output(name), inverted != any(kind in master for kind in INVERTERS)))
    return found


def trace_chains(netlist):
    count = netlist.ports.get("scan_in", (None, 0))[1]
    if count == 0 or netlist.ports.get("scan_out", (None, 0))[1] != count:
        raise Failure("the netlist has no matching scan_in and scan_out buses")
    edge_cache = {}
    chains = []
    used = set()
    for index in range(count):
        chain = []
        inverted = False
        net = netlist.resolve("scan_in[%d]" % index)
        while True:
            links = next_links(netlist, net)
            if len(links) != 1:
                raise Failure("chain %d: net %s reaches %d scan links (%s)" % (
                    index, net, len(links), " ".join("%s/%s" % link[:2] for link in links[:4])))
            name, pin, link_inverted = links[0]
            inverted ^= link_inverted
            if name == "PIN":
                if pin != "scan_out[%d]" % index:
                    raise Failure("chain %d ends at %s" % (index, pin))
                break
            if name in used:
                raise Failure("chain %d: %s is already in a chain" % (index, name))
            used.add(name)
            clock_pin = "CLK_N" if "CLK_N" in netlist.instances[name].pins else "CLK"
            clock_net = netlist.net(name, clock_pin)
            if clock_net not in edge_cache:
                edge_cache[clock_net] = trace_source(netlist, clock_net, select_port="test_mode")
            root, clock_inverted = edge_cache[clock_net]
            if root != "scan_clk":
                raise Failure("chain %d: %s is clocked by %s in test mode" % (index, name, root))
            falling = clock_inverted != (clock_pin == "CLK_N")
            chain.append((name, "fall" if falling else "rise"))
            net = netlist.net(name, "Q")
            if not net:
                raise Failure("chain %d: %s has no Q net" % (index, name))
        if not chain:
            raise Failure("chain %d holds no flops" % index)
        chains.append((chain, inverted))
    flops = {name for name, inst in netlist.instances.items() if is_flop(inst.master)}
    missing = sorted(flops - used)
    if missing:
        raise Failure("%d scan flops are in no chain, first %s" % (len(missing), missing[0]))
    return chains


def shift_cycles(edges):
    """Rising scan_clk edges from a bit at scan_in to the last one before it shows at scan_out."""
    # count half cycles, even at rising edges, each flop taking the bit at the next edge of its own kind
    half = 0
    for edge in edges:
        half += 1
        if (half % 2 == 0) != (edge == "rise"):
            half += 1
    return half // 2


def run_verilator(arguments, sources, plusargs, run_log):
    build_dir = os.path.join(arguments.work, "scan_obj")
    build_log = os.path.join(arguments.work, "scan_build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_shift_tb",
               "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs), "--threads", "1", "-Mdir", build_dir,
               "-o", "scan_shift_sim"] + sources
    print("Scan: building the simulation", flush=True)
    start = time.time()
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.build_timeout)
    if result.returncode != 0:
        raise Failure("the simulation build failed (exit %d), see %s" % (result.returncode, build_log))
    print("Scan: built in %.0f s" % (time.time() - start), flush=True)

    start = time.time()
    with open(run_log, "w") as log:
        result = subprocess.run([os.path.join(build_dir, "scan_shift_sim"), "+verilator+rand+reset+2",
                                 "+verilator+seed+%d" % arguments.seed] + plusargs, stdout=log,
                                stderr=subprocess.STDOUT, timeout=arguments.run_timeout)
    if result.returncode != 0:
        raise Failure("the simulation failed (exit %d), see %s" % (result.returncode, run_log))
    print("Scan: ran in %.0f s" % (time.time() - start), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jep_slice")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="verilator",
                        help="verilator, or a simulator command that takes the sources and plusargs and runs them")
    parser.add_argument("--pattern-bits", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_args()

    start = time.time()
    try:
        for path in [arguments.netlist, arguments.bench] + arguments.model + arguments.lef:
            if not os.path.isfile(path):
                raise Failure("missing file %s" % path)
        os.makedirs(arguments.work, exist_ok=True)

        # trace the chains
        print("Scan: reading %s" % arguments.netlist, flush=True)
        masters = read_lef(arguments.lef)
        netlist = Netlist(arguments.netlist, arguments.top, masters)
        chains = trace_chains(netlist)
        latencies = []
        for index, (chain, inverted) in enumerate(chains):
            edges = [edge for _, edge in chain]
            falling = edges.count("fall")
            latency = shift_cycles(edges)
            latencies.append(latency)
            print("Scan: chain %2d  %5d flops (%4d falling)  %5d cycles  %s%s ... %s" % (
                index, len(chain), falling, latency, "inverted  " if inverted else "", chain[0][0], chain[-1][0]),
                flush=True)

        # shift a random pattern through every chain at once
        cycles = max(latencies) + 1 + arguments.pattern_bits
        generator = random.Random(arguments.seed)
        pattern = [generator.getrandbits(len(chains)) for _ in range(cycles)]
        pattern_file = os.path.join(arguments.work, "scan_pattern.hex")
        with open(pattern_file, "w") as handle:
            handle.write("// scan_in words, one a scan_clk cycle, written by scripts/scan_shift.py\n")
            handle.writelines("%04x\n" % word for word in pattern)

        # drop fill, decap and tap cells, which have no pins
        netlist_copy = os.path.join(arguments.work, "scan_netlist.v")
        dropped = 0
        with open(arguments.netlist) as source, open(netlist_copy, "w") as target:
            for line in source:
                if SPARE_CELLS.match(line):
                    dropped += 1
                else:
                    target.write(line)
        print("Scan: %d fill, decap and tap cells left out of the simulation" % dropped, flush=True)

        # simulate
        run_log = os.path.join(arguments.work, "scan_run.log")
        plusargs = ["+PATTERN=%s" % pattern_file, "+CYCLES=%d" % cycles]
        sources = arguments.model + [netlist_copy, arguments.bench]
        print("Scan: shifting %d cycles through %d chains" % (cycles, len(chains)), flush=True)
        if arguments.simulator == "verilator":
            run_verilator(arguments, sources, plusargs, run_log)
        else:
            run_start = time.time()
            with open(run_log, "w") as log:
                result = subprocess.run(shlex.split(arguments.simulator) + sources + plusargs, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=arguments.run_timeout)
            if result.returncode != 0:
                raise Failure("the simulation failed (exit %d), see %s" % (result.returncode, run_log))
            print("Scan: ran in %.0f s" % (time.time() - run_start), flush=True)

        # Compare every strobe once the chain is flushed. The bench strobes before each rising edge and drives
        # after it, so a bit shows one strobe after its last shift.
        strobes = {}
        finished = False
        with open(run_log) as log:
            for line in log:
                match = re.match(r"STROBE (\d+) ([01xXzZ]+)\s*$", line)
                if match:
                    strobes[int(match.group(1))] = match.group(2)
                elif line.startswith("SCAN DONE"):
                    finished = True
        if not finished or len(strobes) != cycles:
            raise Failure("the simulation gave %d of %d strobes%s" % (
                len(strobes), cycles, "" if finished else " and did not finish"))
        short = [strobe for strobe, word in strobes.items() if len(word) != len(chains)]
        if short:
            raise Failure("strobe %d has %d bits for %d chains" % (short[0], len(strobes[short[0]]), len(chains)))
        misses = 0
        for index, (chain, inverted) in enumerate(chains):
            latency = latencies[index]
            compared = errors = 0
            first_error = None
            for strobe in range(latency + 1, cycles):
                word = strobes[strobe]
                digit = word[len(word) - 1 - index] if index < len(word) else "x"
                value = int(digit) if digit in "01" else None
                expected = ((pattern[strobe - latency - 1] >> index) & 1) ^ int(inverted)
                compared += 1
                if value != expected:
                    errors += 1
                    if first_error is None:
                        first_error = "strobe %d: %s, expected %d" % (strobe, "x" if value is None else value,
                                                                      expected)
            if errors:
                misses += 1
                print("FAIL Scan: chain %2d  %d of %d bits wrong, first at %s" % (index, errors, compared,
                                                                                first_error))
            else:
                print("Scan: chain %2d  %d bits out after %d cycles" % (index, compared, latency))
        if misses:
            raise Failure("%d of %d chains shifted wrongly" % (misses, len(chains)))
    except subprocess.TimeoutExpired as error:
        print("FAIL Scan: time-out after %.0f s: %s" % (error.timeout, " ".join(error.cmd)[:200]))
        return 1
    except OSError as error:
        print("FAIL Scan: cannot run: %s" % error)
        return 1
    except Failure as error:
        print("FAIL Scan: %s" % error)
        return 1
    print("Scan: PASSED, %d chains in %.0f s" % (len(chains), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
