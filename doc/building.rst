Building and running
====================

The repository builds everything from its committed files: the RTL is
synthesized and laid out in ``build/``, where each stage saves its database
and is redone only when the content of its inputs changes. You need the
installed tools listed in the tools' notes in ``tools/`` (synthesis, the
router, the simulator and the equivalence checker, and the open tools), the
sky130A kit under ``$PDK_ROOT`` and the ``signoff`` command, which is the
project's sign-off. Only its SIGNOFF PASS signs the design off. SIGNOFF OPEN
means that all that fails stands on the pending list in ``signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``bash .ci/run``
     - What CI runs: the model's tests, ``signoff`` on lock, design, bench, mutants and coverage, the lane fault cases, the flow through global placement and scan stitching, the equivalence proof of that netlist, the early sign-off and the floorplan check
   * - ``make place``
     - Synthesis to detailed placement, with the floorplan check and a picture
   * - ``make release-1.3``
     - Release 1.3's layout, rebuilt from commit 741a5a3 in ``build/release_1_3/`` (release 1.2 and the functional ECO inside it) and checked byte for byte against the released DEF
   * - ``make release-1.2``
     - Release 1.2's layout alone, by release 1.3's make, in ``build/release_1_3/build/release_1_2/``, checked against its released DEF
   * - ``make gds limits``
     - A full run of the flow from the RTL: clock trees, routing, finish, the ECO round, the limit stage and the GDS of its result
   * - ``make reset-latency``
     - The RTL simulation that counts core cycles from each lane and readout reset edge to the core's view of it
   * - ``make lane-faults``
     - The RTL simulation of the lane fault cases at ``BUFFER_DEPTH`` 7 and 8 with ``READ_DELAY`` 16: lanes past either edge of the read window, a lane clock stopped and restarted, a slipped lane 0 whose misframed pairs look like commands, and writes of ``READ_DELAY`` late in the abort gap with two lanes at the core's sampling phase. It fails unless both depths pass. ``LANE_FAULTS_RTL=DIR`` runs it on the RTL in DIR
   * - ``make power-estimate POWER_STAGE=placed``
     - The workload's power on a saved stage (``synth``, ``place_global``, ``placed``, ``cts``, ``route_global``, or a finished layout with its slow-corner SPEF), from the port activity of the workload test on the RTL, in ``build/jep_slice/reports/power_<stage>.txt`` and ``.tsv`` (run record 17)
   * - ``make handoff``
     - GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, the SDCs and the pin order file in ``build/jep_slice/handoff``, each view read back against the layout
   * - ``make signoff``
     - The whole flow, the hand-off, the clock and Gray-bus reports, the project's own checks and the whole ``signoff`` run (``SIGNOFF_OPTIONS=--record`` renews ``runs/signoff.csv``)
   * - ``make signoff-own``
     - Scan shift through every chain, scan capture in each domain, the proof of the shift-mode exceptions, the final netlist's equivalence proof, the late lane release run, the lane fault cases, the gate-level latency simulation, the four-state reset check and utilization
   * - ``make equiv-release``
     - Release 1.4's netlist against release 1.3's RTL, clock gates read as enables, in steps that must all be proved, the window unit among them (record Equivalence of release 1.4 with release 1.3). Run it at commit d43b9c3: the lane receiver's repairs of release 1.4.1 change the design's behaviour against release 1.3, so it is not run on later commits
   * - ``make equiv-window``
     - The window unit against release 1.3's on its valid strobes, with its cluster gate as an enable and wired to its clock, and the element map's hold that this assumes
   * - ``make wire-rc WIRE_RC_BUILD=DIR``
     - Fits the wire values per layer to a full run's routed layout and sign-off extraction in DIR and writes ``flow/wire_rc.tcl``; ``make wire-rc-compare`` sets the placement estimate with the platform's and the fitted values against the extraction (specification, Wire estimates)
   * - ``make power-table``
     - The sign-off's power by unit and by class (``scripts/power_table.py``) in ``build/jep_slice/reports/power_table.rst``, its totals held against the run's report.json; run R64's is ``doc/power_r64.rst``
   * - ``make limits``
     - The flow up to the limit stage, which routes nets over the slew, load or fanout limit again and repairs those still over, then routes clock nets on a detour again (runs records 21 and 23)
   * - ``make tree-gap``
     - The worst paths of a tree layout (``GAP_DB``, the tree stage's by default) at the placement estimate and on its global routes before repair, split by cause and unit (runs record 20)

The layout of a full run of the flow (``RESULT=limits``, the default) is the
one that the hand-off and the sign-off read, and ``signoff/jep_slice.toml``
judges it. ``RESULT=eco`` selects the layout before the limit stage and
``RESULT=final`` the one before the ECO round.

The RTL is frozen at commit b9aba2a; the specification, Verification, gives
the rule for a later change and lists the changes since.
