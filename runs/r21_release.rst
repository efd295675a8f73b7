.. ============================================================================
.. r21_release.rst  Release 1.1 run of both revisions from a clean clone
.. ============================================================================

========================================================
r21 Release 1.1 run of both revisions from a clean clone
========================================================

1 Runs
======

Run r21 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh
clone of commit ``905fb5f`` with an empty build folder, started at 07:47 UTC
on 2026-12-26, which ended at 08:44 after 57 minutes. It built
``mie_gfmul``, the base top and the final top from their sources to GDS with
the clock structure of the specification's clock structure section, signed
off each level whole, ran flat timing and the own checks of both revisions,
and wrote the hand-off views of both.

The same command on commit ``b75af2e`` an hour earlier (run r21-first) gave
SIGNOFF PASS at all three levels, but the own scan-shift check of the final
revision found 776 flops in no chain and core chains of 120 to 543 flops. The
restitch of the clock stage had walked two of the final's chains only as far
as a read pointer whose output reaches the next scan input through a buffer
tree deeper than its search, and joined the chains' outputs there. Commit
``9c4d3c2`` searches 16 cells deep and makes the clock stage fail unless the
chains hold every scan flop and partition exactly once; the base's layout
did not change (its routed DEF is the same byte for byte in both runs).

2 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing over both levels passed in all six mode-corners of each revision
(base setup +34.8 ps and hold +4.7 ps, final +66.3 ps and +3.6 ps, func at SS
and FF). The own checks passed at both revisions (scan shift of all 16
chains, Vt share, utilization, four-state reset check on the netlists) but
for the clock report of the final revision::

    FAIL u_context.g_direction[1].u_direction.g_half[0].u_bitmap.u_macro/rclk clocked 31.7 ps before its flops, outside 35 to 65 ps
    FAIL u_context.g_direction[1].u_direction.g_half[0].u_bitmap.u_macro/wclk clocked 34.2 ps before its flops, outside 35 to 65 ps
    FAIL u_context.g_direction[1].u_direction.g_half[1].u_bitmap.u_macro/wclk clocked 33.2 ps before its flops, outside 35 to 65 ps
    FAIL u_context.g_direction[1].u_direction.u_tag.u_macro/clk clocked 27.7 ps before its flops, outside 35 to 65 ps
    clock_report: SS FAILED (4)

The hand-off views of both revisions were written, with the routed
databases and DEFs of the top and the partition. ``make signoff`` ended with
status 1 for that clock report alone. The item stands in
``signoff/pending`` with the two other open targets.

3 Against release 1.0
=====================

The table compares the run with run r18 (release 1.0, commit ``4fc8661``).
Insertion is the late arrival at the registers over both levels from
``make clock-report``; hold buffers are the cells that hold repair placed in
the top, with the top's HB cells in brackets.

=====================================  ==================  ==================  ==================  ==================
Figure                                 Base 1.0 (r18)      Base 1.1            Final 1.0 (r18)     Final 1.1
=====================================  ==================  ==================  ==================  ==================
core_clk insertion, SS (ps)            358 to 419          246 to 339          388 to 448          248 to 348
core_clk insertion, FF (ps)            220 to 262          177 to 237          238 to 278          181 to 243
Mean arrival of top registers, SS      371 ps              288 ps              395 ps              307 ps
Hold-repair cells in the top           7,473               2,501               8,044               3,684
HB cells in the top                    7,547               3,040               8,134               4,106
Workload power (estimate)              127.6 mW            130.1 mW            127.9 mW            130.7 mW
Clock network power                    2.48 mW             5.20 mW             2.95 mW             5.81 mW
Setup WNS, func SS                     +53.9 ps            +39.0 ps            +54.2 ps            +74.2 ps
Hold WNS, func FF                      +2.3 ps             +4.7 ps             +4.0 ps             +2.9 ps
Static drop VDD / VSS                  1.42 / 0.88%        1.80 / 1.26%        1.82 / 0.84%        2.06 / 1.71%
Utilization over all levels            44.14%              43.39%              45.49%              44.73%
SLVT share                             0.61%               2.30%               0.69%               2.91%
SRAM clock pins before flops, SS       43.6 to 55.2 ps     35.4 to 59.4 ps     43.7 to 54.4 ps     27.7 to 60.0 ps
Placed cells over all levels           62,961              58,225              65,643              60,995
=====================================  ==================  ==================  ==================  ==================

