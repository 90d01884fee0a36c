Tree stage against global routing: where the setup gap arises
==============================================================

Run R72 left out the tree stage's setup repair on a tree that met setup, and
global routing then ended 3.191 ns short, below the floor for detailed
routing. This record measures, path by path, how far the timing of a tree
layout moves between the placement estimate that the tree stage times with
and the global routes of the same layout, before any repair on them. It
sorts the change by cause and by unit, and follows the layout without the
tree repair through detailed routing and the ECO stage.

Runs
----

The layout was built from the current RTL and flow with ``THREADS=4`` and
``ROUTE_THREADS=4``. Its synthesis and detailed placement are those of
release run R77 (``placed.def`` is the same byte for byte). The make setting
``TREE_SETUP_REPAIR=0`` leaves out the tree stage's setup repair, as R72 did.
Its hold repair stays.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - R77
     - No tree stage setup repair
   * - Tree stage: setup repair
     - 480 resized, 383 buffers
     - none
   * - Tree stage: worst setup slack (ns)
     - +0.237
     - +0.210
   * - Right after global routing (ns)
     - -2.417
     - -0.978
   * - Global-route repair of slew, load and wire length
     - 6,951 resized, 10,152 buffers
     - 7,193 resized, 10,138 buffers
   * - Global-route repair of setup
     - 16,059 resized, 9,244 buffers in, 2,610 out
     - 17,107 resized, 9,402 buffers in, 2,667 out
   * - End of the global-route stage (ns)
     - +0.088
     - -1.356
   * - Entering detailed routing (ns)
     - -0.061
     - -2.035
   * - Routed and extracted (ns)
     - +0.025
     - -0.233
   * - After the ECO stage (ns)
     - +0.355
     - -0.051

In the current flow the tree stage's setup repair is small. In R77 its first
row found no end below the margin, its trials were taken back, and it kept
480 resized cells and 383 buffers, where runs record 18 counted 8,131 to
10,293 rebuffer cells after the tree. The large repair is the global-route
stage's, with or without the tree repair. Without it the layout stays above the floor of -2.5 ns and is
routed. The lane misses of global routing are gone after detailed routing,
and the routed layout misses by 0.233 ns on the window's ``pass[*][6]`` ends,
which the ECO stage brings to -0.051 ns.

How the gap is measured
-----------------------

``make tree-gap`` reads a tree layout (``GAP_DB``, by default the build's
``cts.odb``) in one session. It times the layout at the placement estimate,
routes it as the global-route stage does and times it again on the routes.
It takes the worst 200 setup ends at the slow corner at each estimate and the
worst paths into and out of the SRAMs, and for each end its worst path at
global routing. Each path is reported at both estimates, pinned to its pins,
and ``scripts/tree_gap.py`` splits the change of slack into its parts, which
must add up to the change on every path. The slack that a path loses is
sorted by cause:

* wire estimate: cell and wire delay on the data path, on nets whose routed
  wire load is less than twice the estimate's or less than 5 fF more;
* nets taken round: the same on the other nets, the detours of global
  routing, with the cell behind such a net;
* clock skew: launch latency less capture latency and the pessimism credit,
  without the clock gates;
* clock gates: the change of the gates' own delay (``CLK`` to ``GCLK``);
* setup time, which follows the slew at the end.

The script fails on a report whose parts do not add up (seen with one arc's
delay changed by hand) and on a row it cannot read.

Results
-------

The tables of this section are written by ``scripts/tree_gap.py`` (``make
tree-gap`` and ``make tree-gap-trials``, in the build's
``reports/tree_gap/tree_gap.rst``). On the layout without the tree repair
(353 paths):

