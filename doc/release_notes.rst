.. ===========================================================================
.. release_notes.rst: release 1.1 of the VRF and LDS operand block
.. ===========================================================================

=====================================================
VRF and LDS operand block: release notes, release 1.1
=====================================================

1. Release
==========

Release 1.1 delivers stepping A0 of the block, the four hardened slices
(``vrf_slice``) under the top (``vrf_top``), routed to GDS in ASAP7 for
1,066 MHz, and stepping A1, the metal-only respin built on the A0
databases, with the hand-off views of both (``make handoff``, ``make
handoff STEPPING=a1``). Every figure comes from one ``make signoff`` from a
fresh clone of commit ``943feb1`` with an empty build folder, run
signoff-release-4 ("Whole sign-off runs", section 1). Sign-off passes at
every level of both steppings. The block is not signed off, because two
targets of the project's own checks stay open: the placed-instance count
and the A1 conflict flag's spare gates.

2. Changes since release 1.0
============================

The routed layouts of both steppings are those of release 1.0: the slice's
and the top's DEFs and netlists are the same, and the A1 ECO places the same
gates. The changes are these:

* The slice abstract gives its M6 supply straps as segments between the
  top's M7 strap crossings. Sign-off's IR check at the top, which draws a
  block's current at the centre of each supply pin shape, then reads 1.39%
  on VDD and 1.35% on VSS instead of 2.66% and 2.80%, and passes. The open
  rows of both tops and the project's own mesh check that stood in for
  them are removed.
* The A1 testbench runs its one-entry priority case in each of the four
  write-buffer banks, so the A1 slice's draw of all mutants catches 28 of
  30 (27 in release 1.0).
* ``make signoff`` signs off the A0 levels beside the A1 levels, and took
  3 h 48 min instead of 5 h 43 min.

3. Steppings
============

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.1
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice and top SIGNOFF PASS; own checks
          reset-synchronizer change ``abf2889``       pass but for placed instances
A1        A0 with two metal-only changes: the first   slice and top SIGNOFF PASS; the flag's
          tries' bank priority below two write-       gate count (37 against about 10) open
          buffer entries (23 spare gates), and the
          LDS conflict flag at STATUS bit 0 (37
          spare gates, against about 10)
========= =========================================== ===========================================

4. What was run
===============

Run signoff-release-4 built both A0 levels from the repository and both A1
levels by the ECO on those A0 databases, ran sign-off's every check on each
level, the A0 pair beside the A1 pair, and then the project's own checks
and the A1 checks ("Whole sign-off runs", section 1).

================================ ======================== ======================== ======================== ========================
Figure                           vrf_slice                vrf_top                  vrf_slice_a1             vrf_top_a1
================================ ======================== ======================== ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Setup at SS                      +90.2 ps                 +21.8 ps                 +61.8 ps                 +8.9 ps
Hold (worst corner)              +5.2 ps                  +10.1 ps                 +5.2 ps                  +10.1 ps
Static IR drop                   0.27%                    1.39%                    0.27%                    1.39%
Power                            103.6 mW                 517.1 mW                 103.6 mW                 517.1 mW
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20       28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%              100%, 100%               100%, 98.6%
Spare gates and flops used                                                         23 and 1                 37 and 1
Layers below M1 against A0                                                         no difference            no difference
================================ ======================== ======================== ======================== ========================

The own checks of the A0 build passed but for the placed-instance target:
scan shift through 8 and 36 chains, the four-state reset, and flat timing
across the levels (setup +16.6 ps at SS, hold +5.1 ps at FF, the slices'
port registers within 27.4 ps of the top's mean). The A1 checks passed but
for the top's spare gates: both GDS comparisons (no difference below M1, and
a fail on a copy with one cell moved), spare use (23 gates and one flop in
the slice, 37 and one in the top against at most 10), and eqcheck proved
both A1 netlists equal to the A1 sources. ``make signoff`` ended with exit
status 2 because of those two targets.

Outside sign-off, ``make mutant-proofs`` proves the A0 slice's two
surviving mutants equal to the RTL, ``make replay-carry`` catches the top's
surviving control mutant, ``make model`` checks the Murphi models, ``make
a1-bench`` runs the A1 testbench, ``make a1-refcheck`` checks the reference
model on an A1 trace, and ``make a1-flag-proof`` proves the A1 flag's set
term over the lanes equal to its per-bank form. These were not run again
for this release.

5. What was not run
===================

* Flat timing across the A1 levels, and the other own checks on A1.
* Sign-off with ``--release``.

6. Open items
=============

``signoff/pending`` lists what stays open, each with its figure and cause:
the placed-instance target (181,709 against about 112,000) and the A1
conflict flag's gate count (37 against about 10). Every SRAM figure rests
on the SRAMs' typical-only views and is an estimate.
