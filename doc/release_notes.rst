.. ===========================================================================
.. release_notes.rst: releases 1.4 and 1.3 of the VRF and LDS operand block
.. ===========================================================================

=====================================================
VRF and LDS operand block: release notes, release 1.3
=====================================================

1.4 Release 1.4
===============

Release 1.4 comes from run signoff-release-7 at commit ``3bc30d7`` ("Whole
sign-off runs", section 1): sign-off passes at all four levels, the slice
and the top of both steppings. Changes since release 1.3: the flat check
sets the top's port budgets from the top's own registers; the top's tree
stage aims the slices' port registers at the top's estimated mean instead
of 20 ps after it; the A1 ECO weighs the wires from a map's late taps and
places the new flop after the gate that drives it; the top's layout times
wb_valid 60 ps later than its sign-off budget, so that the A1 slice's
later wb_valid arcs leave the A1 top +1.1 ps of setup at SS. The own checks
pass flat setup (+10.1 ps A0, +1.0 ps A1) and hold, and fail u_slice3's
port registers (33.2 ps from the top's mean at SS, against 30) and the
top's hold buffers against the plan. The sections below describe release
1.3 and were not rewritten for 1.4.

1. Release
==========

Release 1.3 delivers stepping A0 of the block, the four hardened slices
(``vrf_slice``) under the top (``vrf_top``), routed to GDS in ASAP7 for
1,066 MHz, and stepping A1, the metal-only respin built on the A0
databases, with the hand-off views of both (``make handoff``, ``make
handoff STEPPING=a1``). Every figure comes from run signoff-release-6 at
commit ``c5a5155`` ("Whole sign-off runs", section 1), unless another run
is named. Sign-off passes at both slice levels and at the A0 top. The A1
top passes every check but levels, which holds the A1 slice's GDS to the
one that its own sign-off judged: that GDS was written again from the same
DEF after its sign-off. The project's own checks fail flat setup at SS, one
slice's port-register clocks and the top's hold buffers. The block is
therefore not signed off in this release.

2. Changes since release 1.2
============================

* A core reset alone no longer repeats a register access whose
  acknowledge is already crossing to reg_clk. The core keeps its
  acknowledge while the synchronized request is high, so the read data
  stay as loaded until the request falls, as their crossing needs. A read
  cut by a core reset returns the value before the reset, and a write
  returns the value held before it and is cleared by the reset
  ("VRF and LDS operand block: interface", section 2).
* issue_ready and vmem_ready, and the accept terms behind them, are gated
  by the synchronized core reset, which rst_n asserts without a clock. No
  operation or request is accepted at an edge after rst_n falls. The
  project's flat timing reads the delay from rst_n to both outputs.
* The testbench refuses an operation of each slice and a store offered at
  the edge after rst_n falls, sweeps core resets across single register
  accesses, and holds both readies low at every edge after rst_n falls.
  Each new case fails on the RTL of release 1.2.
* The top was synthesized, placed and routed again. Each hold repair now
  picks the port budgets' reference register on its own estimate of the
  tree, the tree stage repairs the slew misses that the chains' new order
  leaves and aims each slice's port registers 20 ps after the estimated
  mean, and the top's routed ECO repairs its scan-enable nets. The slice
  was re-laid by the same flow.
* The A1 maps were carried onto the new layouts by ``eco/retap_map.py``,
  and the flag's ECO improves its spare choice by swaps.
* Documents: the cost of load returns is bounded per load (the 11 stall
  cycles of interface section 6.2), and seven rules that a reader had to
  guess at are stated.

3. Steppings
============

========= =========================================== ===========================================
Stepping  Contents                                    State in release 1.3
========= =========================================== ===========================================
A0        the RTL frozen at ``9e22c13`` with the      slice and top SIGNOFF PASS; own checks pass
          reset-synchronizer change ``abf2889`` and   but flat setup (-6.9 ps), one slice's port
          the core-reset change ``ae4da60``           registers (31.9 ps) and the top's hold
                                                      buffers (50.3% over plan)
A1        A0 with two metal-only changes: the first   slice SIGNOFF PASS; top every check but
          tries' bank priority below two write-       levels; own checks as A0
          buffer entries (23 spare gates), and the
          LDS conflict flag at STATUS bit 0 (36
          spare gates)
========= =========================================== ===========================================

4. What was run
===============

Run signoff-release-6 built both A0 levels from the repository and both A1
levels by the ECO on those A0 databases, ran sign-off's every check on each
level, and then the project's own checks and the A1 checks. It was stopped
twice for a fault of the flow, and the levels that the fix changed were
built again in the same folder; the slices' verdicts stand from the first
part, whose slice databases are unchanged.

================================ ======================== ======================== ======================== ========================
Figure                           vrf_slice                vrf_top                  vrf_slice_a1             vrf_top_a1
================================ ======================== ======================== ======================== ========================
Verdict                          SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS             SIGNOFF FAIL (levels)
Setup at SS                      +79.6 ps                 +10.2 ps                 +44.7 ps                 +1.1 ps
Hold (worst corner)              +5.3 ps                  +5.9 ps                  +5.1 ps                  +5.9 ps
Static IR drop                   0.26%                    1.39%                    0.26%                    1.38%
Power                            103.5 mW                 517.5 mW                 103.5 mW                 passed
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20       28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%              100%, 100%               100%, 98.6%
Spare gates and flops used                                                         23 and 1                 36 and 1
================================ ======================== ======================== ======================== ========================

The own checks of A0 passed scan shift, the four-state reset, the ready
outputs (463.3 ps at SS) and the drop path (0.89% on each rail, 1.93% and
1.92% with the one-node bound). Flat timing passed hold (+7.2 ps at SS,
+5.3 ps at FF) and failed setup at SS by 6.9 ps and the port registers of
u_slice3 (31.9 ps off the mean at SS). The targets check passed 8 of 9 and
failed the top's hold buffers, 4,208 against 2,800. The own checks of A1
gave the same lines, flat setup at SS failing by 5.8 ps, with both ECO
flops known from reset release. The A1 slice's GDS comparison and spare use
passed, as did the top's GDS comparison and spare use (36 gates and one
flop), and the A1 slice's equivalence. The top's equivalence had not ended
when these notes were written.

5. What was not run
===================

* One uninterrupted ``make signoff`` of this commit.
* Sign-off with ``--release``.
* The hand-off views of this release's databases (``make handoff``).

6. Open items
=============

Flat setup at SS, the port registers of u_slice3 and the top's hold
buffers are the open items of this release. Every SRAM figure rests on the
SRAMs' typical-only views and is an estimate.
