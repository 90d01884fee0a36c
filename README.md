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

![Routed layout, run R39](doc/images/layout.png)

**The design is signed off at every target of the specification.** Run R39,
made from a clean checkout of commit 4cc9b9d by `make signoff
SIGNOFF_OPTIONS=--record`, ends in SIGNOFF PASS from the `signoff` command,
with all 29 check groups that apply passing, DRC and LVS among them, and with
every one of the project's own reports and checks passing, so `make signoff`
exits 0. The pending list is empty. This is release 1.2. Timing through the
SRAMs rests on their typical-only Liberty view with a 10% derate and is an
estimate, and so are the power figures. The figures below come from run R39
(commit 4cc9b9d) unless a row names another run, and the run records are in
`runs/` (R39: runs record 15; the clock tree and Gray work that led to it:
runs record 14).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.463 ns (tt +0.837, ff +0.872) | signoff |
| Hold and removal, functional mode, 50 ps uncertainty | >= 0 | +0.098 ns at ff (ss +0.378, tt +0.176), figures hold_slack_func_* | signoff |
| Setup and hold, shift mode | >= 0 | setup +3.827 ns at ss, hold +0.098 ns at ff, outputs included | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.575 ns (shift, ss) | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | 3.612 / 0.548 ns (ff 1.390 / 0.275 ns) | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.634 / 0.342 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.033 / 0.153 ns | clock report |
| Clock-pin slew at tt | 150 ps | 141.6 ps, 0 of 13,956 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.359 ns at ss | signoff |
| A buffer at every port that switches | pass | pass | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss | 6.0 / 1.0 ns | 1.011 ns (lane 0) / 0.203 ns (lane 6); ff 0.356 / 0.088 ns | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput | 1 crossing / 2 cycles | 2.0 cycles a crossing | signoff goals |
| Accepts dropped at 1 in 40 crossings | 0 | 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.93% VDD (30.8 mV), 1.78% VSS (28.5 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) | no marker | no marker | signoff |
| LVS | clean | clean (386,510 instances, SRAMs as the kit's black boxes) | signoff |
| Router and antenna checks | no marker | clean | signoff |
| Final netlist against the synthesized netlist (equiv) | pass | pass | signoff |
| Final netlist against the RTL (rtl) | full proof | the `signoff` rtl group passes with 1,085 of 42,377 compare points on 20,000 random cycles (wide sums, products and CRC trees); the project's `final-equiv` check proves all of them in two steps (stitched netlist against the RTL, final netlist against the stitched one) | signoff, own checks |
| Crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.8% | signoff |
| Mutants all / control | 85% / 70% | 93.3% / 90% | signoff |
| Scan shift through 16 chains, partial resets low | pass | pass | own checks |
| Scan capture, each domain alone | pass | 52 captures, 54,560 bits compared, 0 wrong | own checks |
| Shift-mode false paths proven on the netlist | pass | 3 of 3 | own checks |
| Late core reset release of each lane | results unchanged | unchanged | own checks |
| No unknown output after reset (RTL and netlist) | pass | pass | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists and SPEF at ss, tt, ff; port slack within 25 ps | `make handoff` |
| Utilization | 45% start | 45.0% at the floorplan, 49.8% final | signoff |
| Cells | 38,000 estimated | 55,143 synthesized (the six SRAMs aside), 87,956 placed (corrected plan in the specification) | signoff |
| Power (workload) | | 170.5 mW, an estimate | signoff |

`BUFFER_DEPTH` is 7, the smallest legal value. With it the design
synthesizes to 55,143 cells and six SRAMs against the statement of work's
estimate of about 38,000; the specification gives the corrected plan,
measured by unit.

## Open items

- The `signoff` command's own rtl group leaves 1,085 compare points to random
  runs; the full proof of them is the project's `final-equiv` check, which
  covers functional mode only (`scan_en` and `test_mode` at 0), starts from
  reset and takes the copies of a clock gate to power up alike (runs
  record 15).
- The core clock's skew comes out at 0.548 ns after routing, against the
  0.3 ns that the clock tree stage aims for on the placement estimate, and
  its trunk is 0.023 ns inside its budget (runs record 14).
- Clock-pin slew at tt is 141.6 ps against 150 ps, on a lane 0 register.
- The ECO stage keeps npc spacing and metal hole areas with the project's
  own finders (`scripts/layout_mend.py`), which know only those two rules;
  the kit's deck in the `signoff` command stays the only DRC.
- Weaknesses found by the checks and listed in the runs records: the
  capture simulation uses random patterns and no delays; the latency
  simulation does not model metastability, jitter or frequency offset; two
  mutants of each count survive with their reasons (runs records 07 and 10);
  the crossing-0 search flags sample the slot being written at the
  read of crossing 0 (only flags of written slots are used, by reasoning,
  not by proof).

## Releases

Release 1.2 is the layout of commit 4cc9b9d, built and judged by run R39 from
a clean checkout (`runs/15_release_1_2.rst`); the integration guide gives its
figures, and `runs/signoff.csv` holds the figures that the `signoff` command
recorded from it. Against release 1.1 it has the fourth core clock design (a
trunk with 56 taps, insertion 3.612 ns against 4.475 ns) and Gray first
stages driven directly by their registers, and no RTL or constraint changed.
Release 1.1 (commit c40afd4, run R31, `runs/13_release_1_1.rst`) missed the
core clock insertion; release 1.0 (commit e14e887, run R18,
`runs/10_release_1_0.rst`) failed on clocks and electrical.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence checker, and the open tools), the
sky130A kit under `$PDK_ROOT` and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: the model's tests, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement and scan stitching, the equivalence proof of that netlist, the early sign-off and the floorplan check |
| `make place` | Synthesis to detailed placement, with the floorplan check and a picture |
| `make gds eco` | Clock trees, routing, finish, the ECO round and the GDS of its result |
| `make handoff` | GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, the SDCs and the pin order file in `build/jep_slice/handoff`, each view read back against the layout |
| `make signoff` | The whole flow, the hand-off, the clock and Gray-bus reports, the project's own checks and the whole `signoff` run (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-own` | Scan shift through every chain, scan capture in each domain, the proof of the shift-mode exceptions, the final netlist's equivalence proof, the late lane release run, the gate-level latency simulation, the four-state reset check and utilization |

The ECO round is the flow's last stage, and its layout (`eco`) is the one that
the hand-off and the sign-off read. `RESULT=final` selects the layout before
it.

`build/` is the flow's output folder. Each stage saves its database and is
redone only when the content of its inputs changes.

The RTL is frozen at commit b9aba2a. A later RTL change needs a reason from a
report, a review or a failing test.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench `jep_slice_tb` and the late-release bench top |
| `model/` | Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | One layout script per stage |
| `scripts/` | The project's own checks and flow utilities |
| `signoff/` | Sign-off configuration and locked limits (the pending list, empty in release 1.2, goes here as `signoff/pending`) |
| `tools/` | Tool commands, synthesis script and tool notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Test inputs written by the project |
