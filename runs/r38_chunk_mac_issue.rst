.. ============================================================================
.. r38_chunk_mac_issue.rst  Issue order of expected chunk MACs
.. ============================================================================

============================================================
r38 Issue order of expected chunk MACs, layouts and sign-off
============================================================

1 Fault
=======

An expected chunk MAC must act after every read line whose first beat was
transferred before it or at the same edge, and before every read line whose
first beat is transferred after it. Release 1.5.1 met the first half only.
Its chunk queue's head was offered once the read lines ahead of it had
passed their result stage, and it then entered the read context queue only
in a cycle in which the queue drained and the read chunk-result queue had
room. With four lanes every started read line holds a chunk-result
reservation until stage C, so a MAC sent last for a read could wait while
the lines of the next read of the same chunk entered behind the completing
line. They met the previous read's context, which held all 64 lines, and
were answered duplicate, and their results kept the MAC out in turn. The
next read could not verify. Nothing in the design kept the lines
transferred after a waiting MAC behind it, so the cause was in every
revision.

2 Change
========

The RTL change is in ``mie_format.sv``, ``mie_context_dir.sv`` and
``mie_pkg.sv`` (Harborage-MIE Specification, sections 4.2 and 4.3).

- Each chunk MAC holds one of two read chunk-result entries of its own from
  its transfer to stage C. The read chunk-result queue grows from 4 to 6
  entries, and exp_ready waits for a free entry, which is always there while
  vfy\_ results are taken.
- A chunk MAC no longer enters the context queue. The oldest MAC that no
  earlier read line is ahead of is issued straight from the chunk queue when
  the read queue is empty or its head is a line that was pushed behind it. A
  line records at its result stage how many such MACs it follows, and each
  issued MAC counts that number down.
- The read operation queue holds one entry more than the read lines between
  start and result stage (4 with four lanes, 3 with three), and read line
  starts are held while the queue and those lines would fill it, which gives
  each MAC its issue slot.

