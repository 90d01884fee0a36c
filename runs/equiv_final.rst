Equivalence of the final netlist
--------------------------------

The ``rtl`` group of the ``signoff`` command compares the final netlist with
the RTL. On the ECO result of main at commit 23cb7be (``make eco``), run alone
with ``signoff run signoff/jep_slice.toml -D result=eco --only rtl -j 4 --out
DIR``, it passed with a note that the README and the release records had not
carried:

::

   PASS  rtl          7 of 7 items passed, 533 s
           note: not a full proof: 1080 of 42377 compare points rest on 20000 random cycles
           (g_lane[0].u_lane.bad_count[0], g_lane[0].u_lane.bad_count[1], g_lane[0].u_lane.g_config.held and 1077 more)

All outputs, clocks, resets and macro inputs were proved, and so were the next
states of 12,909 of the 13,989 registers. The other 1,080 points are register
next states, and the group's 64 random runs of 20,000 cycles found no
difference on them. The check's list of open points gives these registers:

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Points
     - Next state
   * - ``g_lane[*].u_lane``
     - ``head_crc``
     - 77
     - CRC parity over the masked word
   * - ``g_lane[*].u_lane``
     - ``g_slot[*].stored_marks[0]``
     - 77
     - CRC check of word B
   * - ``g_lane[*].u_lane``
     - ``good_history``, ``bad_count``, ``locked``, ``phase_b``
     - 66
     - framing, from the CRC check
   * - ``g_lane[0].u_lane``
     - ``g_config.held``
     - 1
     - configuration frame, from the CRC check
   * - ``u_window``
     - ``cluster``
     - 403
     - 2x2 cluster sums
   * - ``u_window``
     - ``pass``
     - 128
     - comparisons of window sums
   * - ``u_window``
     - ``half_count``
     - 24
     - counts of passing positions
   * - ``u_energy``
     - ``product``
     - 168
     - row total times coefficient, 21 of 25 bits in each row
   * - ``u_energy``
     - ``row_sum``
     - 96
     - row totals, 12 of 13 bits in each row
   * - ``u_energy``
     - ``group_sum[1]``, ``et_pipe[0]``
     - 40
     - sums of four products and of eight row totals

Cause
~~~~~

Synthesis changed none of these registers. It kept 13,956 registers one for
one with their polarity and removed 23 that nothing reads (payload bits of
lane 0, ``u_aligner.read_count[0]``, ``u_energy.valid_pipe[6]`` and
``u_readout.used_words[0]``). Each register has its RTL name in the
synthesized netlist and in the final netlist, for example the instance
``g_lane[0].u_lane.bad_count[0]$_DFFE_PN0P_`` with the output net
``g_lane[0].u_lane.bad_count[0]``, which the layout turned into a scan
flip-flop (``sdfrtp_1``) with its scan input held off by ``scan_en``. No
register was merged, recoded, retimed or found constant, and the clocks and
resets of all of them were proved.

What the 1,080 registers share is their next-state logic. It consists of wide
sums, products, comparisons, counts and CRC parity trees, which synthesis
rebuilds from full adders (3,364 ``fa`` cells) and balanced XOR trees. The
``rtl`` check did not decide these cones within its own limits and left them
to the random runs. In the lane receivers only the registers behind the CRC
check are open. For example, ``stored_marks[0]`` holds ``crc_ok`` in word B
and is open, while ``stored_marks[1]`` (``frame_ok``) and the rest of the
stored word were proved.

Proof with the equivalence checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CI job proves the stitched netlist after global placement equal to the
RTL in 9 s. The same job on the final netlist found no answer. The first run
below is the make command as given, and the other three are its job file
changed by hand in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Run on the final netlist
     - Budget
     - Result
   * - ``make -o build/jep_slice/eco.odb ci-equiv EQUIV_NETLIST=build/jep_slice/eco.v EQUIV_WALL_S=1800``
     - 1,800 s, 4 threads
     - no answer after 1,334 s of search (22 minutes in all)
   * - the same, with the synthesis hints taken
     - 1,200 s, 2 threads
     - no answer after 890 s
   * - the same, with library clock gates read as enables
     - 1,200 s, 2 threads
     - no answer after 885 s
   * - registers paired by name, gate copies allowed
     - 300 s, 4 threads
     - no answer at once, registers without a partner

Each run named the 231 copies of the lane word clock gates as registers
without a partner. The clock tree stage copies each of the 77 word gates over
its word, so that every net behind a gate is short, and the RTL has one gate a
word. The 299,087 fill, tap and decap cells were dropped and the 533 diodes
were let off, and none of them stood in the way. The direct run also showed
that the CI job had never used its synthesis hints, because the checker drops
a hint path that holds ``..``. The job now gives the whole path.

The proof is therefore made in two steps, by ``make final-equiv``:

1. The stitched netlist against the RTL, as in CI, from reset in functional
   mode.
2. The final netlist against the stitched netlist, register by register from
   any state, with each copy of a clock gate taken as its gate.

.. list-table::
   :header-rows: 1

   * - Step
     - Compare points
     - Registers (reference, netlist)
     - Result
   * - stitched netlist against the RTL
     - 723 (word level)
     - 14,056, 14,033
     - proved, 17 s
   * - final netlist against the stitched one
     - 60,800
     - 14,033, 14,264
     - proved, 1.5 s

``make signoff-final-equiv`` passed in 22 s, and ``signoff-own`` now runs the
proof as the own check ``final-equiv``. The check reads the netlists as they
stand. ``make signoff`` writes the stitched netlist from the stitched layout
before the checks, and ``make build/jep_slice/eco.v`` only confirms the file
that the ECO stage writes.

The check was seen to fail three times. Each bad netlist was a scratch copy of
the final netlist with one gate changed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``nand2_1 _082591_`` made a ``nor2_1`` (data of ``u_window.cluster[3][0][10]``)
     - failed in 88 s, the point and the gate named
   * - ``xor2_1 _069659_`` made an ``xnor2_1`` (data of ``g_lane[3].u_lane.head_crc[2]``, one of the 1,080)
     - failed in 88 s, the point named
   * - no final netlist
     - failed at once

The second step reports a wrong gate as having no answer rather than as a
difference, because the gate copies stay unpaired by name. Only a proof
passes, and the check fails on it all the same.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check on the ECO result
     - Before
     - After
   * - ``signoff`` ``rtl`` group
     - pass, 1,080 points on random runs
     - unchanged, because the command makes its own proof
   * - own check ``final-equiv``
     - none
     - pass, every compare point proved

Left unchecked
~~~~~~~~~~~~~~

None of the 1,080 points is left unproven by the two steps. The proof holds in
functional mode only (``scan_en`` and ``test_mode`` at 0, scan outputs off
both sides), and the six SRAMs are compared at their pins. Glitches on clocks
and resets and the clock-domain crossings are not judged, which leaves them to
the crossing check and the bench. The copies of a clock gate are assumed to
power up alike. Each is a latch that follows its enable in every low phase of
its clock, so this holds from the first clock cycle. The first step starts from
reset, so power-up states before the reset are not compared. The proof goes
through the stitched netlist of the same build, so it fails if the two
netlists come from different layouts. The ``signoff`` note stays, since the
command's ``rtl`` check is its own. ``[[retimed]]`` does not apply because
nothing moved. The whole ``make signoff`` was not run with the new check.
