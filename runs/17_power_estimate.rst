Power estimate of a stage from the workload
===========================================

Sign-off judges power on the final netlist with its extracted parasitics and
the activity of the bench's workload test (``+test=workload +seed=1``) at the
slow corner, with 8 mW added for each SRAM. For release 1.3 (run R64) it gave
172.0 mW. ``make power-estimate`` gives the same figure for any saved stage,
so that a change to the clock gating or to the repair can be judged after
placement or after the clock tree, before a routed layout exists.

The estimate has two steps. ``make power-workload`` runs the workload test on
the RTL in the simulator with ``tests/power/workload_dump.sv`` as a second
top, which dumps the design's ports alone into
``build/jep_slice/power/workload.vcd`` (7.6 MB, 63,298 ns). The bench itself
is unchanged and still ends in BENCH PASS, which the target checks.
``make power-estimate POWER_STAGE=placed`` then loads the stage with the slow
Liberty, the SRAM view of the flow and the functional constraints, reads or
estimates the parasitics, simulates the netlist from the port dump in the
router and reports power by group and by instance. ``tools/README.rst``
describes the commands.

======================  ==================================  =============
Stage                   Parasitics                          Clocks
======================  ==================================  =============
``synth``               none (pin loads of the floorplan)   ideal
``place_global``        placement estimate                  ideal
``placed``              placement estimate                  ideal
``cts``                 placement estimate                  propagated
``route_global``,       global route estimate               propagated
``routed``
``final``, ``eco``,     the stage's ``_slow.spef``          propagated
``patch``
======================  ==================================  =============

Every estimate follows the kit's maximum extraction rules, the ones that the
slow SPEF is extracted with. ``POWER_DB``, ``POWER_SPEF`` and ``POWER_VCD``
take another database, SPEF or port dump, and ``POWER_LABEL`` names the
reports. Each run writes ``build/jep_slice/reports/power_<label>.txt``, the
summary, and ``power_<label>.tsv``, the power of every instance in the
columns of sign-off's ``instances.tsv`` (instance, cell, internal_w,
switching_w, leakage_w, total_w). Glitches are not counted, as sign-off
does not count them. ``POWER_GLITCH=1`` counts them.

Calibration on release 1.3
--------------------------

Release 1.3's database, its netlist and its slow SPEF from run R64 were
copied into ``build/release_1_3/`` and estimated with
``make power-estimate POWER_STAGE=patch POWER_LABEL=release_1_3
POWER_DB=build/release_1_3/patch.odb POWER_SPEF=build/release_1_3/patch_slow.spef``,
then again with each of the estimates in place of the SPEF. The instances of
the estimate's table are exactly those of sign-off's, 387,067, with the same
cells.

