.. ===========================================================================
.. slice_congestion.rst: global-route overflow of the slice at banks 1 and 2
.. ===========================================================================

========================================
Slice global-route congestion
========================================

1. Result
=========

The slice's global route ended 1,428 tracks over the platform's 25% derated
capacity (run route-slice-3), almost all of it in and beside the channels of
banks 1 and 2. The detailed router finished that route with no violation. Two
trials at the cause moved the overflow without removing it, and neither left
the spread that the placer's seed alone gives. The detailed routes show that
M3 to M6 can be filled well past 75% of their tracks, so the slice's global
route now keeps 15% of those layers in hand and 25% of M2 (run route-slice-4).
The top keeps 25% on every layer.

The two runs are compared below. Both start from the same placement.

========================================= ======================== ==========================
Figure                                    route-slice-3            route-slice-4
========================================= ======================== ==========================
Global-route adjustment                   25% on M2 to M6          25% on M2, 15% on M3 to M6
Overflow of the first global route        1,365 tracks             20 tracks
Overflow after repair (flow figure)       1,428 (1,032 H, 396 V)   22 (8 H, 14 V)
Setup SS at global route                  +33.8 ps                 +37.6 ps
Hold SS and FF at global route            +6.9 ps, +5.1 ps         +8.4 ps, +5.4 ps
Detailed route, first pass and end        6,261, then 0            7,044, then 0
Setup SS, hold SS, hold FF after the ECO  +56.0, +6.2, +5.1 ps     +61.7, +8.5, +5.1 ps
========================================= ======================== ==========================

2. Where the overflow lies
==========================

The overflowed gcell edges of route-slice-3 are summed below in 20 um squares,
horizontal over vertical tracks. Bank 1's channel lies at x 62.9 to 71.3 um and
bank 2's at x 106.6 to 114.9 um, and the macros stand from y 30.24 to 114.24 um.

=========== ======== ======== ======== ======== ======== ======== ======== ======== ========
y, x (um)     0-20    20-40    40-60    60-80    80-100  100-120  120-140  140-160  160-178
=========== ======== ======== ======== ======== ======== ======== ======== ======== ========
120-134            -        -      3/0     29/0      6/0    111/0        -        -        -
100-120            -      3/1      1/8    81/35     6/17    67/10        -        -        -
80-100             -        -      3/0   152/23      4/0     38/2        -      1/0        -
60-80            0/4      0/6     2/14  212/133    10/24    47/58      0/2      0/3        -
40-60              -        -        -    133/7      1/0     27/0        -        -        -
20-40              -        -      3/0    46/29      5/2    31/18      2/0        -        -
0-20               -        -        -      2/0      1/0      5/0        -        -        -
=========== ======== ======== ======== ======== ======== ======== ======== ======== ========

By region, 605 horizontal tracks lie over the macros, where M6 is the only
horizontal layer, on columns within 8 um of the channel edges of banks 1 and 2.
The channels hold 152 horizontal and 324 vertical tracks, most of the
vertical ones at the top of the read-part blockage (y 67 um) where the dense
write part begins. The north band holds 218, mostly above bank 2's west macro,
the gaps between the pairs 62 and the south band 56. A typical edge over bank
1's east macro reads::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (71.8200, 40.4700) - (72.3900, 41.0400) on Layer -

The first global route split its overflow by layer as follows.

============= ===== ===== ===== ===== ===== =======
Run           M2    M3    M4    M5    M6    Total
============= ===== ===== ===== ===== ===== =======
route-slice-3 56    185   140   175   809   1,365
route-slice-4 0     5     0     5     10    20
============= ===== ===== ===== ===== ===== =======

The 22 tracks left in route-slice-4 lie in banks 1 and 2, most of them near
the top of the read parts, as the same squares show.

=========== ======== ======== ======== ======== ======== ======== ======== ======== ========
y, x (um)     0-20    20-40    40-60    60-80    80-100  100-120  120-140  140-160  160-178
=========== ======== ======== ======== ======== ======== ======== ======== ======== ========
100-120            -        -        -      1/0        -        -        -        -        -
60-80              -        -        -      2/3      0/3      0/7        -        -        -
40-60              -        -        -      4/0        -        -        -        -        -
20-40              -        -        -      1/1        -        -        -        -        -
=========== ======== ======== ======== ======== ======== ======== ======== ======== ========

The other squares hold no overflow.

3. Cause
========

Each bank holds all 256 bits of a register quarter, and bit j of every bank
goes to the slot and operand logic of operand bit j, which the south pins
spread over the whole width. Read and write data of every bank therefore cross the die. Of
the first cells of the 1,024 read-data nets, 502 stand in the south band, 306
in the north band and 216 in channels, a median of 28 to 63 um from their own
bank. The global router carries much of this traffic on M6 over the macro row.
Counted on M6 over the macros, the route guides cross a vertical line 81 times
at x 10.5 um (bank 0), 592 at 35.5 um, 855 at 72 um (bank 1), 638 at the middle,
796 at 104 um (bank 2), 473 at 142 um and 91 at 167 um (bank 3). Of the 821
nets on M6 at x 72 um, 315 are read-data nets and 255 write-data nets with
their first cells, and 40 are clock nets. M6 gives about 880 derated tracks
over the 84 um of a macro, so the central macros carry M6 near capacity before
any local demand. Banks 0 and 3 stand where the crossing count is low.

