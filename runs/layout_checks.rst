.. ===========================================================================
.. layout_checks.rst: the placement checks seen to fail on bad inputs
.. ===========================================================================

========================================
Layout checks on bad inputs
========================================

1. Checks
=========

The last layout stage (``6_check``) holds the placed slice and the top to
their constraints, floorplan and scan targets, and make stops when any of
them fails. It reads the placed database with the level's constraints,
times it on estimated parasitics, and then judges the following:

* every SDC query matches an object (checked as the constraints are read, at
  every stage),
* no endpoint is unconstrained,
* every macro is fixed, inside the core, on the manufacturing grid and clear
  of every other macro,
* every supply pin of every instance is on a supply net of its kind, and the
  grid of each supply is connected,
* the utilization, keep-outs, pin sides, macro orientation and facing pairs,
  scan chains, spare share and reach, and routing layers, which
  ``flow/check_floorplan.py`` holds to the flow's settings and the
  specification's limits.

2. Bad inputs
=============

Each check was run once on a copy of the placed slice (commit ``c892086``)
with one fault put in. The results are given below. In every case the stage
exited with 1.

================================ ================================================ =====================================================================
Fault                            Input                                            Message
================================ ================================================ =====================================================================
SDC query that matches nothing   a false path to ``u_old_arbiter/grant_q_reg/D``  ``1 SDC queries match nothing``
unconstrained endpoints          the SDC without the port budgets                 ``3254 unconstrained endpoints``
illegal macro                    one SRAM moved onto its neighbour, turned R90    ``lies outside the core``, orientation ``MY R0 R90``, pairs fail
overlapping macros               one SRAM moved 5 um onto its neighbour           ``overlaps``, 1590 cells in the keep-outs, pairs fail
unconnected supply pin           ``VDD`` of one scan flop disconnected            ``1 supply pins are unconnected``
================================ ================================================ =====================================================================

The spare check failed on the first two spare placements, which were too
sparse: 27.4 um of reach in the slice, where the legalizer had moved the grid
points on the SRAMs unevenly, and 156.4 um in the top, which had no group in
the rows under the slices.

On the good databases all 17 slice checks and all 19 top checks pass. The
moved macro also broke the grid's connection (``PSM-0069`` on both
supplies), which the supply check reports as well.

3. Not checked
==============

The early sign-off run on each level's ``5_stitch.def`` waits for the
sign-off configurations. A trial early run of the slice from a scratch
configuration passed its lock, placement (taps), exceptions and constrained
checks, and failed sdc only because that configuration listed no port
budgets.
