.. ===========================================================================
.. vrf_top_place.rst: top placement with the slice abstracts
.. ===========================================================================

========================================
Top placement at 0.938 ns
========================================

1. Result
=========

The top was placed with the four slices as one hardened block, from the LEF
and slow timing view written from the placed slice. The die is 739.584 um by
246.780 um (3.00 to 1), the slices stand 6.91 um apart on the south edge and
the sixteen LDS SRAMs form one row of eight facing pairs in the middle above
them. All 17 floorplan and scan checks pass. The top flow runs in about one
minute on eight threads.

The runs are compared below. Hold is with ideal clocks. The slice paths are
timed through its view, so the top's slack leaves out paths inside a slice,
and paths through the slice or the SRAMs are estimates.

============ ========= ========= ========== ========= ============ ========
Run          Commit    WNS ps    TNS ps     Hold ps   Cell um2     Cells
============ ========= ========= ========== ========= ============ ========
place-top-1  ebc0246   -68.9     -2,016     -6.7      not kept     30,902
place-top-2  7c91754   -73.2     -512       -7.3      not kept     30,198
place-top-3  c892086   +11.4     0          -7.5      4,104        30,555
place-top-4  f26a0f9   +4.2      0          -7.6      4,097        30,448
place-top-5  2ac3131   +8.3      0          -7.6      4,510        33,599
============ ========= ========= ========== ========= ============ ========

The fourth run is on a newer synthesis of both levels (the top's own 12,225
cells). The fifth adds the spare cells. The top's own cells are spread thinly
over 180,000 um2 of core, so the 25 um reach takes 245 groups on a 24 um
grid, which is 7.45% of the top's cell area against the planned 2.5%. The
farthest point of the top's rows is 24.7 um from a group. The first try put
no group in the rows under the slices and missed the reach by far (156 um);
a grid point inside a slice near its edge now moves out of it.

The top's own 12,234 synthesized cells grow to 30,555 placed cells, most of
them repeaters on wires of up to 700 um. With the four slices that is
143,667 placed instances against the planned 112,000.

2. Operand port buffers
=======================

In the first run the operand outputs missed by up to 69 ps. The slices stood
on the core's south edge, so no row lay between a slice's operand pin and the
top's port 2 um below it. The slice view drives 11.7 fF with a slew of
191 ps, and the repair buffers for the 10 fF port load were placed above the
slices, far from both ends::

     1   11.7  191.2  177.1  177.1 ^ u_slice1/opnd2_data[194] (vrf_slice)
     1    3.6   37.0   76.3  260.6 ^ load_slew22270/Y (BUFx2_ASAP7_75t_R)
               222.2   73.2  603.9 ^ opnd2_data[450] (out)
                             -68.9   slack (VIOLATED)

The slices now stand on a band of 12 rows (3.24 um) that holds the port
buffers. TNS fell from -2,016 ps to -512 ps, and in the third run the
operand outputs have 109 ps to spare.

3. Slice reset
==============

The second run's worst path was the slice reset. The RTL gates each slice's
retimed reset with the synchronized reset, so the path runs combinationally
from ``u_core_reset.reset_stage2_q`` through the scan bypass (``OA222``), an
inverter and the ``AND2`` to ``u_slice3/rst_n``, with eleven repeaters across
the die. The slice takes ``rst_n`` 250 ps after the clock. The reset port sat
in the north group over the LDS row, and the slice's ``rst_n`` pin at the
east end of its north edge, 360 um from the synchronizer for ``u_slice3``.

The top's ``rst_n`` port now stands beside the clock in the middle of the
north edge. In the slice, the load-return, LDS-direct and reset pins take the
middle third of the north edge, because they come from the middle of the top,
and issue and write-back take the flanks, since their ports are straight
above. The ends that improved are listed below.

======================================= ================ ================
End                                     place-top-2 ps   place-top-3 ps
======================================= ================ ================
``u_slice3/rst_n``                      -73.2            +70.3
``u_slice3`` load return (``ld_*``)     -32.9            +162.6
======================================= ================ ================

Both netlists were synthesized again between the second and third runs. The
register-port counter ``u_reg_port.replay_count_q[2]``, which missed by
54 ps in the second run through a ripple of 20 ``OR2`` and ``OR3`` gates
from bit 0 to bit 31, has 58 ps to spare in the new netlist.

4. Worst paths
==============

The worst setup ends of the fourth and fifth runs are listed below.

=========================================== ===================================== ======== ========
Start                                       End                                   Run      Slack ps
=========================================== ===================================== ======== ========
``wb_wave[7]`` (420 ps input budget)        ``u_slice2/wb_wave[1]``               4        +4.2
``wb_quarter[3]`` (420 ps)                  ``u_slice1`` write-back pin           4        +5.6
``u_reg_port.replay_count_q[2][0]``         ``u_reg_port.replay_count_q[2][31]``  5        +8.3
``wb_wave[7]`` (420 ps input budget)        ``u_slice2/wb_wave[1]``               5        +10.8
=========================================== ===================================== ======== ========

The register-port counter is a 32-bit increment that synthesis maps as a
ripple of 20 ``OR2`` and ``OR3`` gates (24 levels from bit 0 to bit 31). It
met or missed by a few picoseconds from run to run and is the one path of
the top that is long in the netlist itself.

The write-back inputs go from the north-edge ports 100 um down to the slice
pins. The slice's view asks for them 395 ps before the edge, so after the
top's 420 ps budget and the 28 ps of uncertainty the port buffer and the wire
have 95 ps, of which they take 91 ps here. These ends hold the least margin. The worst path of the third run
(``wb_wave[7]``, +11.4 ps) is the same end.

5. Not checked
==============

Nothing was routed, and there is no clock tree, so the 30 ps bound on the
slices' port registers against the top's mean clock arrival is not yet
checked. The grid was checked for connection only, with no drop analysis.
The register-port logic is not fenced to the west end; the west-edge ports
draw it there, as the picture shows. The early sign-off run on
``5_stitch.def`` waits for the top's sign-off configuration.

.. image:: img/vrf_top_place.png
