Equivalence of release 1.4 with release 1.3
===========================================

.. Written from the reports and logs of ``make equiv-release`` in
   build/jep_slice/equiv_release, build/jep_slice/window_formal and
   build/jep_slice/logs, run on the RTL of commit 1113fee, and from the
   report of sign-off run R77.

Release 1.4 adds clock gates to the RTL of release 1.3 (commit 741a5a3): 13
gates on core registers that do not load every cycle, and 12 on the SRAM
clock pins, which open only in the cycles in which the port's chip select is
on. With ``scan_en`` and ``test_mode`` at 0, every output and every macro pin
must act as in release 1.3 from reset.

``make equiv-release`` takes release 1.3's RTL from git and compares it with
the synthesized netlist of the current RTL, because the equivalence checker
takes only netlists as the candidate (it refuses the RTL of release 1.4 for its
parameters on instances). Each clock gate cell is read as the enable of the
registers behind it. Both designs start from a reset (``rst_n`` low, with no
clock edge counted in it), all 14 clocks are listed, ``scan_en`` and
``test_mode`` are held at 0, the six SRAMs are compared at their 59 input
pins, and each step has a budget of 900 s on 4 threads. Only exit 0 counts as
a proof.

The window unit (``u_window``) is proved apart from the rest, because the
checker found no relation for its cluster gate within the budget and has no
way to take an assumption on inputs or to compare outputs on their valid
strobes alone. That proof runs on an open model checker (sby, k-induction of
depth 3 with Yices) over a formal wrapper, one core and 900 s per proof, and
reads the gate cell ``sky130_fd_sc_hd__sdlclkp_1`` behind ``clock_gate`` as a
clock enable: each register behind the gate keeps its clock and loads at an
edge exactly when ``GATE | SCE`` was set before it, which is what the latch of
the cell gives when the enable meets its setup and hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Reference
     - Candidate
     - Engine
     - Result
     - Time
   * - ``clusters_free``
     - release 1.3
     - the netlist, with the 12 macro clock pins and the 720 cluster
       registers of ``u_window`` wired to their gates' clocks
     - checker, mode replace
     - proved, 154 outputs and 354 macro pins
     - 10 s
   * - ``macro_clocks``
     - release 1.3 with a gate before each macro clock pin, opened by that
       port's chip select
     - the netlist, with the cluster registers wired to their gate's clock
     - checker, mode replace
     - proved, 154 outputs and 354 macro pins
     - 9 s
   * - ``rtl``
     - the current RTL
     - the netlist
     - checker, mode reset
     - proved
     - 56 s
   * - ``rtl_clusters``
     - the current RTL with the cluster gate wired to its clock
     - the netlist, with the cluster registers wired to their gate's clock
     - checker, mode reset
     - proved
     - 60 s
   * - ``map_hold``
     - none (a property)
     - the current ``element_adder``
     - sby, k-induction (depth 4)
     - proved, the map holds between strobes
     - 2 s
   * - ``gated``
     - release 1.3's ``window_stage``
     - the current ``window_stage``
     - sby, k-induction (depth 3)
     - proved, on the valid strobes
     - 122 s
   * - ``free``
     - release 1.3's ``window_stage``
     - the current ``window_stage``, cluster gate wired to its clock
     - sby, k-induction (depth 3)
     - proved, on the valid strobes
     - 25 s
   * - ``release`` (not run by default)
     - release 1.3
     - the netlist, with the 12 macro clock pins wired to their gates' clocks
     - checker, mode replace
     - no answer (exit 2), no relation between the registers found after
       648 s of search
     - 651 s

``make equiv-release`` passes, with every step proved, in 269 s in all (4
threads for the checker's steps, then the three model-checker proofs side by
side on one core each). The checker counted 14,144 storage cells in release
1.3 and 14,146 in the netlist. By output group:

