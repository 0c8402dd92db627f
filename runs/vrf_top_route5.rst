.. ===========================================================================
.. vrf_top_route5.rst: top routed on the 48% slice
.. ===========================================================================

========================================
Top route on the 48% slice
========================================

1. Result
=========

The top was rebuilt from synthesis on the new reset synchronizer and routed
on the views of the slice of run route-slice-2. Its outline is unchanged,
since the slice keeps its width and pin positions. The flow's timing is on
wires extracted as sign-off extracts them (run record "Slice route at a 48%
start", section 2).

========================================= ============================================
Figure                                    Run route-top-5
========================================= ============================================
Die                                       739.584 um x 246.780 um
Global route overflow                     107 tracks over the 25% derated capacity
Router and antenna violations             0 and 0
Setup SS, hold SS, hold FF (flow)         +26.7 ps, +33.3 ps, +8.3 ps
Hold buffers                              8,731 (1,393 at the tree, 5,146 at global
                                          route, 2,182 in the ECO)
Spare groups                              248 on a 23 um grid, 3.85% of the cell area
Slice port registers at SS (tree stage)   21.1 to 22.4 ps from the top's mean
========================================= ============================================

2. Setup in the routed ECO
==========================

The first route of this series missed setup by 5.8 ps on extracted wires::

    Startpoint: vmem_addr[17] (input port clocked by clk)
    Endpoint: u_vmem.entry[0].same_dword_q[9]$_DFF_P_
                      572.8  572.8   clock network delay (propagated)
                      470.0 1042.8 v input external delay
                      500.3 1438.3   clock network delay (propagated)
                              -5.8   slack (VIOLATED)

The budget counts from the reference register at 572.8 ps, and the capture
register is clocked 72 ps earlier. Three hold buffers of other paths also
sit on the path. The ECO stage now runs a setup repair on
the extracted wires ahead of the hold repair, with the flow's 10 ps setup
margin. The route then met setup at +26.7 ps, with 317 cells resized.

3. Hold buffers at the slice inputs
===================================

The top took 8,731 hold buffers against about 3,000 on the 44% slice. Most
sit on the nets into the slice inputs. The new slice's port registers are
clocked about 20 ps after the top's mean, where the old slice's were up to
34 ps before it, so paths from the top's registers into a slice gained hold
and lost setup. The count adds to the placed-instance miss listed as pending.

4. Slice clock balance
======================

The slice's finish stage writes the mean, lowest and highest clock latency of
its 1,517 port registers at SS and FF. The top's tree stage compares them with
its own registers' mean and would put tree buffers in front of a slice clock
pin whose farthest port register lay more than 25 ps off, keeping each only if
it brings that register closer. In this run no slice needed one. A first
version, which added a buffer whenever the mean lay early, put one 30 ps
buffer on three slices and cost 10,822 hold buffers at global route, so the
25 ps threshold was added.

5. Not checked
==============

The flow's timing uses the slice's timing views, so paths inside a slice are
not seen here. Flat timing across both levels is recorded in the run record "Own
sign-off checks", and the whole sign-off run in "Whole sign-off runs".
