.. ============================================================================
.. r32_quad_closure.rst  Four-lane derivative's closure layout
.. ============================================================================

=====================================
r32 Four-lane derivative's closure
=====================================

1 Runs
======

The closure layout was made by ``make mie_quad-gds`` at 8 threads in a
working build of commit 13db17a, from run r29's global placement, which the
changes leave as it was. It was signed off whole with ``make signoff-mie_quad
SIGNOFF_FLAGS=--record``, which renewed the level's rows in
``runs/signoff.csv``, and ``make flat-timing-quad``, ``make
own-checks-revision-quad`` (with the clock report's new early-register
figures, commit 0338ce2) and ``make power-report-quad`` ran on it. The
released partition's run r27 and its views served every step. Three changes
went into the layout:

- the spare stage lets a cluster stand in an SRAM pin channel whose SRAMs
  bring at most two signal pins per um (``SPARE_CHANNEL_PINS=2.0``),
- the clock stage aims each early gate copy and free early leaf on its own
  at the mean arrival of all registers less 30 ps (``CLOCK_EARLY_LEAD``),
  and the routing stage holds the port window on the extracted wires around
  that mean (``PORT_WINDOW_SHARE=0.045``, ``PORT_WINDOW_CENTRE=core_clk``),
- the routing stage's last hold repair counts the inputs' earliest data from
  FF's own reference register too (``HOLD_REFERENCE_CORNER=FF``), with a
  margin of 2.5 ps, in place of the APB registers' 8 ps of extra
  uncertainty.

The trials of section 4 ran the clock, ECO and routing stages by hand, with
make's settings, on scratch copies of this run's placement; only their
routing-stage figures and hold-repair cells by class were read. A separate
build of commit 13db17a rebuilt the base's, the final's and the speed
grade's routed DEFs and both partitions' equal to run r27's byte for byte.

2 Verdict
=========

The sign-off command's last lines::

    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... die_area_um2=37626 ... power_mw=68.261 period_ns=0.943
             setup_slack_ns=0.057826 hold_slack_ns=0.00489 ...
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals check now holds the outline's goal (37,626 um² within 37,440 to
37,810 um²). Flat timing over both levels passed in all six mode-corners
(setup +56.7 ps at SS, hold +4.9 ps at FF), and every own check passed.

3 Hold at FF
============

In run r29 the routing stage's session, with SS and FF loaded, took
mgmt_clk's reference register nearest the mean at both corners
(u_apb.apb_prdata[0]), while the sign-off at FF took u_apb.request_wdata[19],
whose arrival lies about 7 ps earlier. On r29's routed top, with the stage's
extraction, the path from scan_in[15] into u_apb.apb_prdata[21] read:

======================================================  ==========
Reference of the port delays                            Hold at FF
======================================================  ==========
Stage's own (two corners)                               +7.58 ps
Stage's own and FF's reference added                    +0.45 ps
Sign-off, FF alone (run r29)                            +0.20 ps
======================================================  ==========

With the second reference the stage reads the sign-off's figure within
0.3 ps, so the extra uncertainty went, and the last repair keeps 2.5 ps of
margin for the +2 ps target. It added 280 cells on this layout. The
sign-off's worst hold at FF is +4.9 ps, at TT +11.2 ps and at SS +18.7 ps.

4 Early registers
=================

``make clock-report`` on the sign-off's extraction gives the registers on
the early taps against the mean of the top's own core_clk registers:

==============================  ===============  ===============
Figure                          Run r29          Run r32
==============================  ===============  ===============
Lead at SS / FF                 14.1 / 7.2 ps    14.4 / 7.3 ps
Spread at SS / FF               53.3 / 44.0 ps   48.0 / 40.5 ps
Earliest ahead of the mean, SS  45.9 ps          37.3 ps
Window at SS / TT / FF          46.1 / 37.5 /    37.5 / 30.5 /
                                33.1 ps          26.7 ps
Input-port hold-repair cells    1,579            1,365
Hold-repair cells in the top    2,799            2,709
==============================  ===============  ===============

The gates aimed one by one brought the earliest registers in by 8.6 ps, but
not their lead up. By early tap on this run's extraction at SS, only the three
taps whose gates could be delayed reach the aim: taps 6 (on the centre) and
3 lead by 28 to 29 ps, while taps 7, 2, 1, 5, 0 and 4, behind branch
repeaters, lead by 21, 15, 11, 11, 3 and 24 ps with no delay cell, and
hold 1,704 of the 1,975 early registers.

The trials, each from this run's placement, with the routing stage's figures
and the hold-repair cells by class (``scripts/clock_power.tcl`` on each
routed DEF):

