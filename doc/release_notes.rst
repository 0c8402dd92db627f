.. ===========================================================================
.. release_notes.rst: release 1.0 of the VRF and LDS operand block
.. ===========================================================================

=====================================================
VRF and LDS operand block: release notes, release 1.0
=====================================================

1. Release
==========

Release 1.0 delivers stepping A0 of the block: the four hardened slices
(``vrf_slice``) under the top (``vrf_top``), routed to GDS in ASAP7 for
1,066 MHz, with their hand-off views (``make handoff``). Its figures come
from one ``make signoff`` run from a fresh clone with an empty build
folder, run signoff-release-1 at commit ``048b809``. A0 is not signed off:
the slice passes, and the top is open on its static IR drop.

2. Steppings
============

The steppings are as follows.

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.0
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice SIGNOFF PASS, top SIGNOFF OPEN (IR);
          reset-synchronizer change ``abf2889``       own checks pass but for placed instances
A1        A0 with two metal-only changes: the first   RTL patches, interface, testbench cases;
          tries' bank priority below two write-       one ECO run of each level, over its gate
          buffer entries, and the LDS conflict flag   budgets (slice 57, top 137 gates) and the
          at STATUS bit 0                             top 1,285 ps short of setup; no sign-off
========= =========================================== ===========================================

3. What was run
===============

Run signoff-release-1 built both A0 levels from the repository and ran
sign-off's every check on each, then the project's own checks. The results
are given below (runs/signoff_runs.rst, section 1).

================================ ======================== ========================
Figure                           vrf_slice                vrf_top
================================ ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF OPEN (ir)
Setup at SS                      +90.2 ps                 +15.2 ps
Hold (worst corner)              +5.2 ps                  +8.7 ps
Static IR drop                   0.27%                    open: sign-off 42.9% VDD
                                                          (band), 3.28% VSS; own
                                                          check 1.22%
Power                            103.6 mW                 517.3 mW
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
================================ ======================== ========================

The own checks of the same build passed: scan shift through 8 and 36
chains, the four-state reset, flat timing across the levels (hold +5.1 ps at
FF) and grid-drop (1.22%). The targets check passed 8 of 9 targets.

After the run, the top's M8 straps in the band under the slices were mended
(commit ``f835040``), and sign-off's IR check alone was run on the mended
layout (run ir-top-d): the band's drop was gone, and the worst nodes were the
slices' centres, 2.66% on VDD and 2.80% on VSS. Outside sign-off, ``make mutant-proofs`` proves the
slice's two surviving mutants equal to the RTL, ``make replay-carry``
catches the top's surviving control mutant, ``make model`` checks the
Murphi models, and ``make a1-bench`` runs the A1 testbench on the A1 copy.

4. What was not run
===================

* A whole sign-off run of the top with the mended band straps.
* A whole sign-off run of either A1 level, and its hand-off views. The A1
  ECO ran once with sign-off's frozen, equivalence, placement and routing
  groups (runs/a1_eco.rst).
* Sign-off with ``--release``.

5. Open items
=============

``signoff/pending`` lists what stays open, each with its figure and cause:
the placed-instance target (181,653 against about 112,000), and the top's
IR drop, which sign-off reads with each slice's current drawn at the
slice's centre column (a fault of the command), with the own grid-drop check
standing in. Every SRAM figure rests on the SRAMs' typical-only views and is
an estimate.
