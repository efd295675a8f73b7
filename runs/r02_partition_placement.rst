.. ============================================================================
.. r02_partition_placement.rst  Multiplier partition through placement
.. ============================================================================

=================================================
r02 Multiplier partition through placement
=================================================

1 Run
=====

``make mie_gfmul-place`` at 4 threads: synthesis (7,530 cells, 385 flops),
floorplan of 32.4 x 54.0 um with the operands on the south edge and the
product on the north edge, M1/M2 rails, M5 pickups every 2.7 um and M8 pin
straps on a 10.8 um pitch, the 385 flops swapped to SDFH, timing- and
routability-driven global placement, one scan chain stitched by location,
repair and legal placement, then global routing. Timing is at SS with 5%
derates and 28 ps of setup uncertainty, with ideal clocks.

2 Results
=========

The figures after each step are below; hold is read with ideal clocks and
means nothing before the clock tree.

==================  ========  ========  ========  ==========  ===========
Step                WNS (ps)  TNS (ps)  Hold      Cells       Area (um2)
==================  ========  ========  ========  ==========  ===========
Global placement    +191.5    0         -11.6     8,446       1,028.3
Legal placement     +191.6    0         -11.6     8,444       1,028.2
Global routes       +195.0    0         -11.6     8,444       1,028.2
==================  ========  ========  ========  ==========  ===========

The worst path is a product port (out_p[62], 110 ps against its 302 ps
share). Inside the block the partial-product stage is worst: operand_b[22]
to partial_low[40] arrives at 664 ps, +213.9 ps. Global routing used 27% of
the tracks with no overflow; the tightest gcell was at 59% of what detailed
routing can fill. Utilisation is 58.8% of the block. The placement is shown
in ``doc/images/mie_gfmul_place.png``.

3 Decision
==========

The outline of 32.4 x 54.0 um holds; the M8 ground straps were moved to 5.4 um and
every 10.8 um after, so that the mirrored position multiplier keeps both nets
in place at the top. The block then went on through its clock tree (r09),
and its views come from there.
