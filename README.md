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

![Routed layout](doc/images/layout.png)

**The design is not signed off.** The whole `signoff` run of release 1.0,
DRC included, made from a clean checkout of commit e14e887 by
`make signoff SIGNOFF_OPTIONS=--record` (run R18), ends in SIGNOFF FAIL: 26 check groups pass,
DRC and LVS among them, and three items stay open with their causes: the
clock-pin slew at tt on the lane word registers (181.8 ps against 150 ps), one
pin 8 ps over the slew limit at ss, and the core clock insertion, 0.274 ns
over its target after three tree designs. The first was not yet in the
pending list of that run and failed it; the list now carries it. Every other
target below is met. Timing through the SRAMs
rests on their typical-only Liberty view with a 10% derate and is an
estimate, and so are the power figures. The figures come from run R18 unless
a row names another run, and the run records are in `runs/`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.196 ns (tt +0.642, ff +0.753) | signoff |
| Hold, functional mode, 50 ps uncertainty | >= 0 | +0.093 ns at ff (ss +0.339, tt +0.158) | signoff |
| Setup and hold, shift mode | >= 0 | setup +4.482 ns at ss, hold +0.120 ns at ff, outputs included | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.474 ns | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | **4.274** / 0.450 ns (best insertion 4.163 ns, R15) | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.629 / 0.319 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 1.739 / 0.233 ns | clock report |
| Clock-pin slew at tt | 150 ps | **181.8 ps** on 1,156 lane word register pins | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | **1 pin at 0.508 ns** at ss; tt and ff met | signoff |
| A buffer at every port that switches | pass | pass | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss | 6.0 / 1.0 ns | 1.329 / 0.516 ns (worst buses; ff 0.419 / 0.154) | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput | 1 crossing / 2 cycles | 2.0 cycles a crossing | signoff goals |
| Accepts dropped at 1 in 40 crossings | 0 | 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.90% VDD (30.4 mV), 1.75% VSS (27.9 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) | no marker | clean | signoff |
| LVS | clean | clean (387,525 instances, SRAMs as the kit's black boxes) | signoff |
| Router and antenna checks | no marker | clean | signoff |
| Equivalence, RTL match, crossings, structure, constraints, exceptions | pass | pass | signoff |
| Bench on RTL and gate-level netlists | pass | 28 of 28 bench items, 24 of 24 gate-level items | signoff |
| Coverage lines / branches | 90% | 99.7% / 98.8% | signoff |
| Mutants all / control | 85% / 70% | 93.3% / 90% | signoff |
| Scan shift through 16 chains, partial resets low | pass | pass | own checks |
| Scan capture, each domain alone | pass | 52 captures, 54,560 bits compared, 0 wrong | own checks |
| Shift-mode false paths proven on the netlist | pass | 3 of 3 | own checks |
| Late core reset release of each lane | results unchanged | unchanged | own checks |
| No unknown output after reset (RTL and netlist) | pass | pass | own checks |
| Hand-off views read back against the layout | pass | LEF, GDS, netlists and SPEF at ss, tt, ff; port slack within 25 ps | `make handoff` |
| Utilization | 45% start | 45.0% at the floorplan, 50.7% final | signoff |
| Cells | 38,000 estimated | 55,149 synthesized, 87,976 placed (corrected plan in the specification) | signoff |
| Power (workload) | | 167.5 mW, an estimate | signoff |

`BUFFER_DEPTH` is 7, the smallest legal value. With it the design
synthesizes to 55,149 cells against the statement of work's estimate of about
38,000; the specification gives the corrected plan, measured by unit.

## Open items

- Slew: one pin over 0.5 ns at ss (0.508 ns at the root of a falling-edge leaf
  tree behind an SRAM-side tap buffer, which the ECO round may not touch).
  Moving that buffer among its registers lost setup elsewhere (runs record 09).
- Clock-pin slew at tt: 181.8 ps against 150 ps on 1,156 lane word register
  pins. Five arrangements of the buffers behind the word clock gates were
  tried; buffers among their registers met it but overloaded the gate, and
  the closest (R20, 153.6 ps on 9 pins) left 52 other slew pins (runs
  record 09).
- Core clock insertion at ss: 4.274 ns against 4.0 ns (best 4.163 ns,
  R15). The third design brought the mux and spine from 1.709 ns to
  1.358 ns; the leaves of the crowded centre eighths stay over their budget
  (runs record 09).
- Weaknesses found by the checks and listed in the runs records: the
  capture simulation uses random patterns and no delays; the latency
  simulation does not model metastability, jitter or frequency offset; two
  mutants of each count survive with their reasons (runs records 07 and 10);
  the crossing-0 search flags sample the slot being written at the
  read of crossing 0 (only flags of written slots are used, by reasoning,
  not by proof).

## Release 1.0

Release 1.0 is the layout of commit e14e887, built and judged by run R18 from
a clean checkout. Its record is `runs/10_release_1_0.rst`, and
`runs/signoff.csv` holds the figures that the `signoff` command recorded from
it. The commits after it add that record, the figures in the documents and
the pending row of the clock-pin slew, and change no design, constraint or
flow file.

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
| `make signoff-own` | Scan shift through every chain, scan capture in each domain, the proof of the shift-mode exceptions, the late lane release run, the gate-level latency simulation, the four-state reset check and utilization |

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
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tools/` | Tool commands, synthesis script and tool notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Test inputs written by the project |
