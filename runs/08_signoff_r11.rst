Sign-off run on R11
===================

The whole ``signoff`` run on run R11 (commit 7fdbc17), every check but DRC,
which ran apart on R10. These are the verdict lines as printed, with the
pending rows of the earlier list still in place; the pending list was then
rewritten with one row for each real miss.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  bench        28 of 28 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  crossings    9 of 9 items passed, 202 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  macros       7 of 7 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 324 s
   FAIL  parasitics   3 of 4 items passed, 342 s
   FAIL  electrical   12 of 20 items passed, 343 s
   FAIL  slack        39 of 43 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 390 s
   FAIL  corners      12 of 13 items passed, 404 s
   PASS  placement    4 of 4 items passed, 477 s
   FAIL  power        15 of 16 items passed, 479 s
   FAIL  ir           2 of 3 items passed, 586 s
   PASS  routing      6 of 6 items passed, 607 s
   FAIL  constrained  18 of 20 items passed, 771 s
   FAIL  clocks       41 of 47 items passed, 771 s
   FAIL  exceptions   3 of 4 items passed, 771 s
   FAIL  sdc          35 of 36 items passed, 772 s
   PASS  rtl          7 of 7 items passed, 946 s
   FAIL  lvs          10 of 11 items passed, 1352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

DRC on R10:

::

   FAIL  drc          3 of 4 items passed, 2549 s
           fail pending/run: nothing fails under the pending row jep_slice:drc:run: remove the row

Each FAIL above whose only failing item is a stale pending row had every item of its own passed:
lvs, power, ir, corners, parasitics, sdc and exceptions. The real misses:

::

   fail input_delay/shift: 5 inputs have no set_input_delay: ro_rst_n, rx_rst_n[10], rx_rst_n[2], rx_rst_n[6], rx_rst_n[9]
   fail output_hold/shift/ff_n40C_1v95: -2.197 ns (at least 0), res_ey[10]$_DFFE_PN0P_/Q to res_ey[10]; 139 of 154 endpoints miss, by 278.3 ns in all
   fail output_hold/shift/ss_100C_1v60: -2.9702 ns (at least 0), res_ex[4]$_DFFE_PN0P_/Q to res_ex[4]; 139 of 154 endpoints miss, by 326.3 ns in all
   fail output_hold/shift/tt_025C_1v80: -2.3916 ns (at least 0), res_ex[4]$_DFFE_PN0P_/Q to res_ex[4]; 139 of 154 endpoints miss, by 289.7 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]
   fail port_skew/shift/ff_n40C_1v95/scan_clk: 1.89 ns (at most 1.2), g_lane[10].u_lane.write_pointer[3]$_DFFE_PN0P_/CLK at 4.218, mean 2.328; 219 of 953 port registers over
   fail port_skew/shift/ss_100C_1v60/scan_clk: 6.0091 ns (at most 1.2), g_lane[10].u_lane.write_pointer[3]$_DFFE_PN0P_/CLK at 12.68, mean 6.675; 715 of 953 port registers over
   fail port_skew/shift/tt_025C_1v80/scan_clk: 3.071 ns (at most 1.2), g_lane[10].u_lane.write_pointer[3]$_DFFE_PN0P_/CLK at 6.669, mean 3.598; 365 of 953 port registers over
   fail slew/func/ff_n40C_1v95: 2 pins over; worst load_slew174790/A 0.5277 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 0.5187 ns (at most 0.5)
   fail slew/func/ss_100C_1v60: 4739 pins over; worst load_slew174790/A 1.137 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 1.123 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 436.93 ps (at most 150), g_lane[5].u_lane.g_slot[2].stored_towers[53]$_DFF_P_/CLK; 5554 of 13956 pins over
   fail slew/func/tt_025C_1v80: 84 pins over; worst load_slew174790/A 0.7462 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 0.7345 ns (at most 0.5)
   fail slew/shift/ff_n40C_1v95: 2 pins over; worst load_slew174790/A 0.5277 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 0.5187 ns (at most 0.5)
   fail slew/shift/ss_100C_1v60: 4739 pins over; worst load_slew174790/A 1.137 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 1.123 ns (at most 0.5)
   fail slew/shift/tt_025C_1v80: 436.93 ps (at most 150), g_lane[5].u_lane.g_slot[2].stored_towers[53]$_DFF_P_/CLK; 5554 of 13956 pins over
   fail slew/shift/tt_025C_1v80: 84 pins over; worst load_slew174790/A 0.7462 ns (at most 0.5), g_lane[5].u_lane.u_core_reset_sync.u_bypass/S 0.7345 ns (at most 0.5)

Figures of the run: functional setup +0.276 ns at ss, hold +0.090 ns at ff,
IR drop 1.88% on VDD and 1.72% on VSS, power 164.92 mW.
