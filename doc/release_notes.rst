.. ===========================================================================
.. release_notes.rst: release 1.0 of the VRF and LDS operand block
.. ===========================================================================

=====================================================
VRF and LDS operand block: release notes, release 1.0
=====================================================

1. Release
==========

Release 1.0 delivers stepping A0 of the block, the four hardened slices
(``vrf_slice``) under the top (``vrf_top``), routed to GDS in ASAP7 for
1,066 MHz, and stepping A1, the metal-only respin built on the A0
databases, with the hand-off views of both (``make handoff``, ``make
handoff STEPPING=a1``). Every figure comes from one ``make signoff`` from a
fresh clone with an empty build folder, run signoff-release-3. Its A0 part
ran at commit ``3f6924c`` and its A1 part at commit ``27fa7b2``, to which
the clone was moved while A0 ran; the commits between them change only the
A1 sources, the A1 ECO and documents ("Whole sign-off runs", section 1).
Neither stepping is signed off, because sign-off's IR check at the top
stays open as a 'tool:' row.

2. Steppings
============

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.0
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice SIGNOFF PASS; top SIGNOFF OPEN on
          reset-synchronizer change ``abf2889``       the IR tool row alone; own checks pass
                                                      but for placed instances
A1        A0 with two metal-only changes: the first   slice SIGNOFF PASS; top SIGNOFF OPEN on
          tries' bank priority below two write-       the IR tool row alone; the flag's gate
          buffer entries (23 spare gates), and the    count (37 against about 10) open
          LDS conflict flag at STATUS bit 0 (37
          spare gates, against about 10)
========= =========================================== ===========================================

3. What was run
===============

Run signoff-release-3 built both A0 levels from the repository, ran
sign-off's every check on each and then the project's own checks, and then
built both A1 levels by the ECO on those A0 databases, ran sign-off's every
check on each and the A1 checks ("Whole sign-off runs", sections 1 and 2).

================================ ======================== ======================== ======================== ========================
Figure                           vrf_slice                vrf_top                  vrf_slice_a1             vrf_top_a1
================================ ======================== ======================== ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF OPEN (ir)        SIGNOFF PASS             SIGNOFF OPEN (ir)
Setup at SS                      +90.2 ps                 +21.8 ps                 +61.8 ps                 +8.9 ps
Hold (worst corner)              +5.2 ps                  +10.1 ps                 +5.2 ps                  +10.1 ps
Static IR drop                   0.27%                    open (tool): 2.66% VDD,  0.27%                    open (tool): 2.80%
                                                          2.80% VSS; own 1.15%
Power                            103.6 mW                 517.1 mW                 103.6 mW                 517.1 mW
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20       27 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%              100%, 100%               100%, 98.6%
Spare gates and flops used                                                         23 and 1                 37 and 1
Layers below M1 against A0                                                         no difference            no difference
================================ ======================== ======================== ======================== ========================

The own checks of the A0 build passed but for the placed-instance target:
scan shift through 8 and 36 chains, the four-state reset, flat timing across
the levels (setup +16.6 ps at SS, hold +5.1 ps at FF) and grid-drop (1.15%
on VDD, 1.10% on VSS).

Outside sign-off, ``make mutant-proofs`` proves the A0 slice's two
surviving mutants equal to the RTL, ``make replay-carry`` catches the top's
surviving control mutant, ``make model`` checks the Murphi models, ``make
a1-bench`` runs the A1 testbench (12 of 12 runs pass), ``make a1-refcheck``
checks the reference model on an A1 trace, ``make a1-flag-proof`` proves
the A1 flag's set term over the lanes equal to its per-bank form, and
``make a1-checks`` compares the GDS below M1, the spare use and the
equivalence of both A1 levels.

4. What was not run
===================

* Flat timing across the A1 levels, and the other own checks on A1.
* Sign-off with ``--release``.
* A second ``make signoff`` at one commit for both steppings: the A1 part of
  run signoff-release-3 ran at a later commit than its A0 part, in the same
  clone and build folder.

5. Open items
=============

``signoff/pending`` lists what stays open, each with its figure and cause:
the placed-instance target (181,709 against about 112,000); the top's IR
drop at both steppings, which sign-off reads with each slice's current
drawn at the slice's centre column (a fault of the command), with the own
grid-drop check standing in; and the A1 conflict flag's gate count (37
against about 10). Every SRAM figure rests on the SRAMs' typical-only views
and is an estimate.
