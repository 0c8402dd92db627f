.. ===========================================================================
.. signoff_runs.rst: whole sign-off runs of the slice and the top
.. ===========================================================================

=========================
Whole sign-off runs
=========================

1. Release run signoff-release-8
================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``4b0c986`` with ``build/`` linked to an empty folder, from 16:43. It
built both steppings to GDS (the A0 top's netlist came out byte-equal to the
one that the A1 maps were carried onto in the build of run port-clock-2),
ran sign-off's every check on the four levels, the A0 chain beside the A1
chain, and then ``make own-checks CHECK_VIEW=signoff``, ``make
own-checks-a1`` and ``make a1-checks``.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrf_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat ss setup pass worst slack     5.5 ps, TNS 0.0 ps          (A0)
   flat ss ports pass u_slice1: 1517 port registers at 490.1 to 513.0 ps, top mean 492.2 ps, worst 20.9 ps off (limit 30)
   flat ff ports pass u_slice1: 1517 port registers at 305.1 to 322.7 ps, top mean 301.2 ps, worst 21.5 ps off (limit 30)
   flat ss setup pass worst slack     6.5 ps, TNS 0.0 ps          (A1)
   targets: 9 passed, 0 failed
   placed_instances   pass  180,426 (4 x 36,691 + 33,662)
   drop path PASS
   gds_compare PASS: 0 differences below M1 over 171 cells with base layers, 2382042 placements in vrf_top, 15 base layers
   vrf_top_a1_spare_gates          PASS  36 against 36 planned, at most 37 (5% over)
   equiv.sh: eqcheck exit 0 in build/vrf_top_a1/equiv

Sign-off's figures: setup at SS slice +79.6 ps, top +8.2 ps, A1 slice
+44.7 ps, A1 top +9.2 ps; hold at FF +5.3, +10.0, +5.1 and +9.4 ps; top
power 516.3 mW; static IR drop 0.26% and 1.39%. The own checks and A1 checks
passed in full; the FAIL lines of the A1 checks in the log are their bad
inputs. After the run, ``make handoff`` and ``make handoff STEPPING=a1``
wrote the 20 views of each stepping from its databases.

2. Release run signoff-release-7
================================

``make vrf_top-final a1-layout THREADS=6`` built both steppings of commit
``3bc30d7`` in a clone with an empty build folder, and ``make signoff
THREADS=6 SIGNOFF_FLAGS=--record`` then ran in the same clone and folder
from 11:22; only the slice's TT view, the layout checks and the A1 top's
ECO (same result) ran again before sign-off.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrf_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat ss setup pass worst slack    10.1 ps, TNS 0.0 ps          (A0)
   flat ss setup pass worst slack     1.0 ps, TNS 0.0 ps          (A1)
   flat ss ports FAIL u_slice3: 1518 port registers at 507.5 to 530.5 ps, top mean 540.7 ps, worst 33.2 ps off (limit 30)
   placed_instances   FAIL  182,589 (4 x 36,691 + 35,825), over plan: hold buffers (top)

