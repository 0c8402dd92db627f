.. ===========================================================================
.. hold_buffers.rst: hold buffers of the routed levels by endpoint class
.. ===========================================================================

========================================
Hold buffers by endpoint class
========================================

1. Result
=========

The routed slice holds 6,072 hold buffers among its 40,315 cells (fillers and
taps left out), and the routed top 8,996 among 40,346. Every one of them was
traced to the endpoint that it serves and classed by that endpoint and by the
start of the endpoint's worst hold path at FF. A buffer counts as needed when
its endpoint would miss the flow's 5 ps hold margin at FF without the hold
buffers on that path. At FF, 5,340 of the slice's buffers and 2,436 of the
top's are needed on the final extraction. SS needs fewer at every class.

The slice's buffers are classed as follows (medians over the buffered
endpoints, FF).

================================ ======= ====== ============== ============================================
Class                            Buffers Needed Endpoints      What sets the hold need
================================ ======= ====== ============== ============================================
SRAM input pins                  1,561   1,251  753 of 1,104   50 ps SRAM hold, SRAM clock 9.8 ps after the
                                                               launching register, 87.1 ps asked
Scan hops (flop SI from a flop)  2,200   1,869  1,214 of       all on the 1,303 hops between leaf nets,
                                                11,068         skew -0.2 ps, 32.8 ps asked
Slice input ports to port        2,201   2,196  610            input held at the mean clock arrival with
registers (largest of the rest)                                no outside delay, port register 13.9 ps
                                                               later, 40.8 ps asked
Register to register             47      24     47             skew 4.2 ps
Slice outputs                    63      0      64             none
Total                            6,072   5,340
================================ ======= ====== ============== ============================================

The top's buffers are classed in the same way.

================================ ======= ====== ============== ============================================
Class                            Buffers Needed Endpoints      What sets the hold need
================================ ======= ====== ============== ============================================
SRAM input pins (LDS)            777     104    289 of 672     50 ps SRAM hold, SRAM clock 14.0 ps after
                                                               the launching register, 105.7 ps asked
Scan hops                        90      52     64 of 2,376    all on the 190 hops between leaf nets
Slice inputs from top ports      11      0      11 of 1,360    none
Slice inputs from top registers  0       0      0 of 1,204     slice port registers 22.1 ps after the
                                                               top's mean, worst hold slack 34.1 ps
Slice outputs to top output      5,585   0      1,673          none: 78.3 ps of slack without them
ports (largest of the rest)
Top input ports to top registers 2,361   2,274  824            input held at the mean with no outside
                                                               delay (vmem_wdata 1,714, vmem_addr 405),
                                                               register 20.4 ps later, 55.1 ps asked
Register to register             169     6      99             skew 9.1 ps
Other                            3       0      2              none
Total                            8,996   2,436
================================ ======= ====== ============== ============================================

"Asked" is the delay that the hold check asks of the data path, counted from
the launching clock's early arrival: the capture clock's late arrival, less
the common-path credit, plus the 8 ps uncertainty and the library hold. Skew
is the capture clock pin's arrival less the launching one's, both midway
between early and late. The capture clock of a slice pin is the slice's clock
pin plus its 180.2 ps port-register latency at FF.

2. Method
=========

The table is printed by ``flow/hold_classes.tcl`` (``make vrf_slice-hold-classes``
and ``make vrf_top-hold-classes``), which reads the final DEF with the LEFs in
OpenROAD, the fast-corner libraries of the level, the final SPEF and the
functional constraints with the propagated tree. A hold buffer is an instance
named holdN by the repair or of a HOLD_CELLS master. Its loads are followed
through buffers and inverters to the first pins that are neither. The worst
hold path into each such pin is taken, and the pin is classed by its own kind
(SRAM pin, slice pin, flop SI, other flop pin, output port) and by the kind
of the path's start (port or register). A buffer in front of logic takes the
endpoint of the worst hold path through it, and a buffer that serves several
endpoints goes to the tightest of them. Every flop SI pin and every SRAM and
slice input pin is timed as well, for the skew of those that need no buffer.
The step that added each buffer is the first of the stage databases (stitch,
clock tree, global route, ECO) that holds its name.

The figures were read from the A0 build of commit
a36e95b77dc98edc1f26d884c0cba30dfd4b60c2: the final DEF and SPEF of the slice
(DEF sha256 e743e572...) and of the top (DEF sha256 3b84986b...), with the
stage databases of both. The top's layout folder was rebuilt later that
day, so its files were read from a copy taken before. The hold margin is
the flow's 5 ps. A second session per level loaded the SS libraries instead
(``HOLD_CORNER=SS``) for the setup slacks quoted below.

The steps added the buffers as follows.

=========== ======= =========== ============ ======
Level       Stitch  Clock tree  Global route ECO
=========== ======= =========== ============ ======
Slice       6       4,265       1,206        595
Top         7       1,890       5,795        1,304
=========== ======= =========== ============ ======

No buffer is of a HOLD_CELLS master (HB\*xp67). The repair picked BUFx2 and
BUFx4 in RVT for nearly all of them (slice 3,738 and 2,211, top 7,033 and
1,903).

3. Slice
========

Scan hops. Of the 11,068 shift hops, 5,897 go from an earlier-clocked flop to
a later one, but the skew is small: 10,058 lie within 2 ps, and 500 are
captured 2 to 40 ps later. The skew of the hops and the buffers on them are
spread as follows at both levels (capture less launch at FF).

