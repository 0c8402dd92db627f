.. ===========================================================================
.. a1_eco.rst: A1 metal-only ECO runs of both levels
.. ===========================================================================

========================================
A1 metal-only ECO runs
========================================

1. Result
=========

The A1 sources of make a1-rtl were taken into the routed A0 databases of
both levels with spare cells only (make vrf_slice-a1, then make vrf_top-a1),
on the bank priority registered at the decode edge (u_arbiter.write_first_q)
and the conflict flag as the patches now stand. Both A1 databases are proved
equal to the A1 sources, and neither GDS differs from A0 below M1. The A1
slice meets timing at both corners and misses its gate budget (57 gates
against under 25). The top's flag takes 137 gates against about 10 and misses
setup by 1,285 ps, so the A1 top is not usable yet.

The ECO synthesizes the A1 sources from the level's spare-cell kinds and
simulates both netlists on 32,768 vectors keyed by register name. Endpoints
whose function changed (register inputs, macro and slice pins, output
ports) are mended at the net that covers most of them, with a cone of the A1
netlist down to nets that A0 already has. Each group of patch gates is then
synthesized again on its own, for depth and for area, and the form with the
fewest gates plus levels is kept. Every cell goes to the nearest free spare
of its kind, and the touched nets are rerouted incrementally.

The figures of both runs are as follows. Timing is the flow's, on wires
extracted as sign-off extracts them. The top's timing before the patch is
that of the A0 top on the A1 slice views.

=================================== ======================= ========================
Figure                              Slice (bank priority)   Top (conflict flag)
=================================== ======================= ========================
Changed endpoints                   138                     2
Spare gates used (budget)           57 (under 25)           137 (about 10)
Spare flops used                    1                       1
Spare groups used, spread           17, 92.7 um             59, 741.1 um
A0 loads moved                      12                      1
A0 gates cut off                    0                       1
Nets rerouted                       99                      342
Router, wiring, antenna faults      0, 0, 0                 0, 0, 0
Setup SS before, after              +56.0 ps, +6.2 ps       -51.7 ps, -1,285.3 ps
Setup TNS SS after                  0                       -16,001.6 ps
Setup FF before, after              +155.2 ps, +155.2 ps    +193.8 ps, -184.7 ps
Hold SS before, after               +6.2 ps, +6.1 ps        +9.1 ps, +9.1 ps
Hold FF before, after               +5.1 ps, +5.0 ps        +4.9 ps, +4.9 ps
Cells added, removed, moved         0, 0, 0                 0, 0, 0
Layers below M1                     no difference           no difference
=================================== ======================= ========================

2. Slice
========

The 12 functional loads of u_arbiter.first_try_q's QN net, which feed
read_blocked and write_grant of the four banks, moved to the QN net of
spare_106_0_SDFHx1, which now holds write_first_q and carries its name. The
flop stays on its clock and scan chain. Its next state is the busy term of
the write buffer over 23 A0 nets. The A1 netlist built it in 64 gates and 16
levels; built again alone it took 57 gates in 9 levels (54 in 13 for
area). Left at 16 levels the first registered run missed setup by 496.6 ps
into the new flop, and the unregistered form of the earlier patch had missed
by 33.8 ps on the grant path with 13 gates. The worst path now starts at the
slice input::

    Startpoint: wb_valid (input port clocked by clk)
    Endpoint: u_arbiter.write_first_q$_SDFF_PP0_
                                   6.2   slack (MET)

The hand map of the same term (eco/a1/bank_priority.map) takes 21 gates,
since its check assumes that a load and a load return never meet and that
one write-back at most waits in the input register. The ECO builds the term
for every state, because equivalence compares next states from any state.

3. Top
======

The flag register took spare_42_0_SDFHx1, renamed u_reg_port.conflict_flag_q,
because sign-off's equivalence pairs registers by name. The read of STATUS bit
0 is 5 gates at the D input of u_reg_port.core_read_data_q[0], whose old driver
was cut off with its inputs tied low. The flag's next state took 159 gates,
132 when built again: the A1 netlist forms the set term over the eight lanes
(head_open_lanes & lane_bank_taken), while the A0 netlist holds only the
per-bank terms, so the lane term is rebuilt from registers over 741 um. The
per-bank form of the specification (section 10.3) would let the ECO tap the
A0 bank terms, which is a change of the A1 sources.

