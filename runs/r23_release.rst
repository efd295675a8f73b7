.. ============================================================================
.. r23_release.rst  Release 1.2 run of the three revisions from a clean clone
.. ============================================================================

============================================================
r23 Release 1.2 run of the three revisions from a clean clone
============================================================

1 Runs
======

Run r23 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh
clone of commit ``876f0b6`` with an empty build folder, started at 14:21 UTC
on 2026-12-26, which ended at 15:57 after 95 minutes with status 0. It built
``mie_gfmul``, the base top and the final top with
their spare cells from their sources to GDS, made the metal change on the
final's routed top, signed off each level and revision whole, ran flat
timing, the own checks of the three revisions, the checks and record of the
metal change, and wrote the hand-off views of all three.

The same command on commit ``06fe64b`` (run r23-first, 12:54 to 14:20 UTC,
86 minutes, with other runs beside it) gave SIGNOFF PASS at all four
sign-off runs and passed every other step but one: the utilization check of
the metal revision stopped with ``FAIL no revision metal``, since its script
knew only the base and the final, and make ended with status 2. Commit
``876f0b6`` holds the metal revision to the final's bound of 48%, which its
top meets at 44.95%. No layout input changed between the two commits, and
the routed DEFs of the partition, the base and the final of run r23 equal
those of run r23-first byte for byte, so the figures below, read on run
r23-first, hold for run r23. The metal revision is not the same byte for
byte: both runs bound the same 21 spares and routed the same 49 nets again,
but their routes differ by 19 um of wire, and its figures below are run
r23's own.

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing over both levels passed in all six mode-corners of each
revision. The own checks passed in each revision: scan shift of all 16
chains (9,447 bits in the metal revision, whose chain 11 holds the new
register), Vt share, utilization, the clock report at SS and FF on the
sign-off's extraction, and the four-state reset check on the netlists. The
metal stage's reach check stopped as it must with a reach of 0 um, the
derivation of the metal revision against its own synthesis proved all 9,231
points equal, and its record passed. The hand-off views of the three
revisions were written, the metal revision's after its pin order table was
found equal to the base's.

The metal revision's frozen table gave::

    cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 49

3 Against release 1.1
=====================

The table compares the run with run r21 (release 1.1, commit ``905fb5f``).
Insertion and the SRAM window of release 1.2 are read on the sign-off's
extracted parasitics, those of release 1.1 on the placement estimate.

=====================================  ============  ============  ============  ============  ============
Figure                                 Base 1.1      Base 1.2      Final 1.1     Final 1.2     Metal 1.2
=====================================  ============  ============  ============  ============  ============
Setup WNS, func SS                     +39.0 ps      +16.7 ps      +74.2 ps      +65.1 ps      +61.4 ps
Hold WNS, func FF                      +4.7 ps       +5.3 ps       +2.9 ps       +3.0 ps       +3.0 ps
Flat setup / hold                      +34.8 / +4.7  +15.8 / +5.3  +66.3 / +3.6  +61.6 / +3.0  +58.9 / +3.0
Static drop VDD / VSS                  1.80 / 1.26%  1.96 / 1.26%  2.06 / 1.71%  1.95 / 1.21%  1.95 / 1.21%
Workload power                         130.1 mW      130.6 mW      130.7 mW      131.1 mW      131.1 mW
Utilization over all levels            43.39%        43.90%        44.73%        44.95%        44.95%
SLVT share                             2.30%         2.44%         2.91%         2.97%         2.97%
core_clk insertion, SS                 246 to 339    267 to 338    248 to 348    272 to 353    272 to 353
SRAM clock pins before flops, SS       35.4 to 59.4  40.5 to 59.9  27.7 to 60.0  40.8 to 57.4  40.9 to 57.5
Hold-repair cells in the top           2,501         3,993         3,684         3,675         3,675
Spares (share of other top cells)      none          494 (1.90%)   none          598 (2.19%)   598, 21 used
Placed cells over all levels           58,225        60,355        60,995        61,740        61,740
=====================================  ============  ============  ============  ============  ============

The base's setup fell by 22 ps on mac_ready to u_format.line_credit[0], the
path that the review of section 4 of the design review names; the final's
and the metal revision's worst paths are their own. The hold-repair cells of
the base rose by 1,492, of which 1,244 came in the routing stage (2,091
against 847), 663 of those in its second round after the SRAM pins were
trimmed, and the item stands in ``signoff/pending``. The static drop's worst
point lies at the first delay cell of an SRAM tap in the north band's pin
channel at (52.9, 126.6) um in both revisions, clock_delay_clock_sram_tap_2_0_1,
as in run r21, and no spare cluster lies near it.

4 Metal change
==============

The metal stage derived two changed registers and one new one and mapped
them onto 19 gates (6 NAND2, 5 NOR2, 4 inverters, 2 AOI21, one OAI21, one
OAI22). With the new register's flip-flop and one BUFx2 ahead of its D pin
for hold, it used 21 spares of six clusters, the farthest 28.9 um from the
centroid of its pins, and routed 49 nets again; the router moved no other
net. The record of the change gave the shapes by layer against the final:

.. code-block:: none

   layer      start    change   added  removed
   M1          2842      2842       0        0
   M2        123762    123840     333      255
   M7          5097      5106      16        7
   M8            69        69       0        0
   M9            50        50       0        0
   V1         94813     94834     149      128
   V6         11227     11242      28       13
   V7           913       913       0        0
   V8           677       677       0        0
   layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Setup of the metal revision at SS is 3.7 ps below the final's (2.4 ps better
than in run r23-first, whose routes of the same nets differed), and hold is
the final's.

5 Faults found on the way
=========================

The first run stopped on the utilization script, as section 1 says. No
other step failed.

6 State of run r23
==================

Run r23 gave the four verdicts of section 2, passed flat timing, every own
check, the metal change's checks and record, and wrote the three hand-offs;
make ended with status 0. Its recorded figures are in
``runs/signoff.csv``.
