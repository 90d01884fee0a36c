Verification status
===================

The bench passes its twelve runs on the RTL in 34 to 50 s of sign-off time,
and on the synthesized and final netlists from three random starts and from
all ones (runs R10 and R11). Coverage is 99.7% of lines and 98.8% of
branches. The mutation check catches 28 of 30 mutants over all modules and 18
of 20 in control logic on R10's sources.

The first mutation run caught 20 of 30. It only started once the
configuration selects and the energy-sum widths were rewritten in forms that
every front end reads alike, because the mutation flow's reading of the RTL
gave other Ex, Ey and multiplicities than simulation. New search, reset and
overrun rounds in the skew run, all rotated over the eleven lanes, brought it
to 29 of 30.

Survivors that the bench does not catch, with the reason found:

* A lane's core view of its own rx reset stuck at 0. The receiver still
  clears its read pointer, so the lane fails its next read and drops out of
  alignment within the three cycles in which the specification allows either
  outcome.
* A crossing-0 search hit at a buffer distance of 2, and one at a distance
  of 6. A lane would have to stand outside the specified skew window, or on an
  exact timing tie, to reach them.

Weaknesses of the bench that are known:

* It does not exercise scan or ``test_mode``, and the scan capture procedure
  has no simulation. Shift is covered by the project's own scan shift check.
* Between a reset and the first crossing 0 after ``bc0`` it checks results
  loosely (zero data, flags only), not their timing.
* The window stage's unit tests change thresholds only together with a new
  map, so the cycle in which thresholds 0 to 3 and 4 to 7 are taken is not
  checked by them.
* The four-state reset check drives only zero lane data and no ``l1a``, so
  only the idle readout link is checked for unknown values.
* ``check_floorplan.py`` traces chains on the placed DEF only; on the final
  DEF it does not follow the buffers that routing repair adds.
