.. ============================================================================
.. r35_compact_first_pass.rst  Compact derivative's first full pass
.. ============================================================================

=============================================
r35 Compact derivative's first full pass
=============================================

1 Runs
======

The layout of this run was made by make at 8 threads in a working build of
commit d7526a1, on the outline of 233.28 x 116.64 um, after the review of
the specification's section and of run r34's trial layout (Harborage-MIE
Design Review, section 8). Two changes followed the review: the far
partition drivers on a partition root of their own beside the root
(finding A1), and the routing stage's lower edge for the SRAM clock pins
raised to 41 ps, after the first sign-off of the layout (r35-a) read a map
SRAM's pin 35.0 ps ahead of its flops, outside the window. The last layout
was signed off whole with ``make signoff-mie_compact THREADS=6
SIGNOFF_FLAGS=--record``, which wrote the level's first rows in
``runs/signoff.csv``, and ``make flat-timing-compact``, ``make
own-checks-revision-compact``, ``make power-report-compact``, ``make
power-parts REVISION=compact``, ``make handoff-compact`` and ``make
drc-sample REVISION=compact THREADS=4`` ran on it. The released partition's
run r27 and its views served every step.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - What
     - Result
   * - r35-a
     - T10 of run r34: south entry, early root and partition root
     - SIGNOFF PASS, 29 checks (setup +105.7 ps, hold +8.1 ps, 63.04 mW);
       the clock report at SS failed: u_map.g_dir[1].g_half[0] clocked
       35.0 ps before its flops, against 35 to 65 ps
   * - r35
     - As r35-a, with the routing stage's SRAM band from 41 ps
     - SIGNOFF PASS, 29 checks; flat timing passes in all six mode-corners;
       every own check passes

The same layout was rebuilt from a fresh clone of commit 2eea827 (the CI
clone, whose build held the partition) with ``make mie_compact-gds`` at 8
threads; section 8 gives the result.

2 Verdict
=========

The sign-off command's last lines::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS mie_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_gbytes_per_s=22.623 die_area_um2=27210 cell_area_um2=4912.8 wire_length_um=3.1382e+05 power_mw=63.04 setup_slack_ns=0.10583 hold_slack_ns=0.008061

The record check is not applicable in a run that records. The port-register
window read, at SS::

    port_skew/func/SS/core_clk: 0.043699 ns (at most 0.04715),
        u_ingress.g_stream[1].g_entry[1].beat[144]$_DFF_P_/CLK at 0.1956, mean 0.2393

and 42.9 ps at TT and at FF. The run's bench, coverage and mutants are the
metal revision's bench on the same RTL: 12 runs passed, 22.623 GB/s in the
workload run, 99.5% of lines and 99.0% of branches, 29 of 30 mutants and 17
of 20 control mutants caught. ``make flat-timing-compact`` passed in every
mode and corner: setup +105.8 ps at SS, hold +8.1 ps at FF in the
functional mode, +679.2 ps and +8.1 ps in shift.

3 Congestion
============

The global routes by stage (``build/compact/mie/logs``), all overflow
horizontal:

===============  ==============  ============================
Stage            Overflow        By layer
===============  ==============  ============================
placement        126             M2 21, M4 47, M6 58
eco              119
routing          11
detailed route   0 violations
===============  ==============  ============================

Most of the placement stage's overflow lies at x 90 to 110 um and y 70 to
80 um, where the channel between lanes 0 and 1 meets the middle band under
the write bitmaps (run r34, section 2). On the same global route (25% of each
layer reserved, heat maps by layer) the middle band under the write SRAMs
uses 87% of M2, 87% of M4 and 80% of M6, 92% of each above that channel,
against 81%, 81% and 80% in the four-lane derivative's band of run r32, and
the south strip 82%, 82% and 80% against 61%, 49% and 36% (specification,
section 21.3).

4 Paths and hold
================

Setup at SS binds nowhere near the period: the sign-off's worst path has
+105.8 ps. Hold at FF has +8.1 ps. The hold-repair cells by class
(``make power-report-compact``), against the metal revision's figures that
the targets name:

============================  ==========  ========
Class                         Metal       Compact
============================  ==========  ========
input-port register           1,534       1,003
scan input                                853
other register D                          480
SRAM input                                164
mixed                                     347
partition input                           2
total                         3,297       2,849
============================  ==========  ========

Only the metal revision's total and input-port figures are carried over
from the targets; its other classes were not read again for this record.

5 Clock
=======

