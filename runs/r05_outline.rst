.. ============================================================================
.. r05_outline.rst  Top outline from trial synthesis, then trial placement
.. ============================================================================

=====================================================
r05 Top outline: from trial synthesis to placement
=====================================================

1 Derivation from synthesis
===========================

The outline is 2:1 at 44% utilisation counted over all levels: the top's
cells, the partitions' own cells and the SRAMs, over the core. From trial
synthesis at three lanes (r01) and the scan flops that replace the plain ones
right after the floorplan (0.0729 um2 more for each of 6,075 + 4 x 385 flops):

=================================  ============
Part                               Area (um2)
=================================  ============
Cells of all levels, synthesis     6,818.9
Scan flops over plain ones         555.0
SRAMs (15)                         6,167.4
Total                              13,541.3
Core at 44%                        30,775.7
=================================  ============

That gives 248.40 x 124.20 um (460 rows of 0.27 um, 4,600 sites).

2 Failure at placement
======================

After global placement in that outline, ``make check-floorplan`` failed::

    FAIL utilisation 45.7% over all levels, above 44%

Placement adds taps, end caps and the buffers of timing-driven placement and
repair. Measured on both levels, the top's own cells grew from 3,476.1 um2
(synthesis with scan flops) to 3,853.4 um2 (+10.9%), and the partition's
from 974.5 um2 to 1,028.3 um2 (+5.5%).

3 Outline from trial placement
==============================

With the placed areas, 3,853.4 + 4 x 1,028.3 + 6,167.4 = 14,134.0 um2 over
0.44 asks for 32,123 um2, or 253.4 x 126.7 um. One per cent is kept for the
RTL, which is still changing before its freeze, so the outline is
254.88 x 127.44 um (472 rows, 4,720 sites). The figures before and after:

==================  ===================  ==================  =============
Outline (um)        Global placement     Legal placement     Check
==================  ===================  ==================  =============
248.40 x 124.20     45.7%, WNS +25.2     not run             failed
254.88 x 127.44     43.4%, WNS +10.8     43.5%, WNS +134.5   passed
==================  ===================  ==================  =============

The clock tree and hold buffers come on top of this at later stages; the
outline is frozen with the RTL.
