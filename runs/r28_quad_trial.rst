.. ============================================================================
.. r28_quad_trial.rst  Four-lane derivative: synthesis, outline, first layout
.. ============================================================================

=====================================================
r28 Four-lane derivative: synthesis, outline, trial
=====================================================

1 Runs
======

Every step of this run was made by make at 8 threads in a working build of
the repository, from commit d1016e4 to the layout scripts of 08cdcbf, with
the released partition of run r27 (its views and its sign-off run). The
function checks of the same commit are in the function record (Bench,
coverage and mutants of both levels, section 11).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Step
     - What
     - Result
   * - synthesis
     - ``make mie_quad-synth``: the metal revision's RTL with LANES = 4,
       partitions as black boxes
     - 20,364 top cells (3,508.0 um²), 58,014 over all levels; met by the
       synthesis estimate with 2 ps to spare
   * - units
     - ``make quad-units``: the same sources with each unit kept, at three
       and four lanes
     - The table of the specification's cells section
   * - placement
     - floorplan, global placement with scan, spares and placement on the
       outline derived from this placement (section 3)
     - 42.93% over all levels; setup +79.6 ps on the placement estimate,
       +49.4 ps on global routes; 10 tracks of overflow on 10 gcell edges
   * - layout
     - clock structure, eco stage and routing of the same top
     - Setup +70.0 ps, hold +5.5 ps at the routing stage; 0 router
       violations
   * - sign-off
     - ``signoff run signoff/mie_quad.toml`` on that layout
     - Every check passed but the record (no row yet); the layout on which
       the review worked its cases (Harborage-MIE Design Review, section 7)

2 Synthesis
===========

The flat synthesis of the top against ``constraints/mie_func.sdc`` counted
20,384 cells with its 15 SRAMs and 5 partitions, 7,141 registers and
14,855 um² with the macros' views, and met 943 ps by its own estimate of the
layout with 2 ps to spare. Its latest path ran from the context operation
register b_operation[2] of direction 1 into the tag SRAM's clock gate
enable. The synthesis log (``build/mie_quad/synth/synth.log``) holds the
lines.

``scripts/count_cells.tcl`` gave the cells over all levels:

============  =========  ===========  ========  ==========  ===============
Design        Top cells  Top um²      Copies    All cells   All cell um²
============  =========  ===========  ========  ==========  ===============
metal         19,205     3,307.6      4         49,325      7,093.1
four lanes    20,364     3,508.0      5         58,014      8,239.9
============  =========  ===========  ========  ==========  ===============

3 Outline
=========

The trial floorplan took the outline from the plan's estimate and the final
revision's growth from placement to routing. Its placement then filled it
with 4,597.0 um² of top cells, 5 x 1,077.8 um² of partition cells and
6,167.4 um² of SRAM, 42.93%. The same derivation on that placement gives
16,580 um² of routed area and 508 rows, so the outline of the trial is the
derived one, 274.32 x 137.16 um, and was fixed (specification, four-lane
derivative section). The routed layout of the trial filled it to 43.86%
(``make utilization``), within 44% ± 0.5 point.

4 Layout
========

The floorplan puts core_clk in the middle of the north edge. The clock stage
found a trunk of 64 um with no repeater, and its balance target, the arrival
that nine taps in ten reach on the global routes, fell from 310.1 ps in the
base to 260.5 ps::

    clock: core_clk reaches 1177 free registers, 65 register gates, 23 SRAM gates and 5 partition clock pins
    clock: trunk of 64 um, 0 repeaters
    clock: tap,early_tap,partition, round 0, target 260.5 ps, 211 delay cells

The placed paths by class (``make path-classes-quad-placed``: the eco
stage's netlist with its placement parasitics beside the partition's
sign-off run) met at SS in every class, worst +26.4 ps from vfy_ready to the
line credit of direction 1. At FF, before the routing stage's hold repair,
five scan inputs missed by up to 4.7 ps. Every untimed endpoint was named:
30 outputs that drive nothing (spare flops, opened buffers), 8 SRAM clock
pins, 4 cell inputs whose arcs the timer leaves out, and at FF the 4
synchroniser first stages and 4 reset pins whose hold checks the
constraints set false.

5 Sign-off of the trial layout
==============================

The whole sign-off passed every check but the record, which needs a first
row in ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL mie_quad (not signed off): 29 passed; failed: record

Its figures were setup +66.3 ps at SS (mac_ready to the line credit of
direction 0), hold +1.7 ps at FF, 33.934 GB/s, 68.27 mW, drop 0.966% on VDD
and 0.615% on VSS, and the port-register window 46.5 of 47.15 ps at SS::

    port_skew/func/SS/core_clk: 0.046524 ns (at most 0.04715),
        u_ingress.write_pointer[1]$_DFF_P_/CLK at 0.181, mean 0.2276

The own checks read core_clk's insertion over both levels at SS as 183.0 to
258.8 ps over 9,020 sinks (``make clock-report``), SRAM pins 40.4 to 55.4 ps
ahead of their flops, 2,518 hold-repair cells in the top (1,428 on input-port
registers, 911 on scan inputs), utilization 43.86%, SLVT 3.16%, 16 chains of
598 and 599 flops (and 88 on mgmt_clk) all shifting, the four-state reset
check and the pin order of every edge, with core_clk listed as placed anew.
The paths by class on the sign-off's extraction met with +64.2 ps at SS and
+1.7 ps at FF.

6 Review and what followed
==========================

The review of the specification's section and of this layout (Harborage-MIE
Design Review, section 7) found six faults. Two were fixed in the layout of
run r29: the port-register window's outlier, u_ingress.write_pointer[1], was
the only register on a free early leaf that shared its early tap with 11
gate copies, so the balance aimed that tap by its gated registers and left
the free leaf a gate's delay ahead (free early leaves now get early taps of
their own); and the south data pins now enter under their own lanes. Three
were fixed in the specification. The input-port registers' lead (C1) and
the spares' reach into the SRAM pin channels stay open.

7 Not checked
=============

The trial's flat timing was cut short after the functional mode at SS and
TT, both passing, when the next sign-off run rewrote the folder that it
read; run r29 gives flat timing in every mode and corner. No hand-off views
were written of the trial.
