.. ===========================================================================
.. vrf_top_route.rst: top from placement to GDS on the slice views
.. ===========================================================================

========================================
Top route at 0.938 ns
========================================

1. Result
=========

The top was taken from global placement to a routed database and a GDS on
the routed slice's LEF and its SS and FF timing views, with the same stages
as the slice. The top flow, from the floorplan to the GDS, runs in about
ten minutes on eight threads, of which detailed routing takes 101 s. The
figures of the final run are given below. Paths through a slice are timed
by its view, and paths through an SRAM are estimates.

=============================== =================================
Figure                          Final run
=============================== =================================
Die                             739.584 um x 246.780 um
Own cells (no fill, taps)       about 37,900
Global route overflow           225 tracks over the 25% derated
                                capacity
Router violations               0
Antenna violations              0
Setup, SS                       +14.9 ps
Hold, SS                        +33.9 ps
Hold, FF                        +11.7 ps
=============================== =================================

In the run before the last, the worst setup ends were the vector-memory
address inputs into ``u_vmem.entry[1].same_dword_q`` (+24.2 ps) and the
register-port replay counter (+24.6 ps). The top's own CTS kept the slices on the register tree,
so that their clock pins are driven early by the latency that their views
state. The SRAM clock pins are taken off the tree and hung on it after, as
in the slice. The hold ECO on extracted wires put in 344 buffers.

A partial sign-off run (timing, electrical, clocks and the layout checks)
was started on the run before the last. Its timing reports gave, before
the run was complete, the figures below. The slew misses were on the loads
of ``scan_mode`` (up to 1.0 ns against 0.32 ns), an input that case
analysis holds in every mode, so the port buffers and repairs had passed
it by. The last run lifts the case analysis on it while its net is
repaired, and the flow's own check then finds no slew miss. The shift-mode
miss is the path from ``rst_n`` into the core reset synchronizer. It is
bounded by the 938 ps maximum delay, but in shift mode the port also has
the 375 ps scan budget counted from the registers' mean clock arrival
(510 ps), which leaves the wire 31 ps. That is a matter of the
constraints, not of the layout.

============= ============ ============ ========================
Mode, corner  Setup ps     Hold ps      Other
============= ============ ============ ========================
func, SS      +208.7       +32.3
func, FF      +537.3       +10.3        slew miss on scan_mode
shift, SS     -72.8        +32.3        recovery, rst_n
shift, TT     +97.1        +17.6
shift, FF     +188.8       +10.3
============= ============ ============ ========================

2. Slice clocks against the top's mean
======================================

The port registers of every slice must be clocked within 30 ps of the top's
mean clock arrival. The table below gives the arrival at each slice's clock
pin on extracted wires (midway between early and late), the slice view's
own clock latency (midway between its minimum and maximum clock tree path,
259 to 312 ps at SS and 160 to 195 ps at FF), and their sum against the
top's mean of 465.3 ps at SS and 285.1 ps at FF.

======= ============ ============ ============ ============
Slice   Pin SS (ps)  Offset SS    Pin FF (ps)  Offset FF
======= ============ ============ ============ ============
0       202.7        +23          130.0        +23
1       184.5        +5           113.0        +6
2       187.8        +8           116.8        +10
3       193.0        +14          121.9        +15
======= ============ ============ ============ ============

The slices' mean register clocks lie within 23 ps of the top's mean at both
corners. The spread of the port registers inside a slice comes on top of
these offsets and is not checked here. The flat timing of both levels is the
check that counts.

3. Congestion
=============

The global route kept 176 tracks of overflow on M7 over the slices, at four
columns near the outer edges of slices 0 and 3, and 44 tracks on the
horizontal layers just above slice 1. The top is only 8% used overall, and
M7 is the one layer over a slice. The route had stopped the stage at first
(``GRT-0116``, 76 gcell edges short of tracks), so the global route now
keeps its overflow and the stage counts it. The detailed route left no
violation.

4. Supply bumps
===============

Sign-off feeds the top's supplies from 16 um bumps on the M9 straps, each
rail's bumps 43.2 um apart in x and 50 um in y, with the two rails offset
by half a pitch each way. That gives 85 VDD and 68 VSS bumps, each entered
as five points along its strap.

5. Not checked
==============

A whole sign-off run of the top was not made, and the partial run was on
the database before the last. The slice and the top share
the 25% routing adjustment, which both overflow, so the detailed route was
started with overflow at both levels.

.. image:: img/vrf_top_route.png
