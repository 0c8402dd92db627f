.. ===========================================================================
.. release_notes.rst: release 1.5 of the VRF and LDS operand block
.. ===========================================================================

=====================================================
VRF and LDS operand block: release notes, release 1.5
=====================================================

1. Release
==========

Release 1.5 delivers stepping A0 of the block, the four hardened slices
(``vrf_slice``) under the top (``vrf_top``), routed to GDS in ASAP7 for
1,066 MHz, and stepping A1, the metal-only respin built on the A0
databases, with the hand-off views of both (``make handoff``, ``make
handoff STEPPING=a1``). Every figure comes from run signoff-release-8, one
``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of
commit ``4b0c986`` with an empty build folder ("Whole sign-off runs",
section 1). Sign-off passes at all four levels, and the project's own
checks and the A1 checks pass, so the block is signed off in this release.

2. Changes since release 1.4
============================

* The slice's flow writes the clock latency of its port registers in a
  stage of its own, from its final extraction and read from the clock pin
  without the driving cell that the slice's constraints put on its ports
  (specification, section 2.3). The latency that the top's tree balanced
  against held that cell's delay, 23 ps at SS, so every slice's port
  registers came early and u_slice3's lay 33.2 ps from the top's mean.
* The top's tree stage aims the middle of each slice's port registers 10 ps
  before the top's estimated mean, for the routed tree, which brings the
  top's mean further forward than the slices' clock pins.
* The top's layout gives the registers that the A1 flag's lane terms feed
  in A0 60 ps more setup uncertainty, so that the flag's spare gates on
  those terms leave the A0 paths through them their slack
  (specification, section 10.4). Sign-off, flat timing and the hand-off
  views do not read it.
* Every stage of the flow reruns when its level's constraints change.
* The A1 flag's map was carried onto the new top by ``eco/retap_map.py``.

3. Steppings
============

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.5
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice and top SIGNOFF PASS; own checks pass
          reset-synchronizer change ``abf2889`` and
          the core-reset change ``ae4da60``
A1        A0 with two metal-only changes: the first   slice and top SIGNOFF PASS; own checks and
          tries' bank priority below two write-       A1 checks pass
          buffer entries (23 spare gates), and the
          LDS conflict flag at STATUS bit 0 (36
          spare gates)
========= =========================================== ===========================================

4. What was run
===============

Run signoff-release-8 built both A0 levels from the repository and both A1
levels by the ECO on those A0 databases, ran sign-off's every check on each
level, and then the project's own checks of both steppings and the A1
checks.

================================ ======================== ======================== ======================== ========================
Figure                           vrf_slice                vrf_top                  vrf_slice_a1             vrf_top_a1
================================ ======================== ======================== ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Setup at SS                      +79.6 ps                 +8.2 ps                  +44.7 ps                 +9.2 ps
Hold (worst corner)              +5.3 ps                  +10.0 ps                 +5.1 ps                  +9.4 ps
Static IR drop                   0.26%                    1.39%                    0.26%                    1.39%
Power                            103.5 mW                 516.3 mW                 103.5 mW                 516.2 mW
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20       28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%              100%, 100%               100%, 98.6%
Spare gates and flops used                                                         23 and 1                 36 and 1
================================ ======================== ======================== ======================== ========================

The own checks of A0 passed scan shift (8 and 36 chains), the four-state
reset, the ready outputs (515.6 ps at SS against 1,406 ps), the drop path
(0.89% on each rail, 1.93% and 1.92% with the one-node bound) and all nine
targets, the placed instances among them (180,426, every kind within its
plan). Flat timing passed setup (+5.5 ps at SS) and hold (+7.2 ps at SS,
+5.3 ps at FF), with every slice's port registers within 20.9 ps of the
top's mean at SS and 21.5 ps at FF. The own checks of A1 passed with the
same figures within 1 ps (flat setup +6.5 ps at SS) and both ECO flops
known from reset release. The A1 checks passed: no difference below M1 at
either level, 23 spare gates and one flop in the slice and 36 and one in
the top with no A0 cell moved, each check failing on its bad input, and
both A1 netlists proved equal to the A1 sources.

5. What was not run
===================

* Sign-off with ``--release``.
* The hand-off views were written from this run's databases after it
  (integration notes, section 2), outside ``make signoff``.

6. Open items
=============

No item is open. Every SRAM figure rests on the SRAMs' typical-only views and
is an estimate.
