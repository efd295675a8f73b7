.. ============================================================================
.. r33_release.rst  Release 1.5: make signoff of the seven levels
.. ============================================================================

===============================================
r33 Release 1.5: make signoff of seven levels
===============================================

1 Run
=====

Run r33 is ``make signoff`` at 8 threads in a fresh clone of commit
``50a76c6`` with an empty build folder, started at 09:32 UTC, which ended
at 12:10 after 158 minutes with status 0. It built the seven levels from
their sources to GDS, signed off each whole against the records of
``runs/signoff.csv`` (no --record), ran flat timing, the own checks, the
clock power and hold cells of the five tops, the checks and record of the
metal change with the new ``make metal-derive-determinism``, and wrote the
hand-off views of all five designs. ``.ci/run`` passed in a fresh clone of
the same commit in 14 min 29 s beside it.

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_final: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_gfmul_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mie_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run checked its record: the main figures of every level lie within 2%
of ``runs/signoff.csv``, that is of run r27 for the six released levels and
of run r32 for ``mie_quad``. Flat timing passed in all six mode-corners of
each top, and every own check, the clock power and hold cells of each top,
the metal change's checks and record and the hand-offs passed::

    metal-derive-determinism: passed, patch.v and plan.json equal under PYTHONHASHSEED=1 2
    metal_record: passed

3 Layouts against earlier runs
==============================

The partition's, the base's, the final's, the speed grade's and its
partition's routed DEFs equal run r27's byte for byte, and the four-lane
derivative's equals run r32's. The metal revision's equals run r31's, which
was built with the same derivation in another build folder, and differs
from run r27's in the wiring of its change, whose leaves the derivation now
orders by name. Its figures moved within the record's tolerance: setup at
SS +74.5 ps against +75.8 ps (flat +71.1 ps against +71.2 ps), 63.024 mW
against 63.025 mW, 326,685 um of wire against 326,689 um, 48 nets routed
again against 49, the farthest used spare 29.3 um against 29.2 um. Hold
(+3.4 ps) and the cell counts are those of run r27, and the drop reads
1.147% on VDD against 1.148% and 0.86% on VSS as before. ``signoff run signoff/mie_metal.toml --record`` on this run's build
folder (SIGNOFF PASS mie_metal: 30 passed) then wrote those three figures
into ``runs/signoff.csv``, so the metal revision's record is this release's.

4 The derivative against its first full pass
============================================

The table gives the derivative's figures of the release beside those of its
first full pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First full pass (r29)
     - Release 1.5 (r33)
   * - Setup at SS; flat
     - +60.4 ps; +56.3 ps
     - +57.8 ps; +56.7 ps
   * - Hold at FF; flat
     - +0.2 ps; +0.2 ps
     - +4.9 ps; +4.9 ps
   * - Port-register window at SS / TT / FF
     - 46.1 / 37.5 / 33.1 ps of 47.15
     - 37.5 / 30.5 / 26.7 ps of 47.15
   * - Early registers' lead at SS / FF; spread
     - 14.1 / 7.2 ps; 53.3 / 44.0 ps
     - 14.4 / 7.3 ps; 48.0 / 40.5 ps
   * - core_clk insertion over all sinks at SS
     - 183.8 to 267.5 ps
     - 184.8 to 266.5 ps
   * - SRAM pins before their flops at SS
     - 37.4 to 55.4 ps
     - 36.9 to 55.1 ps
   * - Workload power (estimate); clock network
     - 68.2 mW; 2.85 mW
     - 68.3 mW; 2.90 mW
   * - Hold-repair cells in the top; input-port class
     - 2,799; 1,579
     - 2,709; 1,365
   * - Static drop VDD / VSS at the top
     - 0.83% / 0.84%
     - 0.92% / 0.77%
   * - Spare pool; farthest register outside and inside the pin channels;
       farthest input pin
     - 728; 25.8 um, 52.1 um; 27.0 um
     - 832; 25.8 um, 26.2 um; 26.3 um
   * - Utilization over all levels; die area
     - 43.90%; 37,626 um² (no goal)
     - 43.92%; 37,626 um² (goal met)
   * - SLVT share; placed cells over all levels
     - 4.42%; 70,993
     - 3.35%; 71,047
   * - Throughput; coverage; mutants
     - 33.934 GB/s; 99.3% / 98.7%; 29 of 30, 18 of 20
     - the same

The early registers' lead is also given for the released tops by the clock
report of this run, at SS and FF: base 4.6 and 2.4 ps, final and metal
revision 15.6 and 8.2 ps, speed grade 15.1 and 10.5 ps.

5 DRC windows
=============

Two more draws of the sign-off's DRC sample ran on the derivative's release
GDS (``make drc-sample REVISION=quad`` at 8 threads on this run's build,
seeds 1 and 2), and both passed::

    PASS  drc          3 of 3 items passed, 688 s
    PASS  drc          3 of 3 items passed, 651 s
    build/signoff/mie_quad: 79 windows, 79 not covered before
    build/signoff-drc/mie_quad-seed1: 79 windows, 39 not covered before
    build/signoff-drc/mie_quad-seed2: 79 windows, 26 not covered before
    drc_windows: die 274.32 x 137.16 um in 28 x 14 windows, vias up to 0.637 um past their window
    drc_windows: 144 of 392 windows covered by 3 runs

With the sign-off's own sample the three runs cover 144 of the 392 windows
of 10 um, as the same draws on run r32's GDS did. Each draw prints
``SIGNOFF PARTIAL``, since it runs the DRC check alone.

6 Not checked
=============

No DRC draw beyond those of section 5 was made on the released levels; the
sign-off's DRC ran on its own sample of each top's windows. The GDS files
carry the time of their streaming in their headers, so they were compared
by their DEFs.
