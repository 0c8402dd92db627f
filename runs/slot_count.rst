.. ===========================================================================
.. slot_count.rst: first slice synthesis at two and three staging slots
.. ===========================================================================

=========================================
Slice cell count and the staging slots
=========================================

1. Result
=========

The slice was synthesized at ``STAGE_SLOTS`` = 2 and 3 from the same RTL
(commit ``c313533``) and the same settings. The slot count was set by a
parameter of ``vrf_slice`` for this run only. Two slots give 26,615 cells and
three give 30,765, so 2 is the value nearer 24,000 cells. It is already the
package's value, and the RTL stays as it is.

The counts are given below. Cells are standard cells, without the eight
SRAMs. Slack is the synthesis estimate at the slow corner, with ideal clocks
and the typical-only SRAM view, so it is an estimate.

=========== ======== ======== ============= ============== ========= ===========
STAGE_SLOTS Cells    Flops    Other cells   Cell area um2  SLVT      Slack ps
=========== ======== ======== ============= ============== ========= ===========
2           26,615   10,669   15,946        4,797          1.1%      +107
3           30,765   13,818   16,947        5,899          1.4%      +106
=========== ======== ======== ============= ============== ========= ===========

The third slot adds 3,149 flops (a slot of 3,072 operand bits, its scalar
value and tag, and wider slot pointers) and about 1,000 cells of selection.

2. Against the plan
===================

The plan allowed about 10,500 flops and 14,000 other cells. At two slots the
flops are 2% over and the other cells 14% over, 11% over 24,000 in all.

The outline follows from the count. The scan swap adds 0.073 um2 to each flop
(``SDFHx1`` against ``DFFHQNx1``), which is 778 um2, for 5,575 um2 before the
clock tree, repair buffers and spare cells. With 2.5% of spares and about 8%
for the tree and repair, the cells need about 6,160 um2. At 48% that is a
core of 12,830 um2 besides the 11,007 um2 of the eight SRAMs, or about
23,840 um2 (for example 166 um by 144 um), against 22,500 um2 in the plan.

3. Not checked
==============

Only the two-slot netlist was proved equal to the RTL. Neither netlist has
been placed, so the slack has no wires or clock tree behind it.
