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

![Routed layout of release 1.4.2, run R105](doc/images/layout_r105.png)

**Release 1.4.2 is the hand-off.** It mends one fault of release 1.4.1's
lane receiver: after a write of `READ_DELAY` late in the abort gap, a
running lane whose `rx_clk` sat at the core's sampling phase could be taken
for stopped and stay masked for a whole orbit. A stop is now a crossing, two
core cycles, in which the lane's synchronized write pointer does not move,
whatever the read counter does (interface description, Alignment and
masking). The layout is a new run of the whole flow, in which global routing
routes every net again after its repair and the limit stage routes clock
nets on a detour again (runs record 23). Run R105, a clean checkout of commit f2cde1d beside the project's
lock built and judged by `make signoff SIGNOFF_OPTIONS=--record`, ends in
**SIGNOFF OPEN** from the `signoff` command, with the power goal's pending
row as the only open item of the command. The project's clock report
measures with the derates that the clock targets are stated with, and the
core clock misses both of its targets that way: 4.179 ns of insertion
against 4.0 ns and 0.951 ns of skew against 0.8 ns at ss. Both stand on the
pending list with their cause, and `make signoff` fails on the clock report
alone. Every other own check passes.
The table comes from run R105 (commit f2cde1d). Since then the testbench's
`vectors` run also writes every threshold value with bit 13 set (design
review record, Surviving mutants, row 4); the design and the layout are
unchanged, and no release run has been made with it yet.

## Targets and results

| Target | Limit | Result (run R105) | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.170 ns (tt +0.985, ff +0.957) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.085 ns at ff (ss +0.404, tt +0.200) | signoff |
| Setup and hold, shift mode | >= 0 | setup +2.936 ns at ss, hold +0.085 ns at ff | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.839 ns | signoff |
| Core clock insertion / skew at ss, with the constraints' derates | 4.0 / 0.8 ns | **missed: 4.179 / 0.951 ns** (ff 1.554 / 0.381 ns); the trunk (2.126 ns) and the free taps' leaves (0.931 ns) within their nominal budgets; on the pending list | clock report |
| Lane clocks insertion / skew at ss, with the derates | 3.0 / 0.5 ns | 2.774 / 0.400 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss, with the derates | 3.0 / 0.5 ns | 2.039 / 0.162 ns | clock report |
| Clock-pin slew at tt | 150 ps | 116.62 ps, 0 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.407 ns at ss (an SRAM address pin) | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss and ff | 6.0 / 1.0 ns | pass on all 13 buses at both corners | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput / accepts dropped at 1 in 40 crossings | 1 crossing every 2 cycles / 0 | 2.0 cycles a crossing / 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.64% VDD (26.3 mV), 1.55% VSS (24.8 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) / LVS / routing and antennas | clean | clean / clean (387,945 instances, SRAMs as the kit's black boxes) / clean | signoff |
| Final netlist against the synthesized netlist and the RTL | pass, full proof | `equiv` and `rtl` pass; the `rtl` group leaves 968 of 42,917 points to 20,000 random cycles, which the project's `final-equiv` proves in two steps | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.6% | signoff |
| Mutants all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20; two survivors in the receiver's search and presence logic, runs records 22 and 23) | signoff |
| Lane fault cases at `BUFFER_DEPTH` 7 and 8 | pass | pass at both depths (late lanes, a stopped and restarted lane clock, a slipped lane 0, writes of `READ_DELAY` late in the abort gap) | own checks |
| Scan shift, capture, shift-mode false paths, late release, reset to known outputs | pass | pass (16 chains; 52 captures in 13 domains, 0 wrong; 3 of 3 proven) | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists, Liberty and SPEF at ss, tt, ff | `make handoff` |
| Utilization | 40% to 60% | 45.0% at the floorplan, 50.4% final | own checks |
| Cells | 38,000 estimated | 54,593 synthesized (the six SRAMs aside), 91,206 placed | signoff |
| Power, workload, ss (goal) | below 172.0 mW (goal 140) | 146.62 mW: open on the pending list | signoff |

## Open items

- The core clock's insertion (4.179 ns) and skew (0.951 ns) at ss with the
  derates. The trunk runs from the west pin along the whole length, and
  routing makes it up to 0.38 ns slower at the east end than the estimate
  that the tree stage balances with, so roots that the estimate lines up end
  apart; the derates then add about 0.3 ns to the skew of registers that
  share only the first trunk stage. Trunk stages of at most 1,100 um keep
  the trunk's slew within 0.5 ns at a cost of about 0.2 ns of insertion. A
  correction for the trunk's growth and tighter margins broke setup or
  stopped before detailed routing (runs record 22); release 1.4.2 changes
  nothing in the tree, and its new placement reads 0.14 ns and 0.08 ns
  better than release 1.4.1's (runs record 23).
- The power goal of 140 mW: release 1.4.2 draws 146.62 mW (release 1.4.1
  147.09 mW, release 1.4 146.89 mW, release 1.3 172.0 mW). No fourth attempt
  was made.
- Routing crowds the tiles of lanes 0 and 1. Global routing now routes every
  net again after its repair, which ends the millimetre detours of the
  incremental routes but leaves shorter ones; the limit stage routes the
  nets over a limit and the clock nets on a detour again. Whether a layout
  passes still turns on which nets its rounds reach first: of two layouts
  that differ only in that, one failed the sign-off on five pins of lane 0
  (runs record 23). A placement that leaves lane 0's tile more room was not
  tried.
- Two mutants in the receiver's search and presence logic survive (runs
  records 22 and 23): one changes no result but was not proved so, and one,
  the presence bound held at 1 at depth 7, has no test.
