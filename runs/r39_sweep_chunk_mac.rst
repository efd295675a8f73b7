.. ============================================================================
.. r39_sweep_chunk_mac.rst  Expected chunk MACs with the sweep at interval 1
.. ============================================================================

==============================================================
r39 Expected chunk MACs and sweep steps, layouts and sign-off
==============================================================

1 Fault
=======

Release 1.5.2 issued a clear expected chunk MAC, one with no earlier read
line still ahead of it, only into an empty read queue or ahead of a queued
entry that had counted it at its push. Only read lines took that count. A
sweep step or map-write check entered the read queue whenever the queue had
an entry free, with a count of zero. With SWEEP_INTERVAL 1 the shared timer
requests the next step two cycles after both directions took the previous
one, and the read queue issues one operation every second cycle, so a step
was pushed in each issue cycle and stood at the head at every issue slot. An
expected chunk MAC that no read line followed was never issued: its chunk
result never came, exp_ stopped taking transfers once the chunk queue held
two MACs, and in the final revision a draining key slot with such a MAC
never retired. Release 1.5.1 gave the same input its result 7 or 8 cycles
after the MAC.

2 Change
========

Every operation pushed into the read queue, a read line, a sweep step or a
map-write check, now records how many clear chunk MACs are not yet issued,
and each issued MAC counts that number down (``mie_context_dir.sv``;
Harborage-MIE Specification, section 4.2). A clear MAC therefore waits only
for the operations queued before it became clear, at most the read queue's
depth, and a sweep step or check waits for at most the two MACs of the chunk
queue. The count is 0 to 2 and never wraps. The final revision's RTL patch
was regenerated and applies exactly; the metal and four-lane patches are
unchanged. Harborage-MIE Interface, sections 9 and 15, now state the order
of all operations and the outcome of a sweep step or map write meeting an
expected chunk MAC on one slot.

A reviewer with no part in the change found no fault in the RTL with
directed simulations on the base, the final, the metal revision and the
four-lane derivative (Harborage-MIE Design Review, section 11). The review
found that no bench run covered the fault (W1), two gaps in the documents
(W2, W3) and a final-revision case that fails when run alone (W4, open).

3 Tests
=======

An engineer who did not write the RTL added three cases from the
specification, each in a run of every design:

- ``e4_sweep_chunk_mac`` (run of ``r4_latency``): a coarse read of 64 lines
  in order or shuffled, its expected chunk MAC 10, 23, 37 or 50 cycles after
  the last line with nothing after it, at SWEEP_INTERVAL 1, 2, 3 and 5 and
  SWEEP_AGE 15. Each chunk must verify ok within 10 cycles of the MAC's
  transfer (Harborage-MIE Interface, section 10).
- ``e5_sweep_traffic`` (run of ``r1_coarse_reads``): about 9,000 cycles at
  SWEEP_INTERVAL 1 of 24 coarse read chunks and fine read bursts beside
  coarse and fine writes, MACs sent before, among and after their lines, one
  in ten wrong, about 15% after the read stream has stopped. Every chunk
  must end as the model gives and STATUS.IDLE must read 1 after the sweep
  is stopped.
- ``f5_drain_chunk_mac`` (final's bench patch, run of
  ``r6_abandoned_chunks,f2_drain_sweep``): key slot 0 drained at
  SWEEP_INTERVAL 1 with three of its chunk MACs in flight and no read line
  after them. Each must verify ok, and slot 0 must retire within the bound
  of Harborage-MIE Interface, section 16.

On release 1.5.2's RTL each case fails on every design (base, final, metal
revision, speed grade at 0.833 ns, four-lane and compact derivatives), with
messages such as::

    SWEEP_INTERVAL 1, chunk 09f504012 with its lines in order, expected chunk MAC 10 cycles after the last line: no chunk result 400 cycles after the MAC
    chunk 10400402f: no chunk result 400 cycles after its expected chunk MAC, with no read line behind it and a sweep step every cycle
    slot 0 still draining 20708 cycles after its last line was taken, bound 20480

