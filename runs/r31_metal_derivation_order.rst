.. ============================================================================
.. r31_metal_derivation_order.rst  Metal derivation in name order, DRC windows
.. ============================================================================

===============================================================
r31 Metal derivation in name order and the DRC window locator
===============================================================

1 Cause
=======

The metal derivation draws a random word for every boundary variable of a
difference's support before it picks the divisors of the change. It drew
them in the order of a Python set of names, which follows the string hash,
so PYTHONHASHSEED changed the patterns and with them the order in which the
greedy search took equally good divisors. The patch kept its function and
its text, but its leaves were numbered otherwise, so the binding read
other nets and the metal revision's rebuild wired its change otherwise
(1,333 DEF lines in run r29; here 990 lines of run r30's DEF gave way to
1,012).

The words are now drawn over the sorted support, and the boundary symbols
of the proof are declared in name order. No other output of
``scripts/metal_derive.py``, ``metal_netlist.py`` or ``metal_plan.py``
follows a set's order: the lists that reach the patch or the plan are
sorted, kept in netlist order or built by traversals in that order.

2 Determinism check
===================

``make metal-derive-determinism`` derives the change once under
PYTHONHASHSEED 1 and once under 2 and compares ``patch.v`` and
``plan.json`` byte for byte. ``make signoff`` runs it beside
``metal-derive-check``. On the derivation before the fix
(``METAL_DERIVE_SCRIPT`` naming a copy of it) it failed::

    metal-derive-determinism: FAIL plan.json differs between PYTHONHASHSEED=1 and 2
    70c70
    <         "_05312_"
    ---
    >         "_05314_"

The two leaves that swapped are the QN nets of two registers that the
change reads in one product. After the fix it passed under seeds 1 and 2,
and again under 1, 2, 3, 17 and 4242.

3 Rebuild of the metal revision
===============================

The metal revision's layout was rebuilt twice at 3 threads in run r30's
build folder, once with PYTHONHASHSEED unset and once with 2 after its
derivation, mapping and routing outputs were removed. Both gave the same
routed DEF byte for byte, with 19 mapped gates, 47 nets rerouted by the
stage and stage timing of +71.4 ps setup and +22.6 ps hold at SS. The DEF
differs from run r30's in the change's wiring only, 990 lines against 1,012.

4 Sign-off of the metal revision
================================

``signoff run signoff/mie_metal.toml -j 3`` on the rebuilt layout ended::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 39 locked files are missing or changed: signoff/mie_quad.limits.toml
    FAIL  levels       0 of 1 items passed, 0 s
            fail mie_gfmul: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 45.293, recorded as 63.025 (within 1.26)
    SIGNOFF FAIL mie_metal (not signed off): 28 passed; failed: lock, levels, record; not applicable: antenna, rebuilt, faults

None of the three failures comes from the change. The project's copy of
the derivative's limits lacked the die-area goal that the locked copy
holds, which failed the lock check of every level, and it now equals the
locked copy. The partition's GDS had been streamed again from its
unchanged DEF during the rebuild, and the stream writes its date into the
file, so the partition's own sign-off run had judged other bytes. Without
that run the top counted no power for the four multiplier copies, 17.73 mW
(macro power 55.73 mW in run r30, 37.99 mW here).

The partition's sign-off then ran again on its present GDS and gave
``SIGNOFF PASS mie_gfmul: 27 passed``, and the metal revision's lock,
levels, power and ir checks ran again in a run of their own::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 234 s
            note: each mie_gfmul counts with the 4.433 mW of its own run
    PASS  ir           2 of 2 items passed, 418 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL mie_metal (not signed off): 4 passed; not run: ...

The whole sign-off was not run again, so the metal revision has no
SIGNOFF PASS on this layout. The table compares the figures that moved
with run r27's (``runs/signoff.csv``) and run r30's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r27
     - r30
     - r31
   * - Setup slack, func SS (ps)
     - +75.8
     - +75.8
     - +74.5
   * - Wire length (um)
     - 326,689
     - 326,693
     - 326,685
   * - Workload power (mW)
     - 63.02
     - 63.02
     - 63.02 (45.29 in the whole run)
   * - Nets rerouted
     -
     - 49
     - 48
   * - Static drop (%)
     -
     - 1.148
     - 1.147

Hold (+3.4 ps), the bench's 22.623 GB/s, the cell, core and die areas and
the endpoint counts equal run r27's. The change reads the same nets as in
run r30, with some of its leaves swapped, so its gates are bound and
routed otherwise and the worst setup path at SS moves by 1.3 ps.

5 DRC window locator
====================

``scripts/drc_windows.py`` took a window's place from the median extent of
its small layers. A window whose cells lie in a strip at its edge, with a
macro over the rest, was put one window over: two of the derivative's 79
sign-off windows at one place, and two windows of the speed grade's seed 2
draw of run r27 in the wrong column and row, whose count of 131 held by
chance. The window's vias (V1 to V8) touch the window and its halo only,
so the locator now takes the one window of the die's grid whose box,
widened by 1 um, holds their extent, and fails when none or several do. The
die comes from the run's DEF and the grid is checked against the sample
that the run's report states. On every window read the vias reached at
most 0.854 um past their window.

A scratch copy of the derivative's sign-off folder with one window replaced
by another failed::

    drc_windows: FAIL window7.gds and window41.gds of /tmp/h-drc/scratch-run stand at one place, window 17,8

The windows covered, from existing runs only::

    derivative, sign-off sample of run r30 and draws 1 and 2 of run r29
    drc_windows: 144 of 392 windows covered by 3 runs
    speed grade, run r27's sign-off sample and its draws 1 and 2
    drc_windows: 131 of 378 windows covered by 3 runs

Run r29's own sign-off folder was being rewritten when this was read, so
the derivative's sign-off sample was read from run r30's run, which signed
off the same routed DEF.

6 Own checks of the rebuilt metal revision
=========================================

Flat timing on the whole run and the partition's run passed in all six
mode-corners: setup +71.1 ps at func SS (+71.2 in run r30), +174.1 at TT
(+172.7), +226.6 at FF (+226.5), hold +20.0, +9.0 and +3.4 ps as in run
r30, and the shift mode unchanged. The own checks passed (16 chains shifted
through, SLVT 3.42%, utilization 44.54%, clock report at SS and FF, the
four-state reset check with 2,698 checks and none unknown), and the power
report on the second run's table gave 2.7564 mW of clock power against the
sign-off's 2.7564 mW and 3,297 hold-repair cells.

7 Not checked
=============

The whole sign-off of the metal revision was not run again after the lock
copy and the partition's run were mended, so this layout has no SIGNOFF
PASS of its own. The other levels were not rebuilt or signed off, and no
new DRC draw was made.
