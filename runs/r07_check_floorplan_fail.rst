.. ============================================================================
.. r07_check_floorplan_fail.rst  Floorplan and log checks on bad inputs
.. ============================================================================

====================================================
r07 Floorplan and log checks on bad inputs
====================================================

1 Run
=====

The check ``scripts/check_floorplan.tcl`` was run on a copy of the top's
globally placed DEF (r06) in which one cell was moved into the monitor
keep-out::

    sed '10506s/( 54000 14850 )/( 155000 30024 )/' build/mie/global.def \
        > build/checks_bad/keep_out.def
    LEVEL=mie DEF=build/checks_bad/keep_out.def ... openroad -exit \
        scripts/check_floorplan.tcl

The line moved ``_20167_`` (OA332x1) from (54.000, 14.850) um to
(155.000, 30.024) um, inside the keep-out of (144.900, 23.063) to
(162.900, 41.063) um in the outline of 256.50 x 128.25 um. The same edit on
the DEFs of the earlier outlines failed in the same way.

2 Result
========

The check failed on the copy and passed on the original::

    FAIL 1 instances inside the monitor keep-out, such as _20167_
    check_floorplan: mie FAILED (1)

It exited with 1. The chain trace was also seen to report a top whose
repaired DEF had buffers on the scan nets as unstitched, before it learnt to
step through buffers and inverters; it now fails on a scan output that traces
back to no scan input.

3 Log check of the CI flow
==========================

The check of a stage log for constraints that name nothing (``CHECK_LOG`` of
the CI flow) was run on the log of a layout session that read a copy of the
partition's functional constraints with ``in_c[*]`` added to the operand
inputs (``build/checks_bad/unmatched.sdc``). The session warned that the port
was not found, and the check failed with exit code 1::

    check_log: build/checks_bad/unmatched.log has constraints that match nothing

A first try of that session stopped on a missing environment variable before
it read the constraints, and the check passed that log. It now also fails a
log that ends in an error, and did so on that log.

4 Macro and supply checks of the CI flow
========================================

A copy of the top's globally placed database had one map SRAM moved onto its
neighbour and the VDD pin of one scan flop (``status_idle``) disconnected, by
a scratch script under ``build/checks_bad``. The CI flow's check of that
database (``flow/common/checks.tcl``, functional mode) exited with 1::

    checks: FAIL u_map.g_dir\[0\].g_half\[0\].u_map.u_macro overlaps
        u_map.g_dir\[0\].g_half\[1\].u_map.u_macro
    checks: FAIL 1 supply pins without a supply net of their kind

The same check passes on the database as the flow writes it.