=============== ============ ============= ========== ===========
Skew (ps)       Slice hops   Slice buffers Top hops   Top buffers
=============== ============ ============= ========== ===========
below -20       1            0             0          0
-20 to -10      46           41            4          1
-10 to -2       463          598           45         23
-2 to 2         10,058       610           2,270      21
2 to 10         440          801           53         35
10 to 20        59           150           4          10
20 to 40        1            0             0          0
=============== ============ ============= ========== ===========

The hops split by the leaf net of the two clock pins as follows.

=================== ======= ============== ======= ======
Hops                Count   Captured later Buffers Needed
=================== ======= ============== ======= ======
Within one leaf net 9,765   5,267          0       0
Across leaf nets    1,303   630            2,200   1,869
=================== ======= ============== ======= ======

A hop between leaves sees the derate on the unshared part of its two clock
paths. The median one asks 32.8 ps, about what its clock to output and wire
give, so that most of them need some delay whatever their skew. Hops captured
more than 2 ps earlier still hold 639 buffers. Only 43 needed buffers sit on
hops whose later capture alone covers their need, and 915 on hops captured
more than 2 ps later.

SRAM inputs. The eight SRAM clock pins arrive at 184.1 to 197.8 ps, against
181.2 ps for the mean of the 11,119 registers. The SRAM is clocked 2 to 20 ps
after the launching register at 942 of its 1,104 input pins. The needed
buffers lack 0 to 10 ps (457), 10 to 20 ps (430) and 20 to 40 ps (364). The
worst setup slack at the SRAM inputs is 83.7 ps at SS, and no SRAM buffer is
needed at SS.

Slice inputs. wb_data (1,010), ld_data (880) and issue_op (232) carry most of
the class. Their port registers lack 20 to 40 ps without the buffers for
2,049 of the 2,196 needed ones.

4. Top
======

The slices' operand outputs to the top's ports carry 5,585 buffers, 5,220 of
them added at global route, where only three endpoints were under the hold
margin before that repair. Without their buffers these outputs would meet
hold by 78.3 ps (median) at FF on the final extraction. The repair adds delay
to keep slack in hand also at endpoints that already meet the margin, and
most of the top's 6,560 unneeded buffers come from that.

The top's registers arrive at 299.1 ps (mean) and the slices' port registers
at 318.6 to 323.2 ps, so the top's launching registers are earlier. Their
paths into the slices still meet hold by 34.1 ps at worst at FF with no
buffer, because the slices' own input buffers sit inside the hold time of
the slice's timing view. The LDS SRAMs arrive at 303.5 to 316.2 ps, 2 to 20 ps
after the launching register at 666 of their 672 input pins, and their 104
needed buffers lack at most 20 ps. The worst setup slack at the LDS SRAM
inputs is 38.0 ps at SS.

The registers behind the top's input ports take most of the needed buffers
(2,274, most of them behind vmem_wdata and vmem_addr), and 1,932 of these
lack 20 to 80 ps. Those registers are clocked 20.4 ps (median) after the
top's mean and take the port at the mean with no outside delay.

5. Fixes
========

The three fixes would remove the following needed buffers, read from the
delay that each endpoint lacks at FF.

============================================ ================= ========= ==========================================
Fix                                          Slice (each)      Top       Cost
============================================ ================= ========= ==========================================
Chain order, each hop from a later-clocked   43, at most 915   8, at     hops between leaves keep the derate of
flop to an earlier or equal one                                most 37   their unshared clock path
SRAM clock pins planned 20 ps (40 ps) ahead  887 (1,251)       104       setup at the SRAM inputs, 83.7 ps (slice)
of their launching registers at FF                                       and 38.0 ps (top) at SS
Slice port registers planned 40 ps ahead of  2,118             none      paths leaving the port registers lose
the top's launching registers, with the                                  the same hold (not timed here)
slice's input hold budget set from it
============================================ ================= ========= ==========================================

At the slice, planning the port registers' arrival removes the most, about
2,100 of the 5,340 needed buffers in each slice (8,500 over the four), then
the SRAM clock plan (887 to 1,251), and the chain order the fewest. The scan
hops' buffers follow the leaf crossings, not the order of arrival, so fewer
crossings (each leaf's flops together in one chain) would remove more than
any ordering by arrival.

At the top, of the three, the SRAM clock plan removes the most (104) and the
port-register plan none, since the slice inputs need no buffer. The top's
count is set elsewhere: 6,560 buffers that its own timing does not need on
the final extraction, and 2,274 at the vector-memory input registers, which
a hold budget at those ports or an earlier clock for those registers would
remove.

6. Failure checks
=================

The script stops with an error, and the make target fails with status 2,
when it cannot classify every buffer or has nothing to read. Each case below
was run through ``make vrf_slice-hold-classes`` with the input named.

=============================================== ==================================================
Input                                           Message
=============================================== ==================================================
DEF with a die and no component                 no cells in .../vrf_slice.def
Slice placement database (4_gplace)             no hold buffers in .../vrf_slice.def
Final slice with an SDC that has no clock       no hold path into any of 12980 endpoints: the
                                                constraints time none of them
Final slice with the load of hold12655 taken    3 hold buffers serve no timed endpoint
off its net
=============================================== ==================================================

7. Not checked
==============

The estimates assume that an endpoint's buffers can all go once its need is
met, and do not re-time a moved clock. Paths that leave a moved register or
SRAM, and setup at SS after a move, were not timed. Flat timing across the
levels was not run, so the slice's internal paths are seen at the top only
through its timing view.