.. list-table:: Release 1.3 (run R64), total and groups in mW
   :header-rows: 1

   * - Parasitics, workload
     - Total
     - Macros
     - Clock
     - Sequential
     - Combinational
   * - Placement estimate from the wire values alone
     - 169.6
     - 72.5
     - 22.1
     - 30.5
     - 44.5
   * - Placement estimate with the extraction rules
     - 178.8
     - 72.5
     - 23.9
     - 30.9
     - 51.5
   * - Global route estimate with the extraction rules
     - 179.0
     - 72.5
     - 23.8
     - 31.0
     - 51.7
   * - Extracted (R64's slow SPEF)
     - 179.4
     - 72.5
     - 23.9
     - 31.0
     - 52.1
   * - Extracted, glitches counted
     - 192.3
     - 72.5
     - 23.9
     - 31.4
     - 64.6
   * - Extracted, the workload as Verilator draws it
     - 170.2
     - 71.5
     - 23.0
     - 29.8
     - 45.9
   * - Sign-off of run R64
     - 172.0
     - 72.5
     - 23.3
     - 30.8
     - 45.5

The estimate on R64's own SPEF comes out 7.4 mW (4.3%) over sign-off, and
6.7 mW of that is combinational. The cause is the workload and not the
layout: the bench draws its latency, thresholds, coefficients and tower data
with ``$urandom`` from ``+seed=1``, and the simulator and Verilator, which
sign-off runs the bench in, draw different values from the same seed. The
first configuration frame is the same in both, and the second already differs
(accept latency 0x4f in the simulator, 0x4e in Verilator). Both runs pass the
bench. A table of instances against sign-off's showed the difference in the
repair buffers of the configuration nets, such as those behind
``u_window.slot_select[3]`` and ``u_energy.coefficient[4][11]``, which
toggle in one run and hold in the other.

To confirm it, the workload was run once in Verilator 5.046 outside the
project, with a small module that wrote each port change to a text file,
turned into a port dump by a short script. Verilator's own VCD tracing stops
on this bench with an internal error (``V3Localize``, at the ``fork`` of the
stopped-clock test), so ``--trace`` could not be used. That run printed the
same configuration frames as sign-off's bench log, and the estimate on its
dump came to 170.2 mW, 1.8 mW (1.0%) under sign-off. The rest is within what
the two simulations differ by: the router starts the registers from 64
random states and moves the SRAM outputs, which have no function in the
Liberty view, at random 0.1 times a cycle, and sign-off extracts the layout
again itself. The switching power of single clock nets differed from
sign-off's by -7% to +28%, though the clock group came within 0.3 mW. The
Verilator run and its converter are not part of the project.

Compare designs with the same port dump. A change that alters the bench's
draw, or the simulator, moves the absolute figure by several mW.

Stages of a full flow run
-------------------------

``make finish`` on the current RTL (release 1.2's flow with the element
masks, 56,121 cells from synthesis) gave the stages below. Detailed routing
was started with ``ROUTE_SLACK_FLOOR=-10``, because the global route estimate
stood at -4.799 ns worst setup slack, under the flow's floor of -2.5 ns. The
finished layout came to -0.111 ns. Each estimate took 7 to 25 s. The last
column is the estimate on the port dump of Verilator's draw.

.. list-table:: Full flow on the current RTL, total and groups in mW
   :header-rows: 1

   * - Stage
     - Total
     - Macros
     - Clock
     - Sequential
     - Combinational
     - Total, Verilator's draw
   * - ``synth``
     - 119.1
     - 72.5
     - 3.5
     - 29.0
     - 14.1
     - -
   * - ``place_global``
     - 144.7
     - 73.2
     - 4.0
     - 38.3
     - 29.2
     - -
   * - ``placed``
     - 151.1
     - 72.5
     - 4.0
     - 33.1
     - 41.5
     - 144.1
   * - ``cts``
     - 172.5
     - 72.5
     - 23.8
     - 31.7
     - 44.5
     - 164.8
   * - ``route_global``
     - 176.5
     - 72.5
     - 24.2
     - 31.8
     - 48.1
     - -
   * - ``routed``
     - 176.4
     - 72.5
     - 24.1
     - 31.8
     - 48.0
     - -
   * - ``final`` (its slow SPEF)
     - 176.7
     - 72.5
     - 24.0
     - 31.8
     - 48.4
     - 168.7

The gaps between the stages have these causes:

* Before the clock tree the clocks are ideal. The clock group then holds only
  the wires and sink pins of the clock ports' nets (4.0 mW), and the tree's
  19.8 mW appears at ``cts``. The flip-flops' own clock pin power is in the
  sequential group at every stage, so a clock gate's saving on its registers
  shows after placement, and its saving on the tree only from ``cts`` on.
* The synthesized netlist has no placement, so ``synth`` counts pin loads
  alone and gives a third of the combinational power. ``place_global``, 16 s
  of global placement later, is the first useful estimate of the netlist as
  synthesized.
* ``place_global`` has no repair yet. Its flip-flops and SRAM outputs drive
  long nets directly, so the sequential and macro groups are high there.
  Repair at ``placed`` moves that load onto buffers.
* From ``placed`` to ``route_global`` the combinational group grows by
  6.6 mW with the repair buffers of the clock tree and global route stages
  and the routed wire lengths. From ``route_global`` to ``final`` the total
  moves by 0.2 mW.
* The simulator's draw of the workload stands 7.0 mW over Verilator's at
  ``placed``, 7.7 mW at ``cts`` and 8.0 mW at ``final``, so the offset to
  sign-off is nearly the same at every stage.
* The plain placement estimate of the flow (wire values of the platform
  alone) gave 145.7 mW at ``placed``. On R64's layout it stood 9.8 mW under
  the extraction, where the estimate with the extraction rules stood 0.6 mW
  under it.
* Glitches add 12.9 mW to R64's total, 12.5 mW of it combinational, and
  8.9% of the energy. Sign-off leaves them out, and so does the estimate.

What failed or went unchecked
-----------------------------

With the flow's own slack floor, detailed routing of the current RTL stops
(-4.799 ns against -2.5 ns), so the routed stages above needed
``ROUTE_SLACK_FLOOR=-10``. The ECO stage and sign-off were not run on that
layout. No port dump was made from the synthesized netlist, and the
Verilator dump was made once, by hand, and is not reproducible from the
project.

The estimate stops with exit 1 (make with 2), and no figure, on a missing database, SPEF,
Liberty, constraints or port dump, on an error of the router, on a report
line that it cannot read, on an instance table that misses an instance or
whose sum differs from the total by more than 0.1%, and on a dump that moves
less than half of the capacitance at least once in 1000 cycles. It was seen
to fail on each of these inputs:

* a missing database (``POWER_DB=build/jep_slice/missing.odb``): "POWER_DB
  build/jep_slice/missing.odb is missing"
* a dump of the clock ports alone, the design held in reset: "the workload
  moved 4.9% of the capacitance at least once in 1000 cycles (50% needed)",
  against 80% to 84% for the workload
* a dump with no value changes: the router's error that the fastest clock
  must rise twice or more
* a scope that is not in the dump (``POWER_SCOPE=jep_slice_tb/nothere``): the
  router's error