==========================================  ======  =====  ======  ==========  =====
Clock structure of the early registers      Target  Setup  Cells   Input-port  Total
                                            (ps)    (ps)           hold cells  hold
==========================================  ======  =====  ======  ==========  =====
Gates aimed at the mean less 30 ps (r32)    262.4   48.4   35,968  1,365       2,709
Same, less 24 ps                            262.4   54.9   36,722  2,032       3,476
Same, less 36 ps                            262.4   26.1   36,430  1,752       3,180
Early taps of 6 within 40 um                273.9   31.3   36,726  1,959       3,472
Same, BUFx16f early taps                    276.2   72.9   37,416  2,566       4,096
Early taps of 4 within 30 um, BUFx16f       283.6   40.1   37,550  2,461       4,197
Early taps on the trunk's end, less 34 ps   300.9   54.0   37,645
Early centre of their own, less 30 ps       260.4   43.2   37,477  2,928       4,199
Early centre, less 36 ps                    260.4   55.6   37,631  3,076       4,333
Early centre, no aim (window trims only)    260.4   61.5   37,121  2,851       3,837
Early taps without branch repeaters         278.4   62.5   36,521  1,746       3,282
==========================================  ======  =====  ======  ==========  =====

The target is the balance's tap target on the global routes. Taps on the
trunk's end loaded the root's net and moved the whole tree 37 ps later, past
the insertion aim. More early taps, or stronger ones, or taps without branch
repeaters, loaded the centre and moved every tap 11 to 21 ps later. A centre
of their own led the early registers by up to 89 ps at SS, so the window's
trims put delay cells ahead of their leaves, and at FF those registers then
lagged the mean (lead -1.4 ps with no aim), which doubled the input-port
hold cells. Between the aims of 24, 30 and 36 ps the hold cells moved by
about 25% with no order, so the fall from 1,579 to 1,365 is not taken as
an effect of the early lead alone.

5 Spares in the SRAM pin channels
=================================

The placer puts 428 top registers inside SRAM pin channels, none on an SRAM
pin: 166 in the write tag SRAM's channel (the output formatter's result
queues under the mac\_ pins, filling it up to 44 um from its mouth), 59 in
the key-power SRAM's, and the bitmap, map and read tag stages beside their
own SRAMs. The attempts, at the spare stage and the placement stage's global
route (distances to the nearest spare):

==========================================  =========  =====  =====  =====  ========
Attempt                                     Channel    Out    In     Input  Overflow
                                            registers  (um)   (um)   pins   (tracks)
==========================================  =========  =====  =====  =====  ========
Run r29: clusters outside the channels      428        25.8   52.1   27.0   4
Blockage over the channels' inner part      227        26.3   25.3   27.0   17
Partial blockage at 60%                     363        26.2   23.9   27.0   9
Clusters allowed in every channel           428        25.8   25.0   26.3   6
Clusters in channels of at most 2 pins/um   428        25.8   26.2   26.3   9
==========================================  =========  =====  =====  =====  ========

The blockages pushed the result queues into the band above the position
multiplier, where the overflow rose; a hard blockage failed detailed
placement on the channels' end caps. The chosen setting opens only the two
tag SRAMs' channels, two clusters each, and their usage on the global routes
moved from 53.6% to 53.9% and from 41.2% to 41.4%. No global-route
overflow lies in a pin channel. The spare stage now fails when a channel
register lies beyond reach; with the setting at 0 it stopped on 13 bins of
the write tag channel.

6 Congestion
============

The routing stage's last global route reads 14 overflowing tracks, all
horizontal (M2 4, M4 5, M6 5), against 16 in run r29 (M2 4, M4 4, M6 8).
They lie at y 70 to 73 um between x 116 and 156 um, along the north edges of
lane 1 and the position multiplier, where the middle band meets the
partition row. In a global route of r29's ECO stage with 20% reserve the
band at x 100 to 160 um, y 71 to 92 um averaged 65% (M2 77%, M4 82%, M6 79%,
against M3 55%, M5 52%, M7 44%), and its rows at the position multiplier's
edge reached 93 to 95% on M2, M4 and M6: the band is loaded on its
horizontal layers while the vertical ones have room. Detailed routing ended
with no violation in both runs.

7 Checks that were seen to fail
===============================

- The spare stage's reach of the channel registers, with the channel
  setting at 0 (13 bins unreached).
- The clock report's early-register figures, on a copy of the sign-off's
  netlist with the early taps renamed::

      FAIL no early registers or no top registers on core_clk
      clock_report: SS FAILED (1)

8 Not done
==========

The trials of section 4 were not signed off, and their layouts were not
kept. The early registers' lead stays where the early taps' place behind
the centre's branch repeaters leaves it; a structure that leads those taps
without moving the tree, or without delay cells ahead of the early leaves,
was not found.
