====================
Design review record
====================

The plan of ``jep_slice`` was reviewed against the requirements before design
work began, and again later for a second set of cases. Each row gives a fault
that was shown with a concrete case, how serious it is, how the design was
changed and which test or run covers it. The testbench runs are described in
the specification, and the layout checks are the sign-off timing run, the
flow's floorplan check script, the clock insertion and skew report and the IR
drop check.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pipeline memory was addressed by crossing number modulo 512. An
       orbit of 3,564 crossings is not a multiple of 512, so an accept early
       in an orbit read a row from the previous orbit (BCN 50 at latency 100
       read BCN 3534), and rows 492 to 511 were never written.
     - High
     - A free-running 9-bit row counter that ``bc0`` does not reset, the row
       latched at the accept, and the crossing number kept in the record.
     - ``orbit``
   * - 2
     - With four core cycles of synchronizer latency at the worst lane phase,
       a 6-word buffer absorbs only about 23 ns of skew against the 25 ns
       required, and a read delay counted in whole crossings loses a further
       cycle.
     - High
     - Read delay in core cycles with the datapath phase following the read,
       ``BUFFER_DEPTH`` 7 by default and 7 to 8 allowed (about 35 ns).
     - ``skew``, also run on the netlist at sign-off
   * - 3
     - A Gray pointer that wraps at the buffer depth changes several bits at
       the wrap (111 to 000 for depth 6), so the synchronizer can capture a
       code that was never sent.
     - Medium
     - The pointer counts modulo twice the depth in a cyclic Gray code with
       one bit changing at every step.
     - ``skew``, ``workload``
   * - 4
     - Word B carried CRC bit 7 in bit 71, so with zero towers half the B
       words looked like A words, and a slipped lane 0 pair could pass as a
       configuration frame.
     - Medium
     - Word B has bit 71 at 0 and a CRC-7 in bits 70 to 64, and a
       configuration frame must be a good pair, its framing included.
     - ``framing``: one-word slips of lane 0 in the abort gap whose
       misframed pairs carry a correct CRC and read as a read-back and as
       a write of ``ETA_MASK``, and frames with A[71] = 0 or B[71] = 1;
       ``make lane-faults`` case 3 at depths 7 and 8
   * - 5
     - A CRC-good configuration frame entered the map as phi row 0 with up to
       510 per element and disturbed every window at phi 1.
     - Medium
     - Configuration frames contribute zero towers.
     - ``config_deposit``
   * - 6
     - A reset of one side of a two-clock buffer alone restarted that side's
       pointer only. With the derandomizer at write 300 and read 291,
       ``ro_rst_n`` made the reader resend words 0 to 299 and the pointer's
       Gray code jump five bits. ``rx_rst_n`` did the same to a lane.
     - High
     - The reset is carried to the other side through a synchronizer, both
       pointers restart, the lane is masked until its next successful
       crossing-0 search, and accepts during a readout reset are counted as
       dropped.
     - ``resets_alone``, ``resets_min``
   * - 7
     - After reset lane 0 could be masked on every crossing because of the
       reset read delay, which also masked its configuration frames, so the
       read delay could never be changed.
     - High
     - Lane 0's receiver decodes configuration frames whether or not it is
       aligned and hands the payload to the core through a handshake.
     - ``config_reset``
   * - 8
     - A stopped ``rx_clk`` froze its pointer, and the stale frames in the
       buffer kept passing the CRC and at times the BCN check, so stale
       towers entered the results without a flag.
     - Medium
     - A frame is used only if the synchronized pointer shows it present, so a
       stopped lane runs out of frames and is masked until its next
       successful crossing-0 search, and that search takes no frame written
       before the stop.
     - ``stopped_clock``: a lane stopped after word B of crossing 1 over the
       next crossing 0, and stops around crossing 0 with restarts just before
       a search, on every lane; ``make lane-faults`` case 2 at depths 7
       and 8
   * - 9
     - In shift mode a low ``rx_rst_n`` or the core-domain reset registers
       could clear a lane's chain while it was shifting.
     - Medium
     - While ``test_mode`` is 1 every domain's reset is ``rst_n`` alone.
     - Scan shift simulation through every chain with ``rx_rst_n`` and
       ``ro_rst_n`` low (``make signoff-scan``, passes on run R11)
   * - 10
     - The drop limit was taken as 54 mV at the typical corner, but the
       targets are at 1.60 V, where 3% is 48 mV. Fed from both ends, 9.6 um of
       met5 a rail drops about 51 mV for the SRAMs alone.
     - High
     - Drop judged at the slow corner. Met5 is six or seven 8.0 um straps a
       rail at a 160 um pitch, and the 48 mV is shared between met5 and the
       block's own grid.
     - IR drop check at the slow corner
   * - 11
     - The SRAMs have pins on all four edges, and the row had no end margins.
       In R0, ``u_derand1``'s read clock and address were 650 um from the
       centre gap, so the ``ro_clk`` tree would have spanned 1.6 mm.
     - Medium
     - End margins of 60 um or more, a centre gap of about 420 um and the east
       three SRAMs placed MY.
     - Floorplan check script, clock insertion and skew report
   * - 12
     - A rising-edge capture register samples the lane data one period plus
       its tree latency after launch, past the 13.075 ns end of the valid
       window for any latency above about 0.6 ns, and hold repair would take
       800 to 1,600 delay cells at the north edge.
     - High
     - ``rx_data_*`` is captured on the falling edge of ``rx_clk``, and each
       lane chain starts with those flip-flops.
     - Sign-off timing run, every ``rx_data_*`` input at every corner
   * - 13
     - The core tree from the centre to 16 taps needed about 1.9 ns against
       1.3 ns planned, for 4.05 to 4.7 ns of insertion delay against 4.0 ns.
     - High
     - First a budget of 1.25 ns for the mux and spine, 1.6 ns for a
       three-level tree to 8 taps and 1.1 ns for the leaves, which three
       designs missed. The fourth design replaces the spine and tree with a
       trunk along the whole length, 56 small taps and the early taps held
       back, with a budget of 0.45 ns for the mux, 2.15 ns for the trunk,
       0.45 ns for the tap cell and 1.0 ns for the leaves.
     - Clock insertion and skew report, from the clock tree database on
       (run R39: 3.612 ns, skew 0.548 ns at ss)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane edge within jitter of the core edge that samples its pointer
       makes the observed advance 1 and then 3 although no word is missing.
       A rule that requires an advance of exactly two words then masks a
       healthy lane for up to an orbit, and can do so every orbit.
     - High
     - No advance test. A frame is used if the synchronized pointer shows it
       present (2 to D - 2 words ahead of the read pointer), which tolerates a
       one-word slip of the synchronizer. The search's count of fresh words
       asks only that the pointer moved at all in a crossing: it follows the
       pointer at every core edge and is cleared only when the pointer did
       not move over two cycles, whatever r does, since over one cycle such
       a lane's pointer can stand still.
     - ``skew``, ``stopped_clock``; ``make lane-faults`` case 4 at depths 7
       and 8 (two lanes at the core's sampling phase whose pointers stand
       still every other cycle, through writes of ``READ_DELAY`` that bring
       two reads of word A one cycle apart just before crossing 0)
   * - 2
     - A gate on the core's own crossing number runs ahead of the data by the
       read delay. A packet sent late in the gap is refused, and one taken
       early in the gap reaches the thresholds while crossings 3441 to 3443
       are still in the pipeline.
     - High
     - The gate uses the read counter and opens only while every crossing
       from the aligner to the result register is in the abort gap. A
       payload that misses the gate waits for the next one.
     - ``config_reset``, ``readback``
   * - 3
     - A partial reset whose assertion reaches the core unsynchronized clears
       core registers between edges. One register can see the readout as in
       reset and another as running, so an accept is neither stored nor
       counted. On a lane, wrong towers can enter before the mask is set.
     - Medium
     - The core synchronizes assertion as well as release and uses the result
       as a synchronous control, masking the lane or stopping event writes
       before it clears its pointers.
     - ``resets_alone``, ``resets_min``
   * - 4
     - Capture with ``test_mode`` at 1 clocks every domain from
       ``scan_clk`` through unbalanced trees, and no mode times those paths.
       Capture with ``test_mode`` at 0 takes resets from synchronizers that
       the chains have just filled.
     - High
     - Capture in func mode, one domain's own clock at a time with every
       clock low while the mode changes. Reset synchronizers and forwarding
       registers stay out of the chains and released during shift.
     - Scan capture check of the own sign-off scripts
   * - 5
     - An accept that arrives while an event is being copied waits at least
       five cycles. A read address formed when the copy starts has moved on
       by then, so the event starts two or three crossings late, or the
       accept is lost.
     - High
     - The row is latched when the accept arrives, and accepts wait in a
       4-entry queue whose wait is included in the largest accept latency.
       An accept that finds the queue full is counted as dropped.
     - ``derand``, ``orbit``

