.. ============================================================================
.. r25_release.rst  Release 1.3 run of the three revisions from a clean clone
.. ============================================================================

=============================================================
r25 Release 1.3 run of the three revisions from a clean clone
=============================================================

1 Runs
======

Run r25 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh
clone of commit ``26b1769`` with an empty build folder, started at 19:00 UTC
on 2026-12-26, which ended at 20:30 after 90 minutes with status
0. It built ``mie_gfmul``, the base top and the final top from their
sources to GDS, made the metal change on the final's routed top, signed off
each level and revision whole, ran flat timing, the own checks, the clock
power and hold cells of the three revisions, the checks and record of the
metal change, and wrote the hand-off views of all three. Its routed base
equals the last trial's of run r24 byte for byte.

After the run, ``make drc-sample`` ran the sign-off's DRC on two more draws
of the die's windows (``--seed 1`` and ``--seed 2``) on each revision's GDS
of the run (section 5).

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing over both levels passed in all six mode-corners of each
revision. The own checks passed in each revision: scan shift of all 16
chains (9,416 bits in the final), Vt share, utilization, the clock report at
SS and FF on the sign-off's extraction, and the four-state reset check on
the netlists. ``make power-report`` passed for each revision, its clock
stages summing to the sign-off's clock power exactly. The metal stage's
reach check stopped as it must with a reach of 0 um, the derivation of the
metal revision against its own synthesis proved all 9,231 points equal, and
its record passed: 20 spares used (6 NAND2, 5 NOR2, 4 inverters, 2 AOI21,
one OAI21, one OAI22 and the new register's flip-flop, which joins a core
chain 0.6 um from its neighbour), the farthest 29.2 um from the centroid of
its pins, 49 nets routed again, of which 2 moved by the router, M2 to M7 and
V1 to V6 changed, M1, M8, M9, V7 and V8 unchanged. The hand-off views of the
three revisions were written, the final's and the metal revision's after
their pin order tables were found equal to the base's.

The metal revision's frozen table gave::

    cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 49

3 Against release 1.2
=====================

The table compares the run with run r23 (release 1.2, commit ``876f0b6``).
Insertion, the port window and the SRAM window are read on the sign-off's
extracted parasitics in both.

=================================  ============  ============  ============  ============  ============  ============
Figure                             Base 1.2      Base 1.3      Final 1.2     Final 1.3     Metal 1.2     Metal 1.3
=================================  ============  ============  ============  ============  ============  ============
Workload power                     130.6 mW      63.6 mW       131.1 mW      63.0 mW       131.1 mW      63.0 mW
SRAM Liberty power                 67.57 mW      3.69 mW       67.56 mW      2.99 mW       67.56 mW      2.99 mW
Clock network power                5.55 mW       2.45 mW       6.27 mW       2.76 mW       6.27 mW       2.76 mW
Hold-repair cells in the top       3,990         2,997         3,669         3,297         3,669         3,297
Setup WNS, func SS                 +16.7 ps      +96.9 ps      +65.1 ps      +82.0 ps      +61.4 ps      +75.8 ps
Hold WNS, func FF                  +5.3 ps       +2.1 ps       +3.0 ps       +3.4 ps       +3.0 ps       +3.4 ps
Flat setup / hold                  +15.8 / +5.3  +92.5 / +2.1  +61.6 / +3.0  +76.9 / +3.4  +58.9 / +3.0  +71.2 / +3.4
Static drop VDD / VSS              1.96 / 1.26%  1.18 / 0.66%  1.95 / 1.21%  1.15 / 0.86%  1.95 / 1.21%  1.15 / 0.86%
core_clk insertion, SS (ps)        266.7-338.0   249.6-327.6   271.5-353.1   264.3-340.0   271.5-353.1   264.4-340.0
core_clk insertion, FF (ps)        189.9-243.4   167.3-242.5   193.8-255.6   177.3-256.5   193.8-255.6   177.4-256.6
SRAM pins before flops, SS (ps)    40.5-59.9     36.8-57.2     40.8-57.4     39.1-54.2     40.9-57.5     39.1-54.1
Port-register window, of 47.15     37.0 ps       40.4 ps       36.5 ps       43.9 ps       36.5 ps       43.9 ps
Utilization over all levels        43.90%        43.38%        44.95%        44.54%        44.95%        44.54%
SLVT share                         2.44%         2.92%         2.97%         3.42%         2.97%         3.42%
Placed cells over all levels       60,355        59,419        61,740        61,705        61,740        61,705
Spares (share of other top cells)  494 (1.90%)   494 (1.97%)   598 (2.19%)   468 (1.71%)   21 used       20 used
=================================  ============  ============  ============  ============  ============  ============

