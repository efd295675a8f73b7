.. ============================================================================
.. r36_order_repairs.rst  Repairs of the line drop and the chunk-MAC order
.. ============================================================================

===============================================================
r36 Repairs of the four-lane line drop and the chunk-MAC order
===============================================================

1 Faults
========

Two faults lost data on legal traffic at the ports.

With four lanes, a write or read line whose first beat was followed by a
cycle without a beat let the next line of its direction vanish. In phase 1
the gearbox read the skid buffer's next entry for its last bit whether or
not the second beat had arrived, and ``long_pop`` set the drop state from it.
The skid entries have no reset and a core reset clears only their pointers,
so an entry left with last = 0 dropped the next line up to its last beat, and
every later line of that direction took the wrong pad. The drop now starts
only with the second beat present (``long_now & second_present``), as the
three-lane gearbox already did through its issue condition. No other
four-lane path reads a skid entry that its count does not qualify.

In every revision, an expected chunk MAC entered the read context queue as
soon as the queue drained, ahead of read lines transferred before it that
were still in the skid buffer, waiting for their pad or in the lanes. A MAC
sent for the next read of a chunk one to three cycles after the line that
completed the previous read was answered duplicate, and the next read's
context never completed. The ingress now follows the read port's line
boundaries as the gearbox does and reports each live first beat, the
formatter counts the read lines from that transfer to their result stage,
and each chunk-queue entry takes the count at its transfer and counts it
down at each read result stage. The head enters the context pipeline only at
zero (Harborage-MIE Specification, section 4.2).

The final's, the metal revision's and the four-lane derivative's RTL patches
were regenerated against the repaired RTL, and apply with no offset or fuzz.

2 Tests
=======

Two bench cases were written from the fault descriptions and the interface
by an engineer who did not write the RTL. ``e1_paused_line`` runs first in the
run of ``r3_aligned_buffers``, after a power-up from a random start: lines A,
B and C on each stream, A with a pause of one to three cycles between its
beats, then the same after a line of one beat and a whole line and a 40 ns
core reset. ``e2_chunk_mac_order`` runs last in the run of
``r2_expected_order``: 17 coarse chunks, each read twice, with the second
read's expected chunk MAC 0 to 4 cycles behind the line that completes the
first read, or 1 to 3 cycles behind that line while it waits 10 to 60 cycles
for its pad, counting the chunk results per address. The bench's model now
holds an expected chunk MAC behind the read lines whose first beats came
before it.

On the RTL before the repairs (commit d447a95) both cases fail where the
faults predict. The table gives the first lines.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Case
     - Design
     - Result
   * - e1_paused_line
     - mie_quad
     - ``mac_ result differs: seen line pad addr ff00ad28ce ..., expected line
       ok addr ff00ad28ce`` and ``write lines after power-up: 1 results owed
       after 400 cycles``; the same for the read stream and for both streams
       after the core reset. Over 24 random starts the core-reset groups
       failed on every start that reached them (17), the power-up groups on
       10.
   * - e2_chunk_mac_order
     - mie, mie_metal
     - Delays 0 to 3 and all 12 late-pad cases fail, for example ``chunk
       09f504029 gave 2 chunk results, 1 ok and 1 duplicate, 2 ok expected``;
       34 reads gave 18 chunk results ok and 16 duplicate.
   * - e2_chunk_mac_order
     - mie_quad
     - Delays 0 to 2 and all 12 late-pad cases fail, 19 ok and 15 duplicate.

On the repaired RTL every run of the bench passes on the base, the final,
the metal revision, the speed grade, the four-lane and the compact
derivative (``signoff run ... --only lock,design,bench``, 16 of 16 items),
with the workload figures unchanged (22.623, 25.61 and 33.934 GB/s), and
``e2_chunk_mac_order`` passes with bench seeds 1 to 8 on the base, the metal
revision, the speed grade and the four-lane derivative.

3 Rates and latency
===================

The coarse-read run reads 0.3333 lines a cycle with three lanes and 0.4893
with four, against 0.3317 and 0.4858 before the repair (``test=r1_coarse_reads``
in the sign-off's bench). A chunk MAC that now waits behind the lines in
flight enters a free operation slot behind them.

A scratch copy of the bench printed each latency that the model checks in
``test=r4_latency`` and traced the read context pipeline (not kept). In that
run the read chunk's expected MAC follows the chunk's last line while the line
is still in flight, 4 cycles after its last beat. The table gives the cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Read chunk, expected MAC after the last line in flight
     - Four lanes
     - Three lanes
     - Limit
   * - Chunk result, cycles after the MAC's transfer
     - 7
     - 8
     - 10
   * - Chunk result, cycles after the last line's last beat
     - 11
     - 12
     -

The trace shows the MAC entering the context queue in the cycle after the
line's operation and issuing two cycles behind it. From the traced stage
times, a MAC with no line ahead issues one cycle after its transfer, and its
chunk result is valid in cycle 6 with both lane counts. The other results of the run were those of the
specification's section 6 (line results 5 and 6 cycles, write chunk MAC 9 and
10). The same copy with the RTL of commit d447a95 read 8 cycles for the read
chunk with three lanes, since the MAC then also entered behind the line's
operation in that run.

