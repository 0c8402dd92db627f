.. ===========================================================================
.. vrf_top_port_clock.rst: slice port-register clocks against the top's mean
.. ===========================================================================

=================================================
Slice port-register clocks against the top's mean
=================================================

Run signoff-release-7 (commit ``3bc30d7``) left u_slice3's port registers
33.2 ps from the top's mean clock arrival at SS, against the 30 ps of the
specification, section 2.3. The runs below rebuilt the layouts with
``make vrf_top-final a1-layout THREADS=6`` in one build folder and judged
them with the flat timing on the flow's final views (``make flat-timing
CHECK_VIEW=final``, SS and FF) before any sign-off run.

Cause
=====

Run port-clock-base rebuilt commit ``3bc30d7`` and reproduced the miss:
u_slice3's 1,517 port registers at 507.4 to 530.4 ps, top mean 540.5 ps,
33.1 ps off at SS. The same layout timed at the top alone, with the slices
as their timing views and the final extraction, put the middle of every
slice's port registers later than flat timing did, by 23.1 ps at SS at
each slice:

.. code-block:: text

   middle from the top's mean, SS   u_slice0  u_slice1  u_slice2  u_slice3
   tree stage, placed estimate        -0.2      -4.8      +4.8      -7.2
   top alone, final extraction        +8.2      +7.7     +16.2      +1.4
   flat timing, final extraction     -14.9     -15.3      -7.2     -21.7

The top's tree stage adds the slice's port-register latency, written by the
slice's flow, to each slice clock pin's arrival. The slice's flow measured
that latency with its constraints as read for its own layout, where the
clock port is driven by a BUFx4 cell. That cell's delay and slew were
counted into the latency: 290.7 to 313.6 ps at SS and 176.2 to 193.8 ps at
FF. At the top the pin is driven by the top's tree, whose delay the top
already counts up to the pin, and flat timing put u_slice0's port registers
267.5 to 290.5 ps at SS and 166.9 to 184.5 ps at FF below its pin. Every
slice therefore came 23 ps early at SS against what its tree stage aimed at,
and u_slice3, the earliest, missed. The placed estimate, in turn, put the
middles 4 to 13 ps earlier than the routed tree.

Runs
====

Run port-clock-1 (commit ``ac6559d``) measures the latency in a stage of its
own (``flow/block_clock.tcl``) from the slice's final database and
extraction without the port drivers, as the timing views are written:
267.1 to 290.1 ps at SS and 167.6 to 185.2 ps at FF, within 0.7 ps of the
flat figures. The tree stage aims 10 ps before the estimated mean
(``CLOCK_AIM``) for the 4 to 13 ps that the routed tree moves the middles.
Flat timing then put every slice's port registers within 22.7 ps of the mean
at SS and 16.1 ps at FF, with flat setup +8.7 ps and hold +7.2 ps at SS and
+5.3 ps at FF. The top's own final timing gave +11.8 ps setup at SS.

The A1 top on that layout missed setup by 5.4 ps at SS after its reroute.
The path was an A0 path from u_crossbar.pending_q[3] to
u_vmem.open_lanes_q[5], +45.8 ps in the A0 top, through the net that an
OR5x1 drives and that the flag's form taps as nR6. The flag's AOI22 for it
took the spare 36 um away, and the net went from 0.9 fF to 7.3 fF, 51 ps
slower. A trial ECO (port-clock-1-side, not kept) weighed the wire from each
tapped net's driver 16 times where the A0 slack through that net was under
100 ps; 14 of the 21 tapped nets were, the gate kept its spare, and the
flag's own path fell to -16.5 ps. The spare groups near the lane terms'
drivers hold too few AOI22 cells for a choice of spares to mend it.

Run port-clock-2 gives the A0 top's layout 60 ps more setup uncertainty at
the registers that the lane terms feed in A0 (``constraints/
vrf_top.layout.sdc``, read by the layout alone, as the wb_valid margin is).
The same run found that the stage signatures held the constraints' content
only at the floorplan, so that a changed constraint file reran the
floorplan alone and left the later stages as they were; every stage now
hashes its level's constraints. Flat timing on the new top:

.. code-block:: text

   flat ss setup pass worst slack     5.5 ps, TNS 0.0 ps
   flat ss hold  pass worst slack     7.2 ps, TNS 0.0 ps
   flat ss ports pass u_slice0: 1517 port registers at 477.6 to 500.5 ps, top mean 492.2 ps, worst 14.6 ps off (limit 30)
   flat ss ports pass u_slice1: 1517 port registers at 490.1 to 513.0 ps, top mean 492.2 ps, worst 20.9 ps off (limit 30)
   flat ss ports pass u_slice2: 1517 port registers at 481.6 to 504.6 ps, top mean 492.2 ps, worst 12.4 ps off (limit 30)
   flat ss ports pass u_slice3: 1517 port registers at 482.6 to 505.5 ps, top mean 492.2 ps, worst 13.4 ps off (limit 30)
   flat ff hold  pass worst slack     5.3 ps, TNS 0.0 ps
   flat ff ports pass u_slice0: 1517 port registers at 298.8 to 316.4 ps, top mean 301.2 ps, worst 15.2 ps off (limit 30)
   flat ff ports pass u_slice1: 1517 port registers at 305.1 to 322.7 ps, top mean 301.2 ps, worst 21.5 ps off (limit 30)
   flat ff ports pass u_slice2: 1517 port registers at 302.2 to 319.8 ps, top mean 301.2 ps, worst 18.5 ps off (limit 30)
   flat ff ports pass u_slice3: 1517 port registers at 303.4 to 321.0 ps, top mean 301.2 ps, worst 19.7 ps off (limit 30)

The A1 maps were carried onto each new top by ``eco/retap_map.py``.
The A1 top's ECO on run port-clock-2 ended at +10.7 ps at SS (patch
+98.6 ps), and run signoff-release-8, built from a fresh clone of the same
commit, gave the same netlists and passed sign-off at all four levels, with
the port registers of every slice within 20.9 ps of the top's mean at SS
and 21.5 ps at FF in both steppings (run record "Whole sign-off runs",
section 1).
