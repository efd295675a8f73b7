.. ============================================================================
.. r15_static_drop.rst  Top static drop by feed and by layer
.. ============================================================================

==========================================
r15 Top static drop by feed and by layer
==========================================

1 Run
=====

The routed top of run r12 (RTL e29e471, outline 256.50 x 128.25 um) was run
through the sign-off's power and ir checks twice at four threads, with the
workload's activity (127.6 mW):

- fed at both ends of every M9 strap, the source list of run r14
  (``signoff run ... --only power,ir``, configuration with ``power.sources``),
- fed over the M9 supply pins along their length, the sign-off default and
  the plan's feed from now on (the same configuration without the list).

``scripts/ir_by_layer.py`` then followed each load's path up to M9 through
the sign-off's ``current.csv`` edge by edge, taking the largest current, and
added the drop of each edge by class. Wire drops come from the sheet
resistance of the run's script and the widths in the DEF, via drops from the
per-cut resistance and the cuts of each via in the DEF. Every one of the 32
paths adds up to the drop at the load's terminal in ``voltage.csv`` within
5%; with the M5 sheet resistance doubled in a copy of the run's script the
script reports a mismatch of 37% and fails.

2 Results
=========

The edge feed repeats run r14 exactly::

    fail drop/VDD: 5.3379 % (at most 2.5), 37.4 mV at u_context.g_direction[1].u_direction.g_half[1].u_acc.u_macro
    fail drop/VSS: 6.6554 % (at most 2.5), 46.6 mV at u_context.g_direction[0].u_direction.g_half[0].u_bitmap.u_macro

Fed over its pins, the same layout still fails::

    fail drop/VDD: 3.3021 % (at most 2.5), 23.1 mV at u_context.g_direction[1].u_direction.g_half[0].u_acc.u_macro (208.548, 109.392)
    fail drop/VSS: 3.693 % (at most 2.5), 25.9 mV at u_context.g_direction[0].u_direction.g_half[1].u_bitmap.u_macro (88.884, 109.008)

The table splits the drop at the worst load of each kind, fed over the pins,
in mV. The stack is V5, V6 and V7 with their M6 and M7 pads, and the rails
include their vias up to M5.

================================  =====  =====  =====  =====  =====  =====  =====  =====  ========
Load                              Rails  M4     V4     M5     Stack  M8     V8     Sum    Reported
================================  =====  =====  =====  =====  =====  =====  =====  =====  ========
Accumulator, VDD                  0      2.80   4.64   8.48   6.25   1.02   0.06   23.25  23.11
Bitmap, VDD                       0      0      5.53   8.59   6.19   0.97   0.04   21.33  21.24
Map SRAM, VDD                     0      2.12   0.81   0      3.02   0.54   0.05   6.54   6.42
Tag SRAM, VDD                     0      2.00   1.09   0      3.97   0.64   0.08   7.78   7.66
Key-power SRAM, VDD               0      0      2.44   0      5.72   0.48   0.19   8.83   8.49
Lane band cell, VDD               1.74   0      0      0.09   0.04   0.01   0      1.88   1.88
South strip cell, VDD             1.15   0      0      2.34   0.70   0.06   0.02   4.26   4.23
Accumulator, VSS                  0      4.54   2.00   0      7.71   0.73   0.12   15.10  14.86
Bitmap, VSS                       0      4.52   4.64   0      14.74  2.09   0.15   26.14  25.85
Map SRAM, VSS                     0      2.02   1.06   0      3.30   0.29   0.06   6.72   6.62
Tag SRAM, VSS                     0      1.47   3.06   0      7.92   0.51   0.10   13.06  12.91
Key-power SRAM, VSS               0      3.29   1.08   0.30   4.30   0.39   0.09   9.45   9.32
Lane band cell, VSS               1.42   0      0      0.44   0.28   0.02   0      2.16   2.15
South strip cell, VSS             0.88   0      0      1.67   0.48   0.04   0.01   3.09   3.08
================================  =====  =====  =====  =====  =====  =====  =====  =====  ========

With the edge feed, M9 adds 3.7 to 15.5 mV and moves current to the
northernmost stacks, so the worst bitmap on VSS reads 15.3 mV in M9 and
19.0 mV in its stacks, 46.6 mV in all.

3 Diagnosis
===========

Fed over its pins, the drop of the register files lies entirely below M8.
The core's M5 straps stand 5.4 um apart on each net, so an 8.36 um register
file is crossed by one or two straps of a net, depending on where it sits.
With one strap, each of that strap's stacks carries about 3.1 mA (up to
3.4 mA) and drops about 13.6 mV, about 4.4 ohm through seven single cuts on
each of V5, V6 and V7 under 54 nm pads. The rest is the 0.096 um M4 stripe,
its two-cut V4 (5.9 ohm) and up to 1.9 mA in the 0.12 um strap. The
accumulator on VSS that two straps cross drops 14.9 mV against 25.9 mV for
the bitmap with one. The map SRAMs (three straps, eleven stacks) stay under
7 mV.

4 Fix
=====

The SRAM band gets its own straps (specification, power grid section): each
SRAM has M5, M6 and M7 straps of both nets, joined at every crossing and to
every M8 strap that crosses it, so that its current rises through dozens of
stacks with wide pads instead of one to four single-column stacks. The top
is fed over its M9 pins, and the edge-fed figure above is kept as
information for the chip's integrator. Run r16 lays the top out on the
frozen outline with that grid.

5 Not covered
=============

Cells inside ``mie_gfmul`` are not in the top's files, so the partition's
own drop (0.40%, run r11) comes on top of these figures. The split along a
path depends on the path that is followed; the sum does not. The SRAM powers
are the Liberty views' with the specification's additions, so every figure
here is an estimate.
