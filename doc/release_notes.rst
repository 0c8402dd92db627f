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
handoff STEPPING=a1``). The A0 figures come from one ``make signoff`` run
from a fresh clone with an empty build folder, run signoff-release-2 at
commit ``ee3105a``. The A1 figures come from ``make a1-signoff`` in the same
build folder after it, at commit ``7722ee9``, with the groups that read the
bench list run again at commit ``240d304`` (section 3). Neither stepping is
signed off.

2. Steppings
============

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.0
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice SIGNOFF PASS; top SIGNOFF OPEN on
          reset-synchronizer change ``abf2889``       the IR tool row alone; own checks pass
                                                      but for placed instances
A1        A0 with two metal-only changes: the first   slice: every check passed but the design
          tries' bank priority below two write-       check (bench list of 14 runs, mended);
          buffer entries (23 spare gates), and the    top: open on the flag's setup (-179.7 ps)
          LDS conflict flag at STATUS bit 0 (37       and IR (tool row), slew over the limit on
          spare gates, against about 10)              seven pins of the flag's spare gates
========= =========================================== ===========================================

3. What was run
===============

Run signoff-release-2 built both A0 levels from the repository and ran
sign-off's every check on each, then the project's own checks
("Whole sign-off runs", section 1).

================================ ======================== ========================
Figure                           vrf_slice                vrf_top
================================ ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF OPEN (ir)
Setup at SS                      +90.2 ps                 +21.8 ps
Hold (worst corner)              +5.2 ps                  +10.1 ps
Static IR drop                   0.27%                    open (tool): sign-off
                                                          2.66% VDD, 2.80% VSS;
                                                          own check 1.15%
Power                            103.6 mW                 517.1 mW
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
================================ ======================== ========================

The own checks of the same build passed but for the placed-instance target:
scan shift through 8 and 36 chains, the four-state reset, flat timing across
the levels (setup +16.6 ps at SS, hold +5.1 ps at FF) and grid-drop (1.15%
on VDD, 1.10% on VSS).

Run a1-release-2 (``make a1-signoff`` in the same build folder, at commit
``7722ee9``) built both A1 levels by the ECO and ran sign-off's every check
on each ("Whole sign-off runs", section 2).

================================ ======================== ========================
Figure                           vrf_slice_a1             vrf_top_a1
================================ ======================== ========================
Verdict                          SIGNOFF FAIL (design)    SIGNOFF FAIL (design,
                                                          electrical, levels);
                                                          open: ir, slack
Setup at SS                      +61.8 ps                 -179.7 ps (conflict flag)
Hold (worst corner)              +5.2 ps                  +10.1 ps
Static IR drop                   0.27%                    open (tool): 2.80%
Power                            103.6 mW                 517.1 mW
Mutants, all and control         27 of 30, 18 of 20       30 of 30, 18 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
Spare gates and flops used       23 and 1                 37 and 1
Layers below M1 against A0       no difference            no difference
================================ ======================== ========================

Both levels failed the design check on a bench list of 14 runs, against
sign-off's 12. With the three A1 cases run as one (commit ``240d304``), the
design, bench, coverage, mutants and gate-level groups passed at both levels
in runs of those groups alone; no whole run has been made since.

Outside sign-off, ``make mutant-proofs`` proves the A0 slice's two
surviving mutants equal to the RTL, ``make replay-carry`` catches the top's
surviving control mutant, ``make model`` checks the Murphi models, ``make
a1-bench`` runs the A1 testbench (12 of 12 runs pass), ``make a1-refcheck``
checks the reference model on an A1 trace, and ``make a1-checks`` compares
the GDS below M1, the spare use and the equivalence of both A1 levels.

4. What was not run
===================

* One ``make signoff`` that builds and signs off both steppings from a
  fresh clone: A1 ran in the same build folder after the A0 run, at a later
  commit.
* Flat timing across the A1 levels, and the other own checks on A1.
* Sign-off with ``--release``.

5. Open items
=============

``signoff/pending`` lists what stays open, each with its figure and cause:
the placed-instance target (181,709 against about 112,000); the top's IR
drop at both steppings, which sign-off reads with each slice's current
drawn at the slice's centre column (a fault of the command), with the own
grid-drop check standing in; and the A1 conflict flag's setup miss and gate
count. Every SRAM figure rests on the SRAMs' typical-only views and is an
estimate.