.. list-table::
   :header-rows: 1

   * - Outputs and pins
     - Result
   * - ``res_valid``, ``res_bcn``, ``res_et``, ``res_ex``, ``res_ey``,
       ``res_flags``, ``ro_data``, ``ro_frame``, ``scan_out``
     - proved with the cluster registers on the free clock, and carried over
       to the cluster gate in place by the links below
   * - ``res_mult``, ``res_roi``
     - proved through the links below (cluster gate section), not by one
       run of the checker
   * - data, address, mask, chip select and write select pins of the six
       SRAMs (57 of 59 each)
     - proved equal in every cycle
   * - ``clk0`` and ``clk1`` of the six SRAMs
     - not equal at the pins. Proved to be release 1.3's clock behind a gate
       that the port's chip select opens

SRAM clock pins
---------------

A gated clock pin has no edge while its port is deselected, so it can't equal
release 1.3's free clock. Compared at the pins with the gates in place (the
job of ``release`` on the netlist as it stands, run by hand), the checker
stopped in frame 2 at the clock pins of ``u_readout.u_pipe0.u_macro``, which
are 1 in release 1.3 and 0 behind the closed gates in reset (exit 1, 4 s). The
two other steps stand in for this comparison:

- ``clusters_free`` proves the other 57 pins of each SRAM equal in every
  cycle.
- ``macro_clocks`` proves each of the 12 gated clock pins equal to release
  1.3's clock behind a gate opened by the same port's chip select, so that
  each port sees exactly release 1.3's edges in every cycle in which its chip
  select is on.

That a deselected port may lose its edges rests on the kit's model of the
SRAM, which the checker does not read: it takes the macro outputs as the same
free values in both designs. In the model a port writes or reads only at an
edge whose registered chip select is on. Every rising edge also sets the
port's read data to X after the hold time, whatever the chip select. In
release 1.4 a deselected port sees no edge, so its read data hold the last row
where release 1.3 gives X, which is one of the values that release 1.3 allows.

Reset race
----------

The steps take resets to meet recovery and removal, so that a register does
not count a clock edge at which its reset ends. Without that assumption
(``make equiv-release RELEASE_RACE=free RELEASE_STEPS=clusters_free``), the
checker finds a difference at ``res_et[0]`` in frame 12 in 5 s, with
``u_result_gate`` among the suspects. From its waves:

.. list-table::
   :header-rows: 1

   * - Step of the waves
     - ``core_clk``
     - ``rst_n``
     - ``core_rst_n``
     - Reset race
     - ``win_valid``
     - ``res_et[0]``, release 1.3
     - ``res_et[0]``, netlist
   * - 8
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
   * - 9
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 10
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
   * - 11
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1

The gate of the result register opens on ``win_valid || !core_rst_n``, so it
is open at the edge at which ``core_rst_n`` rises. When that edge counts, the
result register takes ``sum_et``, which has no reset and holds its power-up
value, while release 1.3 keeps its reset value because ``win_valid`` is low.
``core_rst_n`` comes from the reset synchronizer and rises after that edge,
and the removal check of the sign-off's timing holds the result register in
reset at it, so the difference can't occur on the chip. The same holds for
the other gates that the reset opens (command, configuration, read-back
request, element map, accept and read-back queues, header word, pipeline
row).

The sign-off covers this assumption in its ``slack`` group. Its timing scripts
switch the recovery and removal checks on
(``sta::set_recovery_removal_checks_enabled 1``) and time every asynchronous
reset pin against the clock that reaches its register, through the gate
where there is one. The removal paths are reported in the path group
``asynchronous`` of the hold report, each with its ``library removal time``
line. In sign-off run R77 (mode func):

