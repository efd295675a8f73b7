.. ============================================================================
.. r14_top_netlist_runs.rst  Top netlist runs, power and static drop
.. ============================================================================

==============================================
r14 Top netlist runs, power and static drop
==============================================

1 Run
=====

The sign-off command ran its gatesim, power and ir checks on the routed top of
run r12 (RTL e29e471) with the testbench of commit ``6722dbf``, at ten
threads::

    signoff run signoff/mie.toml -j 10 --only gatesim,power,ir

2 Cause and fix
===============

Every netlist run had stopped at the first APB access after power-on::

    ERROR 182499 APB access to 000 not complete after 21 mgmt_clk cycles

A run of the synthesised netlist with the request flop's inputs printed at each
management edge showed the gate that ANDs apb_psel, apb_penable and the
inverted pready at 0 for twenty cycles while both inputs read 1. The simulator
does not re-evaluate netlist gates that read a member of the port bundle
written by the bench class, as it had not for the clocks. In the RTL each flop
reads those inputs inside its own process, so the RTL runs were not affected.
The bench now writes the members and triggers an event, and a process of the
port bundle copies them to the engine's inputs.

Two earlier faults of the same runs were fixed on the way: results were taken
before the power-on reset had acted (``9e8b88f``), and the copies of the
engine's outputs re-evaluated themselves without end (``2690e22``).

3 Results
=========

The table gives the three checks before and after the fix.

===========  ==============================  ==================================
Check        Before (r12)                    After
===========  ==============================  ==================================
gatesim      0 of 24 runs pass               24 of 24 runs pass
power        no workload                     127.6 mW
ir           not computed                    VDD 5.34% (37.4 mV), VSS 6.66% (46.6 mV)
===========  ==============================  ==================================

The drop misses the top's 2.5% share. The worst points lie at the accumulator
and bitmap register files of the north band::

    fail drop/VDD: 5.3379 % (at most 2.5), 37.4 mV at u_context.g_direction[1].u_direction.g_half[1].u_acc.u_macro (192.1, 109.392)
    fail drop/VSS: 6.6554 % (at most 2.5), 46.6 mV at u_context.g_direction[0].u_direction.g_half[0].u_bitmap.u_macro (72.724, 109.008)

The SRAMs' M4 supply pins join the grid through M5 (``flow/mie/floorplan.tcl``),
and the feed points are the two ends of each M9 strap. The grid over the SRAM
band is the next layout change; it is listed in ``signoff/pending``. The power
of the SRAMs is what their Liberty and the specification's macro powers state,
so power and drop are estimates.