4 Review
========

One reviewer with no part in the repairs worked cases through the repaired
RTL with directed simulations of the reviewer's own (Harborage-MIE Design
Review, section 9). Findings O1 and O2 gave the interface two rules on the
sources: a read line's remaining beats and its pad never wait for exp\_, and
a fine read line's expected line MAC comes before the second chunk MAC that
follows the line's first beat. O3 found the new bound on the count asserted
without an antecedent, so that ``make reset-xcheck`` exited 1 on the
unknown reset at the first edges; it is now asserted at each accepted first
beat, and the check passes with three and four lanes (2,698 checks). O4
recorded the latency above, O5 the model, and O6 the coarse-read rates.

5 Layouts and recording runs
============================

Every level was laid out again by make at 8 threads in a working build of
the repaired sources (``make -j2 THREADS=8`` of each level's GDS, about seven
minutes for all eight), and signed off whole with ``SIGNOFF_FLAGS=--record``
at 5 to 7 threads, three or four runs side by side, which wrote the levels'
rows in ``runs/signoff.csv``. Both partitions' layouts and figures equal run
r27's, since their RTL did not change. The first attempt of these runs was
dropped: the partition's run had been made on the RTL before the assertion
fix and the bench cases, so the base's run found no run of the partition on
the same RTL (levels failed) and counted no power for its copies (46.0 mW).
The metal revision's run was ended once by the kernel's out-of-memory killer
with six sign-off runs side by side on the machine, and was run again.

The table compares the recorded figures with the rows that run r27 (the
released levels) and runs r32 and r35 (the four-lane and the compact
derivative) had recorded.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 16 18 18

   * - Level
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - Synthesized cells
     - Wire (um)
   * - mie
     - +96.9 → +75.2
     - +2.1 → +4.0
     - 63.63 → 63.75
     - 17,902 → 17,938
     - 318,552 → 323,840
   * - mie_final
     - +82.0 → +58.6
     - +3.4 → +3.6
     - 63.02 → 63.52
     - 19,607 → 19,194
     - 326,303 → 337,696
   * - mie_metal
     - +74.5 → +49.2
     - +3.4 → +3.6
     - 63.02 → 63.52
     - 19,205 → 19,652
     - 326,685 → 338,056
   * - mie_fast
     - +48.3 → +34.3
     - +2.3 → +7.7
     - 66.10 → 66.35
     - 19,180 → 19,234
     - 326,306 → 334,415
   * - mie_quad
     - +57.8 → +50.2
     - +4.9 → +6.0
     - 68.26 → 68.31
     - 20,364 → 20,404
     - 315,936 → 312,687
   * - mie_compact
     - +105.8 → +121.5
     - +8.1 → +7.4
     - 63.04 → 63.35
     - 19,205 → 19,652
     - 313,824 → 322,874

Verdicts::

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL mie_compact (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup paths of the three-lane tops now end in the formatter. In
the metal revision they are mac_ready to ``u_format.line_credit[0]`` (+49.2
ps), vfy_ready to ``line_credit[1]`` (+62.3 ps) and rdd_valid to
``u_format.chunk_ahead[2]`` (+63.4 ps), the last a new path from the read
port's valid through the count of read lines in flight into a chunk-queue
entry; in the speed grade mac_ready to ``line_credit[0]`` (+34.3 ps),
vfy_ready to ``exp_ready_q`` (+35.4 ps) and exp_kind to ``chunk_ahead[5]``
(+49.2 ps). The ports' budgets hold on all of them.

The compact derivative failed the port-register window: the last flop of
scan chain 10, ``u_context.g_direction[1].u_direction.g_value[0].value[45]``,
drives scan_out[10] and is clocked 55.7 ps after the mean arrival of the
core_clk registers at SS (52.2 ps at TT, 51.5 ps at FF, where 17 port
registers are over), against 47.15 ps::

    fail port_skew/func/SS/core_clk: 0.05565 ns (at most 0.04715), u_context.g_direction[1].u_direction.g_value[0].value[45]$_DFF_P_/CLK at 0.3136, mean 0.2579; 1 of 2459 port registers over

The new netlist moved the chain's end into the read context's contribution
registers, which hang on the late east branch of the compact derivative's
clock (its pending row compact_clock_insertion), and the routing stage's
window trim only delays early registers. The derivative is not released,
and the miss stands in ``signoff/pending``.
