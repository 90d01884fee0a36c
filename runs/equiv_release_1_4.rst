Equivalence of release 1.4 with release 1.3
===========================================

.. Written from the reports and logs of ``make equiv-release`` in
   build/jep_slice/equiv_release and build/jep_slice/logs, run on the RTL of
   commit 1113fee.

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

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Reference
     - Netlist
     - Result
     - Time
   * - ``clusters_free``
     - release 1.3
     - the 12 macro clock pins and the 720 cluster registers of ``u_window``
       wired to their gates' clocks
     - proved, 154 outputs and 354 macro pins
     - 12 s
   * - ``macro_clocks``
     - release 1.3 with a gate before each macro clock pin, opened by that
       port's chip select
     - the cluster registers wired to their gate's clock
     - proved, 154 outputs and 354 macro pins
     - 12 s
   * - ``release``
     - release 1.3
     - the 12 macro clock pins wired to their gates' clocks
     - no answer (exit 2), no relation between the registers found after
       648 s of search
     - 651 s

``make equiv-release`` therefore fails with one of three steps without a
proof, after 11 minutes 18 seconds in all. The checker counted 14,144 storage
cells in release 1.3 and 14,146 in the netlist. By output group:

.. list-table::
   :header-rows: 1

   * - Outputs and pins
     - Result
   * - ``res_valid``, ``res_bcn``, ``res_et``, ``res_ex``, ``res_ey``,
       ``res_flags``, ``ro_data``, ``ro_frame``, ``scan_out``
     - proved with the cluster registers on the free clock. The clusters
       reach no other output than ``res_mult`` and ``res_roi``, so the cluster
       gate can't change these, but the checker did not decide them with the
       gate in place (a run with ``res_mult`` and ``res_roi`` taken off both
       designs ended with no answer after 680 s).
   * - ``res_mult``, ``res_roi``
     - proved with the cluster registers on the free clock, undecided with the
       cluster gate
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

Cluster gate
------------

The 60 cluster words of ``u_window`` (12 bits each, without a reset) now load
only on ``map_valid``, where release 1.3 loads them every cycle. The outputs
stay equal for two reasons that the checker has to find for itself:

- The element map changes only in a cycle in which ``map_valid`` is set, so in
  release 1.3 a cluster equals the sums of the current map whenever
  ``map_valid`` is low, and loading it again changes nothing.
- The window reads a cluster only in the two cycles after ``map_valid``
  (``valid_pipe[0]`` or ``valid_pipe[1]``), each later stage only in the two
  cycles of its own ``valid_pipe`` bits, and the outputs load on
  ``valid_pipe[5]``. After a reset the gated clusters keep their power-up
  values until the first map, where release 1.3 takes the sums of a zero map,
  and nothing reads them in that time.

The checker found no relation for this within its budget. The same happened
in runs made by hand on the way: the netlist against the same netlist with
the cluster registers on the free clock (a difference that its own replay
then refused, exit 2 after 501 s), the window alone behind one map stage
(2,046 registers, no relation after 951 s), and the whole netlist with
relation hints written by hand (taken, and not decided). An open model
checker on the unit of the window, with the clock gate modelled as a latch,
did not finish either (20 minutes of k-induction, 30 minutes of
property-directed reachability).

What stands in for the proof of ``res_mult`` and ``res_roi`` with the cluster
gate is the bench on the RTL of release 1.4
(``signoff run signoff/jep_slice_eco.toml --only bench``: 28 of 28 items
passed in 71 s), together with ``clusters_free``, which proves the two
outputs with every other gate in place.

Failure on a bad input
----------------------

A copy of the current RTL with the enable of ``u_result_gate`` inverted
(``!(win_valid || !core_rst_n)``), run with ``make equiv-release`` and
``RTL_FILES`` on that copy, failed in every step: each ended in exit 1 after
5 s at ``res_et[10]`` in frame 14, with ``u_result_gate.u_gate`` among the
suspects, and the make command failed after 27 s.

Left unchecked
--------------

- ``res_mult`` and ``res_roi`` with the cluster gate in place, as above.
- The read data of a deselected SRAM port, which the checker leaves to the
  kit's model.
- Glitches on clocks and resets and the clock-domain crossings, which the
  checker does not judge here.
- Scan mode, and power-up states before the reset.
- The candidate is the synthesized netlist. Its equality with the RTL of
  release 1.4 is the CI's proof on the stitched netlist, which this job does
  not run.
