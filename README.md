# jep_slice

`jep_slice` is one slice of the jet and energy-sum processor of a Level-1
calorimeter trigger. It takes eleven link lanes of calorimeter towers, aligns
them on the bunch-crossing-zero marker, builds the 8 x 11 element map of every
crossing, finds jet candidates with a sliding window, forms ET, Ex and Ey, and
sends one result every two core cycles on the result bus. Accepted crossings
are read out over a 16-bit link through a derandomizer. It is a flat sky130hd
block with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros on a 5:1 outline of
5,190.64 um x 1,047.20 um, with an 80.16 MHz core clock, eleven asynchronous lane
clocks, a 40 MHz readout clock and full scan.

Release 1.3 adds one mask bit for every element of the map
(`ELEMENT_MASK_p`, interface description, Element masks). Its layout is
release 1.2's routed layout with that logic added by a functional ECO, not a
new layout.

![Routed layout of release 1.3, run R64](doc/images/layout.png)

**Release 1.3 is signed off and is the hand-off.** Run R64, made from a
clean checkout of commit 741a5a3 beside the project's lock by
`make signoff SIGNOFF_OPTIONS=--record`, ends in SIGNOFF PASS from the
`signoff` command with `frozen` passing (no cell of release 1.2 moved or
resized), and every one of the project's own reports and checks passes;
`make signoff` exits 0 there. The table below comes from run R64 (commit
741a5a3) unless a row names another run. Timing through the SRAMs rests on
their typical-only Liberty view with a 10% derate and is an estimate, and so
are the power figures. The run records are in `runs/` (the ECO and release
1.3: runs record 16; release 1.2: runs record 15).