A review of the change by a reviewer with no part in it (Harborage-MIE
Design Review, section 10) found two more faults in it, both fixed before
layout. The read value FIFO, which holds a merged line's pad and weighted
hash from its result stage to stage C, kept its depth while lines now wait
in the deeper queue, so a value could be overwritten and a good chunk gave
mismatch (finding Q1; the FIFO now holds the read queue's depth plus one).
A map-write check that entered only an empty read queue could wait past the
register bound while chunk MACs kept the queue from draining (finding Q2;
the read queue now takes a check or a sweep step whenever it has an entry
free).

The final revision's and the metal revision's RTL patches were regenerated
and apply exactly. The four-lane patch applies unchanged.

3 Tests
=======

An engineer who did not write the RTL wrote ``e3_next_read_order`` from the
fault and the interface. It runs in the run of ``r2_expected_order`` on every
revision and on the four-lane derivative: 43 cases of a read R1 whose last
line L follows with its first read's chunk MAC from before L's first beat to
after its last beat, and the next read R2 of the same chunk from the edge
after the MAC to some cycles later, with the results counted per address
and R1's chunk result checked against the latency of Harborage-MIE
Interface, section 10. Further cases put R2's first line on the MAC's edge
or one before it, where that line acts first and is a duplicate, and a fine
read line between L and R2.

On the RTL of release 1.5.1 (commit ``e560fbc``) the base, the final, the
metal revision and the speed grade gave the rule's outcome in all 43 cases.
The four-lane derivative failed 9: R2 right behind L with the MAC at t or
t+1, every case with R2's first line ahead of the MAC, and two cases behind
the fine line. In each, R2's lines overtook R1's MAC and gave line result
duplicate, and R2 never verified. On the changed RTL every case passes on
every design::

    e3_next_read_order: 43 of 43 cases as the order rule gives, 5 with R2's first line ahead of the MAC, 43 taken on the planned edges, a read line every 2 cycles

The bench's model now releases a held chunk MAC
between read lines, so that no read line taken after the MAC is processed
ahead of it, and the reference model's self-test gains the case (33 passed).

4 Layouts
=========

Every top was laid out again by make at 8 threads in the working build
(``make -j2 THREADS=8`` of each top's GDS); the partitions' RTL did not
change and their layouts are those of run r27. A first set of sign-off runs
on these layouts failed the port-register window in the base and the final:
the clock stage had left pad registers of the read direction ahead of the
mean of all core_clk registers at SS::

    fail port_skew/func/SS/core_clk: 0.05302 ns (at most 0.04715), u_ingress.g_pad[1].g_entry[2].pad[24]$_DFF_P_/CLK at 0.2518, mean 0.3049; 6 of 2456 port registers over
    fail port_skew/func/SS/core_clk: 0.067698 ns (at most 0.04715), u_ingress.g_pad[1].g_entry[2].pad[43]$_DFF_P_/CLK at 0.2355, mean 0.3031; 80 of 2480 port registers over

The routing stage of the base and the final now delays the leaf of each
port register that leads that mean by more than 4.5% of the period on its
own extraction, as the four-lane and compact derivatives' routing stages
already did (56 and 16 nets routed again in the final's two rounds), and the
three layouts were made again; the metal change was derived again on the
new final. Those runs were stopped, and so was the metal revision's first
run, which the kernel's out-of-memory killer ended with five sign-off runs
side by side. The compact derivative's layout was made on the changed RTL
and not signed off in this run.

5 Verdicts
==========

Every sign-off run of run r38 ran with ``--record`` in the working build at
4 threads, four or five side by side, on commit ``647aac6``; the recording
runs give the record check as not applicable. The last lines::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL mie_quad (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The four-lane derivative's first run started before the partition's own run
had finished, and its levels check found no run of the partition on that
GDS (``fail mie_gfmul: no run of its own has judged this GDS``), so it
counted no power for the five copies (46.38 mW). Every other check of that
run passed. The whole run was made again on the same layout afterwards,
alone, and recorded its rows::

    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other levels' rows in ``runs/signoff.csv`` are taken from each run's
report.

Flat timing passed in all six mode-corners of each top, the hand-off views
of the five tops were written, the metal change's checks passed (reach,
derivation equal to the patch, determinism) and its record::

    metal_derive: passed, the netlists agree at every point
    metal_record: passed   (21 spares used, farthest 29.6 um, 50 nets routed again)

The own checks passed in the base, the final and the metal revision. They
failed in two places, each now in ``signoff/pending``: the four-lane
derivative's utilization (``FAIL utilization 44.56% of the quad revision,
not within 44% +- 0.5 point``), since the RTL adds entries to three read
queues, and one SRAM clock pin of the speed grade (``FAIL
u_context.g_direction[0].u_direction.g_half[1].u_acc.u_macro/rclk clocked
34.8 ps before its flops, outside 35 to 65 ps``).

6 Figures
=========

The table compares run r38 with run r37 (release 1.5.1).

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
     - +75.2 → +79.3
     - +58.6 → +46.9
     - +49.2 → +43.0
     - +34.3 → +48.2
     - +50.2 → +59.6
   * - Flat setup (ps)
     - +72.9 → +77.3
     - +56.0 → +43.0
     - +45.6 → +40.2
     - +30.0 → +45.5
     - +50.2 → +55.3
   * - Hold (ps)
     - +4.0 → +3.0
     - +3.6 → +5.3
     - +3.6 → +5.6
     - +7.7 → +5.5
     - +6.0 → +8.1
   * - Workload power (mW)
     - 63.75 → 63.93
     - 63.52 → 63.24
     - 63.52 → 63.24
     - 66.35 → 66.34
     - 68.31 → 68.54
   * - Clock network power (mW)
     - 2.58 → 2.73
     - 3.20 → 2.96
     - 3.20 → 2.96
     - 3.19 → 3.18
     - 2.90 → 3.07
   * - Hold-repair cells (input-port)
     - 3,025 → 2,808 (1,297)
     - 3,181 → 3,245 (1,373)
     - 3,181 → 3,245 (1,373)
     - 3,590 → 3,372 (1,690)
     - 3,018 → 2,950 (1,676)
   * - core_clk insertion at SS (ps)
     - 261.7 to 339.6
     - 262.9 to 342.5
     - 263.0 to 342.5
     - 255.8 to 333.7
     - 194.9 to 270.8
   * - Port-register window (ps)
     - 38.5 → 37.5
     - 35.9 → 39.2
     - 35.8 → 39.2
     - 33.8 → 37.5 of 41.65
     - 33.0 → 32.5
   * - Utilization
     - 43.44 → 43.98%
     - 44.57 → 45.15%
     - 44.57 → 45.15%
     - 44.65 → 45.10%
     - 43.90 → 44.56%
   * - Workload throughput (GB/s)
     - 22.623
     - 22.623
     - 22.623
     - 25.61
     - 33.934

The worst setup path of the base and the four-lane derivative now runs from
vfy_ready into ``u_format.line_credit[1]`` and ``u_format.exp_ready_q``
(+41.3 and +28.8 ps on the first layouts, met). The coarse-read rates of the
bench are unchanged, 0.3333 lines a cycle with three lanes and 0.4893 with
four.

7 Not run
=========

``make signoff`` as one command, a second run of each level against the
recorded rows (the record check), a fresh-clone rebuild, the compact
derivative's sign-off, ``make drc-sample``, ``make path-classes``, ``make
model``, ``make power-parts`` and ``make cell-counts`` were not run on these
layouts. The base's and the four-lane derivative's routed tops were drawn
again (``doc/images/mie_route.png``, ``doc/images/mie_quad_route.png``).
