.. ===========================================================================
.. vrf_slice_place.rst: first full-size slice through global placement
.. ===========================================================================

========================================
Slice placement at 0.938 ns
========================================

1. Result
=========

The synthesized slice (24,461 cells, eight ``fakeram_256x128``) was taken
through the layout stages up to global placement at the full size and the
target period: floorplan, grid and taps, scan swap, timing-driven global
placement, chain stitching, the ``scan_en`` tree, design repair and timing at
SS with 5% OCV and 28 ps of uncertainty on estimated parasitics. The whole
slice flow runs in about one minute on eight threads.

The figures of the two decisive runs are given below. Hold is with ideal
clocks, so it says nothing yet. Every SRAM arc is from the typical-only view
with 10% derate, so every slack through an SRAM is an estimate.

============== ========= ========= ========== ========= ============ ========
Run            Commit    WNS ps    TNS ps     Hold ps   Cell um2     Cells
============== ========= ========= ========== ========= ============ ========
place-slice-1  ebc0246   +51.0     0          -8.1      not kept     28,036
place-slice-2  c892086   +48.9     0          -8.1      5,777        28,278
place-slice-3  f26a0f9   +49.8     0          -8.1      5,781        28,348
place-slice-4  2ac3131   +53.9     0          -8.1      5,937        29,392
============== ========= ========= ========== ========= ============ ========

The third run is on a newer synthesis of the slice (24,451 cells). The fourth
adds the spare cells.

The outline came out at 177.984 um by 131.220 um, which is the planned 48%
from the synthesized area, the scan flops and 2.5% of spares. After placement,
repair and the spare cells the standard cells fill 51.8% of the free core. SLVT is 0.1% of
the cells, because the repairs are kept off SLVT.

2. Worst paths
==============

The worst ends at ``c892086`` are listed below, one line for each kind.

================================================= ================================= ========
Start                                             End                               Slack ps
================================================= ================================= ========
``wb_vgpr[1]`` (480 ps input budget)              ``u_issue.issue_stall``           +48.9
``u_write_buffer`` register                       ``u_write_buffer.choice_q[2]``    +60.8
``ldsd_req_valid`` register                       ``ldsd_req_valid`` (output)       +66.1
bank grant                                        ``u_bank3.u_sram_lo`` ``addr_in`` +185.2
SRAM read                                         ``u_collector`` slot data         +305.3
================================================= ================================= ========

The bank grant reaches all eight macros' address pins with 185 ps to spare,
so the single-cycle grant holds with the arbiter in the north band.

3. Between the runs
===================

The second run moved the load-return, LDS-direct and reset pins into the
middle third of the north edge, beside the clock, for the sake of the top
(see the top's run record). The slice lost 2 ps.

4. Bands as fences
==================

The north and south bands follow from the pins and the macro row, not from
fences. A trial fenced the flops of ``u_issue``, ``u_arbiter`` and
``u_write_buffer`` to the north band and those of ``u_collector`` and
``u_crossbar`` to the south band. Placement stopped at once::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
    [ERROR GPL-0301] Utilization 259.464 % exceeds 100% in region top-level.

The placer closes a fenced region to every cell outside its group, and the
flattened netlist names only the flops by their unit, so the unit's logic had
only the channels left. The trial was dropped. Without fences the slot
storage of ``u_collector`` lies mostly in the south band (mean height 45 um
in a die of 131 um), but some of it sits above the macro row.

5. Spare cells
==============

Spare groups (a scan flop, ``NAND2``, ``NOR2``, ``NAND4``, ``NOR4``, two
inverters, ``AOI22``, ``OAI22`` and a tie cell) are placed after global
placement on a grid set by the share and the reach, and their flops are
stitched into the chains like all others. The three tries are compared
below, with the farthest point of the core and of the rows from a group. The
first two were judged on every point of the core, the SRAMs included.

=============================== ======== ======== ============= =============
Grid                            Groups   Share    Core point    Row point
=============================== ======== ======== ============= =============
14.8 um, legalizer moves them   108      2.50%    27.4 um       not measured
13.0 um, moved to a channel     140      3.22%    26.7 um       not measured
14.1 um, moved to a free side   115      2.65%    26.3 um       14.3 um
=============================== ======== ======== ============= =============

Two SRAMs stand back to back between the channels and leave no rows, so the
far edge of an SRAM is 18 um from the nearest rows, and a finer grid buys
little there. The reach is now held to every point of the rows, where logic
can stand, and the inside of the SRAMs is reported only.

6. Congestion
=============

A trial global route of the placed slice at ``c892086``, outside the flow and
before the clock tree, ended with 799 tracks over capacity on 786 gcell edges, all with
free tracks left. The tightest gcell is at (110.6, 63.8) um, over the macro
row, and 5.3% of the die is above 100%. Usage by layer was 37% (M2) to 64%
(M6). The same trial at ``2ac3131``, with the spare cells, gave 902 tracks
on 881 gcell edges, with the tightest gcell at (110.6, 31.9) um, the south
end of bank 2's channel, where its 256 read-data nets leave the macro row.
These are the first figures for finding R7 of the design review, and they
are to be read again at the first routed slice.

6. Not checked
===============

Nothing was routed. The clock tree, hold, spare cells and the IR drop were
not run. The early sign-off run on ``5_stitch.def`` waits for the slice's
sign-off configuration.

.. image:: img/vrf_slice_place.png