Review of the element masks
===========================

The plan of the element masks (``ELEMENT_MASK_p``) and of the functional ECO
that brings them into release 1.2's layout was reviewed before the RTL was
written, with the hunt aimed at faults between the parts. The review found the
pipeline derivation of the first masked crossing, the read-back order within a
payload and the equality of a fully masked lane with a disabled one sound.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every layout stage is keyed on the content of its inputs, so a changed
       RTL would rebuild the whole layout rather than patch release 1.2, and
       the final netlist proof would compare release 1.2's stitched netlist
       with the new RTL.
     - High
     - Release 1.2 is rebuilt from its own commit in a folder of its own and
       checked byte for byte against the released DEF. The ECO is a stage of
       its own on that database. The proof takes the stitched netlist of the
       new RTL as its first step.
     - ``make release-1.2``, the final netlist proof, the ``frozen`` group
   * - 2
     - A flat 88-bit mask register read back as ``element_mask[p]`` returns
       one bit, so ``ELEMENT_MASK_3`` written with 0xFF reads 0x00000001.
     - Medium
     - The read-back takes ``element_mask[8p +: 8]``, and the ECO takes the
       register names from the new synthesized netlist.
     - ``readback``, ``config_deposit``
   * - 3
     - The exact first masked crossing depends on when lane 0's request
       clears its synchronizer, and the Contention table allowed abort-gap
       crossings either setting.
     - Medium
     - The Contention table names the mask as the exception. The testbench
       checks the first masked crossing exactly for a payload that waited
       for the gate (crossings 3450 and 3451 for its two commands), and for
       other payloads that one application cycle fits every result.
     - ``config_deposit``
   * - 4
     - A mask flip-flop hung on a falling-edge branch loads at mid-cycle and
       masks one crossing early, and a rise-to-fall scan link needs a lockup.
     - Medium
     - The patch hangs each new flip-flop on the nearest leaf that carries
       the rising core clock, at most four new sinks a leaf, and links it
       only between two flip-flops of that clock and edge.
     - Clock report, scan shift check, hold at ff
   * - 5
     - The mask adds a gate to every map register input, and a locked start
       cannot be repaired at those endpoints.
     - Medium
     - The mask enters where the lane's use term does, by a gate for each
       element and polarity of that term (160 gates for 880 inputs), and the
       patch's cells are repaired with the start held.
     - ``slack`` group of the ECO run
   * - 6
     - New loads on nets of the start (the command register, the reset and
       scan enable trees) with locked drivers can break slew and load limits.
     - Medium
     - At most eight new loads on any net of the start. A value whose nets
       have no room is copied from the new netlist instead, and new nets are
       buffered by the repair.
     - ``electrical`` group of the ECO run
   * - 7
     - One contiguous segment of 88 flip-flops over the middle of the die
       needs long scan links and lengthens one chain by 88.
     - Medium
     - Each new flip-flop goes into the nearest link between two flip-flops
       of its clock and edge, and the scan checks trace the chains from the
       final netlist.
     - Scan shift and capture checks
   * - 8
     - The testbench model and the Python model had no registers at 0x28 to
       0x32, and mutants such as a transposed index or a mask taken from the
       first use of the adders would go unseen.
     - Medium
     - Both models carry the masks. The bench covers every class of
       position, the flags, a fully masked lane against a disabled one, a
       payload waiting for the gate, resets and read-back.
     - ``config_deposit``, ``readback``, ``vectors``, ``mutants``
   * - 9
     - The lanes' own core resets release up to two cycles after the central
       one, so a mask flip-flop on one of them would break the reset
       structure.
     - Low
     - The patch takes the reset net by value, which only the central core
       reset tree carries.
     - Removal at ff, the four-state reset check
   * - 10
     - Wording: ``res_flags[0]`` read two ways, the register table was out of
       order, the map load's r needs mod 7128, and a lane reset or a
       ``READ_DELAY`` write left the masks unstated.
     - Low
     - The interface description was corrected on each point.
     - Reading of the interface description

