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

![Routed layout of release 1.4.1, run R97](doc/images/layout_r97.png)

**Release 1.4.1 is the hand-off.** It repairs three faults of release 1.4's
lane receiver: a lane whose clock had stopped was aligned again on its own
frames of the orbit before, a lane later than the read window was aligned at
`BUFFER_DEPTH` 8 on words that its pointer synchronizer did not yet show
written, and a slipped lane 0 could run tower data as configuration commands
(interface description, Alignment and masking, and Packets). Run R97, a clean
checkout of commit 10afec5 beside the project's lock built and judged by
`make signoff SIGNOFF_OPTIONS=--record`, ends in **SIGNOFF OPEN** from the
`signoff` command, with the power goal's pending row as the only open item
of the command. The project's clock report now measures with the derates
that the clock targets are stated with, and the core clock misses both of
its targets that way: 4.320 ns of insertion against 4.0 ns and 1.031 ns of
skew against 0.8 ns at ss. Both stand on the pending list with their cause,
and `make signoff` fails on the clock report alone. Every other own check
passes.
The table comes from run R97 (commit 10afec5).

## Targets and results

| Target | Limit | Result (run R97) | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.051 ns (tt +0.505, ff +0.659) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.086 ns at ff (ss +0.395, tt +0.189) | signoff |
| Setup and hold, shift mode | >= 0 | setup +2.943 ns at ss, hold +0.086 ns at ff | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.824 ns | signoff |
| Core clock insertion / skew at ss, with the constraints' derates | 4.0 / 0.8 ns | **missed: 4.320 / 1.031 ns** (4.114 ns nominal; ff 1.648 / 0.446 ns); the trunk (2.231 ns) and the free taps' leaves (1.166 ns) over their nominal budgets; on the pending list | clock report |
| Lane clocks insertion / skew at ss, with the derates | 3.0 / 0.5 ns | 2.677 / 0.446 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss, with the derates | 3.0 / 0.5 ns | 2.182 / 0.261 ns | clock report |
| Clock-pin slew at tt | 150 ps | 135.1 ps, 0 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.349 ns at ss (an SRAM address pin) | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss and ff | 6.0 / 1.0 ns | pass on all 13 buses at both corners | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput / accepts dropped at 1 in 40 crossings | 1 crossing every 2 cycles / 0 | 2.0 cycles a crossing / 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.66% VDD (26.6 mV), 1.57% VSS (25.2 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) / LVS / routing and antennas | clean | clean / clean (386,671 instances, SRAMs as the kit's black boxes) / clean | signoff |
| Final netlist against the synthesized netlist and the RTL | pass, full proof | `equiv` and `rtl` pass; the `rtl` group leaves 977 of 42,752 points to 20,000 random cycles, which the project's `final-equiv` proves in two steps | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.5% | signoff |
| Mutants all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20; two survivors in the repaired receiver, runs record 22) | signoff |
| Lane fault cases at `BUFFER_DEPTH` 7 and 8 | pass | pass at both depths (late lanes, a stopped and restarted lane clock, a slipped lane 0) | own checks |
| Scan shift, capture, shift-mode false paths, late release, reset to known outputs | pass | pass (16 chains; 52 captures in 13 domains, 0 wrong; 3 of 3 proven) | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists, Liberty and SPEF at ss, tt, ff | `make handoff` |
| Utilization | 40% to 60% | 44.9% at the floorplan, 51.6% final | own checks |
| Cells | 38,000 estimated | 54,424 synthesized (the six SRAMs aside), 91,259 placed | signoff |
| Power, workload, ss (goal) | below 172.0 mW (goal 140) | 147.09 mW: open on the pending list | signoff |

## Open items

- The core clock's insertion (4.320 ns) and skew (1.031 ns) at ss with the
  derates. The trunk runs from the west pin along the whole length, and
  routing makes it up to 0.38 ns slower at the east end than the estimate
  that the tree stage balances with, so roots that the estimate lines up end
  apart; the derates then add about 0.3 ns to the skew of registers that
  share only the first trunk stage. Holding back the gates on a gate tap and
  the lane trees' leaves took the skew of the new RTL's layout from 1.202 ns
  (release 1.4's tree) to 0.962 ns. Trunk stages of at most 1,100 um, which
  keep the trunk's slew within 0.5 ns (at 1,300 um it reached 0.566 ns and
  failed the sign-off's electrical group in run R94), cost 0.2 ns of
  insertion and 0.07 ns of skew. A correction for the trunk's growth and
  tighter margins broke setup or stopped before detailed routing (runs
  record 22). Release 1.4 was reported at 3.812 ns without the derates,
  which is 4.003 ns with the late derate.
- The power goal of 140 mW: release 1.4.1 draws 147.09 mW (release 1.4
  146.89 mW, release 1.3 172.0 mW). No fourth attempt was made.
- Global routing takes short nets round the crowded corner of lanes 0 and 1;
  the limit stage after the ECO routes such nets again, and two of the five
  layouts of runs record 22 stopped before detailed routing on such a path.
- Two mutants in the repaired receiver survive (runs record 22): one changes
  no result but was not proved so, and one, the presence bound held at 1 at
  depth 7, has no test.
- The `signoff` rtl group leaves compare points to random runs; the full
  proof is the project's `final-equiv` check, in functional mode from reset.
  `make equiv-release`, the comparison with release 1.3's RTL, runs at
  release 1.4's commit d43b9c3 only, since release 1.4.1 changes the lane
  receiver's behaviour.
- SRAM timing and power rest on the macros' typical-only views and are
  estimates; the capture and latency simulations use random patterns and no
  metastability model.
- The runs records list the smaller weaknesses of each release (runs records
  16 and 19 to 22).

## Releases

| Release | Commit and run | What it is | How it is built |
|---|---|---|---|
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
