#!/usr/bin/env python3
"""Scan capture simulation of jep_slice."""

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
from scan_shift import (BUFFERS, INVERTERS, SPARE_CELLS, Failure, Netlist, is_flop, next_links,  # noqa: E402
                        trace_source)

Chain = collections.namedtuple("Chain", "flops edges link_inverted out_inverted")
Flop = collections.namedtuple("Flop", "name domain edge chain position")


def domain_code(domain, lanes):
    """Domain number of the bench: 0 core_clk, 1 + i for rx_clk[i], lanes + 1 for ro_clk."""
    if domain == "core_clk":
        return 0
    if domain == "ro_clk":
        return lanes + 1
    match = re.match(r"rx_clk\[(\d+)\]$", domain)
    if not match or int(match.group(1)) >= lanes:
        raise Failure("no bench clock for domain %s" % domain)
    return 1 + int(match.group(1))


def functional_clock(netlist, net):
    """Port, inversion and clock gates behind a clock net with test_mode at 0."""
    inverted = False
    gates = []
    for _ in range(256):
        source = netlist.driver.get(net)
        if source is None:
            raise Failure("clock net %s has no driver" % net)
        name, pin = source
        if name == "PIN":
            return pin, inverted, tuple(gates)
        master = netlist.master(name)
        if any(kind in master for kind in INVERTERS):
            inverted = not inverted
            net = netlist.net(name, "A")
        elif any(kind in master for kind in BUFFERS):
            net = netlist.net(name, "A")
        elif "dlclkp" in master:
            gates.append(name)
            net = netlist.net(name, "CLK")
        elif "__mux2_" in master:
            # functional mode takes A0 of a clock mux selected by test_mode
            select, select_inverted = trace_source(netlist, netlist.net(name, "S"))
            if select != "test_mode" or select_inverted:
                raise Failure("clock mux %s is selected by %s%s, not test_mode" % (
                    name, "inverted " if select_inverted else "", select))
            net = netlist.net(name, "A0")
        else:
            raise Failure("clock net %s is driven by %s (%s)" % (net, name, master))
    raise Failure("clock net %s: source not found in 256 steps" % net)


def trace_chains(netlist):
    """Flops of every chain from scan_in to scan_out, with the inversion of each link."""
    count = netlist.ports.get("scan_in", (None, 0))[1]
    if count == 0 or netlist.ports.get("scan_out", (None, 0))[1] != count:
        raise Failure("the netlist has no matching scan_in and scan_out buses")
    chains = []
    used = set()
    for index in range(count):
        flops, link_inverted = [], []
        net = netlist.resolve("scan_in[%d]" % index)
        while True:
            links = next_links(netlist, net)
            if len(links) != 1:
                raise Failure("chain %d: net %s reaches %d scan links" % (index, net, len(links)))
            name, pin, inverted = links[0]
            if name == "PIN":
                if pin != "scan_out[%d]" % index:
                    raise Failure("chain %d ends at %s" % (index, pin))
                out_inverted = inverted
                break
            if name in used:
                raise Failure("chain %d: %s is already in a chain" % (index, name))
            used.add(name)
            flops.append(name)
            link_inverted.append(int(inverted))
            net = netlist.net(name, "Q")
            if not net:
                raise Failure("chain %d: %s has no Q net" % (index, name))
        if not flops:
            raise Failure("chain %d holds no flops" % index)
        chains.append(Chain(flops, [], link_inverted, int(out_inverted)))
    missing = sorted(name for name, inst in netlist.instances.items() if is_flop(inst.master) and name not in used)
    if missing:
        raise Failure("%d scan flops are in no chain, first %s" % (len(missing), missing[0]))
    return chains


def macro_outputs(path, netlist):
    """Nets driven by macro outputs, which the netlist reader leaves out because they are bus concatenations."""
    blocks = {name for name, master in netlist.masters.items() if master["class"].startswith("BLOCK")}
    used = {inst.master for inst in netlist.instances.values()} & blocks
    if not used:
        return {}
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for master in used:
        widths = collections.Counter(re.sub(r"\[\d+\]$", "", pin) for pin in netlist.masters[master]["outputs"])
        for match in re.finditer(r"\b%s\s+(\\\S+|\w+)\s*\((.*?)\)\s*;" % re.escape(master), text, re.S):
            name = match.group(1).lstrip("\\")
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(2)):
                if pin not in widths or not value:
                    continue
                if value.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in value[1:-1].split(",")]
                else:
                    bits = ["%s[%d]" % (value.lstrip("\\").strip(), bit) for bit in range(widths[pin] - 1, -1, -1)]
                for offset, bit in enumerate(bits):
                    if not re.match(r"\d+'", bit):
                        nets[netlist.resolve(bit)] = "%s/%s[%d]" % (name, pin, len(bits) - 1 - offset)
    return nets


