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

![Routed layout, run R31](doc/images/layout.png)

**The `signoff` command gives SIGNOFF PASS, but one target of the specification is still missed, so the design is not signed off at all its targets.** Run R31, made
from a clean checkout of commit c40afd4 by `make signoff SIGNOFF_OPTIONS=--record`,
passes all 29 check groups that apply, DRC and LVS among them, with nothing
left in the pending list under them. This is release 1.1. One target of the
specification is still missed and listed in the pending list: the core clock
insertion, 4.475 ns against 4.0 ns after three tree designs, which the
project's own clock report judges, so `make signoff` as a whole still ends
in failure on that report. Timing through the SRAMs rests on their
typical-only Liberty view with a 10% derate and is an estimate, and so are
the power figures. The figures below come from run R31 (commit c40afd4) unless
a row names another run, and the run records are in `runs/` (R31: runs
record 13; the fixes that led to it: runs record 12).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.262 ns (tt +0.933, ff +0.935) | signoff |
| Hold, functional mode, 50 ps uncertainty | >= 0 | +0.097 ns at ff (ss +0.335, tt +0.162) | signoff |
| Setup and hold, shift mode | >= 0 | setup +3.333 ns at ss, hold +0.106 ns at ff, outputs included | signoff |
| Port registers within the bar of the mean clock arrival (shift: 1.2 ns) | pass | pass, worst 0.442 ns (shift, ss) | signoff |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | **4.475** / 0.569 ns (best insertion 4.163 ns, R15) | clock report |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.649 / 0.367 ns (worst lanes) | clock report |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.030 / 0.155 ns | clock report |
| Clock-pin slew at tt | 150 ps | 127.6 ps, 0 of 13,956 pins over | signoff |
| Slew, capacitance and fanout at every corner | Liberty and 0.5 ns | 0 pins over; worst slew 0.360 ns at ss | signoff |
| A buffer at every port that switches | pass | pass | signoff |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew, ss | 6.0 / 1.0 ns | 1.752 / 0.861 ns (lane 6; ff 0.561 / 0.283) | Gray report |
| Aligned read to result register, routed netlist at ss and ff | <= 12 cycles, same in every case | 10 cycles in all 64 cases at each corner | latency simulation |
| Aligned read to result register, bench | <= 12 cycles | 10 cycles | signoff goals |
| Throughput | 1 crossing / 2 cycles | 2.0 cycles a crossing | signoff goals |
| Accepts dropped at 1 in 40 crossings | 0 | 0 | signoff goals |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.92% VDD (30.7 mV), 1.76% VSS (28.2 mV) | signoff |
| Die area | <= 5,450,000 um2 | 5,435,638 um2 (5,190.64 um x 1,047.20 um) | signoff goals |
| DRC (kit deck, 236 rules) | no marker | no marker | signoff |
| LVS | clean | clean (387,112 instances, SRAMs as the kit's black boxes) | signoff |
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
| Utilization | 45% start | 45.0% at the floorplan, 50.9% final | signoff |
| Cells | 38,000 estimated | 55,149 synthesized, 88,019 placed (corrected plan in the specification) | signoff |
| Power (workload) | | 169.2 mW, an estimate | signoff |

`BUFFER_DEPTH` is 7, the smallest legal value. With it the design
synthesizes to 55,149 cells against the statement of work's estimate of about
38,000; the specification gives the corrected plan, measured by unit.

## Open items

- Core clock insertion at ss: 4.475 ns against 4.0 ns (best 4.163 ns, R15),
  after three tree designs; the leaves of the crowded centre eighths stay
  over their budget, and moving the spine's last inverter to bring the
  centre inverters under the slew limit added 0.08 ns (runs records 09
  and 12). It is in the pending list, and the project's clock report fails
  on it.
- Lane 6's Gray bus has 0.861 ns of skew against 1.0 ns: bit 3's launch
  register also feeds the lane's write logic, which setup repair buffered,
  and the synchronizer hangs behind those buffers (runs record 13). Within
  the limit, not mended.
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

Release 1.1 is the layout of commit c40afd4, built and judged by run R31 from
a clean checkout (`runs/13_release_1_1.rst`); the integration guide gives its
figures, and `runs/signoff.csv` holds the figures that the `signoff` command
recorded from it. Release 1.0 (commit e14e887, run R18,
`runs/10_release_1_0.rst`) was the hand-off before it; its sign-off failed on
clocks and electrical. Between the two, the flow changed its clock tree,
port buffering and ECO stage, and no RTL or constraint.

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
