.. ============================================================================
.. r08_early_signoff.rst  Early sign-off of both levels' constraints
.. ============================================================================

=============================================
r08 Early sign-off of both levels' constraints
=============================================

1 Runs
======

``signoff run --early`` on the partition's placed DEF and on the top's
globally placed DEF (r06), each with the configuration of its level, in both
modes. Two variants of the top's functional constraints were tried on a copy
of the top's configuration under ``build/``; the project's configuration was
not changed.

2 Results
=========

The table gives the verdict of each run and what failed.

==========  ===================================  ================================
Level       Constraints                          Verdict
==========  ===================================  ================================
mie_gfmul   as committed                         FAIL sdc: no [[timing.port]]
                                                 for any port (8 items)
mie_gfmul   as committed, with port entries      SIGNOFF PARTIAL (lock,
            in a copy of its configuration       placement, constrained,
                                                 exceptions, sdc all pass)
mie         resets with a 0 ps input delay       FAIL constrained: port_hold on
            and hold cut from the resets         both resets; sdc: no port
                                                 budget for resets and scan ports
mie         hold cut only to the clear pins;     FAIL constrained: scan ports
            no delays on the scan ports          without delays; sdc: resets
mie         resets bounded by set_max_delay      SIGNOFF PARTIAL (lock,
            alone; scan ports at 30% with a      placement, constrained,
            func entry for them in the copy      exceptions, sdc all pass)
==========  ===================================  ================================

Lines from the first top run::

    fail port_hold: 2 ports are timed against a clock for setup, with hold
        cut (give an asynchronous one a set_max_delay): core_rst_n, mgmt_rst_n
    fail input_delay/func: core_rst_n, mgmt_rst_n: no [[timing.port]] gives
        input_ns (the SDC has [0, 0] ns as written at SS)

3 Outcome
=========

The functional constraints now bound the resets by ``set_max_delay`` alone,
with the hold cut only on the paths to the clear pins. Two entries are still
missing from the levels' configurations, so ``make test-early`` fails until
they are added there: the top needs a functional budget for its scan ports
(30% of each clock, as the committed constraints give), and the partition,
whose port budgets are not locked, needs an entry for every port (inputs at
0.613 ns, outputs at 0.613 ns, scan ports at 0.283 ns, shift at 30%, driver
BUFx2_ASAP7_75t_L, load 4 fF). With these entries in copies of the two
configurations both early runs gave SIGNOFF PARTIAL, their best verdict.
