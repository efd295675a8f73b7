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
