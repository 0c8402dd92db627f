.. ===========================================================================
.. top_congestion.rst: global-route overflow of the top
.. ===========================================================================

==============================
Top global-route congestion
==============================

1. Result
=========

The top's global route of the released layout (signoff-release-2 and
signoff-release-3, rebuilt unchanged since) ends 30 tracks over the 25%
derated capacity, on 27 gcell edges. The detailed router finished it with
no violation. Every overflowed edge is horizontal and lies between x 358 um
and 375 um and y 140 um and 160 um, which is the mouth of the 6.9 um channel
between u_slice1 and u_slice2 and the band just above the slices' north
edge.
The fullest edge uses 17 of its 20 real tracks (capacity 15 after the 25%
derate), and no edge uses more than 85% of its real tracks.

2. Trial
========

The slice's global route keeps 15% of M3 to M6 in hand, since its detailed
routes fill those layers well past 75% without a violation (run record
"Slice global-route congestion"). Trial groute-top-15 gave the top the same
adjustment and reran its global route and repairs alone on the released
placement and clock tree.

================================ ================ ================
Top at global route              released         groute-top-15
================================ ================ ================
Adjustment                       25% on M2 to M7  15% on M3 to M6
Overflow                         30 tracks        6 tracks
Setup at SS after repair         +11.3 ps         +10.8 ps
Hold at FF after repair          +10.1 ps         +10.0 ps
================================ ================ ================

The six tracks left lie at the same channel mouth (x 358 um to 375 um, y
142 um to 158 um).

3. Not done
===========

The adjustment is not in the released layout. It changes the top's routing,
and with it the GDS of both steppings, on which the release run's whole
sign-off stands. The trial was not routed in detail or signed off.