3. Release run signoff-release-6
================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` started from a fresh clone
of commit ``6c4fb7c`` with ``build/`` linked to an empty folder at 01:44.
The A1 top's ECO then stopped on the flag's map: the slice had been re-laid
in place in the trials, and the top's placement signatures did not hold
the slice's views, so the trials kept the top placed on the old slice while
the fresh build placed it on the new one, and the map's taps named nets of
the trial (commit ``3c00021`` adds the views to the signatures). The map was
carried onto the fresh top (commit ``f3d3db2``), and ``make signoff`` ran
again in the same clone and build folder, where only the A1 top was built
again. Sign-off then passed both slice levels and failed the A0 top on
electrical alone: one buffer of the scan-enable tree drove 45 SE pins at
0.38 ns against 0.32. That run was stopped at 03:37, while the tops were
in sign-off. The top's ECO stage now repairs the routed scan-enable nets
(commits ``8202ac4`` and ``c5a5155``). The clone moved to ``c5a5155``,
``make layout-final a1-layout`` rebuilt the top from its global placement
(the new signatures) and the A1 top, and both tops' sign-off ran from
04:00 beside each other, ``-j 6`` each and with ``--record``, followed by
``make own-checks CHECK_VIEW=signoff``, ``make own-checks-a1`` and ``make
a1-checks``. The slices' databases are the same in both builds: every input
of the A0 slice's sign-off report is unchanged, and of the A1 slice's only
the GDS differs, written again from a byte-equal DEF. Their verdicts of the
stopped run therefore stand.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL vrf_top_a1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail vrf_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  mutants      2 of 2 items passed, 807 s
           note: survivor 100 (control): rtl/event_counter.sv:20: u_reg_port.g_replay_counter[0].u_counter.low_full_q stuck at 0
   PASS  ir           2 of 2 items passed, 3748 s

================================ ============= ============= ============= =============
Figure                           vrf_slice     vrf_top       vrf_slice_a1  vrf_top_a1
================================ ============= ============= ============= =============
Verdict                          PASS          PASS          PASS          FAIL, levels
Setup at SS                      +79.6 ps      +10.2 ps      +44.7 ps      +1.1 ps
Hold at FF                       +5.3 ps       +5.9 ps       +5.1 ps       +5.9 ps
Static IR drop, VDD              0.26%         1.39%         0.26%         1.38%
Power                            103.5 mW      517.5 mW      103.5 mW      passed
Mutants, all and control         28/30, 20/20  30/30, 19/20  28/30, 20/20  30/30, 19/20
Coverage, lines and branches     100%, 100%    100%, 98.6%   100%, 100%    100%, 98.6%
Placed instances                 36,691        35,721        36,691        35,721
================================ ============= ============= ============= =============

The own checks of A0 passed scan shift (8 and 36 chains), the four-state
reset and the drop path (0.89% on each rail, 1.93% and 1.92% with the
one-node bound). Flat timing passed hold (+7.2 ps at SS, +5.3 ps at FF)
and the ready outputs (rst_n to issue_ready[0] in 463.3 ps at SS, limit
1,406 ps), and failed setup at SS by 6.9 ps (TNS -30.3 ps) and the port
registers of u_slice3, 31.9 ps off the top's mean at SS against 30. The
targets check failed the top's hold buffers, 4,208 against the corrected
plan's 2,800. Its spare-reach item first failed because the clone's
manual rebuild had not rerun the placement check, and passed (23.4 um)
once ``make vrf_top-check`` had.

The A1 top passed every check but levels, which holds a hardened block's
GDS to the one that its own sign-off judged. The A1 slice's ECO had been
run again in the clone when ``flow/metal_eco.py`` changed without a change
of output, and its GDS, written again from the byte-equal DEF, differs from
the judged one in its bytes. The A1 slice's and the A1 top's sign-off must
run again on the same files, which one uninterrupted ``make signoff``
does. The own checks of A1 and the A1 checks ran after the tops' sign-off
(see below, where their lines are given if they ended before this record
was written).

4. Release run signoff-release-5
================================

``make signoff THREADS=6`` ran from a fresh clone of commit ``addf2e1``
with ``build/`` linked to an empty folder, from 12:32 to 17:55, when it was stopped.
It built both A0 levels and both A1 levels in 37 minutes, ran the whole
sign-off of the A0 slice and then the A0 top beside that of the A1 slice
and then the A1 top, each at ``-j 6``, and then the own checks and the A1
checks. Unlike signoff-release-4 it ran without ``SIGNOFF_FLAGS=--record``,
so each level's record check compared its figures with runs/signoff.csv
instead of writing them.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 4214.8, recorded as 4051.8 (within 81)
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.389 % (at most 1.5), 9.72 mV at u_lds_bank8.u_sram.u_macro (377.86, 191.808)
           pass drop/VSS: 1.3507 % (at most 1.5), 9.46 mV at u_lds_bank5.u_sram.u_macro (328.612, 191.424)
   SIGNOFF FAIL vrf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrf_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  sdc          21 of 21 items passed, 10980 s
   Killed
   [19599.930416] Out of memory: Killed process 27134 (python3) total-vm:17767112kB, anon-rss:13444396kB

The slice's layout is that of signoff-release-4. The top was placed again,
because its grid changed in the band under the slices (commit 4703cd4), and
its new placement holds 36,380 instances against 34,657 and 4,214.8 um2 of
cell area against 4,051.8 um2. The record check allows 2%, and the area is
4.0% over the figure recorded from signoff-release-4, so the A0 top fails
on record alone; every other check of that level passed. The A1 top keeps the A0 cells, and its recorded area was the A0 top's, 4,051.8 um2.
The A1 top's sign-off process was killed by the machine's out-of-memory
killer after its sdc check, 3 h 3 min in, with 29 checks passed and the
routing, goals and record checks not run, so that level has no verdict.
Three side runs took memory beside it: two runs of the record's figure
checks on both tops (``--only ... --record``, in a clone of their own) and
a run of the own checks in a build folder that linked to this one. The
side run of the A1 checks also rebuilt the slice's first layout stages in
the linked folders, since make took the clone's newer sources for changed
inputs, and the release run's own ``make a1-checks`` then started the same
stages; both were stopped by hand. The release build's slice stages after 3_scan
are therefore no longer those that sign-off read, and runs/signoff.csv was
not updated. Side runs that read a release build must not share its
folders.

================================ ============= ============= ============= =============
Figure                           vrf_slice     vrf_top       vrf_slice_a1  vrf_top_a1
================================ ============= ============= ============= =============
Verdict                          PASS          FAIL, record  PASS          none
Setup at SS                      +90.2 ps      +23.8 ps      +61.8 ps      passed
Hold at FF                       +5.2 ps       +10.0 ps      +5.2 ps       passed
Static IR drop, VDD              0.27%         1.39%         0.27%         1.39%
Power                            103.6 mW      517.9 mW      103.6 mW      passed
Mutants, all and control         28/30, 20/20  30/30, 18/20  28/30, 20/20  30/30, 19/20
Coverage, lines and branches     100%, 100%    100%, 98.6%   100%, 100%    100%, 98.6%
Placed instances                 36,763        36,380        36,763        36,380
================================ ============= ============= ============= =============

The A0 top's control draw caught 18 of 20. Survivor 100 is the carry of
replay counter 0, as before. Survivor 97 (``!collect_full_q`` stuck at 1 in
``u_vmem.store_access``) was proved equivalent in signoff-release-4; here
its proof log is empty, the proof having ended under sign-off's CPU limit
of 20 s without a result, and it counts as a survivor. The check passes at
90% against its 70%. The own checks of both steppings ran in this
``make signoff`` after sign-off, and the side run own-checks-release-5
gave the same lines. Every one passed but the targets check, which fails the top's hold buffers:
3,598 against the corrected plan's 2,800. The hold classes of the new top
(``make vrf_top-hold-classes``) give 2,412 buffers between the top's input
ports and its registers, 439 at slice inputs and 577 on slice outputs that
need none, which the tree stage's hold repair inserted.

5. Release run signoff-release-4
================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``943feb1`` with ``build/`` linked to an empty folder, from 04:32 to
08:20 (3 h 48 min). It built both A0 levels and both A1 levels (in 22 minutes), ran
the whole sign-off of the A0 slice and then the A0 top beside that of the A1
slice and then the A1 top, each at ``-j 6``, and then the own checks and the
A1 checks. Memory in use peaked at about 35 GB of 47, while both tops ran.
The commits after ``943feb1`` change documents, run records and the wording
of the open list's placed-instance row alone.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 5562 s
           pass drop/VDD: 1.3897 % (at most 1.5), 9.73 mV at u_lds_bank8.u_sram.u_macro (377.86, 191.808)
           pass drop/VSS: 1.3499 % (at most 1.5), 9.45 mV at u_lds_bank5.u_sram.u_macro (328.612, 191.424)
   SIGNOFF PASS vrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrf_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 7031 s
   SIGNOFF PASS vrf_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The layouts are those of runs signoff-release-2 and signoff-release-3: the
routed DEFs of both levels are the same but for their headers, and the A1
ECO placed the same 23 and 37 gates with the same slack (+62.2 ps and
+8.5 ps in its own timing). The slice abstract now gives its M6 supply
straps as segments between the top's M7 crossings, and that alone moved the
top's IR figure, from 2.66% and 2.80% to 1.39% and 1.35%, worst now at LDS
SRAMs in the middle of the die (run record "Top supply grid: IR drop and
DRC"). The open rows of both tops were removed before the run.

================================ ============= ============= ============= =============
Figure                           vrf_slice     vrf_top       vrf_slice_a1  vrf_top_a1
================================ ============= ============= ============= =============
Setup at SS                      +90.2 ps      +21.8 ps      +61.8 ps      +8.9 ps
Hold at SS                       +8.2 ps       +26.6 ps      +9.1 ps       +26.5 ps
Hold at FF                       +5.2 ps       +10.1 ps      +5.2 ps       +10.1 ps
Static IR drop                   0.27%         1.39%         0.27%         1.39%
Power                            103.6 mW      517.1 mW      103.6 mW      517.1 mW
Mutants, all and control         28/30, 20/20  30/30, 19/20  28/30, 20/20  30/30, 19/20
Coverage, lines and branches     100%, 100%    100%, 98.6%   100%, 100%    100%, 98.6%
Duration                         28 min        1 h 35 min    1 h 13 min    2 h 5 min
================================ ============= ============= ============= =============

The survivors are those of the earlier draws: 2 and 9 in both slices (a
clock inverted at one write-queue entry, and an address bit of the newest
of three queued entries, both proved equal to the RTL by ``make
mutant-proofs`` on A0), and control mutant 100 in both tops (the carry of
replay counter 0, which ``make replay-carry`` catches). The A1 slice's
survivor 23 of run signoff-release-3 is caught by the one-entry case in
every write-buffer bank.

The own checks then gave the figures of section 2: scan shift through all 8
slice chains and 36 top chains, no unknown control output after reset, flat
timing setup +16.6 ps and hold +9.0 ps at SS, hold +5.1 ps at FF, the port
registers within 27.4 ps of the top's mean, and the targets check 8 of 9
(placed instances 181,709). The A1 checks gave those of section 3: both GDS
comparisons passed and failed on their bad inputs, spare use gave 23 gates
and one flop in the slice and 37 gates and one flop in the top (at most 10),
and eqcheck proved both A1 netlists equal to the A1 sources. ``make
signoff`` ended with exit status 2 because of the placed-instance and the
top's spare-gate targets. runs/signoff.csv came out unchanged, since none of
its figures moved.

6. Release run signoff-release-3
================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``3f6924c`` with ``build/`` linked to an empty folder. While its A0
part ran, the clone was moved forward to commit ``27fa7b2``, whose changes
against ``3f6924c`` lie in the A1 sources, the A1 ECO, the open list's A1
rows and the documents alone (the conflict flag's written forms, the A1
testbench cases of the mutant survivors), so that the A1 part of the same
``make signoff`` built and signed off that A1. No file that the A0 part
reads changed. The A0 part took 2 h 23 min at ``-j 6``, beside other runs.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 6301 s
           fail drop/VDD: 2.6639 % (at most 1.5), 18.6 mV at u_slice1 (277.344, 72.177)
           fail drop/VSS: 2.8007 % (at most 1.5), 19.6 mV at u_slice2 (462.258, 71.793)
   SIGNOFF OPEN vrf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The A0 layouts are the same, file for file, as those of run
signoff-release-2 (the routed netlists and DEFs of both levels have equal
checksums), and every A0 figure of section 5 came out again: setup +90.2 ps
(slice) and +21.8 ps (top) at SS, hold +5.2 ps and +10.1 ps at FF, power
103.6 mW and 517.1 mW, mutants 28 of 30 and 20 of 20 (slice), 30 of 30 and
19 of 20 (top), coverage 100% and 100% (slice), 100% and 98.6% (top). The IR
check, run again on the same grid, read the same 2.66% and 2.80% at the
slices' centres, so its 'tool:' row stands. The own checks gave the same
results as in section 5: scan shift through 8 and 36 chains, no unknown
control output after reset, flat timing setup +16.6 ps at SS and hold
+5.1 ps at FF with the port registers within 27.4 ps, grid-drop 1.15% and
1.10%, and the targets check 8 of 9 (placed instances 181,709).

7. Release run signoff-release-3, A1 part
=========================================

The A1 part of the same ``make signoff`` (``make a1-signoff``, at commit
``27fa7b2``) built both A1 levels by the ECO on the A0 databases of section
2, with the same results as runs eco-a1-slice-5 and eco-a1-top-9 (23 and 37
spare gates, setup +62.2 ps and +8.5 ps in the ECO's timing), then ran the
whole sign-off of the A1 slice and of the A1 top, and the A1 checks.

.. code-block:: text

   SIGNOFF PASS vrf_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 7000 s
           fail drop/VDD: 2.6637 % (at most 1.5), 18.6 mV at u_slice1 (277.344, 72.177)
           fail drop/VSS: 2.8004 % (at most 1.5), 19.6 mV at u_slice2 (462.258, 71.793)
   SIGNOFF OPEN vrf_top_a1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

================================ ======================== ========================
Figure                           vrf_slice_a1             vrf_top_a1
================================ ======================== ========================
Setup at SS                      +61.8 ps                 +8.9 ps
Hold (worst corner)              +5.2 ps (FF)             +10.1 ps (FF)
Power                            103.6 mW                 517.1 mW
Static IR drop                   0.27%                    open, tool row (2.80%)
Mutants, all and control         27 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
Frozen and goals                 pass                     pass
================================ ======================== ========================

The A1 slice's control draw now catches mutants 99 (the deep-queue term
dropped) and 105 (a bit of the load register's bank in the load-blocking
term), which run a1-release-2 left alive, by the A1 cases added for them
(run a1_cases). The draw of all mutants still leaves 23, queue_held[1] held
at 1 in one pair term of the busy count, and two that A0's draws also
leave (2, a clock inverted at write-queue entry 0 of bank 0, and 9, an
address bit of the newest of three queued entries). Mutant 23 holds the
second input of the pair term of write-buffer banks 2 and 1, which the A1
cases never reached, since their one-entry case held bank 0 alone. After
this run the case runs in each of the four banks (commit ``a19b6f3``), and
sign-off's mutants group alone on the A1 sources of that commit caught 28
of 30 and 20 of 20, mutant 23 by run a1_cases (run a1-slice-mutants-4, in
build/signoff/a1_slice_mut).

The A1 top passed every check but the IR drop, which reads the same
figures as A0's on the same grid and stays open as its 'tool:' row; its
levels check passed with the A1 slice. The whole run took 5 h 43 min (20,596 s, the A1 part 3 h 22 min) at ``-j 6``
beside other runs, and ended with the A1 checks of ``make a1-checks``:
both GDS comparisons passed, and failed as they must on a copy with one
cell moved; spare use gave 23 gates and one flop in the slice (at most 24)
and 37 gates and one flop in the top (at most 10, so that check fails), with
no cell added, removed, resized or moved, and failed as it must on a DEF
with one cell moved; and eqcheck proved both A1 netlists equal to the A1
sources. ``make signoff`` ended with exit status 2, because of the
placed-instance target and the top's spare-gate target.

8. Release run signoff-release-2
================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``ee3105a`` with ``build/`` linked to an empty folder, on the top grid
mended in commit ``f835040``. That commit's ``make signoff`` covered A0
alone. It took 2 h 8 min (7,692 s) at ``-j 6``: the layouts of both levels,
the whole sign-off of the slice and then of the top, and the own checks.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 5143 s
           fail drop/VDD: 2.6639 % (at most 1.5), 18.6 mV at u_slice1 (277.344, 72.177)
           fail drop/VSS: 2.8007 % (at most 1.5), 19.6 mV at u_slice2 (462.258, 71.793)
   SIGNOFF OPEN vrf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

================================ ======================== ========================
Figure                           vrf_slice                vrf_top
================================ ======================== ========================
Setup at SS                      +90.2 ps                 +21.8 ps
Hold, SS / TT / FF               +8.2 / +7.3 / +5.2 ps    +26.6 / +17.6 / +10.1 ps
Power                            103.6 mW                 517.1 mW
Static IR drop                   0.27%                    open, tool row (2.80%)
Mutants, all and control         93.3%, 100%              100%, 95%
Coverage, lines and branches     100%, 100%               100%, 98.6%
Judged DRC, router violations    0, 0                     0, 0
Placed instances                 36,763                   34,657
================================ ======================== ========================

The own checks gave: scan shift through all 8 slice chains and 36 top
chains; four-state reset with no unknown control output at either level;
flat timing setup +16.6 ps at SS, hold +9.0 ps at SS and +5.1 ps at FF, and
the slices' port registers within 27.4 ps of the top's mean (limit 30);
grid-drop 1.15% on VDD and 1.10% on VSS against 1.5%; the targets check 8 of
9, with the top's spares at 2.79% and 23.8 um and the placed instances at
181,709 against about 112,000. ``make signoff`` ends with exit status 2
because of that target.

Against run signoff-release-1, the band under the slices no longer drops
(the top's worst VDD node moved from a port buffer in the band, 42.9%, to
the slices' centre column, 2.66%), and the top's setup slack rose from
+15.2 to +21.8 ps. Sign-off's IR figure at the slices' centres is the open
'tool:' row of ``signoff/pending``.

9. A1 run a1-release-2
======================

``make a1-signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in the build folder
of run signoff-release-2, after it, on commit ``7722ee9``. It built both A1
levels by the ECO on the A0 databases of that run (the same figures as runs
eco-a1-slice-4 and eco-a1-top-4: 23 and 37 spare gates, setup +61.5 ps and
-179.0 ps in the ECO's timing), ran the whole sign-off of the A1 slice and
then of the A1 top, and the A1 checks.

.. code-block:: text

   SIGNOFF FAIL vrf_slice_a1 (not signed off): 28 passed; failed: design; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst spare_53_2_NOR2x1/B 0.3763 ns (at most 0.32), spare_88_2_NOR2x1/A 0.3651 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.17971 ns (at least 0), u_core_reset.reset_stage2_q$_DFF_PN0_/QN to u_reg_port.conflict_flag_q$_SDFF_PP0_/D; 8 of 7685 endpoints miss
   FAIL  levels       0 of 1 items passed
           fail vrf_slice: build/signoff/vrf_slice_a1/report.json says FAIL
   SIGNOFF FAIL vrf_top_a1 (not signed off): 25 passed; failed: design, electrical, levels; open: ir, slack; not applicable: antenna, rebuilt, faults, record

================================ ======================== ========================
Figure                           vrf_slice_a1             vrf_top_a1
================================ ======================== ========================
Setup at SS                      +61.8 ps                 -179.7 ps
Hold (worst corner)              +5.2 ps (FF)             +10.1 ps (FF)
Power                            103.6 mW                 517.1 mW
Static IR drop                   0.27%                    open, tool row (2.80%)
Mutants, all and control         27 of 30, 18 of 20       30 of 30, 18 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
Judged DRC, router violations    0, 0                     0, 0
Frozen, equivalence, goals       pass                     pass
================================ ======================== ========================

Both levels failed the design check with "bench/runs: 14 runs (at most
12)": the A1 design files listed the three A1 cases as runs of their own.
They now run as one run, a1_cases (commit ``240d304``). On that commit the
groups that read the list (design, bench, coverage, mutants, gatesim) ran
alone on the A1 databases of runs eco-a1-slice-4 and eco-a1-top-4, which
equal those of this run (runs a1-groups-slice and a1-groups-top, in
build/signoff/a1_slice_bench and a1_top_bench): all passed, with the same
mutant and coverage figures as above. The top's levels check fails
because the slice's whole run failed; the slice passed every other check.

The run took 2 h 47 min (10,041 s) at ``-j 6``, and ended with the A1
checks of ``make a1-checks``: both GDS comparisons passed, and failed as
they must on a copy with one cell moved; spare use gave 23 gates and one
flop in the slice (at most 24) and 37 gates and one flop in the top (at most
10, so that check fails), with no cell added, removed, resized or moved; and
eqcheck proved both A1 netlists equal to the A1 sources.

The A1 top's setup miss and slew faults are the conflict flag's ("A1
metal-only ECO runs", section 6): x1 spare gates carry its set term after
head_access and its clear term from the register port over up to 260 um.

The A1 mutant draws left survivors that the A0 draws do not: in the slice,
queue_held[1] taken as held in the pair term of the busy count (23), the
deep-queue term of the busy count dropped (control, 99) and one bit of the
load register's bank in the load-blocking term (control, 105; A0 catches
it); in the top, push_one inverted in one slice's busy count (control, 98).
Each changes only when a first try goes ahead of a write, which the bypass
keeps correct, so only the replay counts and cycle timing show it. No test
for them has been written yet; the existing priority cases check replay
counts for other threshold sequences.

10. Release run signoff-release-1
=================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``048b809`` with ``build/`` linked to an empty folder. It built both
levels to GDS and views (layouts route-slice-4 and the top on its views),
ran the whole sign-off of the slice and then of the top, and the own checks.
It took 2 h 6 min at ``-j 6``: 9 minutes of layout, 29 of the slice's
sign-off and 88 of the top's, most of that DRC over 370 windows and the IR
analysis.

.. code-block:: text

   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 5423 s
           fail drop/VDD: 42.935 % (at most 1.5), 301 mV at output24876 (91.935, 2.43)
           fail drop/VSS: 3.28 % (at most 1.5), 23 mV at u_slice2 (462.258, 71.793)
   SIGNOFF OPEN vrf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

================================ ======================== ========================
Figure                           vrf_slice                vrf_top
================================ ======================== ========================
Setup at SS                      +90.2 ps                 +15.2 ps
Hold (worst corner)              +5.2 ps (FF)             +8.7 ps
Power                            103.6 mW                 517.3 mW
Static IR drop                   0.27%                    open (see below)
Mutants, all and control         28 of 30, 20 of 20       30 of 30, 19 of 20
Coverage, lines and branches     100%, 100%               100%, 98.6%
Placed cells                     36,763                   34,601
Router violations, judged DRC    0, 0                     0, 0
================================ ======================== ========================

The own checks passed but for the placed-instance target: scan shift
through 8 and 36 chains, four-state reset with no unknown control output,
flat timing (setup +11.4 ps at SS, hold +9.0 ps at SS and +5.1 ps at FF,
port registers within 22.3 ps of the top's mean), targets 8 of 9
(placed instances 181,653), and grid-drop 1.22% on VDD and 1.06% on VSS.
The targets check first stopped on the missing layout-check reports, which
``make signoff`` did not build, and grid-drop did not run after it; both
were run on the same build folder afterwards, and ``make signoff`` now
builds the reports and runs every own check.

The top's VDD drop was not the slices' centre column of the open row. Its
worst node was an output port buffer in the 3.2 um band under the slices.
The commit before the run had put one whole VSS M8 strap in that band in
place of pdngen's two narrowed straps, one of each net, which left the
band's VDD on its M1 and M2 rails. The grid is back to the two straps
(commit ``f835040``). The own grid-drop check did not see it, because it
solves the M8 and M9 mesh and does not model the rails under it.

11. Slice, run signoff-slice-3
==============================

The slice of run route-slice-2 (177.984 um x 134.460 um, 48% start) was run
through the whole sign-off with ``--record`` at commit ``7f414d8``. It ended
SIGNOFF PASS, with no row of the open list under it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 840 s
   PASS  electrical   13 of 13 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 2060 s
   PASS  ir           2 of 2 items passed, 2139 s
   PASS  drc          3 of 3 items passed, 2015 s
   figures: bench_throughput_cycles=4009 synth_cells=26132 die_area_um2=23932 core_area_um2=23262
            cell_area_um2=7073.3 power_mw=102.93 period_ns=0.938 setup_slack_ns=0.073483
            hold_slack_ns=0.01034 timed_endpoints=47930
   SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below, beside those of the 44% slice.

=============================== ======================= =======================
Figure                          signoff-slice-2 (44%)   signoff-slice-3 (48%)
=============================== ======================= =======================
Die (um)                        177.984 x 139.860       177.984 x 134.460
Setup, func, SS                 +82.4 ps                +73.5 ps
Hold, func, SS / TT / FF        +27.1 / +17.4 / +8.3    +21.6 / +15.6 / +10.3
Clock latency, skew             307 ps, 34.5 ps         299 ps, 37.2 ps
Port-register skew              16.0 ps                 18.2 ps
Static IR drop                  0.46%                   0.23%
Power                           103.8 mW                102.9 mW
Mutants (all, control)          28 of 30, 20 of 20      28 of 30, 20 of 20
Coverage, lines and branches    100%, 98%               100%, 100%
Placed cells                    41,297                  40,307
=============================== ======================= =======================

The two surviving mutants are a clock inverted at one write-queue entry's
clock gate (rtl/clock_gate.sv, line 12) and one bit of the bypass address
compare stuck at 0 (rtl/write_buffer.sv, line 324). A formal check of the
arbiter and write buffer on a harness that allows only legal traffic (kept
outside the repository) found both equivalent at the ports: the entry's
inputs come only from rising-edge flops and it is never written while valid,
and the mutated compare is used only when bank 2's queue is full at a read
grant, which never happens. No test can therefore catch them, and none was
added.

The notes of the run say what it left out. The SRAMs are black boxes in the
GDS and in LVS, taken as their LEF pins. ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins. The DRC deck ran on 51 of the
die's 252 windows, and 47,144 markers in 11 rules that stock blocks also
break were not judged. Equivalence and the RTL comparison hold scan_en at 0.
Activity for power comes from a run without cell delays. Paths through an
SRAM pin, SRAM power and so IR drop rest on the typical-only SRAM view and
are estimates.

12. Top, run signoff-top-2
==========================

The top of run route-top-5, on the views of route-slice-2, was run through
the whole sign-off with ``--record`` at commit ``7f414d8`` (``-j 6``, 2 h 15
min, most of it DRC over 370 windows). The check levels passed on the slice's
run signoff-slice-3. The mutant draws caught 28 of 30 and 18 of 20, line
coverage is 99.6% and branch coverage 97.8%, clock skew 41.6 ps and
port-register skew 25.7 ps. Function, logic and timing pass,
crossings included, which the reset-synchronizer change mended. The supply
grid fails IR drop and three DRC rules:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  power        4 of 4 items passed, 2298 s
           note: each vrf_slice counts with the 102.9 mW of its own run
   PASS  lvs          7 of 7 items passed, 4051 s
   FAIL  ir           0 of 2 items passed, 5260 s
           fail drop/VDD: 2111.5 % (at most 1.5), 1.48e+04 mV at u_slice3 (647.136, 72.177)
           fail drop/VSS: 8.0954 % (at most 1.5), 56.7 mV at u_slice0 (92.466, 71.793)
   PASS  slack        42 of 42 items passed, 5662 s
   FAIL  drc          3 of 6 items passed, 7572 s
           fail rule/M6.W.2: 440 of 'Max. vertical width of M6 : 640nm'
           fail rule/M7.W.2: 26 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V6.S.1-2-3: 10888 of 'Min. spacing between V6 : 45nm'
   PASS  routing      5 of 5 items passed, 8068 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_throughput_cycles=4009 synth_cells=12270 die_area_um2=1.8251e+05
            core_area_um2=1.7827e+05 cell_area_um2=4621.6 power_mw=520.08 period_ns=0.938
            setup_slack_ns=0.034463 hold_slack_ns=0.007954 timed_endpoints=21912
   SIGNOFF FAIL vrf_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen,
            antenna, rebuilt, faults, record

Setup is +34.5 ps at SS and hold +19.6 ps at SS and +8.0 ps at FF in
functional mode. The top's power is 520 mW, each slice counted with the
102.9 mW of its own run, eight SRAMs at 7 mW included, beside the LDS macros
at 2.5 mW each.

The IR check draws each slice's power at one node per supply. Those nodes
read -14.1 V (u_slice3), -6.8 V (u_slice1), 0.51 V (u_slice2) and 0.62 V
(u_slice0) on VDD, so the top's grid reaches the slices through far too
little metal. The top's M8 straps over a slice join only every fourth of its
M6 supply straps (21.6 um against 5.4 um). M7 straps over the slices that
cross every M6 strap are the fix to try. The DRC misses are all in the top's
supply grid: pdngen's via arrays put V6 cuts 34 nm apart against 45 nm, and
the stacked vias from M5 to M8 and from the slices' M6 leave landing shapes
wider than 640 nm. Both items are in the open list. The DRC deck ran on 370
of the die's 1,850 windows.

13. Slice, run signoff-slice-2
==============================

The routed slice (177.984 um x 139.860 um, 44% start) was run through the
whole sign-off with ``--record`` at RTL commit ``9f9f9c0`` and layout of run
route-slice-1. Every check of the design passed. The verdict was SIGNOFF FAIL
only because two rows of the open list had nothing left under them, which the
command fails by rule:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1721 s
           fail pending/*: nothing fails under the pending row vrf_slice:mutants: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vrf_slice:record: remove the row
   figures: bench_throughput_cycles=4009 synth_cells=26132 die_area_um2=24893 core_area_um2=24211
            cell_area_um2=7221.9 power_mw=103.8 period_ns=0.938 setup_slack_ns=0.082364
            hold_slack_ns=0.008346 timed_endpoints=47896
   SIGNOFF FAIL vrf_slice (not signed off): 27 passed; failed: mutants, record

Both rows were removed after the run. The slice's mutant draw caught 28 of 30
(20 of 20 in control logic), against 25 of 30 in the first run
(signoff-slice-1), after the queue run was added to the testbench. The two
survivors have no effect at the ports under the interface's write-back rules
("VRF and LDS operand block: specification", section 11).

The run's notes say what it left out. The SRAMs are black boxes in the GDS
and in LVS, taken as their LEF pins, because the kit ships no layout for
them. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins. The DRC deck ran on 51 of the 252 windows of the die. Paths
through an SRAM pin, SRAM power and so IR drop rest on the typical-only SRAM
view and are estimates.

=================== ============ ============ ==================================
Figure              signoff-1    signoff-2    Note
=================== ============ ============ ==================================
Setup slack, SS     +82.4 ps     +82.4 ps     func mode, worst over modes
Hold slack, FF      +8.3 ps      +8.3 ps
IR drop             0.46%        0.46%        limit 0.5% (3.2 mV)
Mutants             25 of 30     28 of 30     bar 26 of 30
Verdict             FAIL         FAIL         stale rows only in signoff-2
=================== ============ ============ ==================================

14. Top, run signoff-top-1
==========================

The routed top of run route-top-4 (RTL commit ``9e22c13``, with the slice's
final views) was started through the whole sign-off with ``--record``. It had
not finished after 58 minutes, when it was stopped with placement, macros,
grid, routing, DRC, IR drop and the timing groups still to run, so no top
figures were recorded. The checks that had finished are below. Every failure
except crossings is a row of the open list written before the top was routed,
with nothing left under it.

.. code-block:: text

   PASS  size, design, bench, coverage, mutants
   FAIL  structure, equiv, rtl, antenna, gatesim, power, lvs  (stale open rows only)
   OPEN  crossings    7 of 8 items passed, 1528 s
           fail reset/rst_n: rst_n reaches u_reg_port.u_read_gate.u_icg.ENA, which is no
           flip-flop, rst_n reaches u_slice0.rst_n, which is no flip-flop, ... and 293 more

The crossing is real. Synthesis merged the scan-bypass multiplexer of the
core reset synchronizer (``scan_mode ? rst_n : reset_stage2_q``) with the AND
of each slice's retimed reset into an OA222 cell whose two ``rst_n`` inputs
make the output independent of ``rst_n`` only when ``scan_mode`` is 0. The
function is right, but the structure lets the raw reset reach logic, which
the crossing check forbids. The register-port reset, built from the same
module, kept a plain multiplexer and passes. The fix is to hold the
synchronized reset inactive in test modes (an OR with ``scan_mode``) instead
of passing the raw reset, so that ``rst_n`` feeds only the synchronizer. It
needs a new layout and a whole run of the top.

The top's mutant draw caught 28 of 30. The survivors are a clear of
REPLAY3 decoded from any address (``rtl/reg_port.sv``, the address compare
stuck at 1) and a high counter bit (``rtl/event_counter.sv``), which no short
test reaches.

15. Flat timing
===============

Both levels' sign-off netlists and SPEF (the slices' on their instances) of
the earlier routed levels (route-slice-1, route-top-4) were timed flat at SS
and FF (runs flat-signoff-ss and flat-signoff-ff). Setup was +8.2 ps and hold
+26.8 ps at SS. Hold at FF was -6.3 ps (TNS -28.9 ps), on the top's own paths
from rp_addr into u_reg_port.address_q and from issue_valid[1] into
accept_history_q, not inside the slices as first recorded. The slices' port
registers were clocked 14.1 to 34.1 ps from the top's mean arrival, and
u_slice1 (30.3 ps at SS) and u_slice3 (34.1 ps at SS) exceeded the 30 ps of
finding R8.

The cause of the hold miss was the flow's extraction, which gave the top's
clock tree 25 ps less latency than sign-off's (run record "Slice route at a
48% start", section 2). On the current levels (route-slice-2, route-top-5),
whose flow SPEF is extracted as sign-off extracts it, flat timing passes:
setup +39.6 ps at SS, hold +30.4 ps at SS and +7.2 ps at FF, and every
slice's port registers within 21.5 ps of the top's mean (runs flat-final-ss
and flat-final-ff).
