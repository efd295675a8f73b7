.. ============================================================================
.. r27_release.rst  Release 1.4 run of the six levels from a clean clone
.. ============================================================================

=========================================================
r27 Release 1.4 run of the six levels from a clean clone
=========================================================

1 Runs
======

Run r27 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh
clone of commit ``b6981f0`` with an empty build folder, started at 23:33
UTC on 2026-12-26, which ended at 02:13 on 2026-12-27 after 159 minutes with
status 0. It built ``mie_gfmul``, the base, the final, the metal
change, the speed grade's partition ``mie_gfmul_fast`` (the released
partition with wider M8 straps) and its top ``mie_fast`` from their sources
to GDS, signed off each level whole, ran flat timing, the own checks, the
clock power and hold cells of the four tops, the checks and record of the
metal change, and wrote the hand-off views of all four designs. A fresh
clone of the same commit passed ``.ci/run`` in 15 min 58 s beside the run.

The partition's and the base's routed DEFs equal run r25's byte for byte,
and so do the final's and the metal revision's, and the base's start; every
figure of their sign-off runs equals run r25's but the simulators' own run
times. The speed grade's routed DEF
gives the same stage figures, port-window trim and sign-off figures as
the last trial of run r26.

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that records; the run wrote the
two new levels' rows into ``runs/signoff.csv``, and the released levels'
figures equal their rows. Flat timing over both levels passed in all six
mode-corners of each top; the speed grade's worst is +45.7 ps of setup at
SS and +2.3 ps of hold at FF. The own checks passed in each top: scan shift
of all 16 chains (the speed grade's core chains 543 flops each, chain 15
88), Vt share, utilization, the clock report at SS and FF on the sign-off's
extraction, the four-state reset check on the netlists and, for the speed
grade, the pin order against ``doc/pin_order.csv``. ``make power-report``
passed for each top, its clock stages summing to the sign-off's clock power
exactly. The metal change's checks and record passed as in run r25. The
hand-off views of the four designs were written, each after its sign-off
verdict was read as PASS. The speed grade's frozen table on the base's
start::

    outline 0 changes  pins 0 changes  pin_order 0 changes  placement 0 changes

``make path-classes`` on the run's two sign-off runs of the speed grade
gave no failing endpoint in any class (specification, speed-grade section).

3 Metal revision at 0.943 ns against the speed grade at 0.833 ns
================================================================

The table compares the metal revision of this run, the released function
at 1.06 GHz, with the speed grade, the same function at 1.2 GHz on a layout
of its own. Insertion, the port window and the SRAM window are read on the
sign-off's extracted parasitics in both.

=================================  ================  ================
Figure                             Metal, 0.943 ns   Speed grade
=================================  ================  ================
Setup WNS, func SS                 +75.8 ps          +48.3 ps
Hold WNS, func FF                  +3.4 ps           +2.3 ps
Flat setup / hold                  +71.2 / +3.4 ps   +45.7 / +2.3 ps
Partition setup / hold             +149.8 / +7.5 ps  +108.2 / +7.5 ps
Workload power                     63.0 mW           66.1 mW
Clock network power                2.76 mW           3.08 mW
Hold-repair cells in the top       3,297             3,277
Static drop VDD / VSS              1.15 / 0.86%      1.33 / 0.97%
Partition drop, VSS                0.45%             0.47%
core_clk insertion, SS (ps)        264.4-340.0       247.9-324.6
core_clk insertion, FF (ps)        177.4-256.6       166.6-241.1
SRAM pins before flops, SS (ps)    39.1-54.1         36.2-57.0
Port-register window               43.9 of 47.15 ps  32.7 of 41.65 ps
Throughput, workload               22.623 GB/s       25.61 GB/s
Utilization over all levels        44.54%            44.50%
SLVT share                         3.42%             4.55%
Placed cells over all levels       61,705            61,691
Spare pool                         20 used of 468    546, 2.00%, 26.1 um
=================================  ================  ================

The speed grade's top is a new layout from the base's start, synthesized
and repaired at 0.833 ns, so it is no metal change: it carries 546 spares of
its own, the final's pool having given 20 of its 468 to the metal change.
Its hold-repair cells stay under the final's bound of 4,022, and its
SLVT share rises by 1.1 points for the faster paths.

4 Insertion and the setup it costs
==================================

core_clk reaches the speed grade's sinks over both levels 247.9 to 324.6 ps
after the pin at SS and 166.6 to 241.1 ps at FF, 16 ps earlier at SS than the
metal revision's, and still over the 280 ps aim of release 1.1, which stays
open (``signoff/pending``). The 5% derates act on the clock branches that a
launch and its capture do not share. On the tightest register path, the tag
address of direction 1, they took 22.5 ps in the first trial of run r26:
5% of the launch's 267.1 ps late branch and of the capture's 185.1 ps early
branch below the shared trunk. With the latest sinks at 280 ps, about 45 ps
earlier, such a path would gain about 2 ps, and a path between two late
leaves up to about 4 ps; the speed grade's tightest path keeps +45.7 ps
flat, so the insertion costs no target at 0.833 ns.

5 Not run
=========

The scan capture cycle is neither timed nor simulated. ``make drc-sample``
on the speed grade's GDS ran after the run (section 6); the released
revisions' routed DEFs equal run r25's, whose draws run r25 records. The CI
run beside the release run took 15 min 58 s with both runs sharing the
machine; alone on the machine, ``.ci/run`` passed in a fresh
clone of ``d6bdb4a`` (the release's documents, the same sources) in
9 min 17 s.

6 DRC sample of the speed grade
===============================

After the run, ``make drc-sample REVISION=fast`` ran the sign-off's DRC on
two more draws of the die's windows (``--seed 1`` and ``--seed 2``) on the
speed grade's GDS of the run, from a checkout of commit ``deb1553`` in the
run's build (the target gained the speed grade after ``b6981f0``; nothing
that the draws read changed). Both passed, in 535 and 582 s::

    build/signoff/mie_fast: 76 windows, 76 not covered before
    build/signoff-drc/mie_fast-seed1: 76 windows, 38 not covered before
    build/signoff-drc/mie_fast-seed2: 76 windows, 17 not covered before
    drc_windows: 131 of 378 windows covered by 3 runs
