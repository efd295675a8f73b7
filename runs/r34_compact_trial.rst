.. ============================================================================
.. r34_compact_trial.rst  Compact derivative: floorplan and clock trials
.. ============================================================================

==================================================
r34 Compact derivative: floorplan and clock trials
==================================================

1 Runs
======

Every layout of this run was made at 8 threads on the outline of 233.28 x
116.64 um (specification, compact derivative section), from the metal
revision's synthesized top (``make mie_metal-synth``, 19,205 cells) and the
released partition of run r27. The floorplan trials ran ``make
mie_compact-place`` in the working build; the clock trials ran the stages
from the floorplan or the clock stage to routing, some in the working build
and some in a scratch build of the same scripts, whose balance target came
out up to 4 ps from the working build's for the same scripts, so trials are
compared within one build only. Every routed trial had 0 router violations.

2 Floorplan at the target outline
=================================

The first floorplan put the map SRAMs and the write tag in a column west of
the partition row, the register files over the row and the read tag beyond
lane 2 (specification, compact derivative section). The placement stage's
global route (25% of every layer reserved) judged each change; the placed
timing is the placement stage's at SS with scan flip-flops, clock gates, 5%
OCV and 28 ps of uncertainty, before its global route and on it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Floorplan
     - Setup, placed / global routes (ps)
     - Overflow (tracks)
     - Where, and what followed
   * - F1: write tag facing west into the map column, key powers over the
       monitor's gap, core_clk in the middle of the north edge
     - +90.7 / +75.6
     - 139
     - Horizontal, x 80 to 100 um and y 70 to 95 um (the middle band under
       the write bitmaps, above the channel between lanes 0 and 1) and
       x 160 um, y 70 um (the position multiplier's north pins). 913
       registers in SRAM pin channels.
   * - F2: write tag facing east across its channel to the write register
       files
     - +75.6 / +47.9
     - 78
     - The write context logic stands between the channels of its five
       SRAMs; x 90 um and x 160 um remain.
   * - F3: key powers over the position multiplier's west half, back to
       back with the read cluster
     - +76.5 / +77.5
     - 62
     - The multiplier's north pins get a band of 21.6 um; x 90 um remains.
       The spare stage failed: 11 register bins in the read bitmaps'
       channel lay beyond 26 um of every candidate place.
   * - F3 with clusters allowed in every pin channel
     - +127.3 / +105.2
     - 47
     - Spares reach every register within 25.1 um, 26.2 um in the
       channels, and every input pin within 26.4 um. Kept.

The placement stage's global route of the layout that the first full pass
routed (core_clk on the south edge, run r35) overflows 126 tracks, all
horizontal: M2 21, M4 47, M6 58 (``build/compact/mie/logs/place.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              324235         68796           21.22%             1 /  0 / 21
    M4              356442        126167           35.40%             1 /  0 / 47
    M6              325904        111839           34.32%             1 /  0 / 58
    [INFO GRT-9011] Tightest area (117.4, 8.0) (119.7, 10.3) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

Of these, 78 lie at x 90 to 110 um and y 70 to 80 um, where the channel
between lanes 0 and 1 meets the middle band under the write bitmaps. The
combiner's full adders stand in that channel (at about 95, 60 um), so lane
2's 64 product bits cross the band from x 187 um and h crosses it again to
the position multiplier's north pins at x 149 to 181 um. The routing
stage's global route of the same layout overflows 11 tracks and detailed
routing ends with 0 violations, so the overflow is read and explained and
routing went ahead. A floorplan with the write bitmaps over lane 1, which
keeps that channel open to the north edge (trial T11 below), cut the
placement stage's overflow to 79 tracks, but moved the clock structure's
balance target 20 ps later and was not kept.

3 Clock entry
=============

With core_clk in the middle of the north edge, the five early taps of the
input-port registers all stood more than 50 um from the centre, behind
branch repeaters, and their registers led the mean by 11.5 ps at SS and
5.2 ps at FF. The trials below moved the entry and the early taps' feed;
insertion, lead and spread are ``make clock-report`` on the placement
estimate of each routed trial, and the hold-repair cells are counted by
class on each routed top (``scripts/clock_power.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 14 22

   * - Trial
     - Target (ps)
     - Insertion at SS (ps)
     - Lead SS / FF (ps)
     - Hold cells (input-port)
   * - T1: north entry, early taps on the centre behind branch repeaters
     - 255.6
     - 182.9 to 262.9
     - 11.5 / 5.2
     - 3,831 (2,551)
   * - T2: south entry at the channel between lanes 0 and 1, an early root
       on the port's net
     - 283.9
     -
     -
     -
   * - T3: as T2, the early root (BUFx24) on the root's net
     - 270.5
     - 195.0 to 292.2
     - 28.8 / 25.8
     - 2,818 (647)
   * - T4: as T3 with a BUFx12f early root
     - 270.6
     - 194.9 to 292.0
     - 30.4 / 28.8
     - not counted
   * - T5: entry under the monitor's gap, the centre moved off lane 1 to
       its north edge
     - 301.2
     -
     -
     -
   * - T7: north entry, an early root at its taps' centre in the south
       strip, fed from the root
     - 280.1
     -
     -
     -
   * - T8: as T4, the far partition drivers on the early root
     - 273.3
     - 198.2 to 286.0
     - 22.4 / 16.8
     - 3,356 (1,421)
   * - T8 with BUFx16f branch repeaters
     - 278.4
     - 198.2 to 290.5
     - 24.6 / 18.4
     -
   * - T9: entry under the monitor's gap, the centre on the trunk's line at
       (140.0, 59.2) um
     - 284.2
     -
     -
     -
   * - T10: as T4, the far partition drivers on a partition root of their
       own beside the root
     - 268.1
     - 195.8 to 283.1
     - 27.6 / 25.5
     - 2,849 (1,002)
   * - T11: T10's clock with the write bitmaps over lane 1, the centre on
       the trunk's line
     - 288.1
     - 212.4 to 305.0
     - 25.9 / 26.7
     - 2,873 (897)

The south entry keeps the early registers' lead at FF, where the input
ports' hold is checked, and cuts the input-port hold cells to between a
quarter and a half. In T4 the late sinks were the registers of the position multiplier
and lane 2 (770 of the 868 above 280 ps), whose drivers hung on the centre
99 um away behind a branch repeater. On the early root (T8) they came in
time, but the early root's longer wires took 8 ps of the early registers'
lead and doubled the input-port hold cells; a partition root of their own
(T10) keeps both. Every load added to the root's net with a long wire
moved the whole tree later (T2, T7), and a centre away from the trunk's
channel lengthened the trunk (T5, T9). T10 is the first full pass's
structure (run r35); its latest registers are the read context's store
bitmap group, behind a branch repeater and a region 80 um east of the
centre.

4 Trial sign-off
================

T4's layout was signed off whole (``make signoff-mie_compact``): every check
passed but the record, which had no row yet::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL mie_compact (not signed off): 29 passed; failed: record

Its figures were setup +88.5 ps, hold +7.7 ps, 22.623 GB/s, 62.98 mW and
313,820 um of wire.

5 Not checked
=============

No flat timing, own checks or hand-off views were made of the trials. The
scratch build's trials were not rebuilt in the working build.
