.. ============================================================================
.. r10_end_state.rst  Both levels at RTL 7056271, and in stock OpenROAD
.. ============================================================================

=====================================================
r10 Both levels at RTL 7056271, and in stock OpenROAD
=====================================================

1 Runs
======

The RTL moved on to 7056271 (a coarse write context now closes when a write
line of its chunk is refused), and the layout scripts were changed to keep to
stock OpenROAD: the cell choices are set once the design is loaded, reports go
through ``tee``, and the clock builder's bounds come from the layout tool's
hook. ``make trial mie-eco ci-flow check-floorplan`` ran at 4 threads in the
outline of 256.50 x 128.25 um. The same scripts then ran in stock OpenROAD in
a folder of their own (``make BUILD=build/or LAYOUT_TOOL=openroad
CLOCK_TREE_HOOK=``), synthesis unchanged.

2 Results
=========

Trial synthesis counted 47,708 cells over all levels at three lanes (17,588
at the top) and 56,523 at four (18,873), so three lanes stay. The table gives
the layout figures; hold is the worst over SS and FF behind the trees, and
means nothing before them.

=========  ===========  ====================  ========  ========  ========  ==========  ========
Tools      Level        Stage                 WNS (ps)  TNS (ps)  Hold      Overflow    Cells
=========  ===========  ====================  ========  ========  ========  ==========  ========
flow       mie_gfmul    global routes         +195.0    0         -11.6     0           8,444
flow       mie_gfmul    tree, repair, routes  +108.5    0         +9.3      0           8,874
flow       mie          global placement      +5.9      0         -7.0      not routed  25,897
flow       mie          legal placement       +106.4    0         -9.0      not routed  26,602
flow       mie          global routes         +61.2     0         -10.3     52 tracks   26,602
flow       mie          tree, repair, routes  -5.9      -5.9      -32.5     313 tracks  32,625
OpenROAD   mie_gfmul    global routes         +144.2    0         -11.7     0           8,375
OpenROAD   mie_gfmul    tree, repair, routes  +103.4    0         +9.7      0           9,110
OpenROAD   mie          legal placement       +2.1      0         -8.6      not routed  26,385
OpenROAD   mie          global routes         -42.4     -150.3    -8.4      0           26,385
=========  ===========  ====================  ========  ========  ========  ==========  ========

Utilisation over all levels is 42.9% after global placement. The shift mode
reads +721 ps after global placement. The tightest gcell of the top after
placement is again at the top of the channel between lane 1 and the position
multiplier (105%). Behind the top's tree, hold repair stopped at its limit of
5,440 buffers, as in r09.

The layout steps of the top took about 1 minute with the flow's own tools and
5.5 minutes in OpenROAD; the CI flow (partition through its tree and views, top through
global placement, checks of both) took 25 s from a fresh clone at 8 threads.

3 Notes
=======

With the cell choices set after loading, the top's repair used 229 more
cells (26,602 against 26,373) than with them set before, chiefly BUFx2 and
BUFx4, for a slack 20 ps lower after global routes; OpenROAD's own router
reported no overflow where the flow's router counts 52 tracks.