SEQUENTIAL = re.compile(r"__(sdf|df|edf|sedf|dlx|dlr|dlclkp|sdlclkp)")


class Cone:
    """Whether a net depends on a set of source nets through combinational cells within one clock edge."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.memo = {}
        self.inputs = {}

    def input_nets(self, net):
        source = self.netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            return []
        master = self.netlist.master(source[0])
        # flops, latches and macros end a cone
        if SEQUENTIAL.search(master) or self.netlist.masters[master]["class"].startswith("BLOCK"):
            return []
        outputs = self.netlist.masters[master]["outputs"]
        return [self.netlist.resolve(input_net) for pin, input_net in self.netlist.instances[source[0]].pins.items()
                if pin not in outputs]

    def reaches(self, start):
        # walk depth first without recursion, since adder and multiplier cones run deep
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
            elif net in self.inputs:
                self.memo[net] = any(self.memo.get(input_net, False) for input_net in self.inputs.pop(net))
                stack.pop()
            elif net in self.sources:
                self.memo[net] = True
                stack.pop()
            else:
                self.inputs[net] = self.input_nets(net)
                stack += [input_net for input_net in self.inputs[net]
                          if input_net not in self.memo and input_net not in self.inputs]
        return self.memo[start]


def data_pins(netlist, name):
    """Pins whose value a scan flop takes with scan_en at 0: functional data and asynchronous controls."""
    return [netlist.net(name, pin) for pin in ("D", "RESET_B", "SET_B") if pin in netlist.instances[name].pins]


def sram_fed(netlist, flops, gates_of, sram_nets):
    """Flops whose capture can see an SRAM output, which the chains cannot load."""
    fed = set()
    cone = Cone(netlist, set(sram_nets))
    for flop in flops.values():
        nets = data_pins(netlist, flop.name) + [netlist.net(gate, "GATE") for gate in gates_of[flop.name]]
        if any(cone.reaches(net) for net in nets):
            fed.add(flop.name)
    # A falling-edge flop takes its data after the rising-edge flops of its domain have loaded, so it also
    # sees what they took from an SRAM.
    for domain in sorted({flop.domain for flop in flops.values() if flop.edge == "fall"}):
        tainted = set(sram_nets) | {netlist.net(flop.name, "Q") for flop in flops.values()
                                    if flop.domain == domain and flop.edge == "rise" and flop.name in fed}
        cone = Cone(netlist, tainted)
        for flop in flops.values():
            if flop.domain == domain and flop.edge == "fall" and flop.name not in fed:
                nets = data_pins(netlist, flop.name) + [netlist.net(gate, "GATE") for gate in gates_of[flop.name]]
                if any(cone.reaches(net) for net in nets):
                    fed.add(flop.name)
    return fed


def shift_window(chain, cycles):
    """Tokens at scan_out before each rising edge and in each flop after a window of shift cycles.

    A token is 2 * id + parity, where id < n names the flop that held the bit when the window began and
    id = n + k the scan_in bit of cycle k."""
    count = len(chain.flops)
    segments = []
    for position in range(count):
        edge = chain.edges[position]
        inverted = chain.link_inverted[position]
        if segments and not inverted and not segments[-1][3] and segments[-1][2] == edge:
            segments[-1][1] = position + 1
        else:
            segments.append([position, position + 1, edge, inverted])
    state = [2 * position for position in range(count)]
    strobes = []
    for cycle in range(cycles):
        strobes.append(state[-1] ^ chain.out_inverted)
        incoming = 2 * (count + cycle)
        for edge in ("rise", "fall"):
            previous = list(state)
            for start, end, segment_edge, inverted in segments:
                if segment_edge != edge:
                    continue
                if start == 0:
                    state[0:end] = [incoming] + previous[0:end - 1]
                else:
                    state[start:end] = previous[start - 1:end - 1]
                if inverted:
                    state[start] ^= 1
    return strobes, state


def plan_windows(chains):
    """Shift cycles of one window, long enough to unload every captured bit and load every flop."""
    cycles = max(len(chain.flops) for chain in chains)
    for _ in range(8):
        plans = []
        for chain in chains:
            strobes, state = shift_window(chain, cycles)
            count = len(chain.flops)
            seen = {}
            for strobe, token in enumerate(strobes):
                if token // 2 < count and token // 2 not in seen:
                    seen[token // 2] = (strobe, token & 1)
            loaded = all(token // 2 >= count for token in state)
            if len(seen) < count or not loaded:
                break
            plans.append((seen, [(token // 2 - count, token & 1) for token in state]))
        else:
            return cycles, plans
        cycles += 1
    raise Failure("no window of up to %d cycles unloads and loads every chain" % cycles)


def run(command, log_path, timeout, label):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise Failure("the %s simulation failed (exit %d), see %s" % (label, result.returncode, log_path))
    print("Capture: %s simulation ran in %.0f s" % (label, time.time() - start), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jep_slice")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell and macro models")
    parser.add_argument("--rtl", action="append", required=True, help="RTL sources of the reference")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command that takes sources, +define+, +incdir+ and plusargs")
    parser.add_argument("--patterns", type=int, default=1, help="captures of each domain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets-low-in-shift", action="store_true",
                        help="hold rx_rst_n and ro_rst_n low in shift and raise them only for the capture")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    start = time.time()
    try:
        for path in [arguments.netlist, arguments.bench] + arguments.model + arguments.lef + arguments.rtl:
            if not os.path.isfile(path):
                raise Failure("missing file %s" % path)
        os.makedirs(arguments.work, exist_ok=True)

        # read the netlist and its chains
        print("Capture: reading %s" % arguments.netlist, flush=True)
        netlist = Netlist(arguments.netlist, arguments.top, read_lef(arguments.lef))
        chains = trace_chains(netlist)
        lanes = netlist.ports.get("rx_clk", (None, 0))[1]

        # find each flop's functional clock, edge and clock gates
        flops = {}
        gates_of = {}
        clock_cache = {}
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain.flops):
                clock_pin = "CLK_N" if "CLK_N" in netlist.instances[name].pins else "CLK"
                clock_net = netlist.net(name, clock_pin)
                if clock_net not in clock_cache:
                    clock_cache[clock_net] = functional_clock(netlist, clock_net)
                root, inverted, gates = clock_cache[clock_net]
                domain_code(root, lanes)
                edge = "fall" if inverted != (clock_pin == "CLK_N") else "rise"
                chain.edges.append(edge)
                flops[name] = Flop(name, root, edge, index, position)
                gates_of[name] = gates
            domains = sorted({flops[name].domain for name in chain.flops})
            print("Capture: chain %2d  %5d flops  %s" % (index, len(chain.flops), " ".join(domains)), flush=True)
            if len(domains) != 1:
                raise Failure("chain %d holds flops of %d clock domains" % (index, len(domains)))
        domain_order = sorted({flop.domain for flop in flops.values()},
                              key=lambda domain: domain_code(domain, lanes))

        # leave out flops that take SRAM outputs, which no chain loads
        sram_nets = macro_outputs(arguments.netlist, netlist)
        fed = sram_fed(netlist, flops, gates_of, sram_nets)
        print("Capture: %d SRAM output bits, %d flops fed by them and not compared" % (len(sram_nets), len(fed)),
              flush=True)

        # plan the windows
        cycles, plans = plan_windows(chains)
        rounds = [domain for _ in range(arguments.patterns) for domain in domain_order]
        print("Capture: %d rounds of %d shift cycles, one capture each in %s" % (
            len(rounds), cycles, ", ".join(domain_order)), flush=True)

        # draw the loads and the functional inputs
        generator = random.Random(arguments.seed)
        names = [name for chain in chains for name in chain.flops]
        loads = [{name: generator.getrandbits(1) for name in names} for _ in rounds]
        input_words = []
        for _ in rounds:
            input_words += [generator.getrandbits(72) for _ in range(lanes)] + [generator.getrandbits(2)]
        input_file = os.path.join(arguments.work, "capture_inputs.hex")
        with open(input_file, "w") as handle:
            handle.write("// lane words and {l1a, bc0} of each round, written by scripts/scan_capture.py\n")
            handle.writelines("%018x\n" % word for word in input_words)

        # Write the program as a load window followed, for each round, by the capture and a window that
        # unloads it while loading the next round. The last window loads filler.
        program = []
        for window in range(len(rounds) + 1):
            if window > 0:
                program.append((1 << 23) | (domain_code(rounds[window - 1], lanes) << 16) | (window - 1))
            words = [generator.getrandbits(len(chains)) for _ in range(cycles)]
            if window < len(rounds):
                for index, chain in enumerate(chains):
                    for position, (cycle, parity) in enumerate(plans[index][1]):
                        bit = loads[window][chain.flops[position]] ^ parity
                        words[cycle] = (words[cycle] & ~(1 << index)) | (bit << index)
            program += words
        program_file = os.path.join(arguments.work, "capture_program.hex")
        with open(program_file, "w") as handle:
            handle.write("// capture and shift steps, written by scripts/scan_capture.py\n")
            handle.writelines("%06x\n" % word for word in program)

        # drop fill, decap and tap cells, which have no pins
        netlist_copy = os.path.join(arguments.work, "capture_netlist.v")
        with open(arguments.netlist) as source, open(netlist_copy, "w") as target:
            target.writelines(line for line in source if not SPARE_CELLS.match(line))

        # Write the reference's deposit and read-back tasks. Synthesis keeps every register under its RTL name,
        # so each flop of the netlist names the RTL variable bit it stands for.
        register_file = os.path.join(arguments.work, "scan_capture_registers.svh")
        with open(register_file, "w") as handle:
            handle.write("// RTL registers of the scan chains, written by scripts/scan_capture.py\n\n")
            handle.write("task automatic deposit_registers(input int base);\n")
            for index, name in enumerate(names):
                handle.write("    dut.%s = load_bits[base + %d];\n" % (name.split("$")[0], index))
            handle.write("endtask\n\ntask automatic read_registers();\n")
            for index, name in enumerate(names):
                handle.write("    state[%d] = dut.%s;\n" % (index, name.split("$")[0]))
            handle.write("endtask\n")
        load_file = os.path.join(arguments.work, "capture_loads.bin")
        with open(load_file, "w") as handle:
            for load in loads:
                handle.writelines("%d\n" % load[name] for name in names)
        domain_file = os.path.join(arguments.work, "capture_domains.hex")
        with open(domain_file, "w") as handle:
            handle.writelines("%x\n" % domain_code(domain, lanes) for domain in rounds)

        # simulate the netlist, then the reference
        simulator = shlex.split(arguments.simulator)
        common = ["+INPUTS=%s" % input_file, "+ROUNDS=%d" % len(rounds)]
        print("Capture: simulating the netlist, %d steps" % len(program), flush=True)
        netlist_log = os.path.join(arguments.work, "capture_netlist.log")
        run(simulator + arguments.model + [netlist_copy, arguments.bench] + common +
            ["+PROGRAM=%s" % program_file, "+STEPS=%d" % len(program)] +
            (["+RESETS_LOW_IN_SHIFT"] if arguments.resets_low_in_shift else []), netlist_log, arguments.timeout,
            "netlist")
        print("Capture: simulating the RTL reference, %d registers" % len(names), flush=True)
        reference_log = os.path.join(arguments.work, "capture_reference.log")
        run(simulator + ["+define+SCAN_CAPTURE_REFERENCE", "+define+SCAN_CAPTURE_REGISTERS=%d" % len(names),
                         "+incdir+%s" % arguments.work] + arguments.model + arguments.rtl + [arguments.bench] + common +
            ["+LOADS=%s" % load_file, "+DOMAINS=%s" % domain_file], reference_log, arguments.timeout, "reference")

        # read the strobes of the netlist
        strobes = {}
        captures = []
        finished = False
        with open(netlist_log) as log:
            for line in log:
                match = re.match(r"STROBE (\d+) ([01xXzZ]+)\s*$", line)
                if match:
                    strobes[int(match.group(1))] = match.group(2)[::-1]
                elif line.startswith("CAPTURE DONE"):
                    finished = True
                elif line.startswith("CAPTURE "):
                    captures.append(line.split()[1:3])
        if not finished or len(strobes) != cycles * (len(rounds) + 1) or len(captures) != len(rounds):
            raise Failure("the netlist simulation gave %d of %d strobes and %d of %d captures%s" % (
                len(strobes), cycles * (len(rounds) + 1), len(captures), len(rounds),
                "" if finished else " and did not finish"))

        # read the reference states
        loaded, captured = {}, {}
        finished = False
        with open(reference_log) as log:
            for line in log:
                words = line.split()
                if len(words) == 3 and words[0] == "LOADED":
                    loaded[int(words[1])] = words[2][::-1]
                elif len(words) == 4 and words[0] == "CAPTURED":
                    captured[int(words[1])] = words[3][::-1]
                elif line.startswith("CAPTURE DONE"):
                    finished = True
        if not finished or len(loaded) != len(rounds) or len(captured) != len(rounds):
            raise Failure("the reference gave %d loaded and %d captured states of %d%s" % (
                len(loaded), len(captured), len(rounds), "" if finished else " and did not finish"))
        short = [r for r in range(len(rounds)) if len(loaded[r]) != len(names) or len(captured[r]) != len(names)]
        if short:
            raise Failure("the reference state of round %d is not %d bits long" % (short[0], len(names)))

        # compare each round, then sum by domain
        failures = []
        by_domain = collections.defaultdict(collections.Counter)
        for number, domain in enumerate(rounds):
            reference_loaded, reference_captured = loaded[number], captured[number]
            counts = by_domain[domain]
            counts["captures"] += 1
            for index, name in enumerate(names):
                flop = flops[name]
                strobe, parity = plans[flop.chain][0][flop.position]
                digit = strobes[(number + 1) * cycles + strobe][flop.chain]
                value = int(digit) ^ parity if digit in "01" else None
                load = loads[number][name]
                if reference_loaded[index] != str(load):
                    counts["reference"] += 1
                    failures.append("round %d: the reference holds %s after loading %s with %d" % (
                        number, reference_loaded[index], name, load))
                    continue
                if flop.domain != domain:
                    counts["held"] += 1
                    if value != load:
                        counts["held wrong"] += 1
                        failures.append("round %d (%s): %s changed to %s in domain %s" % (
                            number, domain, name, "x" if value is None else value, flop.domain))
                    if reference_captured[index] != str(load):
                        counts["reference"] += 1
                        failures.append("round %d: the reference changed %s outside its domain" % (number, name))
                    continue
                if name in fed:
                    counts["fed"] += 1
                    continue
                expected = reference_captured[index]
                counts["compared"] += 1
                if expected not in "01" or value is None:
                    counts["unknown"] += 1
                    failures.append("round %d (%s): %s is %s, reference %s" % (
                        number, domain, name, "x" if value is None else value, expected))
                elif value != int(expected):
                    counts["wrong"] += 1
                    failures.append("round %d (%s): %s captured %d, reference %s" % (
                        number, domain, name, value, expected))
                if expected != str(load):
                    counts["changed"] += 1

        # report
        columns = ("captures", "compared", "changed", "wrong", "unknown", "fed", "held", "held wrong")
        print("Capture: %-12s %8s %9s %9s %7s %8s %9s %9s %11s" % (
            "domain", "captures", "compared", "changed", "wrong", "unknown", "SRAM-fed", "held", "held wrong"))
        totals = collections.Counter()
        for domain in domain_order:
            counts = by_domain[domain]
            totals.update(counts)
            bad = counts["wrong"] or counts["unknown"] or counts["held wrong"] or counts["reference"]
            print("Capture: %-12s %8d %9d %9d %7d %8d %9d %9d %11d%s" % (
                (domain,) + tuple(counts[column] for column in columns) + ("  FAIL" if bad else "",)))
        print("Capture: %-12s %8d %9d %9d %7d %8d %9d %9d %11d" % (
            ("total",) + tuple(totals[column] for column in columns)))
        if failures:
            for failure in failures[:20]:
                print("FAIL Capture: %s" % failure)
            raise Failure("%d bits wrong or unknown, %d shown" % (len(failures), min(len(failures), 20)))
    except subprocess.TimeoutExpired as error:
        print("FAIL Capture: time-out after %.0f s: %s" % (error.timeout, " ".join(error.cmd)[:200]))
        return 1
    except OSError as error:
        print("FAIL Capture: cannot run: %s" % error)
        return 1
    except Failure as error:
        print("FAIL Capture: %s" % error)
        return 1
    print("Capture: PASSED, %d captures in %d domains in %.0f s" % (len(rounds), len(domain_order),
                                                                    time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
