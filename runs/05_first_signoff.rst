First whole sign-off run
========================

The whole ``signoff`` run was made on the layout of run R6 (commit 8caaed5,
configuration of commit 67bbb99). It ran for 80 minutes and was stopped
while the DRC deck was still on its first back-end rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it said
   * - lock, design, size, bench, structure, grid, macros, equiv, crossings,
       coverage, mutants, placement, rtl
     - PASS
     - rtl: 350 of 42,311 points rest on 20,000 random cycles
   * - gatesim
     - 12 of 24
     - every run on the final netlist: ``scan_out not tied low``
   * - power, ir
     - not run
     - the workload failed on the final netlist for the same reason
   * - lvs
     - FAIL
     - the three mirrored SRAMs stood 683 um west of their database place
   * - routing, antenna
     - FAIL
     - only pending rows under which nothing failed any more
   * - timing
     - not run
     - ``STA-1670 ... ss_100C_1v60.spef line 54784, syntax error``
   * - drc
     - not finished
     - the kit's deck was still on rule li.1 after 60 minutes

Each cause was in the project, and each has its fix:

* The bench checked that ``scan_out`` stays low, which holds in the RTL only.
  In the stitched netlist each output follows its chain's last flop, and the
  interface now leaves its functional value unspecified (commit "Stop the
  bench judging scan_out...").
* The GDS merge placed the MY macros about their DEF location rather than
  from it. The merge now moves each block to its DEF corner and fails if any
  block is elsewhere.
* The lane word clock buffers took the clock gates' escaped instance names,
  which left a backslash before an underscore in 77 net names, and the SPEF
  reader stopped at the first. The names are now plain.
* The stale pending rows were removed.

The router's checker found no marker, check_antennas found nothing, the
grid, macros and placement checks passed, and every clock-domain crossing
had its listed scheme.