**Release 1.4, the power recovery, is not released.** This commit's RTL
gates the clocks of the twelve SRAM ports and of the core registers that do
not load on every cycle (specification, Power plan), and `make signoff` now
builds a new layout of the whole flow from it. Its goal of at most 140 mW is
missed by three attempts (runs R68, R73 and R75 at 143.08, 143.12 and
141.68 mW, against 172.0 mW for release 1.3), and stands on the pending
list. The release run R77, a clean checkout of commit 95fef27 beside the
lock, drew 144.18 mW and failed two targets beside the goal: five pins over
the 0.5 ns slew limit at ss in the sign-off's reading (worst 0.547 ns), and
the core clock's insertion at 4.001 ns against 4.0 ns in the project's
clock report. Everything else that R77 judged passed (below, Release 1.4
work). Runs records 17 to 19 give the power estimate, the repair buffers'
causes and the layouts of release 1.4.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.376 ns (tt +0.836, ff +0.872) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.098 ns at ff (ss +0.378, tt +0.176), figures hold_slack_func_* | signoff |
| Setup and hold, shift mode | >= 0 | setup +3.817 ns at ss, hold +0.098 ns at ff, outputs included | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.602 ns (shift, ss) | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | 3.654 / 0.590 ns (ff 1.395 / 0.280 ns); trunk 2.145 ns against its budget of 2.15 ns | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.634 / 0.342 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.033 / 0.153 ns | clock report |
| Clock-pin slew at tt | 150 ps | 141.6 ps, 0 of 14,044 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.359 ns at ss | signoff |
| A buffer at every port that switches | pass | pass | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss | 6.0 / 1.0 ns | 1.011 ns (lane 0) / 0.203 ns (lane 6); ff 0.356 / 0.088 ns | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput | 1 crossing / 2 cycles | 2.0 cycles a crossing | signoff goals |
| Accepts dropped at 1 in 40 crossings | 0 | 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.94% VDD (31.1 mV), 1.81% VSS (29.0 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) | no marker | clean | signoff |
| LVS | clean | clean (387,067 instances, SRAMs as the kit's black boxes) | signoff |
| Router and antenna checks | no marker | clean | signoff |
| Final netlist against the synthesized netlist (equiv) | pass | pass | signoff |
| Final netlist against the RTL (rtl) | full proof | the `signoff` rtl group passes with 1,073 of 42,641 compare points on 20,000 random cycles (wide sums, products and CRC trees); the project's `final-equiv` check proves all of them in two steps (stitched netlist of the RTL against the RTL, patched netlist against the stitched one) | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.9% | signoff |
| Mutants all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | signoff |
| Scan shift through 16 chains, partial resets low | pass | pass | own checks |
| Scan capture, each domain alone | pass | 52 captures, 54,912 bits compared, 0 wrong | own checks |
| Shift-mode false paths proven on the netlist | pass | 3 of 3 | own checks |
| Late core reset release of each lane | results unchanged | unchanged | own checks |
| No unknown output after reset (RTL and netlist) | pass | pass | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists and SPEF at ss, tt, ff; port slack within 25 ps | `make handoff` |
| Utilization | 45% start | 45.0% at release 1.2's floorplan, 50.0% final | signoff |
| Cells | 38,000 estimated | 56,115 synthesized (the six SRAMs aside), 89,124 placed (corrected plan in the specification) | signoff |
| Power (workload) | | 172.0 mW, an estimate | signoff |
| Functional ECO: cells of release 1.2 moved / resized | 0 / 0 | 0 / 0; 1,294 cells added, 142 taken out, 7,084 nets routed again (14,467 in run R54) | signoff frozen, goals |
| Release 1.2 rebuilt from its commit | byte for byte | the same DEF (SHA-256 checked) | `make release-1.2` |

`BUFFER_DEPTH` is 7, the smallest legal value. With it the design
synthesizes to 56,115 cells and six SRAMs against the statement of work's
estimate of about 38,000; the specification gives the corrected plan,
measured by unit.

## Release 1.4 work

![Routed layout of release 1.4's run R77, written by flow/picture.tcl](doc/images/layout_r77.png)

Run R77 is a clean checkout of commit 95fef27 beside the lock with
`make signoff SIGNOFF_OPTIONS=--record`. Its `signoff` run ends in SIGNOFF
FAIL: 27 groups pass, electrical fails and the power goal is open. Figures
from R77 (runs record 19):

| Target | Limit | R77 | Source |
|---|---|---|---|
| Power (workload, ss) | goal 140 mW | 144.18 mW (release 1.3: 172.0; best attempt R75: 141.68) | signoff |
| Setup, functional, ss / tt / ff | >= 0 | +0.377 / +0.691 / +0.788 ns | signoff |
| Hold, functional, ss / tt / ff | >= 0 | +0.340 / +0.164 / +0.096 ns | signoff |
| Shift setup at ss / hold at ff | >= 0 | +3.429 / +0.099 ns | signoff |
| Slew at every corner | 0.5 ns | 5 pins over at ss, worst 0.547 ns | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | 4.001 / 0.758 ns (ff 1.457 / 0.294 ns) | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.503 / 0.383 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.274 / 0.209 ns | clock report |
| Gray pointer buses | 6.0 / 1.0 ns | pass at ss and ff | Gray report |
| Static IR drop at ss | 3% | 1.63% (26.0 mV) | signoff |
| DRC, LVS, routing, antenna | clean | clean | signoff |
| Bench, gate-level runs, coverage, mutants | pass | pass; mutants 29 of 30, control 20 of 20 | signoff |
| Own checks (scan, capture, exceptions, final-equiv, late release, latency, reset, utilization) | pass | pass | own checks |
| Cells | | 54,229 synthesized, 87,840 placed | signoff |

## Open items

- Release 1.4's power goal (140 mW) is missed; the best layout, run R75,
  drew 141.68 mW. The clock tree stage's repair sizes every cell and adds
  about 10,000 buffers on a tree that already meets setup, and skipping it
  leaves global routing 3.2 ns short (run R72). About 10,000 design-repair
  buffers remain on the floorplan's long wires (runs record 18).
- Release 1.4's layouts each leave two to 21 pins over the slew limit in the
  sign-off's reading. On some the router's own timer reads far less on the
  same parasitics (0.18 ns against 0.57 ns on an 880 um wire in run R73); on
  R77 the last limit rounds of the routed repair were undone and left two
  pins that the router also sees.
- The comparison of release 1.4's RTL with release 1.3's (`make
  equiv-release`) assumes that resets meet recovery and removal, without
  which the gates held open in reset load their registers at the releasing
  edge. The sign-off's slack group checks both. The cluster gate of
  `u_window` is proved on the window unit alone, on its valid strobes, so
  the top's reading of the window outputs through the result register is
  taken from the RTL.
- Release 1.4's core clock reaches 4.001 ns at ss in run R77 against 4.0 ns,
  with the tap and gated-leaf budgets of the clock report also over: the tap
  balance adds delay in rounds and never takes it back.

- The `signoff` command's own rtl group leaves 1,073 compare points to random
  runs. The full proof of them is the project's `final-equiv` check, in two
  steps: the stitched netlist of the new RTL against the RTL, then the
  patched layout's netlist against that stitched netlist. It covers
  functional mode only (`scan_en` and `test_mode` at 0), starts from reset
  and takes the copies of a clock gate to power up alike.
- The core clock trunk is 2.145 ns against its 2.15 ns budget. The ECO holds
  the trunk's nets while it routes, keeps its cells 10 um off the trunk's
  band, and keeps new wires off met3 beside the trunk and off met4 over it
  (the latter only while the patch's own nets are routed). The core clock's
  skew is 0.590 ns, against the 0.3 ns that the clock tree stage aimed for.
- The patch is found by simulation and by the equivalence checker's
  counterexamples, and its own check of the patched layout is a simulation.
  The proofs are the `equiv` group and `final-equiv`, which both pass.
- The router still routes nets of release 1.2 again (7,084, the `frozen`
  group's nets_rerouted, against 14,467 in run R54): those near the patch's
  changed cells, and those that the repair and the antenna and npc rounds
  move, since those steps run with every net free. 142 cells of release 1.2
  were taken out as the patch replaced them (listed in `runs/patch_r64.csv`).
- The testbench checks the first masked crossing exactly only for a payload
  that waited for the gate; for a payload taken while the gate is open it
  checks that one application cycle fits every result.
- The ECO stage keeps npc spacing and metal hole areas with the project's
  own finders (`scripts/layout_mend.py`), which know only those two rules;
  the kit's deck in the `signoff` command stays the only DRC.
- Weaknesses found by the checks and listed in the runs records: the
  capture simulation uses random patterns and no delays; the latency
  simulation does not model metastability, jitter or frequency offset; the
  crossing-0 search flags sample the slot being written at the read of
  crossing 0 (only flags of written slots are used, by reasoning, not by
  proof); the case that kills the lane reset mutant holds `bc0` high for
  about 22 cycles (runs record 16).

## Releases

Release 1.4 is not released. `make signoff` on this commit builds its layout
from the RTL and runs the whole sign-off on it (run R77 is such a run).

Release 1.3 (commit 741a5a3, run R64) is the hand-off. It is release 1.2's
routed layout with the element masks added by the functional ECO (runs
record 16). `make release-1.3` rebuilds it from its own commit in
`build/release_1_3/` and checks its DEF byte for byte against the released
one. The make of that commit does the work in three steps: release 1.2 is
rebuilt from its commit 4cc9b9d in `build/release_1_3/build/release_1_2/`
and checked against its own released DEF, the RTL of 741a5a3 is
synthesized, and the patch stage adds the difference to release 1.2's
database. A clean checkout of 741a5a3 with `make signoff` repeats run R64,
whose sign-off reads the ECO's configuration (`signoff/jep_slice_eco.toml`).

Release 1.2 (commit 4cc9b9d, run R39, `runs/15_release_1_2.rst`) stays
buildable: `make release-1.2` rebuilds its layout alone through release
1.3's make, and a clean checkout of 4cc9b9d with `make signoff` repeats run
R39. Against release 1.1
it has the fourth core clock design and Gray first stages driven directly by
their registers. Release 1.1 (commit c40afd4, run R31,
`runs/13_release_1_1.rst`) missed the core clock insertion; release 1.0
(commit e14e887, run R18, `runs/10_release_1_0.rst`) failed on clocks and
electrical.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence checker, and the open tools), the
sky130A kit under `$PDK_ROOT` and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: the model's tests, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement and scan stitching, the equivalence proof of that netlist, the early sign-off and the floorplan check |
| `make place` | Synthesis to detailed placement, with the floorplan check and a picture |
| `make release-1.3` | Release 1.3's layout, rebuilt from commit 741a5a3 in `build/release_1_3/` (release 1.2 and the functional ECO inside it) and checked byte for byte against the released DEF |
| `make release-1.2` | Release 1.2's layout alone, by release 1.3's make, in `build/release_1_3/build/release_1_2/`, checked against its released DEF |
| `make gds eco` | A full run of the flow from the RTL: clock trees, routing, finish, the ECO round and the GDS of its result |
| `make reset-latency` | The RTL simulation that counts core cycles from each lane and readout reset edge to the core's view of it |
| `make power-estimate POWER_STAGE=placed` | The workload's power on a saved stage (`synth`, `place_global`, `placed`, `cts`, `route_global`, or a finished layout with its slow-corner SPEF), from the port activity of the workload test on the RTL, in `build/jep_slice/reports/power_<stage>.txt` and `.tsv` (run record 17) |
| `make handoff` | GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, the SDCs and the pin order file in `build/jep_slice/handoff`, each view read back against the layout |
| `make signoff` | The whole flow, the hand-off, the clock and Gray-bus reports, the project's own checks and the whole `signoff` run (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-own` | Scan shift through every chain, scan capture in each domain, the proof of the shift-mode exceptions, the final netlist's equivalence proof, the late lane release run, the gate-level latency simulation, the four-state reset check and utilization |
| `make equiv-release` | The netlist of the current RTL against release 1.3's RTL, clock gates read as enables, in steps that must all be proved, the window unit among them (record Equivalence of release 1.4 with release 1.3) |
| `make equiv-window` | The window unit against release 1.3's on its valid strobes, with its cluster gate as an enable and wired to its clock, and the element map's hold that this assumes |
| `make wire-rc WIRE_RC_BUILD=DIR` | Fits the wire values per layer to a full run's routed layout and sign-off extraction in DIR and writes `flow/wire_rc.tcl`; `make wire-rc-compare` sets the placement estimate with the platform's and the fitted values against the extraction (specification, Wire estimates) |
| `make power-table` | The sign-off's power by unit and by class (`scripts/power_table.py`) in `build/jep_slice/reports/power_table.rst`, its totals held against the run's report.json; run R64's is `doc/power_r64.rst` |

The layout of a full run of the flow (`RESULT=eco`) is the one that the
hand-off and the sign-off read, and `signoff/jep_slice.toml` judges it.
`RESULT=final` selects the layout before the ECO round.

`build/` is the flow's output folder. Each stage saves its database and is
redone only when the content of its inputs changes.

The RTL is frozen at commit b9aba2a. A later RTL change needs a reason from a
report, a review or a failing test. Two changes came since: the element masks,
made for that new function alone and reviewed before it was written (design
review record, Review of the element masks), and the clock gates of release
1.4, whose reason is release 1.3's power report and whose plan was written and
reviewed before the RTL changed (specification, Power plan; design review
record, Review of the power plan).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench `jep_slice_tb`, the late-release bench top and the disabled lane bench top `jep_lane_enable_tb` |
| `model/` | Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | One layout script per stage |
| `scripts/` | The project's own checks and flow utilities |
| `signoff/` | Sign-off configurations (the ECO's and the full flow's, with their shared settings) and locked limits; a pending list would go here as `signoff/pending` (none stands) |
| `tools/` | Tool commands, synthesis script and tool notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Test inputs written by the project |
