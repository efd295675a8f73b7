.. ============================================================================
.. r06_top_placement.rst  Top through placement in the derived outline
.. ============================================================================

================================================
r06 Top through placement in the derived outline
================================================

1 Run
=====

RTL c695ea6 at three lanes, ``make mie-place`` at 4 threads; a build in a
fresh folder at 8 threads gave the same figures. The floorplan holds the four partitions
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
Global placement    +37.2     0         -8.9      not routed  25,742    16,995.5
Legal placement     +78.2     0         -8.9      not routed  26,379    17,026.0
Global routes       +56.3     0         -8.9      61 tracks   26,379    17,026.0
==================  ========  ========  ========  ==========  ========  ============

Area includes the SRAMs and the partitions' outlines; over all levels the
utilisation is 43.5%. The partitions are timed by the slow view of the
block behind its clock tree (r09), whose products leave about 140 ps after
its clock pin; with ideal clocks at the top that latency is not yet offset.
The worst path runs from the pad FIFO read pointer through the pad select
and the 56-bit MAC compare into the verify status (+56.3 ps, 19 cells); the
next ones from the line credit through the gearbox select (47 loads) into
lane 2's word input (+57.8 ps) and from ``mac_ready`` into the line credit
adder (+85.4 ps). They are reported for the RTL in the notes on timing
paths. Global routing used 16.7% of the tracks; 61 tracks overflow, all on
gcell edges with free tracks, and the tightest gcell (140.2, 68.4) to
(142.5, 70.7) um, at 102%, lies at the north-east corner of the position
multiplier, in the channel below the SRAM band. ``doc/images/mie_place.png`` shows the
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

Detailed routing was not run; the clock trees and hold repair are a first
trial (r09). The shift mode is checked for constraint gaps only, not timed.
