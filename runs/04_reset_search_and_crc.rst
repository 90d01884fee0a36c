Unknown state after reset, and the paths it moved
=================================================

The project's four-state reset check (``make signoff-reset``) passed on the
RTL and failed on the synthesized netlist of commit 8caaed5.

::

   res_flags[0] and res_et unknown at 3.506 us, just after the first crossing-0 search

After reset the synchronized write pointer of an idle lane is 0, which makes
three buffer slots candidates of the crossing-0 search. Their contents were
never written, so the search result was unknown in four states. The RTL hid it
because an ``if`` on an unknown condition takes its else branch. In silicon an
idle lane could have been aligned on power-up data, or on a crossing-0 frame
left from before a lane reset. Commit c140ec6 gives the eight marker and
status bits of every buffer word the lane reset; the reset check then passed
on both the RTL and the netlist, and the bench passed as before.

The next routing of that netlist stopped at global route with -0.659 ns:
synthesis had kept lane 0's CRC as a chain of about thirty XOR stages
(``rx_word[70]`` to ``head_crc[5]``, 12 ns of logic). Each CRC bit is now one
parity over a constant mask (commit after c140ec6), which maps to a tree.

The run after that showed three misses at global route, each with its own
cause, and commit "Centre the core reset..." answers them.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause and fix
   * - ``u_core_reset_sync.stage[1]`` to lane 10's pointer synchronizer (recovery)
     - -0.297
     - The reset synchronizer sat at the west pin. It is now kept in a
       100 um box at the middle of the logic strip.
   * - ``rst_n`` to an antenna diode on the test-mode reset branch
     - -1.596
     - The 6.0 ns bound on ``rst_n`` had no end point and took the diode as
       one. It now ends at the core reset synchronizer.
   * - ``u_readout.u_pipe3.macro_wr_addr[7]`` (falling edge) to
       ``g_lane[0].u_lane.header_flags[0]``
     - -0.463 (placement)
     - A 5 mm scan link in half a cycle, timed in functional mode because the
       kit's scan flip-flops time their scan data pin whatever the scan
       enable. The falling-edge flops now lead the east quarter's chain.

Run R7 then routed with no router marker and no antenna fault:
setup -0.090 ns at ss on three endpoints (``u_window.cluster`` to
``u_window.pass`` and ``u_elements.map_elements`` to ``u_window.cluster``),
TNS -0.211 ns, hold +0.088 ns at ff. Detailed routing was allowed to start at
-0.127 ns, past the flow's own -0.1 ns gate, for this run.