The record of run r16 gives 7,474 hold buffers for the base of release 1.0;
its routed DEF holds 7,473 cells that hold repair placed. The targets of
release 1.1 were at most 280 ps of insertion (missed in both revisions), at
most half the hold-repair cells (met: 33% and 46%), and workload power not
above release 1.0's (missed by 2.5 and 2.8 mW, all of it in the clock
network, whose gates now sit at the leaves; run r20, section 6).

4 Hold buffers by class
=======================

The table gives the top's HB cells by the endpoint that each chain of them
drives, traced through buffers on the routed databases (release 1.0 from run
r19, which counted 7,626 cells with the ``hold*`` buffers).

=====================================  ============  ============  ============
Endpoint class                         Base 1.0      Base 1.1      Final 1.1
=====================================  ============  ============  ============
Input ports (data, address, APB)       2,686         1,746         2,748
Scan inputs, scan_in ports included    4,275         756           923
SRAM inputs                            260           206           180
Other registers and logic              405           332           255
All                                    7,626         3,040         4,106
=====================================  ============  ============  ============

The input ports keep most of the buffers. The shallower tree takes about a
third off their derate, but the early taps give only part of the registers
behind them their lead (Harborage-MIE Design Review, section 3, C1). The
scan inputs lose most of theirs, since 5,007 of the base's 5,970 chain links
now join registers of one leaf.

5 Cells
=======

The table gives the placed cells over all levels by class
(``scripts/count_placed.py`` on the routed DEFs, ``make cell-counts``); taps,
fill and SRAMs are not counted as placed cells.

=====================  ============  ============  ============  ============
Class                  Base 1.0      Base 1.1      Final 1.0     Final 1.1
=====================  ============  ============  ============  ============
Logic from synthesis   39,948        40,046        40,719        40,553
Logic from repair      211           305           383           272
Flops                  7,620         7,620         8,236         8,236
Clock gates            64            628           72            700
Clock tree             1,002         459           1,219         480
Hold buffers           8,565         3,617         9,136         4,800
Repair buffers         5,031         5,030         5,358         5,434
Tie cells              520           520           520           520
Placed cells           62,961        58,225        65,643        60,995
=====================  ============  ============  ============  ============

The hold buffers here count the cells that hold repair placed at both levels,
the partitions' 279 each included (273 in release 1.0).

The gates are copied to their register groups (480 copies in the top and 21
in each partition), and the tree's buffers fall from 874 to 443 in the top.
The synthesized top has 18,221 cells against 17,844, since the partition's
new timing views change the top's synthesis.

6 Excerpts
==========

The worst setup path of each top at SS in the functional mode runs from a
result port's ready input into the output formatter, and the worst hold
paths at FF start at an input port (APB in the base, pad data in the
final)::

    mie        Startpoint: mac_ready (input port clocked by core_clk)
               Endpoint: u_format.line_credit[0]$_DFF_P_
                                        0.0390   slack (MET)
    mie_final  Startpoint: vfy_ready (input port clocked by core_clk)
               Endpoint: u_format.exp_ready_q$_DFF_P_
                                        0.0742   slack (MET)
    mie        Startpoint: apb_pwdata[25] (input port clocked by mgmt_clk)
               Endpoint: u_apb.request_wdata[25]$_DFFE_PP_
                                        0.0047   slack (MET)
    mie_final  Startpoint: pad_data[30] (input port clocked by core_clk)
               Endpoint: u_ingress.g_pad[1].g_entry[0].pad[30]$_DFF_P_
                                        0.0029   slack (MET)

The static drop reports, each level fed over its own supply pins::

    mie_gfmul  VDD  Worstcase IR drop: 2.97e-03 V  Percentage drop  : 0.42 %
    mie        VDD  Worstcase IR drop: 1.26e-02 V  Percentage drop  : 1.80 %
    mie_final  VDD  Worstcase IR drop: 1.44e-02 V  Percentage drop  : 2.06 %

The worst points of both tops now lie at SRAM taps and their delay cells in
the pin channels of the north band, where 1.0's lay at leaf buffers.

7 Not covered
=============

The SRAM figures are estimates. The per-class figures of sections 4 and the
offsets of the early registers in the specification come from the routed
base of run r21 and from the trial build of the same scripts whose DEFs run
r21 repeats byte for byte (base). TT was not analysed beyond the sign-off's
own checks. Three targets of release 1.1 are open (``signoff/pending``).
