.. ============================================================================
.. r16_frozen_outline.rst  Top on the frozen outline with the SRAM grid
.. ============================================================================

================================================
r16 Top on the frozen outline with the SRAM grid
================================================

1 Run
=====

``make mie-gds`` at 8 threads on RTL e29e471, from the floorplan, with the
frozen outline of 261.36 x 130.68 um, the M9 pins as the supply sources and
the SRAM band's own straps (specification, power grid section). The partition
is that of run r11. The top was then signed off whole with
``signoff run signoff/mie.toml -j 8 --record`` (16 minutes), followed by
``make flat-timing`` and ``make own-checks-final`` on the same files.

2 Trials on the way
===================

The first grid ran the SRAM straps up to the core's M5 straps. At one map
SRAM's south edge, a core M5 strap's stack to M8 and the macro's M7 strap met
on the same M8 strap, and the router left their overlapping V7 cuts::

    Violations left: 14 Cut Spacing on V7, 7 Cut Short on V7.

A halo of 1 um on the SRAM grid cuts the core's M5 straps back from the
macros, and the next route ended with no violation. A static drop run of that
layout (``--only power,ir``) passed with 1.42% and 0.88%, so the top went on
to the whole run.

3 Results
=========

The sign-off's verdict::

    PASS  ir           2 of 2 items passed, 602 s
    PASS  drc          3 of 3 items passed, 913 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares the top with run r12 on the earlier outline and grid.

===============================  ======================  ======================
Figure                           r12 (r14 for power/ir)  r16
===============================  ======================  ======================
Outline                          256.50 x 128.25 um      261.36 x 130.68 um
Utilization over all levels      45.65%                  44.14%
Setup WNS, func SS               +51.7 ps                +53.9 ps
Hold WNS, func FF                +3.0 ps                 +2.3 ps
Router violations                0                       0
Cells (top, routed)              35,290                  35,772
Hold buffers                     7,110                   7,474
Power, workload                  127.6 mW                127.6 mW
Static drop VDD / VSS            5.34% / 6.66%           1.42% / 0.88%
Clock skew / port skew           not recorded            33.7 ps / 20.9 ps
Verdict                          OPEN                    PASS
===============================  ======================  ======================

The register files now read 3.3 mV, the tag and key-power SRAMs 1.4 to
2.5 mV and the map SRAMs 1.2 to 1.5 mV, from the sign-off's voltage file. The
worst point is a clock buffer in the pin channel between two read-side
register files (207.5, 126.6 um), 9.9 mV, of which 7.6 mV lie in its rails,
since the halos leave the channel's cells to the core M5 straps outside them.
The per-layer split of ``scripts/ir_by_layer.py`` holds for the standard cells
of this run but not for the SRAMs, whose new vias its cut model does not
follow (sums 160 to 300% above the reported drop), so the SRAM figures above
are the reported ones alone.

4 Not covered
=============

The SRAM powers are the Liberty views' with the specification's additions,
so power and drop are estimates. Flat timing and the own scripts are in
``runs/own_checks.rst`` and the README.
