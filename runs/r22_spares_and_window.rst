.. ============================================================================
.. r22_spares_and_window.rst  Spare cells, SRAM window and metal change trials
.. ============================================================================

=============================================================
r22 Spare cells, the final's SRAM window and the metal change
=============================================================

1 Runs
======

The layouts were made in the working build at 8 threads (``make mie-gds
mie_final-gds``), from the routed partition of release 1.1, and each was
judged by ``signoff run --only timing`` or a whole sign-off run on a copy
of the configuration with its own output folder. The SRAM window was read by
``make clock-report`` with ``CLOCK_SIGNOFF`` set to that run, and before
that change on the placement estimate. The metal change was run on each
final as it stood (``make mie_metal-route``, ``mie_metal-record``), and its
sign-off groups logic and timing on ``signoff/mie_metal.toml``. The figures
of release 1.2 are those of run r23.

2 Spare cells
=============

The spare stage placed 18-cell clusters first: 22 in the base, of which 19
were needed for reach, and 23 in the final, 396 and 414 spares. The farthest
register outside the SRAM pin channels lay 26.4 um from a spare in both, and
the 669 and 556 registers inside the channels up to 39.8 and 42.2 um. The
first version stopped with 13 register bins beyond reach, in the tag SRAM's
channel and in the 5.4 um channel between two lanes: the candidate footprint
of 6 um did not fit there, and registers that the placer put inside pin
channels had no legal place within 26 um. The footprint became 3 um and the
channel registers are reached from the channels' mouths.

The final's start database first failed to build, because the start script
destroyed the spares, which are dont_touch (ODB-0362 and ODB-0372); it now
lets them go first. The review of section 4 of the design review then
found that the change used 7 NOR2 where a cluster held 2, so that a third
change would not have found its spares within 60 um. The mix became four
inverters, NAND2 and NOR2 and two AOI21 and OAI21 to a cluster.

====================================  ============  ============  ============  ============
Figure                                Base, 18      Base, 26      Final, 18     Final, 26
====================================  ============  ============  ============  ============
Clusters for reach, placed            19, 22        19, 19        23, 23        23, 23
Spares                                396           494           414           598
Share of the other placed cells       1.50%         1.90%         1.52%         2.19%
Farthest register, outside channels   26.4 um       26.0 um       26.4 um       26.1 um
====================================  ============  ============  ============  ============

3 SRAM clock window of the final
================================

Three attempts were made, each on both revisions.

The first trimmed the SRAM taps in the routing stage by delay cells, on the
placement estimate and with the clock stage's own measure of the launching
flops. It left the clock report (placement estimate) at 27.5 to 48.3 ps in
the base and 22.6 to 47.8 ps in the final, worse than before. The stage's
measure took the worst paths from every startpoint and kept the flops among
them, so for the accumulators, whose worst inputs come from the position
multiplier, it judged by a few other flops; and a delay cell gave about
22 ps against the 16 ps assumed, so that the pins swung across a narrow band.

The second took the launching flops as the clock report takes them, aimed
the clock stage at the window's middle (50 ps) and trimmed with a band of
4 ps inside the window. On the placement estimate the stage read 39 to
61 ps, the clock report 28.3 to 49.4 ps (base) and 21.2 to 48.7 ps (final),
and the sign-off's extraction 36.0 to 57.9 ps (base) and 35.8 to 67.6 ps
(final, one register file's read clock over). Reading release 1.1's final
(run r21) on its own sign-off extraction gave 38.3 to 78.1 ps against 27.7
to 60.0 ps on the estimate. The placement estimate thus misses how far each
pin leads by -10 to +13 ps against extraction, differently in the two
revisions, and the window is now judged on the sign-off's extraction.

The third moves the pins once more after detailed routing, on the stage's
own extraction, which read each lead within 2.2 ps of the sign-off's: a pin
outside 39 to 59 ps gets a BUFx4 or BUFx2 delay cell, or loses one, and the
touched nets are routed again, up to four rounds. The first such run left 14
supply pins open on the late cells of the final (the grid check failed), and
the cells are now joined to the supplies.

====================================  ============  ============  ============
Window at SS, sign-off extraction     Attempt 2     Attempt 3     Attempt 3, 26 spares
====================================  ============  ============  ============
Base                                  36.0 to 57.9  39.5 to 57.9  40.5 to 59.9
Final                                 35.8 to 67.6  38.7 to 62.4  40.8 to 57.4
====================================  ============  ============  ============

The whole sign-off runs of attempt 3 with 18 spares gave SIGNOFF PASS for the
final, and every check but the record for the base, whose figures differ
from those recorded in run r21 (setup 0.019 ns against 0.039 ns, cell area
4,352 against 4,149 um²). Setup at SS fell in the base from +39.0 to +19.0
ps, on mac_ready to u_format.line_credit[0], and to +16.7 ps with 26 spares;
the final kept +79.2 and +65.1 ps. Hold stayed +5.3 to +5.4 ps (base) and
+3.0 to +4.1 ps (final).

4 Metal change
==============

The metal stage ran on each final as it was rebuilt. On the final with 18
spares a cluster, the first binding put the NAND2 that reads mac_ready 33.8
um from its port buffer, an HB1xp67, whose net went from 2.9 to 6.6 fF, and
mac_ready to line_credit[0] fell from 74.4 to 31.4 ps in the review's
timing. The binding now reads the strongest driver among the nets of equal
function, the port's BUFx6f. On the final with 26 spares a cluster the stage
gave the figures below (its own extracted timing), and ``make
metal-derive-check`` proved all 9,231 points of the result equal to its own
synthesis.

====================================  ============  ============
Figure                                Final         Metal
====================================  ============  ============
Setup at SS                           +53.8 ps      +50.7 ps
Hold at SS                            +23.9 ps      +23.9 ps
Hold at FF                            +6.4 ps       +6.4 ps
mac_ready to line_credit[0]           +61.9 ps      +54.0 ps
Spares used                                         21
Nets routed again                                   49, none moved by the router
Layers whose shapes differ                          M2 to M7, V1 to V6
====================================  ============  ============

On the same final the sign-off's logic group passed (size, structure,
crossings, equiv, rtl, frozen) and its timing group gave +0.059 ns setup and
+0.003 ns hold, against +0.065 and +0.003 ns for the final. The whole
sign-off of the metal revision is in run r23.