At SWEEP_INTERVAL 2, 3 and 5 ``e4_sweep_chunk_mac`` passes there too. On the
mended RTL every run of every design passes. The chunk result follows the
MAC's transfer after these numbers of cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Designs
     - I = 1
     - I = 2
     - I = 3
     - I = 5
   * - Base, final, metal, speed grade, compact
     - 7 to 8
     - 6 to 7
     - 5 to 7
     - 5 to 7
   * - Four-lane derivative
     - 8 to 9
     - 5 to 7
     - 5 to 6
     - 5 to 6

In ``f5_drain_chunk_mac`` slot 0 retired 236 to 273 cycles after its last
line against a bound of 20,480. Each new check was also seen to fail on a
deliberately broken bench (a latency limit of 6, a corrupted MAC, a
miscounted corruption). The bench's model needed no change, and no case
was dropped. Extra seeds passed: 30 of ``e5_sweep_traffic`` on the base and
15 of each new case on the final, the speed grade and the four-lane
derivative.

The case showed that STATUS.IDLE reads 0 in nearly every cycle while
SWEEP_INTERVAL is 1, since a sweep step is queued most of the time (50 of
50 reads, on the RTL before and after the change), so ``e5_sweep_traffic``
stops the sweep before it reads IDLE.

4 Layouts
=========

Every top was laid out again by make at 8 threads in the working build; the
partitions' RTL did not change and their layouts are those of run r27. Two
stages needed a change on the way.

The four-lane derivative's spare stage stopped on its global placement: one
register stood deep in an SRAM pin channel that takes no cluster, and its
bin lay 28.1 um from the nearest candidate place, beyond the greedy cover's
26 um::

    Error: spares.tcl, 287 spares: 1 register bins lie beyond 26.0 um of every candidate place: {20.520000000000003 117.72000000000001}

Such a bin now takes its nearest place and is reported, and the reach as
placed still stops the stage beyond 30 um. The register ended 26.7 um from
a spare. Layouts whose bins are all covered are unchanged, which the base's
spare stage, run again on the changed script, showed byte for byte.

The speed grade's first layout passed setup and missed hold at FF on one
input path in a sign-off run of timing and electrical checks alone::

    fail hold/func/FF: -0.00315 ns (at least 0), wrd_data[48] to u_ingress.g_stream[0].g_entry[1].beat[48]$_DFF_P_/D; 1 of 15859 endpoints miss, by 0.00315 ns in all

The sign-off at FF alone references the inputs to a register about 10 ps
later than the routing stage took with both corners loaded. The speed
grade's last hold repair now references the inputs at FF, as the four-lane
and compact derivatives' routing stages do, with a margin of 1.0 ps; it
added 698 hold cells on the extracted wires, and the layout passed. The
metal change was derived again on the new final (21 spares, 3 outputs, 49
nets routed again).

5 Verdicts
==========

The sign-off runs ran with ``--record`` in the working build at 4 threads,
the partitions first and then up to four tops side by side, on the sources
of commit ``09b90ee``; the recording runs give the record check as not
applicable. The last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing passed in all six mode-corners of each top, the hand-off views
of the five tops were written, and the metal change's checks passed (reach,
derivation equal to the patch, determinism) with its record::

    metal_derive: 9542 points compared, 9540 proved equal, 2 differ, 1 new registers
    metal_record: passed   (21 spares used, farthest 30.1 um, 51 nets routed again)

The own checks passed in the base, the final, the metal revision and the
speed grade. They failed in the four-lane derivative's utilization, which
stays in ``signoff/pending``::

    FAIL utilization 44.65% of the quad revision, not within 44% +- 0.5 point

The mutants left three survivors in every design, all in the APB bridge's
armed flag (survivors 4, 93 or 92, and 110). CI as ``.ci/run`` ran on a fresh
clone of commit ``09b90ee`` with an empty environment and HOME, and printed
``CI checks passed`` after 15 min 20 s.

