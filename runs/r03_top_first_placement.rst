.. ============================================================================
.. r03_top_first_placement.rst  First top placement, slack lost to a slew
.. ============================================================================

===================================================
r03 First top placement: slack lost to one slew
===================================================

1 Run
=====

The first placement of the top, at RTL cc339d4, in an outline of
260.28 x 130.14 um derived from an earlier, larger trial synthesis.
``make mie-global`` ran timing-driven global placement and stitched the 16
scan chains; ``make mie-place`` then repaired and legalised.

2 Failing path
==============

After global placement the top missed 943 ps by 117 ps, with 36 ns of TNS.
The worst path, from the report of the global stage::

    store_bitmap[25]$_DFF_P_/QN (SDFHx1)   fanout 2  50.5 fF  slew 633.5  257.1 ps
    _18995_/Y (INVx1)                      fanout 3  14.5 fF  slew 293.0  202.5 ps
    ... 13 cells of the bitmap test and completion ...
    slot_valid[84]$_DFFE_PP_/D              arrival 1004.0   slack -117.3

One flop drove 50 fF of wire with a 633 ps slew, and the inverter behind it
took another 200 ps. The logic itself (bitmap test, completion detect and the
slot-valid update) took about 550 ps. Global placement had buffered for timing
but not for slew, so the slack of that stage overstated the miss.

3 Fix and figures
=================

The place stage runs repair_design before repair_timing, which buffered the
net; no setting changed. The table gives the figures before and after.

=====================  ==========  ==========  ==========
Stage                  WNS (ps)    TNS (ps)    Overflow
=====================  ==========  ==========  ==========
Global placement       -117.3      -36,247     not routed
Repair, legal places   +130.1      0           not routed
Global routes          +82.5       0           41 tracks
=====================  ==========  ==========  ==========

The same completion path was later shortened in the RTL (a1a1c76 takes the
bitmap test one stage earlier). Slack after global placement alone is read as
a placement figure only; the CI flow stops there and judges constraints,
macros and supplies, not slack.
