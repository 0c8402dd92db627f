.. ===========================================================================
.. vrf_slice_route.rst: slice from placement to GDS and views
.. ===========================================================================

========================================
Slice route at 0.938 ns
========================================

1. Result
=========

The slice was taken from global placement through the clock tree, global
and detailed routing, a hold ECO on extracted wires, fill and the GDS merge,
and its LEF and SS, TT and FF timing views were written, each corner in a
session of its own. The whole slice flow, from the floorplan to the views,
runs in about 3.5 minutes on eight threads. The figures of the final run
are given below. Every path through an SRAM pin is an estimate, since the
SRAMs have a typical view only.

=============================== =================================
Figure                          Final run
=============================== =================================
Die                             177.984 um x 139.860 um
Starting utilization            44.0%
Cells (no fill, taps, macros)   about 41,300
Global route overflow           957 tracks over the 25% derated
                                capacity, none over the tracks
Router violations               0
Antenna violations              0
Setup, SS                       +44.0 ps
Hold, SS                        +29.7 ps
Hold, FF                        +9.3 ps
=============================== =================================

The timing is the flow's own, on extracted wires read as SPEF for each
corner. The whole sign-off run of this database ended ``SIGNOFF FAIL``. Its
one real miss is ``mutants`` (25 of 30 mutants caught, 83.3% against 85%,
with a survivor in ``u_write_buffer.load_blocked``). Every other failing
check failed only on its own row in the pending list, which now names a
miss that is gone. The run's figures are given below.

=============================== =================================
Sign-off figure                 Value
=============================== =================================
Setup, func, SS                 +82.4 ps
Hold, func, SS / TT / FF        +27.1 / +17.4 / +8.3 ps
Clock latency, skew             307 ps, 34.5 ps
Port-register skew              16.0 ps
Clock slew                      28.8 ps
Static IR drop                  0.46% (limit 0.5%)
Router violations, DRC          0, 0
Power                           103.8 mW
=============================== =================================

An earlier sign-off timing run, before the port buffers, failed the
electrical item ``port_buffers`` (20 inputs, such as ``issue_accept`` and
``ld_valid``, met logic with no buffer). The final run puts a buffer on
every port, and that item passes.

2. Congestion at the bank channels
==================================

The trial global route of the placed slice ended with 902 tracks over
capacity, with the tightest gcell at the south end of bank 2's channel::

    [INFO GRT-9010] 881 gcell edges exceed the adjusted capacity by 902 tracks
    [INFO GRT-9011] Tightest area (110.6, 31.9) (112.9, 34.2) um: 112% of what
                    detailed routing can fill; 5.9% of the die is above 100%.

Of the 1,192 nets through the congested gcells of that channel, 295 ended
on ``rd_out`` pins and 104 on ``wd_in`` pins, and the rest were the write
queues' flops and bypass multiplexers that the placer had put in the
channel (about 1,400 cells in each channel, 47% to 58% of its rows). The
read data leaves a macro on M4 at the channel edge, over the lower 36.7 um
of the macro, and turns south on M3 and M5 inside the channel, because M1
to M4 are blocked over the macros. The channel's cells took those tracks.

The trials are compared below, judged by global route after the stitch
stage with the platform's 25% layer adjustment. The last row is kept: a
placement blockage of 25% density over the read-data part of each channel
and 4.32 um of its mouth, for global placement only. It is removed after
global placement, because fixed taps under a density blockage fail the
placement check.

======================================================== ============ ========
Trial                                                    Overflow     WNS ps
======================================================== ============ ========
as placed, 8 um channels                                 902          +53.9
channels of 10.8 um (the die gets 7.6 um shorter)        5,257        -73.1
channels of 10.8 um and the blockage                     1,201        +24.3
blockage of 25% over the whole channel                   5,170        -330.2
soft blockage over the read-data part                    789          +7.5
blockage of 25% over the read-data part and the mouth    184          +50.5
======================================================== ============ ========

A wider channel costs band height, since the outline is set by the
utilization, and a channel closed over its whole height pushes the write
queues into the north band, which is the tightest region of the slice.

3. Clock tree and hold
======================

The tree uses ``BUFx12f`` with clock wires estimated on M5 and a skew bound
of 20 ps. The eight SRAM clock pins are taken off the clock net before the
tree and each gets a buffer of its own at its pin, fed from the input net of
the nearest leaf buffer that no clock gate lies above. The first try hung
each SRAM on a leaf net directly, which loaded that net with 25 fF and put
a flop 438 ps into the tree, and it also picked leaves behind the write
queues' clock gates, which would have gated the SRAM clocks.

Hold then needed about 13,000 buffers, most of them on shift hops, and
with them the route overflowed by 1,525 tracks. Chains stitched by location
hop between leaves of the tree on 9,620 of about 10,800 links, and each
such hop misses hold by the skew between the leaves. The chains are now
regrouped by leaf net after the tree, each group walked nearest flop first,
with the first and last flop of each chain kept. Hops between leaves fell
to about 1,450 and the hold buffers to about 4,700. The north band still
overflowed, so the starting utilization was lowered from 48% to 44% (the
outline grows by 8.6 um in height), as the specification foresees.

================================================= ========== ============
Run                                               Hold cells Overflow
================================================= ========== ============
48%, chains by location                           13,530     1,525
44%, chains by location                           13,140     975
44%, chains regrouped by leaf                     4,408      1,699
44%, regrouped, nearest flop first                5,126      324
final: newer netlist, port buffers                4,732      957
================================================= ========== ============

The overflow moves by several hundred tracks between runs of the same
settings. It stayed above zero in every run, and detailed routing left no
violation in any of them, so the 25% adjustment is pessimistic for this
router. Detailed routing was started with this overflow.

4. Timing on extracted wires
============================

Extracted wires reach the timer only by a SPEF read for each corner. The
first final report used placement estimates and showed hold misses of
47 ps that were not there. After the SPEF, the routed slice missed hold
only at the FF corner, by a few picoseconds at some ``wd_in`` pins and
ports, and the ECO stage put in 815 hold buffers and routed them with no
violation. The budgets' reference register is found again after the SPEF
is read, since the one found on the estimate lies away from the mean.

5. Not checked
==============

The platform has no layout of ``fakeram_256x128``, so the SRAMs are empty cells
in the GDS and black boxes for the decks. The R8 bound on the port
registers' clock arrival is checked at the top.

.. image:: img/vrf_slice_channels.png
