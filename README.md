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

The RTL now has one mask bit for every element of the map
(`ELEMENT_MASK_p`, interface description, Element masks). The layout that
carries it is release 1.2's routed layout with that logic added by a
functional ECO, not a new layout, and it is the candidate for release 1.3.

![Routed layout with the functional ECO, run R54](doc/images/layout.png)

**The functional ECO is not signed off, and release 1.2 stays the
hand-off.** Run R54, made from a clean checkout of commit 1e4aa7f beside the
project's lock by `make signoff SIGNOFF_OPTIONS=--record`, ends in SIGNOFF
FAIL from the `signoff` command: 29 groups pass, `frozen`, equivalence, LVS,
slack, electrical and clocks among them, and DRC fails on 4 markers of rule
ct.1_b: at the set pins of `u_config.threshold_value[46]` and `[4]`, on a
core reset branch that the patch rewired and kept to met1 and met2, the
router's contacts form mcon shapes 0.295 um long against 0.17 um. Every one
of the project's own reports and checks passes. The pending list names the
DRC item. The figures below come from run R54 (commit
1e4aa7f) unless a row names another run. Release 1.2's figures, signed off
at every target by run R39 (commit 4cc9b9d), are in runs record 15 and the
integration guide, which describes the hand-off. Timing through the SRAMs
rests on their typical-only Liberty view with a 10% derate and is an
estimate, and so are the power figures. The run records are in `runs/` (the
ECO: runs record 16).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.389 ns (tt +0.836, ff +0.872) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.098 ns at ff (ss +0.378, tt +0.176), figures hold_slack_func_* | signoff |
| Setup and hold, shift mode | >= 0 | setup +3.794 ns at ss, hold +0.098 ns at ff, outputs included | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.593 ns (shift, ss) | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | 3.655 / 0.592 ns (ff 1.396 / 0.281 ns); trunk 2.148 ns against its budget of 2.15 ns | clock report |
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
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.95% VDD (31.2 mV), 1.82% VSS (29.1 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) | no marker | 4 markers of ct.1_b (mcon longer than 0.17 um), open | signoff |
| LVS | clean | clean (387,174 instances, SRAMs as the kit's black boxes) | signoff |
| Router and antenna checks | no marker | clean | signoff |
| Final netlist against the synthesized netlist (equiv) | pass | pass | signoff |
| Final netlist against the RTL (rtl) | full proof | the `signoff` rtl group passes with 1,073 of 42,641 compare points on 20,000 random cycles (wide sums, products and CRC trees); the project's `final-equiv` check proves all of them in two steps (stitched netlist of the RTL against the RTL, patched netlist against the stitched one) | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.9% | signoff |
| Mutants all / control | 85% / 70% | 93.3% / 95% | signoff |
| Scan shift through 16 chains, partial resets low | pass | pass | own checks |
| Scan capture, each domain alone | pass | 52 captures, 54,912 bits compared, 0 wrong | own checks |
| Shift-mode false paths proven on the netlist | pass | 3 of 3 | own checks |
| Late core reset release of each lane | results unchanged | unchanged | own checks |
| No unknown output after reset (RTL and netlist) | pass | pass | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists and SPEF at ss, tt, ff; port slack within 25 ps | `make handoff` |
| Utilization | 45% start | 45.0% at release 1.2's floorplan, 50.0% final | signoff |
| Cells | 38,000 estimated | 56,115 synthesized (the six SRAMs aside), 89,298 placed (corrected plan in the specification) | signoff |
| Power (workload) | | 172.3 mW, an estimate | signoff |
| Functional ECO: cells of release 1.2 moved / resized | 0 / 0 | 0 / 0; 1,477 cells added, 142 taken out, 14,467 nets routed again | signoff frozen, goals |
| Release 1.2 rebuilt from its commit | byte for byte | the same DEF (SHA-256 checked) | `make release-1.2` |

`BUFFER_DEPTH` is 7, the smallest legal value. With it the design
synthesizes to 56,115 cells and six SRAMs against the statement of work's
estimate of about 38,000; the specification gives the corrected plan,
measured by unit.

## Open items

- DRC of the ECO layout: 4 markers of ct.1_b (mcon longer than 0.17 um) at
  two set pins on a core reset branch that the patch rewired and kept to
  met1 and met2 (runs record 16, pending list). Until it is mended the ECO
  layout is not released.
- The `signoff` command's own rtl group leaves 1,073 compare points to random
  runs. The full proof of them is the project's `final-equiv` check, in two
  steps: the stitched netlist of the new RTL against the RTL, then the
  patched layout's netlist against that stitched netlist. It covers
  functional mode only (`scan_en` and `test_mode` at 0), starts from reset
  and takes the copies of a clock gate to power up alike.
- The core clock trunk is 2.148 ns against its 2.15 ns budget. The ECO keeps
  its cells off the trunk's band and its nets off met3 to get there, and the
  band is given from release 1.2's trunk as fixed numbers in the Makefile.
  The core clock's skew is 0.592 ns, against the 0.3 ns that the clock tree
  stage aimed for.
- The patch is found by simulation and by the equivalence checker's
  counterexamples, and its own check of the patched layout is a simulation.
  The proofs are the `equiv` group and `final-equiv`, which both pass.
- The patch's nets are kept to met1 and met2, so its long nets are slower
  than on met3; one that took a detour is routed again on every layer. The
  router also moved wires of nets that the patch did not touch (the `frozen`
  group's nets_rerouted figure), and 142 cells of release 1.2 were taken out
  as the patch replaced them (runs record 16 lists them in the patch report).
- The testbench checks the first masked crossing exactly only for a payload
  that waited for the gate; for a payload taken while the gate is open it
  checks that one application cycle fits every result.
- The ECO stage keeps npc spacing and metal hole areas with the project's
  own finders (`scripts/layout_mend.py`), which know only those two rules;
  the kit's deck in the `signoff` command stays the only DRC.
- Weaknesses found by the checks and listed in the runs records: the
  capture simulation uses random patterns and no delays; the latency
  simulation does not model metastability, jitter or frequency offset; three
  mutants survive (`rtl/reset_sync.sv:23`, `rtl/lane_receiver.sv:326` and
  `:404`), none in the new logic and no better test written for them; the crossing-0
  search flags sample the slot being written at the read of crossing 0
  (only flags of written slots are used, by reasoning, not by proof).
- The patch stage repeats the routing rounds and output writing of the ECO
  stage rather than sharing them, and the report scripts repeat their
  loading steps.

## Releases

Release 1.2 (commit 4cc9b9d, run R39) is the hand-off. The candidate for
release 1.3 is release 1.2's routed layout with the element masks added by
the functional ECO (runs record 16); its run R54 fails DRC on 4 markers, so it
is not released. `make signoff` builds it from committed files in three steps: release 1.2 is rebuilt from its own commit 4cc9b9d in
`build/release_1_2/` and checked byte for byte against the released DEF, the
new RTL is synthesized, and the patch stage adds the difference to release
1.2's database (`make release-1.2`, `make patch`). Nothing else of the layout
is built anew. The sign-off reads the ECO's configuration
(`signoff/jep_slice_eco.toml`), whose `[frozen]` table compares the result
with release 1.2's layout.

Release 1.2 stays buildable: `make release-1.2` rebuilds its layout alone,
and a clean checkout of 4cc9b9d with `make signoff` repeats run R39
(`runs/15_release_1_2.rst`). Against release 1.1 it has the fourth core clock
design and Gray first stages driven directly by their registers. Release 1.1
(commit c40afd4, run R31, `runs/13_release_1_1.rst`) missed the core clock
insertion; release 1.0 (commit e14e887, run R18, `runs/10_release_1_0.rst`)
failed on clocks and electrical.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence checker, and the open tools), the
sky130A kit under `$PDK_ROOT` and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: the model's tests, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement and scan stitching, the equivalence proof of that netlist, the early sign-off and the floorplan check |
| `make place` | Synthesis to detailed placement, with the floorplan check and a picture |
| `make release-1.2` | Release 1.2's layout, rebuilt from commit 4cc9b9d in `build/release_1_2/` and checked byte for byte against the released DEF |
| `make patch` | The functional ECO: synthesis of the RTL, the patch against release 1.2's layout (`scripts/eco_patch.py`) and the patch stage on its database |
| `make patch-patterns` | Rounds of the equivalence checker on the patched start without layout, its counterexamples added to `flow/patch_patterns.json` until the proof passes |
| `make patch-paths` | Worst paths through the patch's logic at ss and ff, and to the same registers of release 1.2 |
| `make gds eco` | For a full run of the flow from the RTL: clock trees, routing, finish, the ECO round and the GDS of its result (`RESULT=eco`) |
| `make handoff` | GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, the SDCs and the pin order file in `build/jep_slice/handoff`, each view read back against the layout |
| `make signoff` | The whole flow, the hand-off, the clock and Gray-bus reports, the project's own checks and the whole `signoff` run (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-own` | Scan shift through every chain, scan capture in each domain, the proof of the shift-mode exceptions, the final netlist's equivalence proof, the late lane release run, the gate-level latency simulation, the four-state reset check and utilization |

The patched layout (`patch`) is the one that the hand-off and the sign-off
read. `RESULT=eco` selects the layout of a full run of the flow instead, which
`signoff/jep_slice.toml` judges.

`build/` is the flow's output folder. Each stage saves its database and is
redone only when the content of its inputs changes.

The RTL is frozen at commit b9aba2a. A later RTL change needs a reason from a
report, a review or a failing test. The one change since is the element masks,
made for that new function alone and reviewed before it was written (design
review record, Review of the element masks).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench `jep_slice_tb` and the late-release bench top |
| `model/` | Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | One layout script per stage |
| `scripts/` | The project's own checks and flow utilities |
| `signoff/` | Sign-off configurations (the ECO's and the full flow's, with their shared settings) and locked limits; the pending list goes here as `signoff/pending` |
| `tools/` | Tool commands, synthesis script and tool notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Test inputs written by the project |