.. list-table::
   :header-rows: 1

   * - Item of group ``slack``
     - Worst slack
     - Worst path
   * - ``recovery/func/ss_100C_1v60``
     - 2.0606 ns
     - ``u_core_reset_sync.stage[1]`` to ``u_elements.map_elements[845]``
       (``RESET_B``)
   * - ``removal/func/ss_100C_1v60``
     - 0.34037 ns
     - ``g_lane[6].u_lane.u_core_reset_sync.stage[1]`` to
       ``g_lane[6].u_lane.u_reset_seen.stage[1]`` (``RESET_B``)
   * - ``recovery/func/tt_025C_1v80``
     - 4.5399 ns
     - ``rst_n`` to ``u_core_reset_sync.stage[1]``
   * - ``removal/func/tt_025C_1v80``
     - 0.16387 ns
     - as at ss
   * - ``recovery/func/ff_n40C_1v95``
     - 5.0242 ns
     - ``rst_n`` to ``u_core_reset_sync.stage[1]``
   * - ``removal/func/ff_n40C_1v95``
     - 0.095839 ns
     - as at ss

All six items pass (at least 0 ns). The worst recovery path at ss ends on
the element map, whose gate the reset holds open. The report names the worst
path of each item only, so that the gated registers are timed for removal
is read from the timing script's settings and not from a path of theirs.

Cluster gate
------------

The 60 cluster words of ``u_window`` (12 bits each, without a reset) now load
only on ``map_valid``, where release 1.3 loads them every cycle. The outputs
stay equal for two reasons:

- The element map changes only in a cycle in which ``map_valid`` is set, or
  in reset, so in release 1.3 a cluster equals the sums of the current map
  whenever ``map_valid`` is low, and loading it again changes nothing.
- The window's outputs load on ``valid_pipe[5]``, from clusters read in the
  two cycles after ``map_valid``. After a reset the gated clusters keep their
  power-up values until the first map, and nothing that reaches an output
  reads them in that time.

The checker found no relation for this in the whole design within its
budget (step ``release``, exit 2 after 651 s, kept out of the default steps
and run with ``RELEASE_STEPS=release``). The comparison is therefore split
into links that are each proved:

.. list-table::
   :header-rows: 1

   * - Link
     - Proof
   * - The netlist equals the current RTL
     - step ``rtl``
   * - The current RTL equals the same RTL with the cluster gate wired to its
       clock, at every output and macro pin
     - ``make equiv-window`` (the window unit and the element map), with the
       top's reading of the window below
   * - That RTL equals the netlist with the cluster gate wired to its clock
     - step ``rtl_clusters``
   * - That netlist equals release 1.3 (with a gate by chip select before
       each macro clock pin)
     - step ``macro_clocks``

``rtl`` and ``rtl_clusters`` run in the checker's mode reset, in which both
designs are compared after the reset, so that a link can be read in either
direction. ``rtl_clusters`` takes the cluster gate out of the reference by an
assign of its clock to its output, because the reference's registers are
word cells whose pins can't be moved.

The window proofs compare release 1.3's ``window_stage`` with the current one
as separate tops in a formal wrapper, on the same inputs, in two variants:
the cluster gate read as an enable (``gated``), and wired to its clock
(``free``). In both, ``win_valid`` must equal release 1.3's in every cycle,
and ``mult``, ``roi`` and ``saturated`` must be equal in every cycle in which
``win_valid`` is asserted. The registers of both copies power up free and
apart, the run starts in reset and the reset may come again at any cycle.
Because both variants equal release 1.3's window on the strobes, they equal
each other there.

The wrapper assumes what the element map gives: outside reset, and not in
the first cycle after it, the map holds in every cycle in which ``map_valid``
is low. The proof ``map_hold`` asserts exactly that on the current
``element_adder``, with its two gates read as enables, so the assumption is
proved and not taken.

The strengthening that makes the comparison inductive is held in the
wrapper's own register ``loaded_map``, set by a map in a cycle outside reset
and cleared by the reset, with a copy delayed down the pipeline
(``loaded_pipe``). All of it is asserted, not assumed:

