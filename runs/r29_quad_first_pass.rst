.. ============================================================================
.. r29_quad_first_pass.rst  Four-lane derivative's first full pass
.. ============================================================================

==========================================
r29 Four-lane derivative's first full pass
==========================================

1 Runs
======

The layout of this run was made by make at 8 threads in a working build of
commit 18db17b, on the outline that run r28 fixed, after the review of the
specification's section and of r28's layout (Harborage-MIE Design Review,
section 7). Two changes followed the review: free early leaves on early taps
of their own, and each data word's pins under its lane. The first sign-off
of that layout then missed hold at FF on the APB inputs, and the routing
stage's last hold repair took 8 ps more hold uncertainty on the registers
behind them. The last layout was signed off whole with
``make signoff-mie_quad SIGNOFF_FLAGS=--record``, which wrote the level's
first rows in ``runs/signoff.csv``, and ``make flat-timing-quad``, the own
checks (``make own-checks-revision-quad`` by its parts), ``make
power-report-quad``, ``make path-classes`` and ``make handoff-quad`` ran on
it. The released partition's run r27 and its views served every step.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - What
     - Result
   * - r29-a
     - Free early taps, data pins under their lanes
     - Routing stage setup +59.3 ps, hold +5.5 ps; sign-off stopped after
       its slack check: hold at FF -1.8 ps, 21 APB input registers
   * - r29
     - As r29-a with 8 ps more hold uncertainty on the APB input registers
       in the last hold repair
     - SIGNOFF PASS, 29 checks; flat timing passes in all six mode-corners

A fresh clone of commit a599eb8 with an empty build folder rebuilt the
partition and the derivative from their sources with ``make mie_quad-gds``
at 8 threads in 147 s; its routed DEFs equal run r29's (derivative) and run
r27's (partition) byte for byte, and the GDS differs only in its header's
date.

2 Verdict
=========

The sign-off command's last lines::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that records. The partition's
run r27 said PASS to the levels check.

3 The APB inputs' hold
======================

r29-a's sign-off read hold at FF as -1.8 ps on 21 APB input registers::

    fail hold/func/FF: -0.001764 ns (at least 0), apb_pwdata[23] to
         u_apb.request_wdata[23]$_DFFE_PP_/D; 21 of 16250 endpoints miss

The routing stage had the same path at +5.5 ps. Both capture the data at the
same clock arrival (56.0 and 56.4 ps), but the port's earliest data counts
from the register nearest mgmt_clk's mean arrival, which the stage, with the
slow and the fast corner loaded, found at 54.6 ps, and the sign-off, with
the fast corner alone, at 47.7 ps (u_apb.request_wdata[19]). The stage now
pads the 50 registers behind the APB inputs with 8 ps more hold uncertainty,
which took two cells more; the sign-off reads +0.2 ps at FF, on scan_in[15]
into the management chain's first register.

4 Figures against the metal revision
====================================

The table gives the derivative's figures of this run beside the metal
revision's of run r27.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Metal revision (r27)
     - Four-lane derivative (r29)
   * - Throughput, workload run
     - 22.623 GB/s
     - 33.934 GB/s
   * - Setup at SS; flat
     - +75.8 ps; +71.2 ps
     - +60.4 ps; +56.3 ps (vfy_ready to the line credit)
   * - Hold at FF; flat
     - +3.4 ps; +3.4 ps
     - +0.2 ps; +0.2 ps
   * - Port-register window at SS / TT / FF
     - 43.9 ps of 47.15
     - 46.1 / 37.5 / 33.1 ps of 47.15
   * - core_clk insertion over all sinks at SS
     - 264.4 to 340.0 ps
     - 183.8 to 267.5 ps (112.0 to 189.5 at FF)
   * - SRAM pins before their flops at SS
     - 39.1 to 54.1 ps
     - 37.4 to 55.4 ps (35.1 to 56.6 at FF)
   * - Clock slew at TT
     - 35.8 of 60 ps
     - 34.8 of 60 ps
   * - Workload power (estimate); clock network
     - 63.0 mW; 2.76 mW
     - 68.2 mW; 2.85 mW
   * - Hold-repair cells in the top
     - 3,297
     - 2,799 (1,579 on input-port registers, 863 on scan inputs)
   * - Static drop VDD / VSS at the top
     - 1.15% / 0.86%
     - 0.83% / 0.84%
   * - Outline; utilization over all levels
     - 261.36 x 130.68 um; 44.54%
     - 274.32 x 137.16 um; 43.90%
   * - Top cells at synthesis; placed cells over all levels
     - 19,205; 61,705
     - 20,364; 70,993
   * - Spare pool; farthest register outside the pin channels
     - 468 (1.71%), final's; 25.3 um
     - 728 (2.60%); 25.8 um, input pins 27.0 um, pin channels 52.1 um
   * - SLVT share
     - 3.42%
     - 4.42%
   * - Scan
     - 16 chains, core chains 542 to 544
     - 16 chains, core chains 598 and 599, all shift
   * - Coverage lines / branches; mutants
     - 99.5% / 99.0%; 29 of 30, 17 of 20
     - 99.3% / 98.7%; 29 of 30, 18 of 20