Review of the power plan
========================

The power plan of release 1.4 (see the specification, Power plan) was
reviewed before the RTL was changed, with the hunt aimed at gates that change
what a register or a macro holds, and at the cost of the gates to the clock
trees, to hold and to scan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``read_delay_write`` and ``cfg_take`` are pulses that return to 0 in
       the cycle after they load. Behind the gate of the configuration
       registers they would hold 1 after a write until the next command, so
       the aligner would take a new read delay on every cycle.
     - High
     - Pulse and handshake registers stay on the free clock, and only
       registers that hold their value between loads are gated.
     - ``config_reset``, ``readback``; equivalence of the RTL against
       release 1.3
   * - 2
     - The clusters and row sums load in both cycles of a crossing today. If
       an input changed in the second cycle, loading once would keep the
       first value. The map loads only on ``aligned_valid`` and ``map_valid``
       is that strobe one cycle later, so the two loads of a cluster are
       equal, but the row sums also take ``ETA_MASK``, which a command can
       change between the two cycles. After a block reset the clusters keep
       their power-up value until the first map, where today they take the
       sums of a zero map.
     - Medium
     - The row sums stay on the free clock. No output reads a cluster before
       the first valid crossing reaches it, because the result registers load
       only on their strobes.
     - equivalence of the RTL against release 1.3 from reset; ``workload``,
       ``vectors`` on the RTL and the netlists
   * - 3
     - A gated SRAM port sees no edge while its chip select is off. The
       macro's own registers then hold the last request, and its read data
       holds the last row, where today the port is clocked with chip select
       off and the kit's model sets the read data to X at every such edge.
     - Low
     - The readout uses read data only in the cycle after a read, as
       before.
     - ``derand``, ``orbit``, ``workload``; gate-level runs of the sign-off
   * - 4
     - A gate adds about 0.4 ns at the slow corner to its branch. Hung on the
       trunk or ahead of a tap, it would add that to the insertion of the
       core clock (3.654 ns in R64 against 4.0 ns), and a gated branch that
       the tree does not balance would add it to the skew.
     - High
     - Gates are split into copies beside their registers, on taps of
       their own that the tap balance evens out with the free taps (in run
       R66 copies on the free taps left 0.959 ns of skew, since the tree
       builder does not balance them there).
     - clock insertion and skew report at ss and ff; sign-off clocks and
       slack
   * - 5
     - A register with an asynchronous reset behind a closed gate is cleared
       by the reset in silicon, but a two-state simulation that starts with
       the reset already low sees no reset edge and runs its clause only on a
       clock edge. The configuration registers then kept their random start
       values and every run of the testbench failed in simulation with the
       first gated RTL.
     - High
     - Each such gate is also enabled while its reset is asserted.
     - every run of the testbench on the RTL and on the netlists
   * - 6
     - In shift a closed gate would stop part of a chain, and in capture a
       gate whose enable is not scanned would hide its registers from the
       test.
     - High
     - Every gate's test enable is ``scan_en``, and every enable comes from
       scanned registers.
     - scan shift and capture checks on the final netlist

