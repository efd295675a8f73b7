.. ============================================================================
.. r26_speed_grade_trials.rst  Trials of the 1.2 GHz speed grade
.. ============================================================================

=====================================
r26 Speed grade trials at 0.833 ns
=====================================

1 Runs
======

Every layout of this run was made by make at 8 threads in working builds of
the repository, from commit 230837e on, and judged by whole sign-off runs or
by ``signoff run --only`` with an output folder of its own. The paths by
class come from ``make path-classes`` (flat over both levels, on the
sign-off's extraction). The released levels' layouts were rebuilt by the same
make calls after each change of a shared script, and their routed DEFs
(partition, base and the base's start) stayed equal to run r25's byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - What
     - Result
   * - metal-833
     - Release 1.3's metal revision and partition (run r25) timed at
       0.833 ns in the speed grade's constraints
     - Slack passes at every corner, worst +6.4 ps at SS. Port-register
       window 43.9 ps against 41.65 ps, 21 of 2,452 registers over. The
       shift constraints' crossing bound of 0.943 ns fails the new 0.833 ns
       limit.
   * - gfmul-released
     - Released partition signed off at 0.833 ns
     - Setup +108.4 ps, hold +7.5 ps; static drop on VSS 0.514% against
       0.5%, 3.60 mV at a cell in the middle of the block
   * - fast1
     - First top layout, released partition, no port trim
     - Routing stage's setup +33.1 ps; sign-off stopped once the next
       trial replaced its layout
   * - gfmul-relaid
     - New partition layout at 0.833 ns with 1.4 um M8 straps
     - Drop on VSS 0.582% at the clock root (4.07 mV, 2.70 mV in rails);
       dropped
   * - gfmul-mesh
     - Released partition with 1.4 um M8 straps (``mesh.tcl``)
     - Every check passes but the record (no row yet): drop 0.469%, setup
       +108.2 ps, hold +7.5 ps, 5.02 mW
   * - fast3
     - Top on the widened partition, port trim at 4.4% of the period
     - Port-register window 42.85 ps, 5 of 2,454 registers over; power,
       drop and levels could not run while the partition's run rewrote its
       folder. Every other check passes: setup +48.5 ps, hold +2.3 ps,
       25.61 GB/s
   * - fast4
     - As fast3 with the port trim at 3.8%
     - Every check passes but levels (the partition's run fails only its
       record) and record: setup +48.3 ps, hold +2.3 ps, port-register
       window 32.7 ps, drop 1.33% and 0.97%, 66.1 mW, 25.61 GB/s

2 Metal revision at 0.833 ns
============================

The metal revision's signed-off top and partition were timed in the speed
grade's constraints, the sign-off's own checks of timing on its extraction.
Release 1.3's worst slack at 0.943 ns, +75.8 ps, lay on the path from
mac_ready to the line credit, whose budget falls by 54 ps and period by
110 ps; the register paths kept at least 116 ps. So every path still met at
0.833 ns::

    PASS  slack        39 of 39 items passed
    fail port_skew/func/SS/core_clk: 0.043905 ns (at most 0.04165),
         u_ingress.g_pad[0].g_entry[1].pad[103]$_DFF_P_/CLK at 0.2625,
         mean 0.3064; 21 of 2452 port registers over
    fail limits/shift: set_max_delay: 0.943 (at most 0.833)

The paths by class are in the specification's speed-grade section. No class
needs an RTL change, so the speed grade's RTL patch holds none. The shift
constraints of the speed grade bound the crossings at 0.833 ns.

3 Partition
===========

The released partition meets timing at 0.833 ns by a wide margin but drops
0.514% on VSS, 3.60 mV, at the faster clock's 5.02 mW. The sign-off's
voltage and current files, traced by ``scripts/ir_by_layer.py`` from the
worst cell to the fed end of its M8 strap, apportion it::

    M1/M2 rails and their stacks to M5          2.081 mV
    M5-M8 stacks (V5, M6, V6, M7, V7)           0.335 mV
    M8 straps                                   1.180 mV
    sum along the path                          3.596 mV

The M8 straps carry no signal, so a wider strap takes nothing from routing.
A new layout of the partition with 1.4 um straps moved the worst point to its
clock root, a BUFx24 that stood 1.3 um along its row from the nearest VSS
strap, and dropped 0.582% (2.70 mV in the rails). The released layout with
its straps widened to 1.4 um about their centre lines keeps every cell and
wire and drops 0.469%, with the M8 share at 0.80 mV. That one was kept.

4 Port-register window
======================

The first top at 0.833 ns (fast1, sign-off not completed) and fast3 showed
the port registers' window as the one item that the new period breaks. The
input-port registers lead on early taps and are four in five port registers,
so their spread sets the window. The routing stage now measures the port
registers on its extraction and delays the leaves whose earliest register
leads the mean by more than a share of the period. At 4.4% its own
extraction read the widest register at 36.0 ps, the sign-off at 42.85 ps
(pad[61] at 246.3 ps, mean 289.1 ps), 6.9 ps apart for that register. At
3.8% the stage delayed 26 leaves in two rounds::

    clock: 2327 port registers, 241.6 to 330.3 ps, mean 297.8 ps, widest 56.2 ps from it
    clock: 50 nets to route again for the port window
    clock: 2327 port registers, 266.2 to 330.3 ps, mean 298.6 ps, widest 32.3 ps from it
    clock: 2 nets to route again for the port window
    clock: 2327 port registers, 274.6 to 330.3 ps, mean 298.6 ps, widest 31.8 ps from it

The sign-off of that layout read the port registers within 32.7 ps of their
mean at SS (an expected-MAC queue entry, 256.7 ps against 289.4 ps), 27.7 ps
at TT and 25.0 ps at FF, none over 41.65 ps::

    port_skew/func/SS/core_clk: 0.032652 ns (at most 0.04165),
        u_format.g_expected[0].entry[49]$_DFF_P_/CLK at 0.2567, mean 0.2894;
        0 of 2454 port registers over
    SIGNOFF FAIL mie_fast (not signed off): 29 passed; failed: levels, record

5 Faults found
==============

- The top's placement repair put a CKINVDCx20 on a scan wire of chain 10
  (fast layout with the widened partition). The chain walks passed buffers,
  inverters and hold buffers only, so the clock stage's check stopped the
  flow with 6,453 of 6,697 elements in chains. The walks in the clock stage
  and in the placed-design check now pass clock inverters too; the released
  levels' chains hold none, and their layouts did not change.
- A sign-off run of the top that starts while the partition's run rewrites
  its folder cannot read the partition's report, and its power, drop and
  levels checks stop (fast3). ``make signoff`` runs the partition first.

6 Not run
=========

The own checks, flat timing in both modes, the clock power report and the
hand-off ran on the first trial (on the released partition) and on the last
trial in a working build, and passed there; the figures of record are the
release run's (run r27). No trial ran ``make drc-sample``.