6 Figures
=========

The table compares run r39 with run r38 (release 1.5.2).

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Base
     - Final
     - Metal
     - Speed grade
     - Four-lane
   * - Setup at SS (ps)
     - +79.3 → +60.1
     - +46.9 → +48.8
     - +43.0 → +45.2
     - +48.2 → +43.3
     - +59.6 → +32.5
   * - Flat setup (ps)
     - +77.3 → +58.9
     - +43.0 → +45.5
     - +40.2 → +42.2
     - +45.5 → +42.3
     - +55.3 → +29.3
   * - Hold (ps)
     - +3.0 → +6.7
     - +5.3 → +3.5
     - +5.6 → +3.5
     - +5.5 → +3.4
     - +8.1 → +8.0
   * - Workload power (mW)
     - 63.93 → 63.91
     - 63.24 → 63.31
     - 63.24 → 63.31
     - 66.34 → 66.37
     - 68.54 → 68.65
   * - Clock network power (mW)
     - 2.73 → 2.65
     - 2.96 → 2.87
     - 2.96 → 2.87
     - 3.18 → 3.22
     - 3.07 → 3.16
   * - Hold-repair cells (input-port)
     - 2,808 → 2,654 (1,341)
     - 3,245 → 3,780 (2,093)
     - 3,245 → 3,780 (2,093)
     - 3,372 → 3,143 (1,795)
     - 2,950 → 3,356 (2,018)
   * - core_clk insertion at SS (ps)
     - 220.1 to 312.5
     - 265.1 to 340.4
     - 265.2 to 340.4
     - 251.3 to 333.6
     - 181.4 to 261.7
   * - Port-register window (ps)
     - 37.5 → 33.9
     - 39.2 → 34.8
     - 39.2 → 34.8
     - 37.5 → 34.0 of 41.65
     - 32.5 → 38.6
   * - SRAM clock pins (ps)
     - 35.8 to 56.5
     - 37.0 to 52.5
     - 37.0 to 52.5
     - 34.8 → 38.1 to 53.1
     - 38.3 to 53.9
   * - Utilization
     - 43.98 → 43.99%
     - 45.15 → 45.25%
     - 45.15 → 45.25%
     - 45.10 → 45.16%
     - 44.56 → 44.65%
   * - Placed cells over all levels
     - 60,264
     - 63,234
     - 63,234
     - 62,878
     - 72,611
   * - Workload throughput (GB/s)
     - 22.623
     - 22.623
     - 22.623
     - 25.61
     - 33.934

The worst setup paths run from a result port's ready input into the
formatter, as in run r38 (``vfy_ready`` to ``u_format.exp_ready_q`` in the
base, ``mac_ready`` to ``u_format.line_credit[0]`` in the four-lane
derivative). Their margins fell with the new placements, from +79.3 to
+60.1 ps and from +59.6 to +32.5 ps, and keep the limit with room; the
cause of the change was not traced further.
The final's input-port hold cells rose from 1,373 to 2,093, within the
final's bound of 4,022 hold-repair cells in all. The speed grade's SRAM clock
window closed without a change aimed at it, and the four-lane derivative's
input-port hold cells (2,018) and utilization (44.65%) stay open.

7 Not run
=========

A second sign-off run that checks the recorded rows, ``make signoff`` as
one command, a fresh-clone rebuild of the layouts, ``make drc-sample``,
``make path-classes``, ``make model`` and ``make power-parts`` were not run
on these layouts. The compact derivative was not laid out on these sources.
No netlist simulation beyond the sign-off's own ran the new cases. The
pipeline model does not hold the read queue's issue scheme. STATUS.IDLE
reads 0 while a sweep step is queued, so at SWEEP_INTERVAL 1 it reads 0
in nearly every cycle, and software that waits for it, as the base's key
change in Harborage-MIE Interface, section 18 does, can wait long; this is
listed and not changed here.
