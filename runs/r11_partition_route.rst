.. ============================================================================
.. r11_partition_route.rst  Multiplier partition routed and signed off
.. ============================================================================

==============================================
r11 Multiplier partition routed and signed off
==============================================

1 Run
=====

``make mie_gfmul-gds mie_gfmul-views`` at 8 threads, RTL 5885fc0 (the partition's
RTL is the same at e29e471, where it was signed off last), continued
from the repaired block behind its clock tree (r10). The route stage routes
on M2 to M7 with pin access on M1, checks antennas (the technology LEF has
no rules, so nothing is found), fills every row and writes the DEF before
extraction. The GDS merges the kit's cell layouts, and the block's pin shapes
are also drawn on the metal datatype so that the top's wires end on metal.
The LEF and the SS, TT and FF Liberty views are written from the routed
block on extracted parasitics, one corner a session, from constraints
without the port drivers. The whole sign-off ran with ``-j 8`` in 3 minutes.

2 Causes and fixes
==================

The first sign-off of the routed block failed four checks. The port buffer
rule found in_valid and scan_out meeting logic directly, so the place stage
now buffers every port. The deck found 54 markers of M6.W.2 (an M6 shape at
most 0.64 um across its direction): pdngen's M5 to M8 stacks had M6 pads as
tall as the 1.0 um M8 straps, so the stacks keep to 7 rows of cuts (0.52 um).
The static drop was 1.52% on VDD against the block's 0.5%, worst in the rows
below the first VDD strap at 10.8 um::

    fail drop/VDD: 1.5231 % (at most 0.5), 10.7 mV at clkbuf_leaf_1__00388_ (11.61, 2.43)
    fail drop/VSS: 0.71857 % (at most 0.5), 5.03 mV at clkbuf_leaf_0_clk (14.418, 2.7)

The grid now has M8 straps of each net every 5.4 um (half the top's pitch)
and M5 straps every 2.7 um. With the port buffers in place, the two rows
along the south and north edges held cells on rails that no M5 strap reached,
because the straps stop short of the M5 pins there (41 mV at a port buffer);
those rows are removed (1.08 um at each edge). The supply sources sit at both
ends of every M8 strap.

3 Results
=========

The table gives the figures before and after the fixes; slacks are the
sign-off's worst over modes and corners.

====================  ==============  ==============
Figure                First route     Final (r11)
====================  ==============  ==============
Setup WNS (ps)        +127.0          +147.8
Hold WNS (ps)         +6.5            +7.5
Router markers        0               0
Overflow (tracks)     0               0
Drop VDD / VSS        1.52% / 0.72%   0.40% / within
Deck markers judged   54 (M6.W.2)     0
Cell area (um2)       1,054.6         1,059.3
Core (um)             32.4 x 54.0     32.4 x 51.84
Verdict               FAIL            OPEN
====================  ==============  ==============

The last run ends ``SIGNOFF OPEN mie_gfmul (not signed off): 25 passed;
open: gatesim``. The partition's bench flags out_valid at edge 0 in each
netlist run from a random or all-ones start (``ERROR 471 out_valid at edge 0
without an operand three edges before``), before its reset has cleared the
output register; the RTL runs, equivalence and the RTL proof pass. The bench
now judges out_valid only after a reset edge (26c6964), and the same layout
then passed whole::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