The channels' M3 and M5, about 290 derated tracks, are taken by the nets of
the cells placed in the channel. Of the 282 nets that cross the middle of bank
1's write part, 279 have a pin in the channel and 10 are SRAM pin nets. The
SRAM read and write nets leave their M4 pins upward, run over the macro on M5
and jog on M6 along the channel edge. In banks 1 and 2 these jogs meet the
through traffic on M6, which is where the overflow lies. In banks 0 and 3 they
find M6 free. Clock nets are 5% to 10% of the nets on overflowed edges.

The overflow moves by several hundred tracks with the placer's seed alone. The
same settings gave 2,944 tracks at seed 2 and 1,312 at seed 3, always at banks
1 and 2.

4. Trials at the cause
======================

Two changes at the channels were tried, each at three placer seeds, and
judged at global route. The trials are compared below (overflow after repair,
and setup SS at global route for seed 1).

================================================== ======== ======== ======== ========
Trial                                              Seed 1   Seed 2   Seed 3   Setup
================================================== ======== ======== ======== ========
as built                                           1,428    2,944    1,312    +33.8
banks 1 and 2 shifted 0.432 um toward each other   2,132    1,014    2,091    +33.5
write part and north mouth of each channel at 35%  1,802    1,566    1,835    +37.0
================================================== ======== ======== ======== ========

The global router's gcells are 0.57 um wide from the die origin. The gcell that
holds the pins of bank 1's east macro lay 95% over that macro, and that of bank
2's west macro 98%, so the router could reach those pins from the channel on
M5 and M6 only. The first trial shifted both pairs by one macro step, which put
every pin gcell at least 72% into its channel. The flank overflow stayed, and
that of bank 1's west macro rose from about 150 to 330 tracks.

The second trial extended the read part's blockage over the rest of the
channel and 4.32 um of its north mouth at 35% density, against the 43% to 52%
that the write parts held. Cells left the channels for the south band, and the
overflow rose there (350 tracks at x 60 to 80 um, y 20 to 40 um, at seed 1).

Neither trial is better than the spread between seeds, so neither was kept. No
third trial was made, because the through traffic follows from the bit order
of the operand pins and the spreading of quarters over the banks, which the
floorplan cannot change.

5. Global-route adjustment
==========================

The detailed routes of route-slice-3 were counted, wire by wire, across the
boundaries of the 0.57 um gcells. The result per layer is given below, with
the tracks that a gcell holds on that layer, over the gcell edges that carry
wires of the layer.

===== ============ ============= ================= ====
Layer Tracks       99th          Edges over 75%    Most
      a gcell      percentile    of the tracks
===== ============ ============= ================= ====
M2    14.8         10 (68%)      0.4%              14
M3    15.8         14 (89%)      9.1%              16
M4    11.9         11 (93%)      9.8%              12
M5    11.9         11 (93%)      8.4%              12
M6    8.9          9 (100%)      18.7%             9
===== ============ ============= ================= ====

Over the macros, 10.6% of the M6 gcell edges carry more than the 6 tracks that
the derated capacity allows. The detailed router therefore fills M3 to M6 past
85% of their tracks at 1% of their edges without a violation, while M2, which
holds the cells' pin access, seldom passes 75%. The first global route of the
same placement gave the following overflow (tracks) at each adjustment.

============================== ========
Adjustment                     Overflow
============================== ========
25% on M2 to M6                1,365
20% on M2 to M6                286
15% on M6                      145
10% on M6                      112
15% on M5 and M6               75
15% on M3 to M6                20
============================== ========

The slice's flow now sets 15% on M3 to M6 and keeps 25% on M2. At seeds 2 and 3
the same setting gave 190 and 25 tracks, and both detailed routes ended with
no violation. The detailed router starts from 12% more violations (7,044
against 6,261) and clears them in the same six passes, in 16 s against 12 s.

6. Runs
=======

The runs of this record are listed below, with setup at SS at the stage
reached. The trials were made in separate build folders from uncommitted
changes.

================== ============ =========================================== ========== ======== ==========
Run                Stage        Settings                                    Overflow   Setup SS Router
================== ============ =========================================== ========== ======== ==========
route-slice-3      12_finish    as built, 25% on M2 to M6                   1,428      +56.0    0
groute-slice-pins  9_groute     banks 1 and 2 shifted 0.432 um              2,132      +33.5    not run
groute-slice-write 9_groute     write parts of the channels at 35%          1,802      +37.0    not run
route-slice-4      12_finish    25% on M2, 15% on M3 to M6                  22         +61.7    0
================== ============ =========================================== ========== ======== ==========

7. Not checked
==============

Sign-off was not run on route-slice-4, and the top was not rebuilt on its
views. At seed 2 setup at global route read 7 ps less with the new adjustment
(+26.8 against +34.2 ps), and 15 ps more at seed 3. The track counts of
section 5 ignore the supply straps, so the shares on M5 and M6 are lower
bounds. The global router's own estimate of what detailed routing can fill
rose (tightest area 117% against 111%), although the detailed route stayed
clean.