A first top run held scan_mode at 0 as well as scan_en. Its patch tapped a
reset net that equals the flag's reset only in functional mode, and sign-off's
equivalence, which holds scan_en alone, failed on u_reg_port.conflict_flag_q.
The ECO now holds scan_en alone.

The A1 slice views alone cost the top 51.7 ps of setup before any top patch:
the slice's new path from wb_valid to write_first_q uses the slice's input
budget of 480 ps in full, and the top delivers wb_valid 51.6 to 62.4 ps later
(u_slice0 to u_slice2). The A1 slice therefore needs more of that budget, or
the top a faster write-back path.

4. Checks
=========

The own checks and sign-off's groups gave the following. Sign-off ran with
--only on frozen, equiv, placement, routing and goals (build/signoff/a1_slice,
a1_slice_goals and a1_top). Of the goals, the two locked ones on the bench's
throughput and the die area measure figures of groups that were not run, so
they end in an error.

========================================= ===================== ======================
Check                                     Slice                 Top
========================================= ===================== ======================
Equivalence with the A1 sources (eqcheck) EQUIVALENT            EQUIVALENT
Sign-off equiv                            PASS, 6 of 6          PASS, 6 of 6
Sign-off frozen (one rename excepted)     PASS, 8 of 8          PASS, 8 of 8
Sign-off placement                        PASS, 4 of 4          PASS, 4 of 4
Sign-off routing                          PASS, 6 of 6          PASS, 5 of 5
Sign-off goals on cells                   PASS, 4 of 4          PASS, 4 of 4
Nets rerouted (sign-off's count)          140                   386
GDS below M1 and cell places              PASS, 155 cells       PASS, 180 cells
Same, one cell moved one site             FAIL, as it must      FAIL, as it must
Spare use and cells (spare_use.py)        FAIL, 57 gates        FAIL, 137 gates
Same, one cell moved one site             FAIL, as it must      FAIL, as it must
========================================= ===================== ======================

The A0 slice netlist against the A1 sources fails eqcheck on
u_bank0.u_sram_lo.u_macro/we_in, as it must (first run, on the unregistered
patch). The top's eqcheck names both resets and holds them for four ticks.
Sign-off's routing at the top took 21 minutes.

5. Not checked
==============

Flat timing across both A1 levels, the testbench on the A1 netlists and the
other sign-off groups of either level were not run.

6. Second round
===============

The second round changed the A1 sources and the ECO, not the A0 layouts
(commits f1ebf7c and 4d4bbae; the runs were made on the working tree that
those commits hold, one step at a time):

* the bank priority's busy count is written in the shape of its spare-cell
  map (specification, section 10.1), so that the map equals the sources
  from every state and not only from the states the design reaches;
* the conflict flag's set term is written per bank, with the per-bank
  vectors kept as nets of the A1 netlist (conflict_read, conflict_lane), so
  that the ECO finds the A0 chip-enable terms of the same function;
* the ECO takes a written form of a patch group (--form) where the form
  gives the group's output on every vector and has fewer gates plus levels;
  the slice's map eco/a1/bank_priority.map is given;
* a new flop is drawn to the driver of its D input alone when the spares
  are chosen, since its output has the whole cycle;
* the top's A1 LEF is written, for the hand-off views.

=================== ==================================== ======= ======= ============ =============
Run                 Change                               Gates   Nets    Setup SS     Patch setup
                                                                 routed  after        SS
=================== ==================================== ======= ======= ============ =============
eco-a1-slice-2      count in the map's shape             34      71      +61.7 ps     +111.5 ps
eco-a1-slice-3      and the map as a written form        23      53      +60.7 ps     +153.4 ps
eco-a1-slice-4      and the flop drawn to its D driver   23      53      +61.5 ps     +189.9 ps
eco-a1-top-2        set term per bank, not kept          90      213     -559.5 ps    -559.5 ps
eco-a1-top-3        per-bank vectors kept                37      104     -178.8 ps    -178.8 ps
eco-a1-top-4        and the flop drawn to its D driver   37      105     -179.0 ps    -179.0 ps
=================== ==================================== ======= ======= ============ =============

Nets routed are the nets that the ECO rerouted. Setup is the ECO's own
timing on the extracted wires at SS (the worst of the level, and the worst
through the patch pins). Hold stayed at +8.5 ps
(SS) and +5.1 ps (FF) in the slice and +26.6 ps and +10.0 ps in the top.
Before the top's patch, the A0 top on the A1 slice views had +14.0 ps of
setup, against +13.2 ps with the slice of eco-a1-slice-3: the write-back
term now joins the slice's map in its last two gates, and the 51.7 ps that
the first round's slice cost the top at wb_valid is gone.

For the slice, the ECO's own form took 34 gates in 10 levels, synthesis for
depth 36 in 8 and for area 37 in 10; the map took 23 in 8. The patch groups
were also given to the open synthesis with the mapper's area and delay
scripts on a library of the spare kinds alone, which returned 40 and 41
cells, so the written form stands. The slice's own checks gave 23 spare
gates against at most 24, one spare flop, and no cell added, removed,
resized or moved (vrf_slice-a1-targets, which fails as it must on the DEF
with one cell moved one site); its netlist is proved equal to the A1
sources (vrf_slice-a1-equiv).

The top's flag took 37 gates and one flop in 21 spare groups, 609 um apart
at most. Its setup miss lies on two paths of about the same length, as the
timing of the routed A1 top with OpenSTA at SS (on the ECO's extraction,
without the flow's reconvergence credit) shows: from the slices' ld_ready
through head_access and each bank's lane access (-163.0 ps from u_slice0,
-154.3 ps from u_slice3), and from the core reset and the register port's
write strobe through the clear term (-179.0 ps in the ECO's timing). Each
bank's lane access arrives about 1,120 ps after the edge, and six levels of
x1 spare gates follow it. A form that joins head_access in the last gate
needs each bank's open-lane term without head_access; the A0 netlist holds
that as a net for banks 3 and 12 only, and with lane_any kept in the A1
netlist in place of the lane access, the ECO rebuilt the other banks' terms
in 95 gates (a trial of the ECO's patch step alone). The top's GDS shows no
difference below M1 (vrf_top-a1-compare, which fails as it must on a GDS
with one cell moved).

The A1 top stays open on setup into the flag and on its gate count; both
are rows of the open list.

7. Third round: the flag by arrival
===================================

The third round rewrote the conflict flag as two written forms, one for its
next state and one for the read of STATUS bit 0, and changed the ECO so
that it keeps a proved written form (--prefer-forms) and draws a gate that
reads only A0 nets to their drivers (commit 7816b05 holds the last state;
runs eco-a1-top-5 to eco-a1-top-8 were made on the working tree between
3f6924c and that commit). The sources take the set term over the eight
selected lanes (specification, section 10.3), because the A0 top holds each
selected lane and its lane_ready as nets, where head_access is already part
of every per-bank term.

=================== ==================================================== ======= ======= ============ =============
Run                 Change                                               Gates   Nets    Setup SS     Patch setup
                                                                                 routed  after        SS
=================== ==================================================== ======= ======= ============ =============
eco-a1-top-5        lane forms; clear decoded at one gate                36      88      -92.6 ps     -92.6 ps
eco-a1-top-6        address_q[7:4] decoded beside their registers        36      89      +0.1 ps      +91.2 ps
eco-a1-top-7        buffered lane taps, lane_ready through inverters     41      96      -9.9 ps      +18.0 ps
eco-a1-top-8        and tap gates drawn to their drivers                 41      96      -9.9 ps      +17.9 ps
eco-a1-top-9        complements for lanes 4 to 7, lane 3 off the path    37      90      +8.5 ps      +86.0 ps
eco-a1-slice-5      tap gates drawn to their drivers                     23      53      +62.2 ps     +186.1 ps
=================== ==================================================== ======= ======= ============ =============

Setup is the ECO's own timing at SS, as in section 6. The A0 top on the A1
slice views has +13.5 ps before the patch. The runs show three causes in
turn:

* eco-a1-top-5. The clear term joined address_q[3:0] == 0 (an AND4x1 at the
  register port) with address_q[7:4], whose registers stand 150 um south,
  in one gate, and both forms loaded that AND4x1. Its slew reached 0.42 ns
  on six pins, and the path from address_q under the 938 ps delay limit of
  the register port missed by 92.6 ps.
* eco-a1-top-6. With address_q[7:4] decoded beside their registers, the
  flag's paths had +91.2 ps, but the A0 paths into u_vmem.open_lanes_q fell
  from +13.5 to +0.1 ps: the taps on lane 0's AND4x2 and lane 6's OR5x1
  added up to 4.4 fF each (the OR5x1 went from 48.9 to 74.8 ps).
* eco-a1-top-7 and eco-a1-top-8. Buffered copies of the selected lanes
  took that load off, but lane_ready through a spare inverter per lane put
  9.8 fF on lane 4's INVx1 (30.5 to 75.4 ps), because the nearest free
  spare inverters stand 25 to 45 um from the crossbar's drivers. Drawing
  the tap gates to their drivers alone changed no spare choice there.

In eco-a1-top-9, lanes 4 to 7 take the complements that the A0 OR gates
drive (no inverter), and lane 3 takes a copy of lane_ready that lies off the
critical path, so that four spare inverters remain and only on lanes with
x2 drivers or slack. The top keeps +8.5 ps of setup at SS in the ECO's
timing (u_vmem.open_lanes_q, 5.0 ps below the A0 top on the A1 slice
views), the flag's paths have +86.0 ps (set) and +202.7 ps (clear, under
the 938 ps limit), hold stays at +26.6 ps (SS) and +9.9 ps (FF), and the
ECO reports no slew, capacitance or router violation. The flag takes 37
gates and one flop in 24 groups, the same count as in eco-a1-top-4, against
about 10 in the plan (specification, section 10.4).

The slice's ECO with the drawing rule kept its 23 gates and gained 0.7 ps of
setup and 0.5 ps of hold.

Sign-off's slack, electrical and frozen groups then ran alone on the A1 top
of eco-a1-top-9 (run a1-flag-groups, build/signoff/a1_top_flag). Every item
passed: setup +8.9 ps at SS, hold +10.1 ps at FF, worst slew 0.241 ns
(spare_68_2_NOR2x1/A) against 0.32 ns, and frozen 8 of 8. Each group failed
only on its open-list row (the A1 top's setup and slew), under which nothing
failed any more, so both rows were removed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1605 s
           fail pending/*: nothing fails under the pending row vrf_top_a1:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 1605 s
           fail pending/*: nothing fails under the pending row vrf_top_a1:slack: remove the row
   figures: period_ns=0.938 setup_slack_ns=0.008859 hold_slack_ns=0.010076

8. Shared flow procedures
=========================

The ECO script held its own copies of four blocks of the main flow: the load
of a database built past the clock tree, the count of router markers and
wiring faults after a detailed route, the fill with the final files, and the
worst slack per corner and delay (as the patch slacks). A fix to one copy did
not reach the other, so the slice abstract's pin segments had to be written
into the finish stage and the ECO alike (commit 7b52964). Commit 415f3c3 makes
each block one procedure, which the stages and the ECO both call:

=========================== ========================= ==========================================
Procedure                   File                      Called by
=========================== ========================= ==========================================
load_built_db               flow/setup.tcl            load_built_stage, metal_eco.tcl
report_corner_slacks        flow/setup.tcl            tree, route, repair, finish stages, ECO
report_route_faults         flow/route_steps.tcl      droute.tcl, eco.tcl, metal_eco.tcl
finish_layout               flow/route_steps.tcl      finish.tcl, metal_eco.tcl
=========================== ========================= ==========================================

report_corner_slacks takes a label and report_checks options, so that the
ECO's patch slacks come from it. In metal_eco.py the simulation of a patch
form on the vectors is one method. The detailed route, repair and finish
stages and the ECO list flow/route_steps.tcl among their inputs, and the
ECO and the A1 slice views also list the scripts that setup.tcl runs.

The change was shown to move nothing (run eco-procs). The A0 levels, the A1
sources and both A1 synthesis folders of run signoff-release-4 were copied
with their dates into an empty build folder, and both A1 levels were built
again. The stage signatures of the copied A0 levels changed with setup.tcl,
so make was told to take their final databases as they were:

.. code-block:: text

   make vrf_slice-a1 vrf_top-a1 THREADS=4 \
     -o build/vrf_slice/final/vrf_slice.odb -o build/vrf_top/final/vrf_top.odb

Make synthesized both A1 netlists again, because the synthesis script of the
checkout is newer than the copied netlists, and ran both ECOs, the A1 GDS
and the slice's three A1 timing views, in 7 min 53 s. The A0 flow of both
levels was then run again from the floorplan, since every stage reads
setup.tcl:

.. code-block:: text

   make build/vrf_slice/final/vrf_slice.def vrf_slice-views \
     build/vrf_top/final/vrf_top.def build/vrf_top/final/vrf_top.gds \
     vrf_slice-6_check vrf_top-6_check vrf_slice-7_abstract THREADS=4

It reran stages 1_floorplan to 12_finish of the slice, its three timing
views and GDS, then stages 1_floorplan to 12_finish of the top and its GDS,
and both 6_check stages and the slice's 7_abstract, in 5 min 25 s. The files
compare with those of signoff-release-4 as follows:

=================================== ============================ ============================
File                                Slice                        Top
=================================== ============================ ============================
A1 synthesized netlist              equal                        equal
A1 DEF                              equal, header included       equal, header included
A1 netlists and LEF                 equal                        equal
A1 GDS                              same layout, dates differ    same layout, dates differ
A1 SPEF                             equal but for its date       equal but for its date
A1 timing views                     equal but for their dates    not made
ECO summary lines                   21 equal                     23 equal
A0 stage DEFs, floorplan to finish  equal, header included       equal, header included
A0 netlists and LEF                 equal                        equal
A0 GDS                              same layout, dates differ    same layout, dates differ
A0 timing views                     equal but for their dates    not made
A0 route and finish log figures     20 lines equal               18 lines equal
A0 floorplan check report           equal                        equal
=================================== ============================ ============================

The ECO summary lines are those that the A1 rule prints (patch, reroute,
faults, and the worst and patch slacks). The A0 log figures are the router,
wiring, antenna and slack lines of stages 10_droute to 12_finish and the
port register latencies, and the slice's port clock file is equal too. In
each GDS pair only the date records of the
library and its cells (BGNLIB, BGNSTR) differ, and KLayout's LayoutDiff finds
the layouts the same. The same comparison reports the A1 and A0 slice GDS as
different.

Sign-off, the A1 own checks (a1-checks), the hand-off views, the layout
pictures and the hold-class report were not run again, because every
layout file that they read is equal. Run signoff-release-4 kept no
7_abstract, so the slice abstract of this run was not compared.

Two repeats were left. The hold repair stood in flow/cts.tcl, flow/groute.tcl
and flow/eco.tcl alike, and the tree and global route stages were outside
this change. Commit addf2e1 makes it one procedure (repair_hold in
flow/setup.tcl) with the same commands in the same order; no build before
the release run compared its layouts with an earlier one. The ECO's incremental global route takes ROUTING_ADJUSTMENT but
not the slice's LAYER_ADJUSTMENTS, which the global route stage also sets.
Making the two one could change the A1 route, so it was kept out of a change
that must move nothing.

9. The flag on the re-placed top
================================

The band grid of the top (commit 4703cd4, specification, section 8.1) reran
the top from its grid stage. Its new placement gave the A0 top +22.5 ps of
setup at SS, +21.0 ps of hold at SS and +10.0 ps at FF, with 27 tracks of
global-route overflow (run route-top-band). The ECO's map of the flag named
nets of the old top, so the tap signatures of both placements were compared
on random register values, with the ECO's own netlist model. Two taps had
moved:

* net20674, the buffered copy of lane 1's selected bit, carries another
  function in the new top. Its copy is net20673.
* lane 3's copy of lane_ready, _10811_, drives a crossbar path of the new
  top. The first run with only S1 moved (eco-a1-top-10a) missed setup by
  16.7 ps on a path through that copy, which the tap loaded.

In eco-a1-top-10 lane 3 takes the complement that the A0 OR5x1 _13663_
drives (_03518_), as lanes 4 to 7 do, which also frees the spare inverter
of that lane (commit f464968).

=================== ==================================================== ======= ======= ============ =============
Run                 Change                                               Gates   Nets    Setup SS     Patch setup
                                                                                 routed  after        SS
=================== ==================================================== ======= ======= ============ =============
eco-a1-top-10a      S1 moved to net20673                                 37      n/k     -16.7 ps     n/k
eco-a1-top-10       and lane 3 from the A0 complement                    36      89      +19.4 ps     +32.9 ps
=================== ==================================================== ======= ======= ============ =============

Figures marked n/k were not kept from eco-a1-top-10a. The ECO reported no router violation, wiring fault or antenna violation in
eco-a1-top-10, and hold at FF of +10.0 ps. The flag takes 36 gates and one
flop in 24 groups, the corrected plan of the specification, section 10.4.
The A1 slice's ECO on the unchanged slice kept 23 gates and one flop, with
+62.2 ps of setup at SS and +5.1 ps of hold at FF.

10. The maps after the core-reset mend
======================================

The core-reset mend synthesized the top again, and the layout fixes of the
same release (run record "Top layout after the core-reset mend") placed and
routed both levels again, so the generated names of both maps moved.
eco/retap_map.py carries a map from one routed netlist to another: it
simulates both netlists on the same random values of every register (by
name), port and macro output, moves each ``net:`` tap to a net of the new
netlist with the same signature, and checks that the map's checked output is
equal on both. It fails on a tap with no candidate, a constant or rare
signature, or a line that it cannot read, and was seen to fail on a tap of a
tie net.

On the new top no net equals the open-and-free complement of lanes 4 and 5,
so nW4 takes a net equal to it wherever lane 4 is selected, lane 5 takes the
positive term and a spare inverter, and lane 2 takes the complement of
lane_ready that the new top has, which frees its inverter. The set term
keeps its 10 gates, and the flag its 36. Where several buffered copies have
a tap's function, the slice's map keeps the net that it named before, and
the flag's map takes the copy of the same kind with the fewest loads. On
4,096 vectors, flagD, readD and wfD of the new maps equal those of the
previous maps on the previous layouts.

The first ECO of the flag on the final layout missed setup by 28.1 ps at SS
on its set term (mend-5, lane 1's term, late at 1,059 ps, through five
spare gates). The ECO takes spares in turn, nearest first, and the set
term's gates had spread over groups up to 606 um apart, with an inverter
driving 90 um of wire. With ``--swap-spares`` the ECO then moves a gate to a
free spare of its kind, or swaps two gates of a kind, while that shortens
their wires. The slice's bank priority does not take it: its swaps moved
the slice's A1 views so that the A0 top read on them lost 8.8 ps of setup.

=================== ========================================= ========== ========== ==========
Run                 ECO                                       Patch SS   Level SS   Hold FF
=================== ========================================= ========== ========== ==========
eco-a1-mend5        top and slice, first choice               -28.1      -28.1      +6.9
eco-a1-mend5-swap   top and slice with swaps                  +26.6      -4.2       +6.8
eco-a1-mend5-top    top with swaps, slice first choice        +26.6      +4.6       +6.8
=================== ========================================= ========== ========== ==========

Times are in ps, from the ECO's own timing of the A1 top on the A1 slice's
views. In eco-a1-mend5-swap the A0 top read on the A1 slice's views had
-4.5 ps before its ECO, against +4.3 ps in the other two runs, and the
slice's own setup at SS fell from +44.7 to +35.9 ps. The release takes
eco-a1-mend5-top.

10. The flag on the release 1.5 top
===================================

The top was laid out again with its slices' port registers at the top's
mean (run record "Slice port-register clocks against the top's mean"). The
maps were carried onto each new top by ``eco/retap_map.py``: on the last one
S0 to S3, S5, S6, ha and rst moved to other buffered copies of the same
function, and every other tap kept its net. On the first new top (run
port-clock-1) the flag's patch met setup, but the A1 top did not: the
AOI22 that takes nR6 stood on the spare 36 um from the OR5x1 that drives
the tapped net, which took an A0 path into ``u_vmem.open_lanes_q[5]`` from
+45.8 ps to -5.4 ps. Weighing the wires from tapped nets with little A0
slack in the choice of spares (run port-clock-1-side) did not move that
gate and cost the patch itself. The top's layout now gives the registers
that the lane terms feed in A0 60 ps more setup uncertainty (run
port-clock-2).

=================== ========================================= ========== ========== ==========
Run                 ECO                                       Patch SS   Level SS   Hold FF
=================== ========================================= ========== ========== ==========
port-clock-1        top with swaps                            +53.5      -5.4       +9.0
port-clock-1-side   top with swaps, tapped-net weights        -16.5      -16.5      +9.0
port-clock-2        top with swaps, layout margin             +98.6      +10.7      +9.5
=================== ========================================= ========== ========== ==========

Times are in ps, from the ECO's own timing of the A1 top on the A1 slice's
views after the reroute. Each ECO took 36 gates and one flop; run
port-clock-2 rerouted 88 nets without a router violation. The slice's ECO
was the same in all three (patch +201.9 ps, slice +44.7 ps at SS).
