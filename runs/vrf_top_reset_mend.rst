.. ===========================================================================
.. vrf_top_reset_mend.rst: top layouts after the core-reset mend
.. ===========================================================================

====================================
Top layout after the core-reset mend
====================================

The core-reset mend changes three files of the top's RTL (reg_port, vmem_port
and vrf_top) and none of the slice. The top was therefore synthesized and laid
out again. Each run below is ``make layout-final THREADS=4`` in a build folder
of its own, and the figures are the flow's own final timing at SS and FF and
the flat timing of both levels (``make flat-timing CHECK_VIEW=final``).

Runs
====

The first run (mend-1) kept the flow of release 1.2. The top's hold buffers
rose from 3,581 to 9,214, and 6,045 of them came from the hold repair at
global route, on operand outputs that slice registers drive. The slices'
port registers came 31 to 39 ps early against the top's mean at SS, where 30
is the limit, and flat timing failed setup and hold at SS.

A session on mend-1's tree stage showed the cause. A stage that starts from
a saved database reads its constraints at once, and the port budgets take
the register nearest the mean clock arrival of that moment as their
reference. On a loaded database the tree has no wires yet, so the mean was
287.8 ps at SS and 171.5 ps at FF, and the register picked lay far from the
mean of the routed estimate (598.9 and 380.4 ps). The output ports' hold was
then judged against a register 90 ps late at FF.

.. code-block:: text

   before reading the constraints again   worst hold -33.4 ps, TNS -25,415.7 ps
   after reading them again               worst hold -10.3 ps, TNS    -538.7 ps

Global route now reads the constraints again on its routed estimate, and the
tree stage reads them once the tree's wires are estimated (mend-2). That
exposed a second fault. The slices' clock pins were delayed only while the
farthest port register lay more than 25 ps before the mean, and on the routed
tree the mean came later than the tree stage's estimate, so the slices ended
20 to 43 ps early and setup from the write-back inputs into the slices
failed. Aiming the middle of each slice's port-register range at the
estimated mean (mend-3) left the same fault, the mean again coming 18 to 26
ps later on the routed tree. The loop now aims the middle 20 ps after the
estimated mean (mend-4).

Mend-4 and mend-1 also ended with 23 and 10 slew misses in the final
extraction, up to 709 ps against the 320 ps limit, on scan hops and on the
outputs of port registers. The tree stage reorders the chains by leaf and
moves cells around the tree, and no repair after it looked at slew. Mend-4's
tree stage showed 100 slew and capacitance misses on its own estimate. The
stage now repairs them before its timing repair when there are any (mend-5):
the top had 100 and the slice 31, and neither level ends with one.

These runs re-laid the slice in place and started the top again from its
tree stage. The top's global placement and stitching read the slice's
views, but their signatures held only the stage before, so mend-2 to mend-5
kept the top placed on the slice of release 1.2. A fresh build places the
top on the new slice's views (run release-6-layout, the layout phase of
signoff-release-6), and the signatures now hold those views. Its top
differs from mend-5, and the A1 flag's taps were carried onto it once more.

================================ ======= ======= ======= ======= ======= =======
Figure                           base    mend-1  mend-2  mend-3  mend-4  mend-5
================================ ======= ======= ======= ======= ======= =======
RTL                              1.2     mended  mended  mended  mended  mended
Reference picked again           no      no      yes     yes     yes     yes
Slice middle aimed at            n/a     n/a     n/a     mean    +20     +20
Slew repair after the tree       no      no      no      no      no      yes
Top hold buffers                 3,581   9,214   4,952   4,802   4,671   3,409
Top slew misses, final           0       10      unread  unread  23      0
Top setup at SS (flow)           +22.5   +10.7   -7.9    -0.1    +11.2   +13.6
Top hold at FF (flow)            +10.0   +10.0   +10.0   +10.1   +2.0    +6.6
Flat setup at SS                 +21.6   -25.8   -21.2   -8.1    -5.6    +5.1
Flat hold at SS                  +9.0    -5.3    -4.7    +9.8    +9.8    +7.2
Flat hold at FF                  +5.1    +2.6    -2.1    -0.3    +5.1    +4.8
Slice port registers, worst      28.4    39.1    42.9    44.3    25.2    21.3
off the top's mean at SS
================================ ======= ======= ======= ======= ======= =======

Times are in ps. Run base is the flow and RTL of release 1.2, built again:
its figures are those of signoff-release-5 within 1.3 ps, which shows the
flow repeating. The slice is the same in base and mend-1. From mend-2 on, the
slice's own global route reads its constraints again too, which moved its
flow setup at SS from +61.7 to +48.7 ps and its hold buffers from 2,395 to
2,363, and renamed some of its repair nets. With its own slew repair
(mend-5) the slice gives +52.2 ps of setup at SS, +5.3 ps of hold at FF and
2,307 hold buffers. The A1 maps were carried onto the new layouts by
function (eco/retap_map.py), and the A1 ECO of mend-5 gave the slice +44.7
ps of setup at SS with patch paths at +201.9 ps.

What stands
===========

Mend-5 passes every figure above. Its top keeps 3,409 hold buffers, over
the corrected plan's 2,800, so the targets check still fails that kind. The
fresh build of signoff-release-6 places the top on the new slice's views
and does not repeat mend-5: its top holds 4,208 hold buffers, and in
sign-off's extraction flat setup misses by 6.9 ps at SS on write-back
inputs into the slices and u_slice3's port registers lie 31.9 ps off the
top's mean (run record "Whole sign-off runs", section 3). The
aim of 20 ps rests on mend-2 and mend-3 alone, and the routed mean moved by
-43 ps against the estimate in base, so it is a figure of this layout and
not a rule. Placing the slices' clock delay after routing, on extracted
wires, would not depend on it. That was not tried. Mend-2 and mend-3 were
not checked for slew.