.. list-table::
   :header-rows: 1

   * - Invariant
     - Registers of both copies that must be equal
   * - ``loaded_map``
     - the 60 clusters (the gated copy holds the value that release 1.3's
       free register takes again while the gate is closed),
       ``slot_value``, ``slot_select``, ``saturated_pipe[0]``
   * - ``loaded_pipe[0]``
     - ``pass``, ``saturated_pipe[1]``
   * - ``loaded_pipe[1]``
     - ``half_count``, ``any_pass``, ``saturated_pipe[2]``
   * - ``loaded_pipe[2]``
     - ``count``, ``count_any``, ``saturated_pipe[3]``
   * - ``loaded_pipe[3]``
     - ``late_count``, ``late_any``, ``late_saturated``
   * - ``loaded_pipe[4]``
     - ``early_count``, ``early_any``
   * - always
     - ``valid_pipe``. A bit ``valid_pipe[k]`` of release 1.3 implies
       ``loaded_map`` and ``loaded_pipe[k-1:0]``

The cluster tie is inductive over two cycles, since release 1.3 loads from
the map of the cycle before, so the induction has depth 3. Trials on the way
that did not end in a proof:

- one wrapper holding both variants and release 1.3's window, with a clause
  that made the tie inductive over one cycle (the gated cluster equal to
  release 1.3's next sums while ``map_valid`` is low), at depth 2: no answer
  after 900 s
- the same clause with one variant a wrapper, at depth 2: no answer after 5
  minutes for either, when they were stopped
- ABC's property-directed reachability (``abc pdr``) on the wrapper with both
  variants and the invariants above: no answer after 900 s

The same wrapper with both variants, at depth 3, proved in 490 s while other
runs shared the machine. It was split in two to leave room in the budget.

The top reads the window's data outputs only in the result register, whose
gate opens on ``win_valid || !core_rst_n`` and which is held in reset while
``core_rst_n`` is low, so a difference off the strobes can't reach an output.
That reading is taken from the RTL of ``jep_slice`` and is not proved on its
own. The same register is in both sides of every link.

Failure on a bad input
----------------------

A copy of the current RTL with the enable of ``u_result_gate`` inverted
(``!(win_valid || !core_rst_n)``), run with ``make equiv-release`` and
``RTL_FILES`` on that copy when the target had three steps, failed in every
step: each ended in exit 1 after 5 s at ``res_et[10]`` in frame 14, with
``u_result_gate.u_gate`` among the suspects, and the make command failed
after 27 s.

A copy of the current RTL whose cluster gate opens on ``valid_pipe[0]`` in
place of ``map_valid`` (one cycle late), run with ``make equiv-release``,
``RTL_FILES`` on that copy and a build folder of its own, failed in the step
that reads the gate. The four checker steps were proved, as they must be,
because the first two take the cluster gate out and the other two compare
the netlist with the same altered RTL. In ``equiv-window``, ``map_hold`` and
``free`` passed and ``gated`` failed in 2 s (exit 2): the base case found the
cluster tie broken in step 2 of a trace from reset. The make command failed
after 177 s with one of five steps without a proof.

A copy of ``element_adder`` whose map gate also opens on
``aligned_phase_b``, run through ``map_hold`` by hand, failed in its base
case (exit 2). At depth 2 the same proof had ended as unknown (exit 4), since
the first cycles after the reset are exempt, so its depth was raised to 4.

Left unchecked
--------------

- The top's reading of the window's data outputs only on ``win_valid``,
  through the result register, which is taken from the RTL of ``jep_slice``.
- The link from the window proofs to the whole design rests on the
  checker's mode reset being a claim in both directions, as its help
  describes it, and on its ``unset_registers: chosen_after_reset``, which the
  checker marks as a let-off.
- The window proofs are on the RTL of both releases. The netlist is tied to
  the current RTL by ``rtl`` and ``rtl_clusters``.
- The model of the gate cell as an enable assumes that ``GATE`` meets the
  latch's setup and hold, which the sign-off's setup and hold checks at the
  cell's ``GATE`` pin cover.
- The read data of a deselected SRAM port, which the checker leaves to the
  kit's model.
- Glitches on clocks and resets and the clock-domain crossings, which the
  checker does not judge here.
- Scan mode, and power-up states before the reset.
