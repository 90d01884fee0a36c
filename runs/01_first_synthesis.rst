First synthesis and the buffer depth
====================================

Run R1 synthesized the full RTL at commit acb9236 with ``BUFFER_DEPTH`` = 7,
the low end of its range, at the slow corner without constraints.

::

   Note: [FLOW-040] 46715 cells, 13801 of them registers, area 2284269.2

The standard cells take 577,038 um2 before scan (the area less the six macros). The plan's 38,000 cells
are already exceeded at depth 7, so the parameter stays at 7, its smallest
legal value, which is also the depth that the skew window needs (about 35 ns
against 25 ns; depth 6 gives about 23 ns). Depth 8 would add one 72-bit word,
its clock gate and a wider read mux in each of the eleven lanes.

The flow's own synthesis keeps every register one for one and maps for the
clock, and gives 55,530 to 56,020 cells with 13,934 registers (runs R2 to
R4). About 40% of the registers are the lane buffers (11 x 7 x 72 = 5,544).
The design misses the planned size; nothing was added or removed to move the
figure.
