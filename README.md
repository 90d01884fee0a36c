# jep_slice

`jep_slice` is one slice of the jet and energy-sum processor of a Level-1
calorimeter trigger. It takes eleven link lanes of calorimeter towers, aligns
them on the bunch-crossing-zero marker, builds the 8 x 11 element map of every
crossing, finds jet candidates with a sliding window, forms ET, Ex and Ey, and
sends one result every two core cycles on the result bus. Accepted crossings
are read out over a 16-bit link through a derandomizer. It is a flat sky130hd
block with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros on a 5:1 outline of
5,190.64 um x 1,047.20 um, with an 80.16 MHz core clock, eleven asynchronous
lane clocks, a 40 MHz readout clock, full scan and gated clocks.

![Routed layout of release 1.4, run R86](doc/images/layout_r86.png)

**Release 1.4 is the hand-off.** Run R86, a clean checkout of commit
d43b9c3 beside the project's lock built and judged by
`make signoff SIGNOFF_OPTIONS=--record`, ends in **SIGNOFF OPEN** from the
`signoff` command: every target of the statement of work passes, and the
only open item is the power goal's pending row. The goal of at most 140 mW
was missed by three attempts (best run R75, 141.68 mW), and release 1.4
draws 146.89 mW against 172.0 mW for release 1.3. The clock gates took the
SRAMs' own view from 24.5 mW to 5.8 mW and the registers from 30.8 mW to
26.3 mW, but the repair buffers for the floorplan's long wires and for the
paths that global routing takes round the crowded lane corner (28.8 mW in
R86) give much of it back (runs records 19 to 21, and R86's power table in
`runs/power_r86.rst`). Every one of the project's own reports and checks
passes, and `make signoff` exits 0. The table comes from run R86 (commit
d43b9c3).

## Targets and results

| Target | Limit | Result (run R86) | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.406 ns (tt +0.920, ff +0.931) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.094 ns at ff (ss +0.432, tt +0.187) | signoff |
| Setup and hold, shift mode | >= 0 | setup +3.173 ns at ss, hold +0.094 ns at ff | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.796 ns (shift, ss) | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | 3.812 / 0.644 ns (ff 1.381 / 0.264 ns); every segment within its budget | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.576 / 0.359 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 1.901 / 0.192 ns | clock report |
| Clock-pin slew at tt | 150 ps | 126.8 ps, 0 of 14,044 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.374 ns at ss (an SRAM address pin) | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss and ff | 6.0 / 1.0 ns | pass on all 13 buses at both corners | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput / accepts dropped at 1 in 40 crossings | 1 crossing every 2 cycles / 0 | 2.0 cycles a crossing / 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.67% VDD (26.6 mV), 1.58% VSS (25.2 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) / LVS / routing and antennas | clean | clean / clean (384,394 instances, SRAMs as the kit's black boxes) / clean | signoff |
| Final netlist against the synthesized netlist and the RTL | pass, full proof | `equiv` and `rtl` pass; the `rtl` group leaves 979 of 42,653 points to 20,000 random cycles, which the project's `final-equiv` proves in two steps | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.5% | signoff |
| Mutants all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20; 96.7% by the design's own bench alone) | signoff |
| Scan shift, capture, shift-mode false paths, late release, reset to known outputs | pass | pass (16 chains; 52 captures, 54,912 bits, 0 wrong; 3 of 3 proven) | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists, Liberty and SPEF at ss, tt, ff | `make handoff` |
| Utilization | 40% to 60% | 44.9% at the floorplan, 50.6% final | own checks |
| Cells | 38,000 estimated | 54,229 synthesized (the six SRAMs aside), 90,914 placed | signoff |
| Power, workload, ss (goal) | below 172.0 mW (goal 140) | 146.89 mW: open on the pending list | signoff |

## Open items

- The power goal of 140 mW (above). No fourth attempt was made.
- Global routing takes short nets round the crowded corner of lanes 0 and 1;
  the limit stage after the ECO routes such nets again, and room for those
  cells at placement was not tried (runs records 20 and 21).
- The `signoff` rtl group leaves compare points to random runs; the full
  proof is the project's `final-equiv` check, in functional mode from reset.
  The comparison with release 1.3's RTL (`make equiv-release`) proves every
  step, the window unit by k-induction on the RTL.
- SRAM timing and power rest on the macros' typical-only views and are
  estimates; the capture and latency simulations use random patterns and no
  metastability model.
- The runs records list the smaller weaknesses of each release (runs records
  16, 19, 20 and 21).

## Releases

| Release | Commit and run | What it is | How it is built |
|---|---|---|---|
| 1.4 | d43b9c3, R86 | The clock-gated RTL laid out by the whole flow | A clean checkout of d43b9c3 with `make signoff` |
| 1.3 | 741a5a3, R64 | Release 1.2's routed layout with the element masks added by a functional ECO (runs record 16) | `make release-1.3`, which rebuilds it from its commit in `build/release_1_3/` and checks its DEF byte for byte |
| 1.2 | 4cc9b9d, R39 | The fourth core clock design (runs record 15) | `make release-1.2`, through release 1.3's make, checked against its released DEF |
| 1.1 | c40afd4, R31 | Missed the core clock insertion (runs record 13) | A clean checkout with `make signoff` |
| 1.0 | e14e887, R18 | Failed on clocks and electrical (runs record 10) | A clean checkout with `make signoff` |

## Building

You need the tools listed in `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker, and the open tools), the sky130A kit
under `$PDK_ROOT` and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs the design off, and SIGNOFF OPEN means that all
that fails stands on the pending list in `signoff/`. `make signoff` builds
the layout from the RTL and runs every check; `bash .ci/run` is what CI
runs. The other targets are in `doc/building.rst`.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL, the testbenches and the Python reference model |
| `constraints/`, `flow/`, `scripts/` | Constraints, one layout script per stage, the project's own checks and utilities |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `doc/` | Specification, interface, design review, integration guide and building notes |
| `runs/` | Table of runs, sign-off figures and the run records |
| `tests/` | Test inputs, unit tests and formal wrappers written by the project |
