.. ===========================================================================
.. top_spares.rst: spare groups of the top, share and reach
.. ===========================================================================

=======================================
Top spare groups: share and reach
=======================================

The own targets check of run route-top-5 found the top's spare share over
its ceiling:

.. code-block:: text

   top_spare_share    FAIL  3.81% (192 of 5028 um2)    2.5% to 3.0% of cell area

The groups stood on a square grid of 23 um, one step under the 25 um reach.
A point of the grid that fell on a slice moved to the slice's nearest free
side when it lay within a step of it, so every slice carried a ring of
groups, 248 in all. The reach set the count, and even six-cell groups of
0.77 um\ :sup:`2` took 3.81% of the top's sparse cell area.

Fix and trials
==============

Groups now stand on a diamond lattice: rows one pitch apart, groups two
pitches apart in a row, every other row offset by one pitch. Its Manhattan
reach is the pitch, as the square grid's is, with half the groups. The
trials, each a run of the placement stages and the layout check:

============= ===================================== ======== ======== ========
Run           Lattice                               Groups   Share    Reach
============= ===================================== ======== ======== ========
route-top-5   square, 23 um                         248      3.81%    24.7 um
route-top-7   diamond, 23 um, rows centred          133      n/a      34.2 um
route-top-9   diamond, 23 um, rows on the edges,    160      3.79%    25.3 um
              holes filled (every fourth segment)
route-top-10  diamond, 24 um, same                  158      n/a      25.3 um
route-top-12  diamond, 24 um, holes by row height,  161      2.73%    23.3 um
              six-cell groups
============= ===================================== ======== ======== ========

The first lattice left the die's corners out of reach, because its first
and last rows stood half a pitch inside the core; they now lie on the core's
edges. Points moved off the SRAMs' keep-outs left holes between the SRAM
columns, 25.3 um from the nearest group. A pass over the rows now gives each
row point more than a pitch from every group a group of its own. That pass
first sampled every fourth row segment, and since the SRAM columns cut each
row into many segments it skipped whole channels; it now samples every
fourth row height. A NOR4 in each group (route-top-11) took the share to
3.45% once the hold buffers fell, and was dropped.

The share is taken over the routed cell area, which the hold measures of
the same day lowered from 5,028 to about 4,550 um\ :sup:`2`.