``make clock-report`` on the sign-off's extraction::

    core_clk  SS     8191 sinks  latency  201.3 to  285.3 ps, mean  246.5 ps, skew  84.1 ps
    early     SS     1822 registers  lead  33.6 ps, spread  20.5 ps, -43.6 to -23.1 ps from the mean  238.9 ps
    core_clk  FF     8191 sinks  latency  122.6 to  198.9 ps, mean  165.7 ps, skew  76.3 ps
    early     FF     1822 registers  lead  30.5 ps, spread  26.4 ps, -42.8 to -16.4 ps from the mean  162.6 ps

SRAM pins lead their flops by 36.3 to 52.1 ps at SS (r35-a: from 35.0 ps).
The latest sinks are the read context's store bitmap registers, 284.6 to
285.3 ps, behind branch repeater 5, region 8 and the store gate's copy
80 um east of the centre, so the insertion aim of 280 ps is missed by
5.3 ps (pending row compact_clock_insertion). The early registers' lead
holds at FF, and L + d = 43.6 ps at SS against 44.15 ps. Clock network power
is 2.53 mW.

6 Cells and power
=================

``make cell-counts-compact`` first failed on a class that it did not know::

    count_placed: FAILED, build/compact/mie/final/mie.def: no class for max_length7480 (BUFx2_ASAP7_75t_L)

The placement stage's repair buffers long wires under the name max_length,
which no earlier layout had; the script now counts them as repair buffers.
Over all levels the layout places 64,127 cells against the metal revision's
61,705 (top 30,299 against 27,877): 4,717 of the top's buffers are those of
timing-driven global placement, against 1,734 in the metal revision. The
workload power by part is in the specification (section 21.9): 63.04 mW
against 63.02 mW.

Three attempts, in a scratch build of the same scripts, placed with fewer of
those buffers (the global placement's timing-driven repair passes run at
density overflows of 0.3 and 0.18, and keep their buffers by default):

====================================  ==========  ==========  =======  ===========
Attempt                               Overflow,   Overflow,   Target   Route setup
                                      placement   eco         (ps)     (ps)
====================================  ==========  ==========  =======  ===========
Global placement without its buffers  556         1,427       308.0    +28.1
Its buffers removed before repair     73          592         282.7    +47.5
Only the pass at 0.18 keeps them      66          84          272.8    +61.0
====================================  ==========  ==========  =======  ===========

The first lost the placement's timing weighting of long nets; in the second
the placement stage's repair put back 1,917 buffers and the routed top held
about as many cells; the third kept 4,220 of them after the eco stage
against 4,717, about 500 cells fewer, short of the 2,422 that the target
needs. None was kept, and the targets for placed cells and
workload power stay open (pending rows compact_cell_count and
compact_workload_power).

7 Own checks and hand-off
=========================

================================  =============================================
Check                             Result
================================  =============================================
scan shift                        16 chains, 8,233 flops and partition
                                  segments, 1,102 cycles, 9,415 bits; core
                                  chains of 543 flops
four-state reset check            2,698 checks, none unknown
utilization                       57.22%, outline 2:1 and at most 27,324 um²
SLVT share                        2.86% of 64,127 cells
pin order                         every edge in the order of
                                  ``doc/pin_order.csv``, core_clk moved
spares                            754 in 29 clusters, 2.55% of 29,516 other
                                  top cells; 25.2 um, 25.4 um in the SRAM
                                  pin channels, input pins 25.8 um
static drop at the top            0.60% VDD, 0.85% VSS
hand-off                          ``make handoff-compact``: views written,
                                  sign-off verdict PASS
================================  =============================================

8 Not checked, and what followed
================================

Two more draws of the sign-off's DRC sample ran on the derivative's GDS
(``make drc-sample REVISION=compact THREADS=4``, seeds 1 and 2), and both
passed::

    PASS  drc          3 of 3 items passed, 742 s
    PASS  drc          3 of 3 items passed, 688 s
    drc_windows: die 233.28 x 116.64 um in 24 x 12 windows, vias up to 0.804 um past their window
    drc_windows: 114 of 288 windows covered by 3 runs

The sign-off's sample and the two draws cover 114 of the die's 288 windows;
the other 174 were not checked by the deck.


A fresh clone of commit 2eea827, in the build folder of its CI run (which
had built the partition from its sources), rebuilt the derivative with
``make mie_compact-gds`` at 8 threads in 96 s; its routed DEF equals this
run's byte for byte.

The released levels' layouts were checked after each change of a shared
script (the clock stage's south root, early root and partition root, and the
routing stage's SRAM band) in a copy of run r33's build with the scripts of
commits 632eed7 and d7526a1: the clock stages of the base, the final, the
speed grade and the four-lane derivative gave clock databases equal to run
r33's byte for byte, and their routing stages, rerun, routed DEFs equal to
run r33's; the metal revision's and both partitions' stages had no changed
input and did not run.