.. list-table::
   :header-rows: 1

   * - Unit
     - Paths
     - Worst slack tree / GR (ns)
     - Slack lost, mean (ns)
     - Wire estimate (ns)
     - Nets taken round (ns)
     - Clock skew (ns)
     - Clock gates (ns)
     - Setup time (ns)
   * - lanes
     - 55
     - +2.007 / -0.978
     - 0.316
     - +0.146
     - +0.146
     - +0.006
     - 0.000
     - +0.018
   * - output ports
     - 1
     - +0.578 / -0.360
     - 0.938
     - +0.978
     - 0.000
     - -0.047
     - +0.007
     - 0.000
   * - window
     - 192
     - +0.210 / -0.302
     - 0.293
     - +0.302
     - +0.010
     - -0.024
     - +0.006
     - -0.002
   * - aligner
     - 1
     - +2.719 / -0.221
     - 2.939
     - +2.435
     - 0.000
     - +0.486
     - 0.000
     - +0.019
   * - sums
     - 21
     - +0.387 / -0.101
     - 0.497
     - +0.378
     - 0.000
     - +0.114
     - +0.005
     - 0.000
   * - readout
     - 3
     - +0.892 / +0.105
     - 1.143
     - +0.528
     - +0.296
     - +0.277
     - 0.000
     - +0.042
   * - SRAM ports
     - 80
     - +1.970 / +1.149
     - 0.553
     - +0.259
     - +0.154
     - +0.136
     - +0.001
     - +0.004

R77's tree gives the same split: on its 353 paths the window loses 0.318 ns
to the wire estimate and 0.050 ns to detours on average, and the lanes
0.112 ns and 0.486 ns.

The worst end at global routing is a lane 1 flag, which met by 3.065 ns at
the tree stage:

::

    g_lane[1].u_lane.header_flags[2]   tree +3.065   GR -0.978
      wire estimate +0.056, nets taken round +3.427, setup +0.560
      stored_marks[2]/Q  sdfrtp_1   0.0171 pF -> 0.1766 pF, slew at the load 0.197 ns -> 1.634 ns
      _055242_/Y         o21ai_1    0.0096 pF -> 0.0775 pF, slew at the load 0.357 ns -> 2.366 ns

The second net runs 47 um from driver to load and is routed over 365.7 um.
The first spans about 65 um and is routed over 945.3 um. Both lie near the
north edge of lane 1 (x about 500 um, y 915 um to 980 um). In R77's tree the
worst end is another bit of the same flags, ``header_flags[0]``, at
+3.361 ns and -2.417 ns. The same kind of net ends the global-route stage:
after the repair and its reroute, the worst end is lane 0's
``status_flags[3]``, whose ``a32o_1`` drives 0.246 pF with 3.9 ns of slew.
Each reroute adds overflow, from 6,771 tracks after the first route to 11,144
after the repair. These are the detours of lane 0's corner that runs records
09 and 14 describe. After detailed routing and extraction the worst flag
end is lane 10's at +1.648 ns, though lane 0 keeps pins at up to 1.20 ns of
slew (``cfg_payload``, ``stored_marks``).

The window's carry chains lose 0.3 ns to 0.75 ns to the wire estimate alone,
with no detour and no change of skew. Over the 3,457 nets on the paths, the
routed wire load is 1.18 times the estimate's at the median, 1.48 times in
all and 1.375 times without the 56 detours. It grows with the length of the
net:

.. list-table::
   :header-rows: 1

   * - Estimated length (um)
     - Nets
     - Routed length over estimated
     - Routed wire load (fF/um)
     - Routed wire load over estimated
     - Routed length on met3 and met4
   * - below 50
     - 2,395
     - 1.83
     - 0.107
     - 1.14
     - 12%
   * - 50 to 200
     - 276
     - 1.30
     - 0.164
     - 1.27
     - 34%
   * - 200 to 500
     - 154
     - 1.27
     - 0.182
     - 1.40
     - 44%
   * - above 500
     - 173
     - 1.18
     - 0.211
     - 1.55
     - 54%

The estimated length is the estimate's wire load over the platform's met1
figure of 0.172 fF/um. The routed length counts one gcell for each wire,
which makes short nets look long. Nets over 500 um carry 0.211 fF per routed
um against the estimate's 0.172 fF/um, although only about half of their
length is on met3 (0.215 fF/um) and met4 (0.148 fF/um). Vias and pin access
add the rest; they were not split out. The repair chains of the aligner and
``scan_out[10]`` (100 fF to 170 fF a stage) come to 1.4 to 1.8 times their
estimate.

