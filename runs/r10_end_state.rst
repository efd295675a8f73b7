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
hook. A clean build (``make mie-eco trial images ci-flow check-floorplan`` at
4 threads, 1 minute 41 seconds) gave the figures below, in the outline of
256.50 x 128.25 um. The CI flow in a fresh clone at 8 threads gave the same
figures for the stages it runs, in 28 seconds.

Before this build, make passed the fast corner of the clock-tree and repair
stages on to the stages before them whenever it built those on their behalf,
so a placement was timed at one or at both corners depending on the target
asked for. The last figures of r02, r05 and r06 and those of r09 come from
builds where that happened to the stages before the trees; the flow now keeps
the fast corner to the tree stages, and the figures here are from the clean
build.

2 Results
=========

Trial synthesis counted 47,724 cells over all levels at three lanes (17,604
at the top) and 56,517 at four (18,867), so three lanes stay. The table gives
the layout figures; hold is the worst over the corners loaded, and means
nothing before the trees.

===========  ====================  ========  ========  ========  ==========  ========  ==========
Level        Stage                 WNS (ps)  TNS (ps)  Hold      Overflow    Cells     Area (um2)
===========  ====================  ========  ========  ========  ==========  ========  ==========
mie_gfmul    global routes         +195.3    0         -10.8     0           8,445     1,028.3
mie_gfmul    tree, repair, routes  +129.1    0         +7.6      0           8,873     1,069.2
mie          global placement      +54.8     0         -6.9      not routed  25,854    17,017.1
mie          legal placement       +112.5    0         -6.9      not routed  26,479    17,060.8
mie          global routes         +91.5     0         -6.9      247 tracks  26,479    17,060.8
mie          tree, repair, routes  +38.2     0         -12.0     48 tracks   32,402    17,598.8
===========  ====================  ========  ========  ========  ==========  ========  ==========

Utilisation over all levels is 43.0% after global placement, and the shift
mode reads +663.9 ps there. After placement the tightest gcell of the top,
(104.9, 67.3) to (107.2, 69.5) um at 113%, lies at the north-east corner of
lane 1, at the mouth of the channel to the position multiplier; the 247
overflowing tracks all lie on gcell edges with free tracks. Behind the trees
the partition's clock reaches its registers at 139.3 to 143.7 ps, and the
top's at 190.9 to 327.6 ps as the builder counts, gates included; hold repair
at the top again stopped at its limit, after 5,362 buffers, with the worst
hold 12 ps short.

3 Stock OpenROAD
================

The same scripts ran in stock OpenROAD in a folder of their own
(``make BUILD=build/or LAYOUT_TOOL=openroad CLOCK_TREE_HOOK=``), synthesis
unchanged, before the corner fix above, so its partition placement had both
corners loaded:

===========  ====================  ========  ========  ========  ==========  ========
Level        Stage                 WNS (ps)  TNS (ps)  Hold      Overflow    Cells
===========  ====================  ========  ========  ========  ==========  ========
mie_gfmul    global routes         +144.2    0         -11.7     0           8,375
mie_gfmul    tree, repair, routes  +103.4    0         +9.7      0           9,110
mie          legal placement       +2.1      0         -8.6      not routed  26,385
mie          global routes         -42.4     -150.3    -8.4      0           26,385
===========  ====================  ========  ========  ========  ==========  ========

The top's layout steps took 5.5 minutes there, against about one minute with
the flow's own tools.
