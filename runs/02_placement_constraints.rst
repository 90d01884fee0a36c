Placement timing and two constraint faults
==========================================

Runs R2 to R4 took the design through detailed placement at the slow corner
with ideal clocks. All three misses of R2 and R3 came from the constraints,
not the layout.

R2 (commit 4257143) timed ``scan_in`` in functional mode with a 6.2 ns input
budget. Every lane chain starts on a falling-edge capture flip-flop, which
leaves about 0.04 ns after that budget.

::

   scan_in[k] -> g_lane[k].u_lane.capture_word[0] (falling edge)   -4.20
   u_window.cluster -> u_window.pass                                -0.13

Scan data moves only in shift mode, so the functional SDC now holds
``scan_in`` at 0 by case analysis (commit eb822c9).

R3 then showed the raw ``rst_n`` running the block's length to the test-mode
bypass input of every lane's reset mux, inside the 6.0 ns bound of the
asynchronous inputs.

::

   rst_n -> g_lane[10].u_lane.u_rx_reset_sync.u_bypass/A1   7.32 > 6.00   -1.32

That input is selected only when ``test_mode`` is 1, so a false path through
the bypass input was added with its reason (commit bc85bcd). The functional
reset still reaches the far domains through the core-domain forwarding
registers and stays bounded.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Worst path
   * - R2
     - -4.20
     - -34.87
     - 68,274
     - scan_in to capture flop
   * - R3
     - -1.32
     - -3.62
     - 68,341
     - rst_n to lane 10 bypass
   * - R4
     - -0.35
     - -0.41
     - 69,412
     - u_window.cluster to u_window.pass

R4 is within 5% of the period. Its worst path is the 4x4 sum, local maximum
and threshold compare of the window stage in one cycle. The placer also
gathers the core logic near the centre rather than in the lane tiles, because
the flat netlist carries no lane grouping for the element adders and window
logic.
