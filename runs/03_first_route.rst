First routed layout
===================

Run R5 took commit bc85bcd through the designed core clock tree, global and
detailed routing, finish, views and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
   * - Placement (estimate)
     - -0.35
     - 
   * - Clock tree and repair
     - +0.387
     - +0.101
   * - Global route and repair
     - +0.021
     - +0.101
   * - Routed and extracted
     - +0.034
     - +0.087

Detailed routing ended with no marker, antenna repair added 94 diodes and 51
repeaters, and no gcell edge ran short of tracks (the reduced capacity that
global routing plans with was exceeded by 5,623 tracks, the worst at the west
pins). Wire: 5.93 m, 750,888 vias.

Clocks, extracted, slow and fast corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Target
   * - core_clk
     - 4.655 / 1.686
     - 0.628 / 0.249
     - 4.0 / 0.8
   * - rx_clk_0 to rx_clk_10
     - 2.14 to 2.77 / 0.75 to 0.94
     - at most 0.386 / 0.125
     - 3.0 / 0.5
   * - ro_clk
     - 2.239 / 0.808
     - 0.127 / 0.042
     - 3.0 / 0.5

The core tree misses its insertion target. Against the plan's budget the
routed mux and spine take 1.604 ns (1.25), the tree to the eight taps 1.538
ns (1.6) and the leaves 1.563 ns (1.1). The three heaviest eighths carry 1,400
to 1,900 sinks each, which makes their leaf trees deep.

Every Gray bus met its targets: the lane write pointers take 0.82 to 0.94 ns
from launch to the first synchronizer stage with at most 0.102 ns between
bits, and the derandomizer pointers 0.72 to 0.85 ns with at most 0.144 ns.

Also open after this run: 142 nets over the 0.5 ns slew limit at the slow
corner after extraction (mostly the lane 0 configuration payload and added
buffers), which the placement estimates did not show, and an ECO round that
did not converge on this database (4 router markers and 3 antenna faults
after 19 minutes).
