.. ===========================================================================
.. placed_instances.rst: placed-instance count against the plan
.. ===========================================================================

==================================
Placed instances against the plan
==================================

1. Result
=========

The plan gives about 112,000 placed instances. The routed levels of runs
signoff-release-2 and signoff-release-3 hold 181,709 (4 x 36,763 in the
slices and 34,657 in the top), counted by the own targets check without taps
and fill. The table below gives the count by kind.

=================== ========= ======== ======== =========
Kind                Planned   Slice    Top      Block
=================== ========= ======== ======== =========
synthesized logic   112,000   25,681   12,207   114,931
port buffers        9,100     1,437    3,408    9,156
clock tree          3,000     1,420    359      6,039
spare cells         6,400     1,350    966      6,366
hold buffers        13,000    2,395    2,781    12,361
repair buffers      0         4,480    14,936   32,856
total               143,500   36,763   34,657   181,709
=================== ========= ======== ======== =========

The plan's 112,000 is the estimate of synthesized logic alone (4 x 24,000 +
16,000), and the synthesized logic is within 3% of it. Every other kind is a
cell that the layout needs: a buffer on every signal port, which sign-off's
electrical check asks for, the clock tree, the 2.5% of spare cells, hold
buffers and the buffers that slew, load and timing repair put on long and
wide nets. The count therefore stays over the plan, and the row
``placed_instances`` stays open with it. Three attempts were made on the
largest kinds beyond the logic.

2. Hold buffers
===============

The first attempt classed every hold buffer by its endpoint and fixed the
largest classes at their cause: hold repair pads only the ends that miss the
margin, the slice inputs have a 30 ps hold budget, and the SRAM clock pins
are clocked one tree buffer ahead (run record "Hold buffers by endpoint
class"). The slice's hold buffers fell from 6,072 to 2,395 and the top's
from 8,996 to 2,536, and the count from 202,181 to 181,653. Together with the
smaller spare groups of the top (3.81% to 2.74% of the cell area), this is
the layout that was signed off.

3. Repairs of the top's placement
=================================

Of the top's 14,936 repair buffers, 13,153 come from the repairs that the
timing-driven global placement keeps (15,791 right after placement). Its first repair, at an overflow of
0.31, added 1,465 um2 of cells (+74%) while the cells were still crowded:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1465.348 um^2 (+73.71%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 33.869 um^2 (+0.98%)

Run place-top-deferred kept none of the placement's repairs
(``global_placement -keep_resize_below_overflow 0``), so that the buffers
were put in only by the repairs after placement, on the spread cells. It
ran to the clock tree on the layouts of commit ``1a7f111``.

================================== =============== =================
Top after the clock tree           signed off      place-top-deferred
================================== =============== =================
components (taps and macros too)   47,848          47,315
rebuffer, max_length, load_slew    14,784          14,536
setup WNS at SS                    -158.7 ps       -167.1 ps
setup TNS at SS                    -245.0 ps       -1,264.8 ps
================================== =============== =================

The repairs after placement put in nearly as many buffers (max_length 3,929
and load_slew 5,134 where the placement's repairs had left 1,330 and 282),
and setup lost 1 ns of TNS. The buffers follow from the length of the top's
nets, which run up to 700 um between the north ports, the LDS and the four
slices, and not from the time at which they are put in. The change was not
taken.

4. Clock tree leaves of the slice
=================================

The slice's tree has 1,412 cells, twice the plan, because each leaf drives
about 12 registers at the libraries' slew aim of 35.7 ps. Run cts-slice-slew
raised the aim of the leaves to 46.2 ps (``set_max_transition 60
-clock_path`` in the tree stage only) on the layouts of commit ``1a7f111``.

================================== =============== =================
Slice after the clock tree         signed off      cts-slice-slew
================================== =============== =================
components (taps and macros too)   40,066          39,862
clock tree                         1,412           1,325
hold buffers                       2,186           2,097
largest register clock slew        31.3 ps         40.2 ps
skew                               19.1 ps         17.3 ps
setup WNS at SS                    -34.4 ps        -37.2 ps
================================== =============== =================

The block would lose 816 cells, 0.45% of the count, for 2.8 ps of setup at
this stage. The count needs 38% fewer, and the change would move every A0
layout of the release and with them the A1 ECO, so it was not taken.

5. What was not run
===================

Neither trial was routed or signed off. Their figures are those of the tree
stage's own report, and the changes they needed are not committed.