The derivative meets the 280 ps insertion aim that stays open in the released
revisions: the trunk from the middle of the north edge is 73 um long with no
repeater, and the balance target fell from 310.1 ps in the base to 264.0 ps.
Its power rises by 5.2 mW. The macros take 60.8 mW against 55.7 mW, of which
the fifth partition copy accounts for 4.4 mW, since each copy counts with the
4.433 mW of the partition's own run; the top's own cells take 0.2 mW more at
1.5 times the line rate.

The hold-repair cells of the top by the class of the endpoints that they
pad (``make power-report-quad``), against the metal revision's of run r27:

=============================================  ===========  ============
Class                                          Metal (r27)  Four lanes
=============================================  ===========  ============
scan input                                     1,179        863
input-port register                            1,534        1,579
SRAM input                                     134          10
partition input                                0            2
other register D                               251          307
mixed                                          199          38
total                                          3,297        2,799
=============================================  ===========  ============

5 Paths by class
================

``make path-classes`` on the sign-off's extraction, flat over the five
partition copies, met in every class: at SS the tightest was the port class
of mac\_ and vfy\_ (+56.3 ps, vfy_ready to the line credit of direction 1),
and the SRAM read cycle kept +143.6 ps; at FF the tightest was the
management chain's first scan input (+0.2 ps). The untimed endpoints are
named with their reasons: 31 outputs that drive nothing (the spare flops and
opened cells), 8 SRAM clock pins whose only check is their minimum period, 4
cell inputs whose arcs the timer leaves out, and at FF the 4 synchroniser
first stages and the 4 reset pins whose hold checks the constraints set
false.

6 Checks that were seen to fail
===============================

Each check that this work added failed once on a bad input: the floorplan
check on an outline of 261.36 x 130.68 um and with core_clk expected on the
east edge, the data-pin check on r28's pins (207 of 512 beyond 2.5 um of
their lanes), the order-only pin comparison without core_clk listed as
placed anew (the north and east edges differ), and the four-lane bench's
added case on an RTL copy without the store bypass for an expected chunk MAC
(function record, section 11.4).

7 Faults found
==============

- The metal revision's derivation numbers its leaves in an order that
  depends on Python's string hashing: ``scripts/metal_derive.py`` on run
  r27's final and metal netlists gave three different leaf orders with
  ``PYTHONHASHSEED`` at 1, at 2 and unset, none of them r27's, and a
  rebuild of the metal revision from a copy of r27's build gave a routed
  DEF that differs from r27's in 1,333 lines of wiring, with the same
  function; its stage timing came within 0.2 ps of r27's (setup +71.3
  against +71.1 ps at SS). So a rebuild of the released metal revision is
  not sure to give r27's layout, and its sign-off figures were not
  compared. The script is left as released in this run.
- The placed-cell count did not know the name that repair gives a buffer
  for maximum capacitance (max_cap); the derivative's top holds such
  buffers, the released tops none.

8 Not checked
=============

The derivative's closure is not part of this run: the input-port registers'
lead (finding Q2, C1 of release 1.1) and the spares' reach into the SRAM pin
channels (finding Q3, ``signoff/pending``) stay open, and the port-register
window keeps 1.1 ps at SS. The DRC of the sign-off ran on its own sample of
79 of the die's 392 windows. ``make drc-sample REVISION=quad`` drew two more
samples on this run's GDS (seeds 1 and 2), and both passed DRC, but the
count of windows covered together could not be made: the project's window
locator placed two of the sign-off's 79 windows at one place and stopped.
No power or drop figure is more than an estimate on the SRAMs' abstract
views.
