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
0.44 asks for 32,123 um2, or 253.4 x 126.7 um. One per cent kept for the RTL
gave 254.88 x 127.44 um, which read 43.4% after global placement. A later
build of the same RTL, whose top synthesis had taken the partition's view
from behind its clock tree, came out 2% larger at the top (18,023 cells
against 17,641) and read 44.0% there, so the margin is now 2%: the outline
is 256.50 x 128.25 um (475 rows, 4,750 sites). The figures:

==================  ===================  ==================  =============
Outline (um)        Global placement     Legal placement     Check
==================  ===================  ==================  =============
248.40 x 124.20     45.7%, WNS +25.2     not run             failed
254.88 x 127.44     43.4%, WNS +10.8     43.5%, WNS +134.5   passed
254.88 x 127.44     44.0%, WNS -296.3    not run             failed
256.50 x 128.25     43.0%, WNS +3.6      43.0%, WNS +135.7   passed
==================  ===================  ==================  =============

Both levels count at placement, before their clock trees and hold buffers,
which come on top at later stages. The outline is frozen with the RTL.
