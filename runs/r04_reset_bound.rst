.. ============================================================================
.. r04_reset_bound.rst  Reset bound that no output delay fits
.. ============================================================================

=================================================
r04 A reset bound that no output delay fits
=================================================

1 Run
=====

The first synthesis of the top (RTL of ea84bd1) with the first functional
constraints, which bounded each reset input by
``set_max_delay 943 -ignore_clock_latency -from {core_rst_n mgmt_rst_n}``.

2 Failure
=========

Synthesis reported the management clock missed by 1149 ps, with the latest
path from ``mgmt_rst_n`` to ``apb_pready`` (the two lines of its log are kept
in ``tools/logs/r04_synthesis.txt``).

Each reset clears its synchroniser asynchronously, and the cleared output
gates the ready outputs at once, so a timing arc runs from the reset port
through the clear pin to ``apb_pready`` and the stream ready outputs. The
bound of 943 ps covered that path too, and the 2000 ps output delay of
``apb_pready`` left a required time of -1057 ps, which no logic meets.
Synthesis then relaxed the whole management clock.

3 Fix
=====

The bound now ends at the clear pins (``-to [all_registers -async_pins]``),
and the hold cut beside it covers the same paths only. Synthesis then met
943 ps. A first version also gave each reset an input delay of 0 ps on its
own clock, which timed the ready outputs that the reset clears; the early
sign-off (r08) refused that, since the locked limits give resets no port
budget and a clocked port must keep its hold check. The resets now carry the
bound alone, and the flow's own check of input delays lists them as the
level's asynchronous inputs. After placement the reset paths to the
synchronisers keep about 800 ps of their 943 ps bound (r06).
