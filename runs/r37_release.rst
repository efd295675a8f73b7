.. ============================================================================
.. r37_release.rst  Release 1.5.1: the levels rebuilt and signed off again
.. ============================================================================

=====================================================================
r37 Release 1.5.1: the repaired RTL's levels rebuilt and signed off
=====================================================================

1 Run
=====

Run r37 is a fresh clone of commit ``2eb572a`` with an empty build folder,
brought during the run to commit ``a86b25f`` by commits that change records
and documents alone (run r36's rows in ``runs/signoff.csv``, pulled before
each level's sign-off run). ``make -j2 THREADS=8`` built all eight levels to GDS
and the partitions' views, and the routed DEFs and the synthesized netlists
of every level equal run r36's byte for byte (``md5sum -c`` over the eight
DEFs and four top netlists). The steps of ``make signoff`` then ran in the
same clone, in chains side by side at 5 threads, each chain in the order
that ``make signoff`` gives: the partitions, then the base's, the final's
and the metal revision's chains, the speed grade's, the four-lane
derivative's and the compact derivative's, at most four at a time. Every
sign-off run checked its record against ``runs/signoff.csv``, that is
against run r36. ``make signoff`` itself, which runs the same steps one after
another, was not run whole.

Two attempts were dropped. The clone first stood where the lock's folder
was out of reach, so the partitions' runs gave the lock check as not
applicable; the clone was moved beside the checkout and every run was made
again. With six sign-off runs on the machine at once, the kernel's
out-of-memory killer ended the base's and the final's first runs; the
chains were then held to four at a time.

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
    SIGNOFF OPEN mie_compact (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults

Each record check passed against run r36's rows. Every other step ended
with status 0: flat timing in all six mode-corners of each top, the own
checks (scan shift through every chain, SLVT share, utilization, clock
report, four-state reset check of the netlists), the metal change's checks
and record::

    metal_derive: 9242 points compared, 9242 proved equal, 0 differ, 0 new registers
    metal-derive-determinism: passed, patch.v and plan.json equal under PYTHONHASHSEED=1 2
    metal_record: passed   (20 spares used, farthest 28.9 um, 52 nets routed again)

the power reports of the six tops and their hand-off views. The compact
derivative's open item is its port-register window on the scan-out register
of chain 10 (run r36's record, section 5).

3 Figures against release 1.5
=============================

The table gives the figures that moved past an aim of earlier releases, with
release 1.5's (run r33) beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5
     - Run r37
     - Aim
   * - Clock network power, base
     - 2.45 mW
     - 2.58 mW
     - at most 2.48 mW
   * - Clock network power, final and metal revision
     - 2.76 mW
     - 3.20 mW
     - at most 2.95 mW
   * - Input-port hold cells, four-lane derivative
     - 1,365
     - 1,857
     - fewer than 1,579
   * - Hold-repair cells, compact derivative
     - 2,849 (run r35)
     - 3,569
     - at most 3,297
   * - core_clk insertion, compact derivative
     - 201.3 to 285.3 ps (run r35)
     - 219.0 to 324.0 ps
     - at most 280 ps

In the final the clock stage built 23 branch repeaters and 17 early taps,
against 14 and 6 in run r25, and those two stages take 0.45 and 0.31 mW.
The base's balance uses 251 delay cells against 228 (0.43 against 0.40 mW).
Each stands in ``signoff/pending`` with its figure. They were not worked on
in this run: the repairs asked for no layout change, and each needs a change
of the shared clock scripts and the released layouts' rebuilds.

4 Not run
=========

``make signoff`` as one command, the DRC sample's extra draws
(``make drc-sample``), ``make path-classes``, ``make model`` and the
power-by-part table (``make power-parts``) were not run on these layouts.

