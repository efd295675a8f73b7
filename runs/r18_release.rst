.. ============================================================================
.. r18_release.rst  Release run of both revisions from a clean clone
.. ============================================================================

====================================================
r18 Release run of both revisions from a clean clone
====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh clone of
commit ``4fc8661`` with an empty build folder, started at 01:32 UTC on
2026-12-26. It built ``mie_gfmul``, the base top and the final top from their
sources to GDS, signed off each level whole, ran flat timing and the own
checks of both revisions, and wrote the hand-off views of both. Every
figure equals that of runs r11 (partition), r16 (base) and r17 (final), so the
layouts were rebuilt exactly.

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``.

3 Excerpts
==========

The worst setup path of each top at SS in the functional mode runs from a
result port's ready input into the output formatter's credit register::

    mie        Startpoint: vfy_ready (input port clocked by core_clk)
               Endpoint: u_format.line_credit[1]$_DFF_P_
                                        0.0539   slack (MET)
    mie_final  Startpoint: mac_ready (input port clocked by core_clk)
               Endpoint: u_format.line_credit[0]$_DFF_P_
                                        0.0542   slack (MET)

The worst hold paths at FF::

    mie        Startpoint: apb_paddr[6] (input port clocked by mgmt_clk)
               Endpoint: u_apb.request_addr[6]$_DFFE_PP_
                                        0.0023   slack (MET)
    mie_final  Startpoint: u_keys.g_slot[0].g_power[4].power[2]$_DFF_P_
               Endpoint: u_keys.g_slot[0].g_power[1].power[2]$_DFF_P_
                                        0.0040   slack (MET)

The static drop reports, each level fed over its own supply pins::

    mie_gfmul  VDD  Worstcase IR drop: 2.79e-03 V  Percentage drop  : 0.40 %
               VSS  Worstcase IR drop: 2.23e-03 V  Percentage drop  : 0.32 %
    mie        VDD  Worstcase IR drop: 9.92e-03 V  Percentage drop  : 1.42 %
               VSS  Worstcase IR drop: 6.18e-03 V  Percentage drop  : 0.88 %
    mie_final  VDD  Worstcase IR drop: 1.28e-02 V  Percentage drop  : 1.82 %
               VSS  Worstcase IR drop: 5.87e-03 V  Percentage drop  : 0.84 %

4 Figures
=========

The table gives the main figures of the run.

=============================  ============  ============  ============
Figure                         mie_gfmul     mie           mie_final
=============================  ============  ============  ============
Setup WNS, func SS             +147.8 ps     +53.9 ps      +54.2 ps
Hold WNS, func FF              +7.5 ps       +2.3 ps       +4.0 ps
Flat setup / hold, func                      +55.8/+2.3    +55.4/+4.0
Cells at synthesis             7,530         17,844        19,539
Power, workload                4.38 mW       127.6 mW      127.9 mW
Static drop VDD / VSS          0.40 / 0.32%  1.42 / 0.88%  1.82 / 0.84%
Utilization over all levels                  44.14%        45.49%
SLVT share                                   0.61%         0.69%
Throughput                                   22.623 GB/s   22.623 GB/s
Frozen against the base                                    4 of 4
=============================  ============  ============  ============

Every own check passed for both revisions: scan shift, Vt share,
utilization, the clock report at SS and FF, and the four-state reset check
of the netlists. The hand-off views of both revisions were written, and the
final's pin order table equals the base's.

5 Not covered
=============

Power, drop and every path through an SRAM rest on the SRAMs' typical
Liberty views and the specification's macro powers, and are estimates.