The clock latencies grow by about 0.6 ns at both ends of the window's paths,
0.44 ns of it on the trunk: the second and third trunk stages load 0.289 pF
and 0.274 pF at the estimate and 0.444 pF and 0.477 pF on the routes, and
their inverters slow by 0.13 ns and 0.22 ns. Where launch and capture hang on
the same stages this cancels. Where they do not, the skew moves by 0.11 ns
(sums) to 0.49 ns (aligner). The clock gate copies keep their delay (``CLK``
to ``GCLK`` 0.408 ns at both estimates on the window's worst path), and no
gate enable is among the worst paths, so the gates add at most 0.007 ns to
any unit.

Calibrated estimates
--------------------

``make tree-gap-trials`` times the same ends at the placement estimate with
the signal wire's resistance and capacitance scaled from the met1 figures.
The errors are the median of the estimate's slack less the routed one, on
the ends that lose at most 0.05 ns to detours (a positive error is an
estimate that is too hopeful):

.. list-table::
   :header-rows: 1

   * - Signal wire
     - Window worst / median error (ns)
     - Sums worst / median error (ns)
     - Lanes worst / median error (ns)
     - SRAM ports worst / median error (ns)
   * - met1, as now
     - +0.210 / +0.257
     - +0.387 / +0.608
     - +2.007 / +0.108
     - +1.970 / +0.504
   * - x1.1
     - -0.026 / +0.110
     - +0.224 / +0.483
     - +1.656 / +0.072
     - +1.785 / +0.355
   * - x1.2
     - -0.261 / -0.029
     - +0.060 / +0.289
     - +1.303 / +0.035
     - +1.597 / +0.208
   * - x1.3
     - -0.497 / -0.149
     - -0.097 / +0.093
     - +0.945 / -0.003
     - +1.408 / +0.163
   * - x1.4
     - -0.732 / -0.282
     - -0.261 / -0.104
     - +0.586 / -0.041
     - +1.216 / +0.074

Global routes without capacity limits (``-infinite_cap``) were tried as
routes without detours, but they are not that: they left -1.302 ns, with
``scan_out[10]`` and the aligner worse than on the normal routes, so they
were not used.

Trial of the calibrated estimate
--------------------------------

``TREE_WIRE_SCALE=1.2`` prices the tree stage's signal wire at 1.2 times the
met1 figures, with the stage's setup repair in place, from the same
placement. The tree then missed by 0.234 ns on 11 window ends before its
repair, and the repair sized and buffered the whole design again:

::

    Iter | Removed | Resized | Inserted | ... | WNS    | TNS  | Viol
       0 |       0 |       0 |        0 | ... | -0.234 | -0.9 |   11
      2b |    3395 |   13773 |    28207 | ... | -0.056 | -5.7 |   49
   final |    3395 |   19756 |    28207 | ... |  0.271 |  0.0 |    0

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - R77
     - Signal wire x1.2 at the tree stage
   * - Tree stage: setup repair
     - 480 resized, 383 buffers
     - 19,756 resized, 28,207 buffers in, 3,395 out
   * - Right after global routing (ns)
     - -2.417
     - -1.840
   * - Global-route repair of slew, load and wire length
     - 6,951 resized, 10,152 buffers
     - 920 resized, 964 buffers
   * - Global-route repair of setup
     - 16,059 resized, 9,244 buffers in, 2,610 out
     - 5,322 resized, 913 buffers in, 629 out
   * - Cell area after global routing (um2)
     - 2,721,636
     - 2,751,650
   * - Routed and extracted (ns)
     - +0.025, no antenna violation
     - +0.005, 354 antenna violations
   * - After the ECO stage (ns)
     - +0.355
     - +0.070, no router or antenna violation

``make tree-gap`` on the trial's tree confirms both causes. The window's
worst end at global routing is -0.053 ns (-0.302 ns without the trial), and
the worst end overall is lane 0's ``header_flags[6]``, +2.735 ns at the tree
stage and -1.840 ns on the routes, 3.525 ns of it on nets taken round.

The calibrated estimate moves the repair from global routing to the tree
stage, as it should, but the tree stage's repair answers a miss of 0.234 ns
on 11 ends with 28,207 buffers, about 9,000 more than the two repairs of R77
put in together, and 30,000 um2 more cell area. The lane detours at global
routing stay (-1.840 ns). It is not kept as a default. It would pay only with
a tree-stage repair that mends the ends that miss and leaves the rest of the
design alone (``-few_cells`` was tried in runs record 18 and not taken).

Cause and fix
-------------

The gap has two causes of its own size:

#. The placement estimate prices all signal wire at the met1 figures along
   the estimated tree. The routes are 14% heavier on short nets and 40% to
   55% on nets over 200 um. This takes 0.3 ns to 0.6 ns from the window and
   the sums, up to 2.4 ns from chains of long repair wires, and it is the
   miss that is left after detailed routing. A calibrated estimate at
   placement and the tree stage fixes it where it arises. The signal wire at
   1.2 times the met1 figures brings the window within 0.03 ns of its routed
   slack. Long nets need about 1.5 times, so a length-dependent estimate (or
   one scaled by the net's extent) would also cover the sums and the long
   chains. With the tree stage's repair as it is, the calibrated estimate
   costs about 9,000 buffers (trial above), so it needs a repair there that
   changes only the paths that miss.
#. Global routing takes short nets in the corner of lane 0 and lane 1 round
   the congestion, 8 to 15 times their length, and each repair's reroute adds
   more. This gives the worst ends at global routing in both layouts here,
   and most likely R72's -3.191 ns, which was not rebuilt. No repair at the
   tree stage can foresee it, since those nets meet by 3 ns there, and the
   detailed router does not repeat it. The fix lies in the corner's
   congestion, with more room for the lane 0 and lane 1 cells at placement,
   or in gating detailed routing on the ends that are not taken round.

A second repair on the final global routes was tried for the second cause
(``estimate_parasitics -global_routing``, ``repair_design`` and
``repair_timing`` in another incremental session after the first). It
resized 1,385 and 5,798 more cells and put in 1,395 and 53 more buffers, its
own reroute took other lane 0 nets round (``word[49]`` behind nets of
0.246 pF and 0.221 pF), and the stage ended at -1.256 ns against -1.356 ns.
It was not kept.

The clock trunk's routed stages load 1.2 to 1.7 times their estimate. That
costs the sums and the aligner 0.1 ns to 0.5 ns of skew and raises the core
insertion by about 0.6 ns. Balancing the taps on trunk loads scaled to their
routed figures would fix it at the tree stage. The clock gates are not a
cause.

Not checked
-----------

R72 itself was not rebuilt: its commit carried a change that was not kept,
and the driver sizes and chain order came after it. The end that misses
after the ECO stage was not looked up, and nothing was signed off. The ECO
stage cleared the 354 antenna violations of the trial's routed layout, and
where they came from was not looked into. Detailed routing read -2.035 ns on
entry where the global-route stage had ended at -1.356 ns on the same layout
(R77: -0.061 ns against +0.088 ns), which was not followed up. The split into
causes gives a cell's change to its own net, or to its input's net where
that one is taken round, so a cell that slows for both is counted once,
under one cause. Only the slow corner in functional mode was compared.

What the flow took
------------------

The two make settings of the measurement (``TREE_SETUP_REPAIR`` and
``TREE_WIRE_SCALE``) were used for these two layouts alone and are not part
of the flow. The flow took the first cause's fix in another form: every
stage now prices wires with values fitted per layer to run R77's extraction
(specification, Wire estimates), and the tree stage's setup repair changes
only a few cells of the paths that fail, so that the calibrated estimate no
longer sets off a repair of the whole design. The runs table lists the
layout without the tree stage's setup repair as R82 and the trial with the
scaled wire as R83. ``make tree-gap`` stays for the measurement. Runs record
21 gives the layouts of the flow with these changes.
