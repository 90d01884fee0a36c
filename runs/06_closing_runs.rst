Closing runs: lane resets, synthesis margin and port buffers
============================================================

Run R9 gave each lane's core side its own reset synchronizer. The reset paths
that had missed in R7 and R8 met, and the worst routed path was again the
window stage, ``u_window.cluster`` to ``u_window.pass`` at -0.172 ns at ss.
A re-pipelined window stage was tried on the side. Synthesized alone it gained
nothing, because synthesis spent the freed time on area, so it was not taken.

The synthesis layout estimate fell about 1 ns short of the routed slow-corner
delays on those paths. R10 gives synthesis 1.2 ns of setup uncertainty on the
80 MHz clocks, beside the constraints' own, and nothing else.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS (ns)
     - Routed WNS at ss (ns)
     - Hold at ff (ns)
     - Cells after synthesis
   * - R9
     - -0.040
     - -0.172
     - +0.093
     - 54,748
   * - R10
     - +0.020
     - +0.104
     - +0.095
     - 55,149

The whole sign-off run on R10 (all checks but DRC) timed functional mode at
+0.220 ns setup at ss and +0.089 ns hold at ff. Its failures led to R11:

::

   fail port_buffers: 798 ports meet logic with no buffer or pad between
   fail removal/shift/ss_100C_1v60: -7.9919 ns ... reset_forward to u_rx_reset_sync.stage[1]/RESET_B
   fail hold/shift/ss_100C_1v60: -2.893 ns ... write_gray[3] to g_write_sync[3].u_sync.stage[0]/D
   error drop/VDD: power.sources: ['met5', 5197.0, 45.44] lies on no wire of VDD

R11 puts a buffer at every port, drops the hold checks of the functional
crossings and the reset synchronizer stages in shift mode (where scan_en
selects the scan input and test_mode bypasses the synchronizers), and
regenerates the feed points from the routed die. Global routing read
-0.672 ns on lane 0's buffer-to-read-register path, and detailed routing ended
at +0.147 ns at ss with hold +0.095 ns at ff and no router or antenna fault.
The flow's gate on the slack before detailed routing is now -0.8 ns.

The core clock tree still misses its insertion target on every run: 4.520 ns
in R10 and 4.668 ns in R11 against 4.0 ns (skew 0.482 and 0.525 ns against
0.8 ns). In R11 the mux and spine take 1.709 ns (budget 1.25) and the leaves
1.571 ns (budget 1.10); the tree to the taps meets its 1.6 ns. Two attempts
were made: the designed eight-tap tree (R6, 4.655 ns) and a sixteen-tap tree
with a buffered spine (4.627 ns, not taken because setup fell to -0.582 ns).
