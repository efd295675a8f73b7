.. ============================================================================
.. r06_top_placement.rst  Top through placement in the derived outline
.. ============================================================================

================================================
r06 Top through placement in the derived outline
================================================

1 Run
=====

RTL c695ea6 at three lanes, ``make mie-place`` at 4 threads. On the previous
outline a build in a fresh folder at 8 threads gave the same figures as at 4. The floorplan holds the four partitions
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
Global placement    +3.6      0         -9.0      not routed  26,234    17,022.0
Legal placement     +135.7    0         -9.0      not routed  26,724    17,063.6
Global routes       +78.7     0         -9.5      83 tracks   26,724    17,063.6
==================  ========  ========  ========  ==========  ========  ============

Area includes the SRAMs and the partitions' outlines; over all levels the
utilisation is 43.0% in the outline of 256.50 x 128.25 um (r05). The
partitions are timed by the slow view of the block behind its clock tree
(r09), whose products leave about 140 ps after its clock pin; with ideal
clocks at the top that latency is not yet offset. The worst path runs from
the pad FIFO read pointer (18 and 34 loads) through the pad select and the
56-bit MAC compare into the verify status (+78.7 ps, 17 cells); the next
ones from the line credit through the gearbox select (44 and 64 loads) into
lane 2's word input (+96.3 ps, 14 cells) and from the pad reservation into
the descriptor's pad check (+101.7 ps, 19 cells). They are reported for the
RTL in the notes on timing paths. Global routing used 16.4% of the tracks;
83 tracks overflow, all on gcell edges with free tracks, and the tightest
gcell (109.4, 68.4) to (111.7, 70.7) um, at 105%, lies at the top of the
channel between lane 1 and the position multiplier, where the products of
the lanes leave northwards and the mirrored multiplier takes its operands.
``doc/images/mie_place.png`` shows the placement and
``doc/images/mie_congestion.png`` the congestion of a fresh global route.

3 Checks
========

``make ci-flow check-floorplan`` passed on both levels: no gap in the
constraints, macros fixed inside the core on the grid, every supply pin on
its net and both grids connected, no unmatched constraint name, the pins on
their edges, the keep-out empty and blocked on M1 to M3, SRAMs in R0 or MY
facing their channels (six mirrored pairs), and 16 chains holding all 7,615
scan flops, the core chains 501 to 502 long. The shift mode reads +712.0 ps
after global placement with ideal clocks.

4 Not run
=========

Detailed routing was not run; the clock trees and hold repair are a first
trial (r09). The shift mode is checked for constraint gaps only, not timed.