The insertion's lower end is set by the SRAM clock pins, which lead their
flip-flops by design; the base's registers lie at 260.9 to 327.6 ps at SS.
The final's latest sink at FF lies 0.9 ps after release 1.2's (256.5 against
255.6 ps); every other end of the insertion is earlier than in release 1.2.
The base's setup, +16.7 ps in release 1.2 on mac_ready to
u_format.line_credit[0], is +96.9 ps. Release 1.2 lost 22.3 ps there against
release 1.1 with no change in the path's logic or placement: timed term by
term on both sign-off databases, its data path held two hold buffers (an
HB2xp67 of 43 ps and an HB1xp67 of 27 ps) where release 1.1 had one of
35 ps, added by the eco stage after the spare flops joined the clock
structure and moved the balance target from 329.0 to 345.9 ps; the launch
reference moved 19.7 ps later and the capture 28.4 ps later. The sign-off
then read hold at FF of +30.6 ps from mac_ready, so the padding was surplus.
Release 1.3 pads hold with 3 ps of extra uncertainty at the port registers
in place of 10 ps, and mac_ready no longer limits the base.

The final's spare pool holds 468 spares in 18 clusters (598 in 23 in
release 1.2): the clusters follow the registers' places, and 18 reach every
register within 26 um.

4 Clock power and hold cells
============================

``make power-report`` gave, for the base (the final's and the metal
revision's lines are in the run's log)::

    Stage                         Cells   Internal  Switching    Leakage      Total
    leaves                          124     0.2439     0.3737     0.0013     0.6188
    delay cells, register gate      131     0.1329     0.1122     0.0007     0.2457
    taps                             26     0.1430     0.1000     0.0006     0.2436
    regions                           8     0.0921     0.1213     0.0004     0.2138
    branch repeaters                 11     0.1528     0.0523     0.0004     0.2056
    Sum                            1166     1.2606     1.1699     0.0241     2.4547
    Clock power, sign-off            2.4547 mW

    Class                                                             Cells
    scan input                                                          808
    input-port register                                                1701
    SRAM input                                                          126
    other register D                                                    225
    mixed (SRAM input + other register D)                               124
    Total                                                              2997

(lines of the report, in its order of stages and classes, with the small
ones left out). The final's clock network is 2.756 mW with 3,297 hold cells,
1,179 of them on scan inputs against 808 in the base.

5 DRC samples
=============

The sign-off's DRC of the top runs the kit's deck on 76 of the die's 378
windows of 10 um, a sample that its note names in every revision. ``make
drc-sample`` ran the same check with ``--seed 1`` and ``--seed 2`` on each
revision's GDS of this run, at 3 to 5 threads beside each other, and
scripts/drc_windows.py placed every window of each run. All six runs passed.

================  =========  ===========  ===========  ================
Revision          Sign-off   Seed 1 new   Seed 2 new   Windows covered
================  =========  ===========  ===========  ================
Base              76         36           17           129 of 378
Final             76         33           22           131 of 378
Metal revision    76         33           22           131 of 378
================  =========  ===========  ===========  ================

The draws overlap: each seed's 76 windows hold 36 or fewer that no earlier
run of the same revision covered. About two thirds of each die's windows
were not checked by any run.

6 Faults found on the way
=========================

CI's placed-design check of the release commit stopped in shift mode on the
SRAMs that the mode's constants stop: "checks: FAIL constraints leave gaps"
with 15 unclocked SRAM clock pins and 1,161 unconstrained endpoints. That
check is not part of ``make signoff``; commit ``65fbce8`` leaves out only the
macros whose every clock gate the mode holds closed, and the endpoints that
only they reach, and CI then passed (``make test`` at 6 threads in a fresh
clone). No other step failed.

7 State of run r25
==================

Run r25 gave the four verdicts of section 2, passed flat timing, every own
check, the clock power and hold cells of each revision, the metal change's
checks and record, and wrote the three hand-offs; make ended with status 0.
Its recorded figures are in ``runs/signoff.csv``. The DRC samples of
section 5 passed.
