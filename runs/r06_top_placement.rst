.. ============================================================================
.. r06_top_placement.rst  Top through placement in the derived outline
.. ============================================================================

================================================
r06 Top through placement in the derived outline
================================================

1 Run
=====

RTL c695ea6 at three lanes, ``make mie-place`` at 4 threads; a build from a
clean folder gave the same figures as the one before it. The floorplan holds the four partitions
in a row above a 16.2 um south strip (lanes 0 and 1, the mirrored position
multiplier, the monitor gap, lane 2), the write SRAM cluster at the north-west
and its mirror image for reads at the north-east, with the key-power SRAM
between them, and 1,092 pins on their edges. Timing is at SS with 5% derates,
10% on the SRAMs, 28 ps of setup uncertainty and ideal clocks.

2 Results
=========

The table gives the figures of each step; hold means nothing before the
clock tree.

==================  ========  ========  ========  ==========  ========  ============
Step                WNS (ps)  TNS (ps)  Hold      Overflow    Cells     Area (um2)
==================  ========  ========  ========  ==========  ========  ============
Global placement    -20.8     -2,596    -7.1      not routed  25,983    16,998.9
Legal placement     +119.6    0         -7.1      not routed  26,448    17,026.6
Global routes       +84.8     0         -7.0      78 tracks   26,448    17,026.6
==================  ========  ========  ========  ==========  ========  ============

Area includes the SRAMs and the partitions' outlines; over all levels the
utilisation is 43.5%. The worst paths run from the pad FIFO reservation
through the gearbox select (46, 59 and 59 loads) into the lane word inputs
(+84.8 ps, 17 cells); they are reported for the RTL with the next ones in the
notes on timing paths. Global placement alone reads -20.8 ps before the
repair of slews (as in r03). Global routing used 16.6% of the tracks; 78
tracks overflow on 78 gcell edges, all with free tracks, and the tightest
gcell (106.0, 68.4) to (108.3, 70.7) um, at 107%, lies at the top of the
channel between lane 1 and
the position multiplier, where the lane products leave northwards and the
mirrored multiplier takes its operands. ``doc/images/mie_place.png`` shows the
placement and ``doc/images/mie_congestion.png`` the congestion of a fresh
global route.

3 Checks
========

``make ci-flow check-floorplan`` passed on both levels: no gap in the
constraints, macros fixed inside the core on the grid, every supply pin on
its net and both grids connected, no unmatched constraint name, the pins on
their edges, the keep-out empty and blocked on M1 to M3, SRAMs in R0 or MY
facing their channels (six mirrored pairs), and 16 chains holding all 7,615
scan flops, the core chains 501 to 502 long.

4 Not run
=========

Clock tree, hold repair, detailed routing and the fast corner were not run;
the shift mode was not timed in the flow.