Surviving mutants
=================

The mutants group of the sign-off runs the testbench against mutants drawn
from the RTL. In the whole sign-off run of runs record 16, three of the 50
mutants survived (rows 1 to 3). Row 4 is a one-line fault outside that draw
that passed the twelve runs of the testbench at commit cfaacf9. Each row
gives the mutant, the reason that the testbench missed it, the change to the
testbench and the run that now fails with it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The select of lane 3's core reset bypass stuck at 1
       (``rtl/reset_sync.sv:23``). Lane 3's core side then follows ``rst_n``
       and leaves reset before the core, and its receiver starts four
       ``rx_clk`` edges early. The lane model let a receiver start anywhere
       from the second to the ninth ``rx_clk`` edge after the release, so
       the early start could not show.
     - Medium
     - The lane model starts a receiver at the second ``rx_clk`` edge after
       its forwarding register loads, one to three edges after the core
       leaves reset. After a block reset, lanes 1 to 10 send good pairs only
       up to one word past the earliest start and then frames that lock no
       receiver, and must stay masked after the first crossing 0.
     - ``framing``
   * - 2
     - Lane 4's ``rx_reset`` stuck at 0 (``rtl/lane_receiver.sv:326``), so
       the core never sees that lane's reset. The reset still clears the
       marker bits in the buffer, and the next read fails its checks and
       ends the alignment with ``res_flags[1]`` in the same crossing as the
       reset would. The two differ only if no crossing is read while the core
       sees the reset.
     - Medium
     - Every lane is reset while ``bc0`` is held high with ``READ_DELAY``
       at 17, which keeps r odd, so no crossing is read. Every lane must then
       be masked without ``res_flags[1]`` until the next crossing-0 search.
     - ``resets_alone``
   * - 3
     - Lane 1's search hit stuck at 0 for a candidate two words behind
       pointer value 2 (``rtl/lane_receiver.sv:404``). The model took the
       synchronized pointer anywhere from S - 3T - 1 ns to S - 2T, so a lane
       two words behind was always ambiguous, and the testbench kept its
       lanes three to five words behind at random pointer values.
     - Medium
     - The model takes the pointer from S - 2T - 1 ns to S - 2T + 0.1 ns, as
       Lane skew and BUFFER_DEPTH derives. Twenty-eight search rounds without
       resets or faults then bring every lane to each buffer pair at each
       distance from 2 to 5 words.
     - ``skew``
   * - 4
     - Threshold values 4 to 7 cut to 13 bits in the window stage
       (``rtl/window_stage.sv:126``, a part select of 13 bits for 14), which
       clears bit 13 of ``THRESHOLD_4`` to ``THRESHOLD_7``. It shows only for
       a value with bit 13 set whose low 13 bits lie below a reachable sum. A
       2x2 sum is at most 4,095 and an unsaturated 4x4 sum at most 8,128
       (16 elements of 508). The random values that ``workload`` writes to
       thresholds 0 to 5 lie from 20 to 700, the reset value 16,383 keeps
       8,191 and the model vectors' 16,382 for threshold 7 keeps 8,190, so
       no run wrote such a value to thresholds 4 to 7.
     - Medium
     - After its vector cases, the run writes every threshold value with
       bit 13 set and low 13 bits from 30 to 1200, on both sums and in both
       halves of the eight, and each threshold must have crossings in which
       bit 13 decides its multiplicity. With the fault the run fails with
       902 errors; with the same cut at line 124, which clears bit 13 of
       ``THRESHOLD_0`` to ``THRESHOLD_3``, it fails with 921.
     - ``vectors``
