.. ===========================================================================
.. mutants_top_rerun.rst: the top's mutant draws rerun after the bank case
.. ===========================================================================

==================================
Top mutant draws, rerun
==================================

1. Run
======

The top's mutant check was run alone at commit ``a36e95b``, with the bank-run
case of commit ``6a7eb3e`` that reads REPLAY3 across writes of SCRATCH and
REPLAY2 (run mutants-top-rerun, ``signoff run signoff/vrf_top.toml --only
mutants -j 4``, 403 s). The RTL and design files are those of signoff-top-2
(commit ``7f414d8``). The report gives:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 403 s
           note: all: set aside by rule, without proof, and redrawn: 6, 9, 14. Each changes
                 only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 100 (control): rtl/event_counter.sv:20:
                 u_reg_port.g_replay_counter[0].u_counter.low_full_q stuck at 0
   all:     100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 3 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

2. Survivors before and after
=============================

Four mutants survived the draws of signoff-top-2. Their fate in this run is
given below, numbered as in this run's mutant list.

====== ======= ===================================================== ============= ==============================
Number Draw    Change                                                signoff-top-2 This run
====== ======= ===================================================== ============= ==============================
0      all     ``address_q == register_address`` stuck at 1 in the   survived      caught by run bank
               clear of replay counter 3 (``reg_port.sv``, 131)
11     all     ``high_q[11]`` of replay counter 3 inverted in the    survived      caught by run bank
               count step (``event_counter.sv``, 25)
97     control ``!collect_full_q`` stuck at 1 in ``store_access``    survived      proved equivalent by sign-off
               (``vmem_port.sv``, 211)
100    control ``low_full_q`` of replay counter 0 stuck at 0         survived      survived
               (``event_counter.sv``, 20)
====== ======= ===================================================== ============= ==============================

The bank case catches both mutants of replay counter 3 that it was written
for. The vector-memory store term is now found equivalent by sign-off's own
proof, so it no longer rests on a check outside the repository. The carry of
replay counter 0 still survives, because its upper half steps only after
65,536 replays.

3. Carry of replay counter 0
============================

The testbench run replay_carry issues 32,800 operations of three VGPR
sources on slice 0, 65,600 replay cycles, and expects REPLAY0 to read exactly
that. It is not one of the listed runs and is run by ``make replay-carry``.
It passes on the RTL in 5.8 s of Verilator (131,200 cycles). On a copy of the
RTL with the mutant (``tests/cases/mutants/top_replay_carry.patch``) it
fails as follows:

.. code-block:: text

   BENCH FAIL edge 132285: register 08 reads 00000040, expected 00010040 (mask ffffffff)

Sign-off does not run replay_carry, so mutant 100 stays a survivor of its
draw. The control draw passes at 95% against a bar of 70%.

4. Slice draw
=============

The slice's draw was rerun the same way (``signoff run
signoff/vrf_slice.toml --only mutants -j 4``, 98 s). It caught 28 of 30 and
20 of 20, with 17 mutants set aside by rule and redrawn. The two survivors
are those of signoff-slice-3: the clock of entry 0 of bank 0 inverted at its clock
gate (survivor 2) and bit 1 of the address of source 1 stuck at 0 in the
bypass compare of entry 2 of bank 2 at age 2 (survivor 9). Both are proved
equal to the RTL at the ports in ``tests/formal``.
