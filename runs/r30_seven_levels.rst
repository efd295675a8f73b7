.. ============================================================================
.. r30_seven_levels.rst  make signoff of the seven levels from a clean clone
.. ============================================================================

=======================================================
r30 make signoff of the seven levels from a clean clone
=======================================================

1 Run
=====

Run r30 is ``make signoff`` at 8 threads in a fresh clone of commit
``f38fb1e`` with an empty build folder, started at 05:07 UTC, which ended at
07:39 after 152 minutes with status 0. It built the seven levels from their
sources to GDS, signed off each whole against the records of
``runs/signoff.csv``
(no --record), ran flat timing, the own checks, the clock power and hold
cells of the five tops, the checks and record of the metal change, and
wrote the hand-off views of all five designs. ``.ci/run`` passed in a fresh
clone of the same commit in 820 s beside it.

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
of run r29 for ``mie_quad``. Flat timing passed in all six mode-corners of
each top, and every own check, the clock power and hold cells of each top
and the hand-offs passed.

3 Layouts against earlier runs
==============================

The partition's, the base's, the final's, the speed grade's and its
partition's routed DEFs equal run r27's byte for byte, and the four-lane
derivative's equals run r29's. The metal
revision's differs from run r27's in the wiring of its change, since its
derivation numbered the change's leaves in another order (run r29's record,
section 7); its sign-off figures came within the record's tolerance, and
read the same to the shown digit: setup +75.8 ps, hold +3.4 ps, 63.02 mW,
1.148% drop, with 4.4 um more wire.

4 Not checked
=============

No further DRC draw was made; the sign-off's DRC ran on its own sample of
each top's windows.
