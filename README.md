# jep_slice

`jep_slice` is one slice of the jet and energy-sum processor of a Level-1
calorimeter trigger. It takes eleven link lanes of calorimeter towers, aligns
them on the bunch-crossing-zero marker, builds the 8 x 11 element map of every
crossing, finds jet candidates with a sliding window, forms ET, Ex and Ey, and
sends one result every two core cycles on the result bus. Accepted crossings
are read out over a 16-bit link through a derandomizer. It is a flat sky130hd
block with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros on a 5:1 outline of
5,191 um x 1,047 um, with an 80.16 MHz core clock, eleven asynchronous lane
clocks, a 40 MHz readout clock and full scan.

![Routed layout](doc/images/layout.png)

**The design is not signed off.** The figures below come from commit 7fdbc17,
whose sources give run R11 (the run records are
in `runs/`), and the sign-off figures are from the `signoff` run on R11 with
every check but DRC, plus a DRC-only run on R10. Timing through the SRAMs rests
on their typical-only Liberty view with a 10% derate and is an estimate, and so
are the power figures.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, functional mode, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | >= 0 | +0.276 ns (tt +1.350, ff +1.200) | signoff, R11 |
| Hold, functional mode, ff and all corners, 50 ps uncertainty | >= 0 | +0.090 ns at ff (ss +0.315, tt +0.153) | signoff, R11 |
| Setup and hold, shift mode | >= 0 | setup met; **output hold -2.970 ns** on the functional outputs | signoff, R11 |
| Core clock insertion / skew at ss | 4.0 / 0.8 ns | **4.668** / 0.525 ns | clock report, R11 |
| Lane clocks insertion / skew at ss | 3.0 / 0.5 ns | 2.778 / 0.392 ns (worst lanes) | clock report, R11 |
| ro_clk insertion / skew at ss | 3.0 / 0.5 ns | 1.853 / 0.289 ns | clock report, R11 |
| Gray pointer buses, launch to first synchronizer / bit-to-bit skew | 6.0 / 1.0 ns | 1.578 / 0.672 ns (lane 7, ss) | Gray report, R11 |
| Aligned read to result register | <= 12 cycles | 10 cycles | bench |
| Throughput | 1 crossing / 2 cycles | 2.0 cycles a crossing | bench workload |
| Accepts dropped at 1 in 40 crossings | 0 | 0 | bench workload |
| Static IR drop at ss, met5 fed at its ends, 8 mW per SRAM | 3% | 1.88% VDD (30.1 mV), 1.72% VSS (27.5 mV) | signoff, R11 |
| Slew, capacitance and fanout | Liberty and 0.5 ns | **4,739 pins over at ss** (worst 1.137 ns) | signoff, R11 |
| Clock-pin slew at tt | 150 ps | **436.9 ps** on the lane buffer words (5,554 pins) | signoff, R11 |
| DRC (kit deck) | no marker | clean | signoff, R10 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff, R11 |
| Router and antenna checks | no marker | clean | signoff, R11 |
| Equivalence, RTL match, crossings, structure | pass | pass | signoff, R11 |
| Bench on RTL and gate-level netlists | pass | 12 runs pass; 24 of 24 gate-level items | signoff, R11 |
| Coverage lines / branches | 90% | 99.7% / 98.8% | signoff, R10 |
| Mutants all / control | 85% / 70% | 93.3% / 90% | signoff, R10 |
| Scan shift through 16 chains, partial resets low | pass | pass | `make signoff-own`, R11 |
| No unknown output after reset (RTL and netlist) | pass | pass | `make signoff-own` |
| Utilization at floorplan / final | 45% start | 45.0% / 48.8% | floorplan check, R11 |
| Cells | 38,000 planned | 55,149 synthesized, 82,827 placed | synthesis and floorplan check, R11 |
| Power (workload) | | 164.9 mW, an estimate | signoff, R11 |

`BUFFER_DEPTH` is 7, the smallest legal value; the block misses its planned
size with it (runs record 01).

## Open items

Every open item stands in `signoff/pending` with its figure.

- Slew: 4,739 pins over 0.5 ns at ss. Repair works on estimates with typical
  wire resistance, which fall short of the slow-corner extraction.
- Clock-pin slew at tt: 436.9 ps on the lane buffer words, where one buffer
  behind each word's clock gate drives 72 flip-flops.
- Core clock insertion: 4.668 ns against 4.0 ns at ss. The mux and spine and
  the leaf clusters are over their budgets; two tree designs have been tried.
- Shift mode: the functional outputs' hold (-2.970 ns) and the skew of the
  scan port registers (6.0 ns), each with its cause in the pending list. The
  bound of the partial resets in shift, lost in R11's constraints, is back
  (the early run passes it); the whole run has not been repeated since.
- `scan_in[11]` has no port buffer.
- Size: 55,149 cells synthesized and 82,827 placed, against 38,000 planned.
- Not built yet: the scan capture simulation. Written but not run to its end:
  the ECO stage. No signed-off run is recorded in `runs/signoff.csv`.
- The `signoff` command gave no verdict on the whole of R11 in one run: DRC ran
  apart, on R10, and took 42 minutes.
- Mutation survivors and bench weaknesses are listed in the runs records; the
  testbench does not exercise scan, and it checks results loosely between a
  reset and the first crossing 0 after bc0.

## Building

You need the installed tools listed in `tools/README.rst`, the sky130A kit
under `$PDK_ROOT` and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: the model's tests, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement and scan stitching, the equivalence proof of that netlist, the early sign-off and the floorplan check |
| `make place` | Synthesis to detailed placement, with the floorplan check and a picture |
| `make gds views` | Clock trees, routing, finish, GDS and timing views |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDCs in `build/jep_slice/handoff` |
| `make signoff` | The whole flow, the clock and Gray-bus reports, the project's own checks and the whole `signoff` run |
| `make signoff-own` | Scan shift through every chain, the four-state reset check and utilization |
| `make eco` | The scripted ECO round on the routed database (written, not yet run to the end) |

`build/` is the flow's output folder. Each stage saves its database and is
redone only when the content of its inputs changes.

The RTL is frozen at commit b9aba2a. A later RTL change needs a reason from a
report, a review or a failing test.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench `jep_slice_tb` |
| `model/` | Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | One layout script per stage |
| `scripts/` | The project's own checks and flow utilities |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tools/` | Tool commands, synthesis script and tool notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Test inputs written by the project |