- No test shows the `bc0` form of release 1.4.1's stop fault (two reads of
  word A one cycle apart after a `bc0` that moves c), which could lose a
  lane only at small `READ_DELAY` values; the mend does not depend on what
  moved the read counter.
- The `signoff` rtl group leaves compare points to random runs; the full
  proof is the project's `final-equiv` check, in functional mode from reset.
  `make equiv-release`, the comparison with release 1.3's RTL, runs at
  release 1.4's commit d43b9c3 only, since releases 1.4.1 and 1.4.2 change
  the lane receiver's behaviour.
- SRAM timing and power rest on the macros' typical-only views and are
  estimates; the capture and latency simulations use random patterns and no
  metastability model, and the lane fault cases simulate without pointer
  flight or hold margins.
- The runs records list the smaller weaknesses of each release (runs records
  16 and 19 to 23).

## Releases

| Release | Commit and run | What it is | How it is built |
|---|---|---|---|
| 1.4.2 | f2cde1d, R105 | Release 1.4.1 with a lane's stop decided over two core cycles, a new layout of the whole flow (runs record 23) | A clean checkout of f2cde1d with `make signoff` |
| 1.4.1 | 10afec5, R97 | Release 1.4 with the lane receiver's three repairs, a new layout of the whole flow with gates and lane leaves held back in the clock trees (runs record 22) | A clean checkout of 10afec5 with `make signoff` |
| 1.4 | d43b9c3, R86 | The clock-gated RTL laid out by the whole flow | A clean checkout of d43b9c3 with `make signoff` |
| 1.3 | 741a5a3, R64 | Release 1.2's routed layout with the element masks added by a functional ECO (runs record 16) | `make release-1.3`, which rebuilds it from its commit in `build/release_1_3/` and checks its DEF byte for byte |
| 1.2 | 4cc9b9d, R39 | The fourth core clock design (runs record 15) | `make release-1.2`, through release 1.3's make, checked against its released DEF |
| 1.1 | c40afd4, R31 | Missed the core clock insertion (runs record 13) | A clean checkout with `make signoff` |
| 1.0 | e14e887, R18 | Failed on clocks and electrical (runs record 10) | A clean checkout with `make signoff` |

The scripts of release 1.3's functional ECO (`flow/patch.tcl`,
`flow/patch_paths.tcl`, `flow/patch_patterns.json`, `scripts/eco_patch.py`,
`scripts/patch_table.py`, `tools/patch_repair.tcl`,
`signoff/jep_slice_eco.toml` and `tests/test_eco_patch.py`) stay in the tree
but are no part of the build or of CI. They run at commit 741a5a3, from
which `make release-1.3` takes them.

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
