==============================
Harborage-MIE Specification
==============================

1 Design
========

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel.
Write lines get a MAC, and read lines are checked against the MAC that the
memory controller fetched with them. The MAC is a Carter-Wegman MAC over
GF(2^64), with products carry-less and reduced by x^64 + x^4 + x^3 + x + 1.

A 64-byte line is eight 64-bit words w0 to w7. Its hash is
h = w0·K^1 + ... + w7·K^8 over the word powers of the domain key K. A line of a
fine chunk, and every partial write, gets the 56-bit line MAC
h[55:0] XOR pad[55:0], where the pad is a one-time pad from the AES engine. A
4 KB chunk of 64 lines that the granularity map marks coarse gets one 64-bit
chunk MAC, the XOR over its lines j of h·P\ :sub:`j` XOR pad, with position
powers P\ :sub:`j` = K^(8j). Because XOR is commutative the lines of a chunk may
arrive in any order. A coarse read chunk is checked by also XORing the
expected chunk MAC into the sum and testing the result for zero.

Coarse chunks are tracked in contexts, 256 per direction, each holding an
accumulator, a bitmap of the lines present and a tag. A context completes when
all 64 lines are present (and, for a read, the expected chunk MAC), and it is
closed early by a partial write, by a duplicate write line or by a background
sweep. Every outcome leaves the engine as a result with a status code. The
ports, registers, status codes and the outcome of every case are specified in
the Harborage-MIE Interface, which this document does not repeat.

Two revisions are delivered. The base is signed off first. The final revision
adds live key rotation (section 14) on the base's outline, pins, macro
positions and power grid.

2 Units
=======

The design has two levels. The hardened partition ``mie_gfmul`` is a pipelined
64x64 carry-less multiply with reduction, placed once for each hash lane and
once as the position multiplier. The top level ``mie`` holds everything else.
The table lists the units with their instance names and the plan's cell
estimates, which are estimates only.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 34 12

   * - Unit
     - Instance
     - Module
     - Function
     - Estimate (cells)
   * - Ingress
     - ``u_ingress``
     - mie_ingress
     - Skid buffers, line round robin, gearbox, malformed-line drop, pad FIFOs
     - 3,000
   * - Hash lanes
     - ``g_lane[k].u_lane``
     - mie_gfmul
     - Word times word power, LANES copies
     - 8,500 each
   * - Word powers
     - ``u_keys``
     - mie_keys
     - K^1 to K^8 in flip-flops, lane select per phase, position-power port
     - 1,500
   * - Line combiner
     - ``u_combine``
     - mie_combine
     - XOR of lane products into h, line status by precedence
     - 800
   * - Position multiplier
     - ``u_posmul``
     - mie_gfmul
     - W = h·P\ :sub:`j`
     - 8,500
   * - Context manager
     - ``u_context``
     - mie_context
     - Both directions' context pipelines, sweep, map-write check
     - 4,500
   * - Granularity map
     - ``u_map``
     - mie_map
     - Lookup per line, read-modify-write of both copies
     - 600
   * - Output formatter
     - ``u_format``
     - mie_format
     - Expected-MAC queues, result queues and credit, output registers
     - 2,500
   * - Registers and APB bridge
     - ``u_regs``, ``u_apb``
     - mie_regs, mie_apb
     - Register file, key and map requests, APB3 slave and four-phase crossing
       into the core clock
     - 1,500

Wrappers keep the technology out of the units: ``mie_clock_gate`` (ICG cell),
``mie_sync`` (two-stage synchroniser), ``mie_reset_sync`` and
``mie_sram_map``, ``mie_sram_acc``, ``mie_sram_tag`` and ``mie_sram_pow``.

The sizing parameter LANES is 3 or 4. Four lanes take one 256-bit beat each
cycle, and three lanes take a line in three phases through the gearbox. LANES
is chosen to come nearest 48,000 cells at synthesis over all levels. Trial
synthesis (run r01) counted 47,892 cells with three lanes and 56,542 with four,
so the design is built with three lanes. Four lanes remain a supported
configuration of the RTL.

3 Pipeline
==========

Cycle 0 is the cycle in which a line's last beat is accepted at its port, and
edge n ends cycle n − 1. The line's pad is in its FIFO, the other stream is idle
and the result port is ready. The table lists the registers loaded at each edge.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - LANES = 4
     - LANES = 3
   * - 0
     - Skid entry of the first beat
     - Skid entry of the first beat
   * - 1
     - Skid entry of the last beat, line descriptor, lane inputs of phase 0
       (words 0 to 3), map SRAM address
     - Skid entry of the last beat, line descriptor, lane inputs of phase 0
       (words 0 to 2), map SRAM address
   * - 2
     - Lane inputs of phase 1 (words 4 to 7), partial products of phase 0,
       class register
     - Lane inputs of phase 1 (words 3 to 5), partial products of phase 0,
       class register
   * - 3
     - Classification stage (status, class, merge, close and expected flags),
       lane products of phase 0, partial products of phase 1
     - Lane inputs of phase 2 (words 6 and 7), lane products of phase 0,
       partial products of phase 1
   * - 4
     - Lane products of phase 1, result-stage descriptor, position-power SRAM
       address {key_id, j}
     - Classification stage, lane products of phase 1, partial products of
       phase 2
   * - 5
     - Line result output register, context queue, position multiplier input
     - Lane products of phase 2, result-stage descriptor, position-power SRAM
       address
   * - 6
     - Context SRAM reads (tag, accumulator, bitmap), position multiplier
       partial products
     - Line result output register, context queue, position multiplier input
   * - 7
     - Position multiplier product W, tag write
     - Context SRAM reads, position multiplier partial products
   * - 8
     - Merge, bitmap update and completion into the chunk-result queue, store
       registers, slot valid bits
     - Position multiplier product W, tag write
   * - 9
     - Chunk result output register, accumulator and bitmap SRAM write
     - Merge, bitmap update and completion into the chunk-result queue, store
       registers, slot valid bits
   * - 10
     -
     - Chunk result output register, accumulator and bitmap SRAM write

The line hash h is the XOR of the lane products in the result stage and has no
register of its own. The line MAC is formed in the same stage, and the pad is
popped there. The pad address, key_id and a short line are checked at line
start, and a long line in the second phase. A line with status key or a
malformed line is never presented to the lanes, and a pad-mismatched line is
hashed and its hash dropped. The expected line MAC of a fine read is compared
when the result moves into the output register.

The context pipeline of each direction has three stages. Stage A issues the
reads of the tag, accumulator and bitmap. Stage B compares the tag with the
slot's valid bit, writes the tag when the operation opens a context or records
an expected chunk MAC, tests bit j and the sweep age, and predicts a full bitmap.
Stage C selects the bypass, merges W and the pad into the accumulator, updates
the bitmap, decides completion and writes the result. Store registers write the
accumulator and bitmap memories in the cycle after stage C and serve as the
bypass whenever they hold the slot that is read, which covers a read of the
same slot one or two cycles after the write.

4 Contexts
==========

4.1 Slots and tags
------------------

A chunk's slot is the XOR fold of its 34-bit chunk number to 8 bits, so that
buffers aligned to large powers of two spread over every slot. The tag word is
34 bits wide and holds chunk bits [33:8], the expected-MAC-received bit, the key
slot, the 4-bit open epoch and two spare bits at zero. Chunk bits [7:0] follow
from the slot and the fold, so the tag holds the whole chunk number. The per-slot
valid bits are flip-flops cleared by core reset. The accumulator and bitmap of
a slot are 64 bits each, in two 128x64 memories per direction for slots 0 to
127 and 128 to 255.

4.2 Queue, issue and line hold
------------------------------

Each direction's pipeline issues one operation every second cycle from a queue.
Line operations are pushed in the result stage and never wait for space. A
map-write check or a sweep step enters the write queue only if it would
otherwise be empty after this cycle's issue and push, the check first. While
one of them waits, that direction's line starts are held for one line slot in
every eight cycles, and the hold is registered. With lines at most every
second cycle this keeps the write queue at two entries or fewer. The read
queue takes a check or a sweep step in any cycle without a line push in which
the queue and the read lines in flight leave an entry free, since chunk MACs
can keep it from draining.

Expected chunk MACs act in read transfer order and do not enter the queue. The
ingress follows the read port's line boundaries as the gearbox does and
reports each live first beat, the formatter counts read lines from that
transfer to their result stage, and each chunk-queue entry takes the count at
its transfer and counts it down at each read result stage. An entry at zero is
clear, since every read line before it has passed its result stage. Every
operation pushed into the read queue, a read line, a check or a sweep step,
records how many clear chunk MACs are not yet issued, and each issued MAC
counts that number down. The oldest clear MAC is issued straight from the
chunk queue when the read queue is empty or its head records a nonzero
number, so it acts after the lines before it and before the lines after it.
It waits only for the operations queued before it became clear, at most the
read queue's depth, whatever the rate of sweep steps and checks, and a check
or a sweep step waits for at most the two MACs of the chunk queue. Each MAC
that takes an issue slot delays the queued operations by one slot. The read
queue therefore holds one entry more than the read lines that can be between
line start and result stage, and read line starts are
held while the queued operations and those lines would fill it. The read
value FIFO, which holds each merged line's pad and weighted hash from its
result stage to stage C, holds one entry more than the read queue. Each
chunk MAC holds a read chunk-result entry of its own from its transfer to
stage C (section 4.3), so it never waits for room.

4.3 Result queues and credit
----------------------------

Each direction has a line-result queue and a chunk-result queue. Every line
start reserves one entry in each, and every sweep step reserves a chunk-result
entry when it enters the context queue. A line starts only when both queues
have room for everything already reserved, so with the result port stalled
every result in the pipeline has an entry and the streams stop. The read
chunk-result queue has two entries more, one for each place in the chunk
queue. An expected chunk MAC holds one from its transfer to stage C, and
exp_ready is 1 only when the read chunk-result queue, its reservations and the
chunk MACs leave an entry free. The table gives the depths.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Queue (per direction)
     - LANES = 4
     - LANES = 3
     - Sized by
   * - Line result
     - 3
     - 2
     - Reservation from line start to the result stage
   * - Chunk result, write
     - 4
     - 4
     - Reservation from line start to stage C
   * - Chunk result, read
     - 6
     - 6
     - As for writes, and one entry for each chunk-queue place
   * - Contribution (pad, then pad XOR W), write
     - 3
     - 2
     - Result stage to stage C
   * - Contribution (pad, then pad XOR W), read
     - 5
     - 4
     - Result stage to stage C, through the read queue
   * - Context operations, write
     - 2
     - 2
     - One operation every second cycle
   * - Context operations, read
     - 4
     - 3
     - Read lines from start to result stage, and one more
   * - Pad FIFO
     - 3
     - 3
     - Pads of the lines from start to the result stage
   * - Expected line MACs (read only)
     - 3
     - 2
     - Fine reads in flight
   * - Expected chunk MACs (read only)
     - 2
     - 2
     - One in the pipeline, one waiting

4.4 Sweep
---------

A shared timer counts SWEEP_INTERVAL cycles and then requests a step for slot s
in both directions. When both have taken it, s advances, the 4-bit epoch
advances as s wraps from 255 to 0, and the timer starts again. A step closes a
valid context whose age in epochs, taken mod 16, is at least SWEEP_AGE (0 taken
as 1), and rebuilds its address from the tag and the fold. With an age of A and
an interval of I a context is closed between (A − 1)·256·I and (A + 1)·256·I
cycles after it opened, plus the waits of the steps. SWEEP_AGE is at most 15, so
the age never wraps before the sweep closes a context. The sweep runs whether or
not the engine is enabled.

4.5 Protocol decisions
----------------------

The context protocol was model-checked before the context RTL was written, in
two models that ``make model`` runs. The message model has both directions, two
chunks folding to one slot, two lines per chunk, one-bit line data, the memory
contents, the map class per chunk, one operation in flight per direction
between the map lookup and the context, map-write checks in both pipelines,
sweep steps with the age counted in visits, and at most two unanswered expected
chunk MACs per chunk. It checks ownership of the slots, one closing result per
opened context, a write chunk MAC ok only over the memory's contents, a verify
ok only when the merged lines equal the expected MAC, that no pipeline receives
a message its state does not expect, and that every state can return to free
slots and empty queues. The pipeline model holds one read-direction pipeline
edge by edge with its tables, valid bits, two-entry queue, bypass and six-cycle
line path, lines at most every second cycle, and one waiting non-line
operation that enters only an otherwise empty queue, as a map-write check or
a sweep step does. The read direction's deeper queue, its start hold and the
issue of chunk MACs from the chunk queue (section 4.2) are not in the model. It checks every operation's result and slot contents against a
sequential model, that no line meets a full queue, and that a waiting operation
enters within 9 cycles. It leaves out conflicts, the write direction, map
checks, the sweep age, keys, pads and result back-pressure, and holds one line
per chunk, because two lines ran past the five-minute limit.

The table gives the figures of one ``make model`` run. Each planted variant
must end with an error trace.

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 26

   * - Model
     - States
     - Time (s)
     - Result
   * - Message model
     - 9,949,904
     - 112
     - No error
   * - Pipeline model
     - 4,022,370
     - 28
     - No error
   * - Message model, duplicate write left open
     - 4,769
     - <1
     - Error trace C1
   * - Message model, refusal at the moment of the map change
     - 10,230
     - <1
     - Error trace C2
   * - Pipeline model, plan's line hold
     - 1,213,650
     - 4
     - Error trace C3
   * - Pipeline model, bypass removed
     - 1,352
     - <1
     - Error trace C4

The table lists the counterexamples and decisions, the rule that the design
follows for each, and the bench case that covers it.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Item
     - Finding and rule
     - Bench case
   * - C1
     - A duplicate write line left open lets a later line complete the chunk
       with a MAC over data that memory no longer holds. The duplicate closes
       the context with chunk result incomplete.
     - test=r6_abandoned_chunks
   * - C2
     - A map write can pass both context checks while a line looked up before
       the write opens a context under the old class. The refusal covers the
       contexts open when the check passes each pipeline, and such a context
       ends by completion or by the sweep, never with a wrong ok.
     - test=r9_map_writes
   * - C3
     - Holding the next line only while the queue is full acts six cycles too
       late, and a line already past the arbiter meets a full queue and is
       lost. A waiting operation enters only a queue that would otherwise be
       empty, and the line hold of section 4.2 makes room for it. The model
       checks the variant in which the operation takes a line slot reserved
       for it, and the RTL asserts that the queue never overflows.
     - test=r1_coarse_reads
   * - C4
     - Without the bypass, an operation two cycles behind another of the same
       slot reads the word from before the write. The bypass forwards the
       store registers whenever they hold the slot read.
     - test=r2_expected_order
   * - Answers
     - Each opened context ends with exactly one chunk result ok, mismatch or
       incomplete, and each expected chunk MAC is answered exactly once. A
       context opened by lines and swept answers none.
     - test=r2_expected_order
   * - Coverage
     - A write chunk MAC covers the lines in write-stream order up to the line
       that completed it. A partial rewrite of a coarse chunk never gives a
       chunk MAC, so the memory controller rewrites whole coarse chunks.
     - test=r6_abandoned_chunks
   * - Partial close
     - A partial write closes an open context only when its map class is
       coarse. Lookup and context operation keep stream order, so this is safe.
     - test=r6_abandoned_chunks
   * - Bypass
     - Only an enabled write is forwarded. A completing or closing operation
       clears the valid bit, writes no accumulator or bitmap and is never
       forwarded.
     - test=workload
   * - Epoch
     - Every operation reads the live epoch in its own stage B, both to record
       an open and to compute an age. An operation that carried the epoch from
       its issue across the wrap would see an age of 15 and close a context
       that had just opened. This rule rests on analysis and is not
       model-checked.
     - test=r6_abandoned_chunks
   * - Order
     - An expected chunk MAC acts after every read line whose first beat was
       transferred before it or at the same edge and before every read line
       transferred after it, so a chunk MAC sent after the line that
       completes a read belongs to the next read of that chunk. A MAC is
       offered once its count of earlier read lines is zero, and the read
       lines, map-write checks and sweep steps pushed after that give it
       their issue slots (section 4.2), so no rate of sweep steps holds it
       back. Its own read result entry keeps it from waiting on the result
       queues.
       Neither model holds a line in flight beside a chunk MAC, so this rule
       rests on the bench and is not model-checked.
     - test=e2_chunk_mac_order, test=e3_next_read_order,
       test=e4_sweep_chunk_mac, test=e5_sweep_traffic

5 Throughput
============

A line is 64 bytes, and the lanes take one line every two cycles with four lanes
and every three cycles with three. At 1.0604 GHz that is

    64 B / (2 × 0.943 ns) = 33.93 GB/s    (LANES = 4)

    64 B / (3 × 0.943 ns) = 22.62 GB/s    (LANES = 3)

shared by both streams, since lines alternate at line boundaries. The
pseudo-channel's peak is 25.6 GB/s, and the goal is 22.6 GB/s measured by the
testbench's workload run, which is 0.1% below the three-lane rate, so the line
path must have no bubble in steady state. The gearbox starts the next line in
the cycle after the last phase, the pad FIFO of three entries covers the four or
five cycles from line start to the result stage, and the result queues are
sized so that credit never stops a stream whose results are taken.

Pure coarse reads of one stream need one expected chunk MAC operation per 64
line operations. With four lanes each line fills one context slot every second
cycle, so a chunk needs at least 65 operation slots for 64 lines, and the read
rate is at most 64/65 of the line rate. The registered hold of read line
starts in section 4.2 costs a little more, and test=r1_coarse_reads reads
0.4893 lines a cycle, 97.9% of the line rate (run r38). With three lanes one
operation slot in three is free, and an expected chunk MAC that waits behind
the read lines in flight is issued in one of them, so that run reads 0.3333
lines a cycle, the line rate. The goal applies to the workload run.

6 Latency
=========

The limits are 7 cycles for a line MAC or verify result and 10 for a chunk
MAC, counted as the Harborage-MIE Interface, section 10, states. The table
derives the result cycles from the pipeline of section 3.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Segment
     - LANES = 4
     - LANES = 3
     - Limit
   * - Last beat to the last lane phase
     - 1
     - 2
     -
   * - Lane multiply (input, partial products, reduction)
     - 3
     - 3
     -
   * - Result stage into the output register
     - 1
     - 1
     -
   * - Line result valid in cycle
     - 5
     - 6
     - 7
   * - Context stages A, B and C
     - 3
     - 3
     -
   * - Chunk-result queue into the output register
     - 1
     - 1
     -
   * - Chunk result, or a line result of the context group, valid in cycle
     - 9
     - 10
     - 10
   * - Chunk result after its paired line result, valid in cycle
     - 10
     - 11
     -

A write line that gives line result duplicate and closes its chunk's context
sends the pair on mac\_ in successive cycles, the line result first, so the
paired chunk result is one cycle later. It carries status incomplete and no
MAC, so the limit for a chunk MAC does not apply to it.

Three lanes meet the chunk limit with no cycle to spare, so no register may be
added between the result stage and the chunk output register.

7 Memories
==========

The design holds 15 ASAP7 macros. Their signal pins are on the left edge on M4,
and their supply pins are horizontal M4 stripes. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 7 15 9 31

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports
     - Organisation
   * - Granularity map
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 1RW
     - Two per direction, 32 classes of 2 bits per word, 16,384 chunks
   * - Accumulators
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - 1R1W
     - Two per direction, slots 0 to 127 and 128 to 255
   * - Bitmaps
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - 1R1W
     - Two per direction, as the accumulators
   * - Context tags
     - fakeram7_256x34
     - 2
     - 8.93 x 42.0
     - 1RW
     - One per direction, one word per slot
   * - Position powers
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 1RW
     - Address {key slot, j}

The macros cover 6,167 um². A map class write is a read-modify-write of one
word in both copies and takes cycles that no lookup uses. A position-power
write takes a cycle in which no line reads the memory. The map and position
powers keep their contents through a core reset.

The project writes its own simulation models with the macros' LEF pin names,
because fakeram7_128x64 ships none and the fakeregfile model has other ports.
A 1RW model returns read data one cycle after the read and holds it while not
reading. The register file returns the old word when one address is read and
written in one cycle.

The Liberty views are typical only. They give 50 ps setup, 50 ps hold and
218 ps from clock to read data. Their cell delays are derated by 10% at every
corner (240 ps late, 196 ps early), and every timing figure that rests on them
is an estimate.

8 Clocks, modes and resets
==========================

8.1 Clocks and modes
--------------------

The table lists the clocks. They are asynchronous to each other, and a path
between them is bounded to 0.943 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - func
     - shift
     - Use
   * - core_clk
     - 0.943 ns
     - 10 ns
     - Everything except the bridge's management side
   * - mgmt_clk
     - 5.0 ns
     - 10 ns
     - APB3 and the bridge's management side

Setup uncertainty is 28 ps and hold uncertainty 8 ps. Setup is signed off at SS,
0.63 V and 100 °C with 5% on-chip variation, and hold at SS and FF. In shift
mode scan_en and test_mode are 1 and every port has 30% of the period each way.
The table gives the external delays in func, which apply each way on an
interface.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Delay (ns)
     - Edge
   * - wrd\_, rdd\_
     - 0.38
     - South
   * - pad\_
     - 0.33
     - West
   * - exp\_
     - 0.42
     - North
   * - mac\_, vfy\_
     - 0.47
     - North
   * - apb\_
     - 2.0
     - East

Inputs are driven by BUFx2_ASAP7_75t_L and outputs drive 4 fF. Every port is
registered at the boundary except mac_ready and vfy_ready, which reach the
output registers' load enables within 0.943 − 0.47 − 0.028 = 0.445 ns.

8.2 Reset structure
-------------------

Each reset port enters a reset synchroniser in its own domain, and the bridge
takes that domain's synchronous copy into the other domain through a two-stage
synchroniser. The asynchronous copy asserts at once and releases after two
edges, and it gates every ready output and apb_pready. The synchronous copy
passes that copy through two more stages, so it asserts two or three edges
after the port and releases two edges after the asynchronous copy. Every
functional flip-flop takes the synchronous copy as a synchronous reset, so all
of them see assertion and release on one edge, and the flip-flops that drive
the map and position-power SRAMs never see a partial reset. Data registers
without reset are qualified by valid bits that have one. In test_mode the port
drives both copies directly.

A reset of one domain alone has the effects that the Harborage-MIE Interface,
section 14, lists. The core reset clears every queue, pipeline valid bit,
context valid bit, register and word power, and keeps the map and position
powers. The management reset clears only the bridge, on both sides, and the
engine runs on. Either reset clears the bridge's request and acknowledge on
both sides, so an access that is not yet answered ends with PSLVERR and is never
replayed.

8.3 Minimum reset length
------------------------

A reset must last until every flip-flop that it clears has been cleared in
every domain that it reaches, and until the handshake signals that it drops
have crossed into the other domain. The lengths are derived with T\ :sub:`c` =
0.943 ns and T\ :sub:`m` = 5.0 ns.

The core reset reaches the core flip-flops within three core edges for any
pulse, because the asynchronous copy holds for two edges after release. The
bridge's management side samples the synchronous copy on mgmt_clk, so it can
miss a pulse shorter than one management period, which leaves the bridge
waiting forever, and it needs up to four management edges to drop the
request. So core_rst_n must last at least 4·T\ :sub:`m` = 20 ns (22 core
cycles). Every APB output is registered on mgmt_clk, so an answer that the
management side registered before it saw the core reset (at most
3·T\ :sub:`c` + 4·T\ :sub:`m` = 22.8 ns after core_rst_n falls, counted to the
master's sampling edge) completes normally, and the reset then clears what a
write changed. Forcing PSLVERR from the reset port instead would put an
unclocked path on apb_pslverr that the master samples at any phase.

The management reset clears the management side within three management
edges, and its synchronous copy then stays low for at least two management
cycles, longer than the three core edges that the core side needs to drop its
half of the handshake. So any mgmt_rst_n pulse that clears the reset
synchroniser is long enough for the bridge.

The specification's minimum for both resets is 40 ns, eight management cycles
(43 core cycles), about twice the larger bound. An access whose setup phase
starts after mgmt_rst_n rises completes normally. An access whose setup edge
comes within 4·T\ :sub:`c` + 2·T\ :sub:`m` = 13.8 ns (three management cycles)
of the release of core_rst_n may end with PSLVERR and no effect, because the
crossed reset can still hold the management side. Depending on the phase, such
an access can also complete normally.

9 Clock structure
=================

9.1 Structure
-------------

core_clk enters on the east edge near the south-east corner, about 170 um
from the centre of the logic, and reaches 6,080 top registers (base), 52
register clock gates, 23 SRAM clock gates and the clock pins of the four
partitions. Of the top registers 5,006 sit behind the 52 register gates,
and a single gate holds up to 300 registers spread over 126 um of the south
strip. Every SRAM clock pin sits behind a gate of its own (section 18.3). The
stock tree of release 1.0 grew a tree below each gate and a second tree
behind a port buffer on the clock port, and reached its registers 12 to 14
cells below the pin (run r19). The structure below is built by the top's
clock stage from queries of the placed design, in the order of the table,
with the clock port's net as the only input.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 38

   * - Level
     - Cell (SLVT)
     - Fanout and span
     - Place
   * - Root
     - BUFx24
     - trunk
     - at the core_clk pin
   * - Trunk repeater
     - BUFx24
     - one every 90 um
     - on the line from the root to the centre
   * - Centre
     - BUFx24
     - regions, early taps, partition drivers
     - centre of the regions
   * - Branch repeater
     - BUFx12f
     - one load of the centre
     - half way to a load more than 50 um away
   * - Region
     - BUFx16f
     - up to 16 taps and gates in 200 um
     - centre of its loads
   * - Early tap
     - BUFx12f
     - up to 12 early gates and leaves in 80 um
     - centre of its loads
   * - Tap
     - BUFx8
     - up to 10 free leaves in 40 um
     - centre of its leaves
   * - Register gate
     - ICGx4 (a gate or a copy)
     - up to 10 leaves, 160 registers in 40 um
     - centre of its registers
   * - Leaf
     - BUFx3
     - up to 16 registers in 16 um
     - centre of its registers
   * - SRAM gate
     - ICGx2
     - one SRAM clock pin
     - at the pin, on the trunk's end
   * - Partition driver
     - BUFx16f
     - two partition clock pins
     - between the pins, on the centre
   * - Delay
     - HB1xp67 to HB4xp67
     - one
     - ahead of a tap, gate or partition driver

Groups are formed by halving a set at the median of its wider side until no
group holds more pins than its limit or spans more than its span. Each
register gate stands where its group of registers branches: it is copied only
where its registers spread beyond one tap's reach, each copy with the gate's
enable and test enable at the centre of its group, and each copy drives leaves
of its own. A gate and its copies take a tap's place in the structure, so
gated and free registers lie as many cells below the pin, and the tree below
an idle gate stops with it. The registers behind the input ports (section
9.5) get gates and leaves of their own below the early taps. The clock cells
are SLVT, since an SLVT stage is about 15% faster at SS and the share of SLVT
cells stays far below its limit (section 13). Every cell above the gates
toggles in every cycle, so each is the smallest that keeps its level's delay
and slew (section 18.5).

The nets above the taps (root, trunk, centre, branches and regions) are
routed on M6 and M7 and carry a rule of double width and spacing, the tap and
leaf nets any clock layer from M4 to M7. The router of this flow marks every
segment of those nets as tapered to the default width, so the wide rule does
not reach the extracted wires (run r21).

mgmt_clk has a BUFx16f root at its pin and BUFx3 leaves of up to 16 of its
90 registers. In shift mode both clocks run at 10 ns over the same
structures, and the SRAM gates are closed.

9.2 Insertion
-------------

The table gives the delay of each stage along the path to a gated register
near the mean arrival of the base, from the sign-off's extraction of run r25
(a cell's delay with the wire into the next cell; the register at SS is
u_format.mac_data[29], at FF u_format.g_mac_line[0].entry[92], both behind a
region without a branch repeater and one delay cell).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - SS (ps)
     - FF (ps)
   * - Port and root
     - 40
     - 27
   * - Trunk repeater, with the wire to the centre
     - 70
     - 60
   * - Centre, with the wire to the region
     - 68
     - 49
   * - Region
     - 36
     - 23
   * - Delay cells (here the BUFx2 alone)
     - 24
     - 14
   * - Register gate
     - 38
     - 25
   * - Leaf
     - 31
     - 21

That register lies 7 cells below the pin, its leaf included; a branch
repeater and more delay cells lengthen other paths, against 12 to 14 cells
in release 1.0. The balance of section 9.6 delays nine taps and gates in
ten to the arrival of the latest of them (310.1 ps on the global routes of
the base), and the clock report over both levels gives 260.9 to 327.6 ps at
the registers at SS (mean 305.9 ps) and 167.3 to 242.5 ps at all sinks at
FF; the SRAM pins lead at 249.6 ps and later at SS (run r25; release 1.2:
266.7 to 338.0 ps and 189.9 to 243.4 ps).

The plan aims at 280 ps over both levels at SS, and this structure misses it
by construction. The pin lies at the south-east corner 170 um from the centre
of the logic, so two cells and a 170 um trunk precede any branching, and the
centre's net spreads over the core, so that the stages before the region
take about 180 ps at SS. Merging the branch and region stages, or balancing
to the median tap and splitting the late tenth, would take part of the rest;
neither was done in this release.

9.3 Partitions
--------------

``mie_gfmul`` holds 385 registers in 32 x 55 um, 382 of them behind three
gates. Its clock stage copies each gate once for each group of up to 16
registers and drives the 27 leaves (gates, copies and one leaf buffer) from
one BUFx24 at their centre, so its own insertion is 84 ps at SS (the
max_clock_tree_path arc of its slow view at a sharp edge) against 123 to
129 ps in release 1.0 (run r19). The top feeds the partitions' clock pins
from the centre, one driver for each pair, and delays them to the taps'
common arrival less that insertion. The partitions' registers then lie 6 to
22 ps after the mean arrival of the top's registers at SS and 11 to 19 ps at
FF (run r21).

9.4 SRAM clock pins
-------------------

The SRAM clock pins lead the flip-flops that drive their inputs, so that the
SRAMs' 50 ps hold time is met mostly by that lead rather than by padding. In
release 1.0 they led by about 25 ps, and their inputs needed 52 ps of hold
and took 260 hold buffers (run r19). With a lead s at the corner of the
check, the derated SRAM delays of section 7 and the uncertainties of
section 8, the budgets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Expression
     - Budget or margin
   * - Flip-flop to SRAM input, setup at SS
     - T − s − t\ :sub:`setup` − u\ :sub:`setup`
     - 943 − 50 − 50 − 28 = 815 ps
   * - Flip-flop to SRAM input, hold at FF
     - t\ :sub:`hold` + u\ :sub:`hold` − s + derate
     - 50 + 8 − (20 to 39) + 5 = 24 to 43 ps
   * - SRAM output to flip-flop, setup at SS
     - T + s − t\ :sub:`access,late` − u\ :sub:`setup` − flop setup
     - 943 + 50 − 240 − 28 = 725 ps less flop setup
   * - SRAM output to flip-flop, hold at FF
     - t\ :sub:`access,early` − s − u\ :sub:`hold` − flop hold
     - 196 − 39 − 8 = 149 ps less flop hold

A lead made of cells and wire shrinks with the corner: 40 to
60 ps at SS is 20 to 39 ps at FF, where hold is checked, and the derate on
the two uncommon branches below the trunk adds about 5 ps. The launching
flip-flop's clock-to-output and path cover part of the requirement and
padding the rest (206 hold buffers in the base, run r21). The worst input, a
write enable whose launching flop sits on a late leaf, needs 61 ps. Setup at SS keeps at least
62 ps at the SRAM inputs. The window for that lead is 35 to 65 ps at SS,
judged on the parasitics that the sign-off run extracts from both levels,
against the mean arrival at the flip-flops that launch the worst paths into
each pin's inputs. Below 35 ps hold padding grows, and above 65 ps the SRAM
input paths lose setup margin. Release 1.1 judged the window on a placement
estimate, which read the far pins up to 18 ps later than extraction does: the
final of run r21 gave 27.7 to 60.0 ps on that estimate and 38.3 to 78.1 ps
extracted.

Each SRAM clock pin has a gate of its own (section 18.3), which the clock
stage moves to the pin. The gates of neighbouring SRAMs, up to six within
50 um, share a BUFx8 feed, and the six feeds hang on the trunk's end, ahead
of the centre, so that the pins are early enough before any delay and the
trunk's end drives six short loads rather than 23 long wires. The gate takes
the place of the SRAM tap of release 1.2, and the window is held at its
output, the SRAM's pin. The clock stage delays each SRAM gate to 50 ps ahead
of its launching flops, the middle of the window, on its own placement
estimate. Repair after the clock stage can change which flops launch the
worst paths into an SRAM, so the routing stage trims each pin on that
estimate before its hold repair, one hold buffer of about 15 ps added or one
hold buffer shortened by one size (about 10 ps) at a time, until the pin
lies at least 4 ps inside the window, and moves the pins outside 39 to 59 ps
once more on its extraction after detailed routing. The extraction reads the
pins 15 to 30 ps earlier than the placement estimate, so most pins move
once after routing (run r24).

9.5 Port registers
------------------

A port's budget counts from the mean arrival at the registers, through one
reference register whose arrival is nearest that mean. An input delay with a
reference pin gets no credit for the clock path that the reference and the
capturing register share, so the capture's hold requirement is the derate on
both whole clock paths, about 10% of the insertion, plus the uncertainty and
the hold time and the capture's offset from the mean, less the port's path.
In release 1.0 that was 44 to 47 ps at FF for a typical south or west port
register, of which 32 ps were derate, and the input ports took 2,686 hold
buffers (run r19).

Registers whose data input an input port reaches through its buffer and at
most one more cell (2,062 in the base) are grouped into leaves and taps of
their own. These early taps hang on the centre, a level ahead of the other
taps, and the balance delays them to 30 ps ahead of the other taps' common
arrival. Since the early registers are a third of all registers, the mean
moves towards them, and their lead over the mean is about 20 ps by design. On
the extraction of run r21 the early registers lead the mean by 14 ps on
average at SS and 9 ps at FF, from 42 ps ahead to 13 ps behind, because the
balance works on the global routes' estimate and can only add delay. The
sign-off's window for registers on port paths is 5% of the period, 47 ps,
around the mean at every corner; the worst early register lies 5 ps inside
it at SS. The balance can leave an early register beyond the window, so the
routing stage of every top delays the leaf of each port register that leads
the mean of all core_clk registers by more than 4.5% of the period on its own
extraction, with one hold buffer, before the last hold repair. Output-port
registers stay on the common taps: an output's hold
counts from the reference's late arrival to the launch's early arrival and
is met by the register's clock-to-output and the port buffer (19 hold buffers
in release 1.0). mac_ready and vfy_ready drive load enables of registers on
the common taps.

9.6 Balance
-----------

After the structure is placed, the stage routes the design globally and
brings the registers of every tap and register gate to a common arrival T by
delay cells ahead of the drivers that fall short by more than 6 ps, in three
rounds. The delay cells are the kit's hold buffers HB1xp67 to HB4xp67, 15 to
44 ps each at SS: the largest takes the bulk of a shortfall and the one next
to the driver the remainder. T is the arrival that nine taps in ten reach
without delay, so that the latest tenth sets no delay for the rest. Early
taps aim at T − 30 ps, partition drivers at T less the partitions' insertion,
and SRAM gates last, on the placement estimate, at their launching flops less
50 ps. A register gate and its leaves stand one level lower than a tap and
its leaves, so gated and free registers lie as many cells below the pin.

The estimates before routing place the far ends of long clock wires up to
about 10 ps from the extracted arrival. The hold repair of the flow
therefore treats the registers on early taps and the partitions' clock pins
with 3 ps more hold uncertainty, and the first register of each scan chain,
which the scan input reaches over a wire from the east edge, with 5 ps more.
The routing stage then repairs hold once more on its own extraction, after
its last change of the SRAM pins, to the constraints' uncertainty with
0.5 ps in hand (section 18.6). These settings are the flow's alone; the
constraints that sign-off reads keep 8 ps.

9.7 Scan order
--------------

The chains are stitched by location after global placement (section 12). The
clock stage then orders each chain's own elements again by nearest neighbour,
counting a step to a register of another leaf as 20 um more, so that shift
paths run mostly between registers of one leaf, whose skew is small. The
chains keep their ports, the ports' buffers, their lengths and the order of
each synchroniser's stages. In release 1.0, 4,275 of the 7,547 hold buffers
sat on scan inputs (run r19); in run r21, 5,007 of the base's 5,970 chain
links join registers of one leaf and carry 15 hold buffers, and the 963
links between leaves carry about 720.

9.8 Hold requirement by class
-----------------------------

The hold requirement of each class is set by the derates on the clock paths
that the two registers do not share, the uncertainty, the hold time and the
capture's offset from the launch, less the path. In release 1.1 (run r21)
an input port on an early tap that leads needed 16 to 18 ps at FF and a scan
neighbour on one leaf under 15 ps; these were not measured again. In release
1.3 the SRAM pins lead their flip-flops by 27 to 51 ps at FF, so the SRAM
inputs need 12 to 36 ps (section 9.4, run r25). The table gives the
hold-repair cells of each class in the
base top of releases 1.1, 1.2 and 1.3, from ``make power-report`` (runs r21,
r23 and r25); section 18.6 gives the causes of the change.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - 1.1
     - 1.2
     - 1.3
   * - Scan inputs
     - 753
     - 838
     - 808
   * - Input-port registers
     - 1,209
     - 2,020
     - 1,701
   * - SRAM inputs (with those that also pad a register)
     - 345
     - 616
     - 250
   * - Other register data inputs
     - 182
     - 502
     - 225
   * - Partition inputs, output ports and the rest
     - 12
     - 14
     - 13
   * - Total
     - 2,501
     - 3,990
     - 2,997

10 Floorplan
============

10.1 Outline
------------

The outline is a 2:1 rectangle at 44% utilization over all levels with the
SRAMs for the base, and the final must fit it at no more than 48%. The plan
estimates 6,100 um² of cells with three lanes and 6,167 um² of SRAM, so the
trial core is

    (6,100 + 6,167) um² / 0.44 = 27,880 um²,  width = √(2 × 27,880) = 236 um,  height = 118 um.

The estimate was replaced twice. Trial synthesis (run r01) gave 6,819 um² of
cells, 7,374 um² with scan flip-flops, and so an outline of 248.40 x 124.20 um,
which placement then filled to 45.7%. Placement of both levels (run r05) gave
3,853 um² of top cells and 1,028 um² in each of the four partitions, so

    (3,853 + 4 × 1,028 + 6,167) um² / 0.44 = 32,123 um²,

and with 2% kept for the RTL until it froze, the layout outline became
256.50 x 128.25 um (32,896 um², 4,750 sites by 475 rows). Legal placement
filled it to 43.0% (run r10).

The RTL froze at commit e29e471. Its routed layout of both levels (runs r11
and r12) fills the outline to 45.65% with the clock trees, hold buffers, taps
and port buffers counted, which is 15,017 um² over all levels with the SRAMs.
The frozen outline for the base is sized on that routed area:

    15,017 um² / 0.44 = 34,130 um²,  height = √(34,130 / 2) = 130.63 um → 484 rows = 130.68 um,  width = 261.36 um.

So the frozen outline is 261.36 x 130.68 um for both die and core (34,155 um²,
4,840 sites by 484 rows), which the routed cells fill to 43.97%. The final adds about 8% of logic
to the 8,850 um² of standard cells, about 46.0% of this outline against the
48% bound, an estimate. The base is laid out on this outline from run r16 on,
and its routed cells fill it to 44.14% over all levels (make utilization).

10.2 Edges and bands
--------------------

Data flows from south to north. The table assigns the edges.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Placement
   * - South
     - wrd\_, rdd\_
     - Controls and addresses at the west end, data words under the lane row
       word by word, each bit of both streams side by side
   * - West
     - pad\_
     - Low, beside the pad FIFOs
   * - North
     - mac\_, vfy\_, exp\_
     - Within 50 um of the middle
   * - East
     - apb\_, scan, test, clocks, resets
     - From 2 to 86 um

A south strip 16.2 um tall holds the skid registers, arbiter and gearbox, with
the pad FIFOs at its west end. Above it the ``mie_gfmul`` blocks, 32.4 x 54 um
and so taller than wide, stand in a row at 16.2 um with 5.4 um channels, in word
order. Lanes 0 and 1 and the position multiplier stand west of the monitor gap,
and lane 2 (and lane 3 with four lanes) east of it. The position multiplier is
mirrored north to south, so that h and P\ :sub:`j` enter from the combiner and
the key-power SRAM to its north. The word powers sit beside their lanes.

10.3 Monitor keep-out
---------------------

The process and voltage monitor is a 14 um square with a 2 um halo, 18 um in
all, centred at 60% of the width and 25% of the height, that is at
(156.82, 32.67) um. It is a hard placement blockage, rows stop at it, and M1 to
M3 are blocked over it. It falls in the gap between the position multiplier and
lane 2, and the south buses split around it.

10.4 SRAM clusters
------------------

The north band holds the write-direction cluster at the north-west and the
read-direction cluster at the north-east, each with two map, two accumulator,
two bitmap and one tag macro, 2.16 um below the north edge. The read cluster is
the mirror image of the write cluster. Each pair stands MY then R0, so that the
left-edge pins of both face a shared channel of 7 um (map) or 8 um (accumulator
and bitmap), and the tag faces a channel of its own. The key-power SRAM stands
in the middle of the band over the position multiplier, with the context logic
and the output formatter between the clusters.

11 Power grid
=============

The grid has M1 and M2 followpin rails, vertical M5 straps of 0.12 um at 5.4 um
pitch that pick up the rails, and a mesh of M8 (horizontal) and M9 (vertical)
straps of 1.6 um at 10.8 um pitch per net. M5 carries supply only in the
straps and over the SRAMs, so signals keep M1 to M7. ``mie_gfmul`` has the same
rails, with M5 straps at 2.7 um and M8 straps at 5.4 um pitch per net, half the
top's pitches, as its supply pins, and the top's M9 straps cross them. At the
top's pitches the partition dropped 1.52% against its 0.5% share (run r11), and
at half of them 0.40%.

The static drop is at most 3% per rail over both levels, shared as 2.5% at the
top and 0.5% in ``mie_gfmul``, because the drops of the two levels add. Each
SRAM adds to its Liberty power 3 mW (256x64), 2.5 mW (256x34) or 2 mW (128x64
and the register files), 35 mW for the 15 macros.

11.1 Supply pins
----------------

The top's M9 straps are its supply pins, and the chip feeds them along their
length from the layers above. The chip's drop up to the pins is the chip's
budget, and the integration notes state it as a requirement. A feed at the
strap ends alone cannot serve this block. At 127.6 mW over 34,155 um²
(3.7 W/mm²) a sheet fed at its north and south edges drops J·H²·R/8, which for
1.6 um M9 straps on 10.8 um per net at 0.4 ohm a square and H = 131 um is about
31 mV, 4.4%, in M9 alone. With that feed the routed top of RTL e29e471 dropped
5.34% on VDD and 6.66% on VSS (run r15), a figure kept as information for the
chip.

11.2 SRAM band
--------------

Fed over its pins, the same layout still dropped 3.30% on VDD and 3.69% on VSS
(run r15), at the register files of the north band, whose drop lay entirely
below M8. Each register file draws about 7.8 mW on the workload (11.2 mA).
Its M4 supply stripes met only one or two 0.12 um M5 straps per net, and a
strap's stacks to M8, with 54 nm M6 and M7 pads and a single column of seven
cuts on each of V5 (11.8 ohm a cut), V6 and V7 (8.2 ohm), have about 4.4 ohm.
Each carried about 3.1 mA and dropped about 13.6 mV.

Each SRAM therefore has its own straps on both nets, from 1 um inside its west
edge: M5 of 0.216 um and M6 of 0.288 um at 2.16 um per net, and M7 of 0.544 um
at 4.32 um per net, joined at every crossing and to the M8 mesh at every
crossing with it. A halo of 1 um keeps the core's M5 straps and their stacks
off the macros. The table gives the path of one register file (11.2 mA,
33.6 um tall, crossed by three M8 straps of each net).

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Step
     - Parallel paths
     - Drop (estimate)
   * - M4 to M5
     - 176 crossings of two V4 cuts (5.9 ohm each)
     - 0.4 mV
   * - M5 to M6
     - about 60 crossings of three V5 cuts (3.9 ohm each)
     - 0.7 mV
   * - M6 to M7
     - 30 crossings of 28 V6 cuts
     - 0.1 mV
   * - M7 straps
     - two straps a net, segments of 10.8 um at 0.74 ohm/um, 1.9 mA each
     - 1.9 mV
   * - M7 to M8
     - six crossings of 147 V7 cuts
     - 0.1 mV

That is about 3.2 mV, or 0.5%, against the 2.5% share. The 256x64 map SRAMs
have twice the straps. The band's straps take about a third of the M5 to M7
tracks over the macros, where only the wires that cross the band run. The
routed top on the frozen outline reads 3.3 mV at its register files and
drops 1.42% on VDD and 0.88% on VSS in all (run r16). The worst point is a
cell in a pin channel between two SRAMs, whose rails run to the nearest core
M5 strap outside the halos.

12 Test and clock gating
========================

The design has full scan with 16 chains. Chain 15 holds the mgmt_clk
flip-flops, and chains 0 to 14 hold the core_clk flip-flops, balanced within
10%. After placement the chains hold 7,615 scan flip-flops, and the core chains
are 501 to 502 long (run r06). Each ``mie_gfmul`` has one chain, stitched as a segment of one top chain.
Chains are stitched after placement by location and ordered again by clock
leaf after the clock tree (section 9.7). The scan flip-flop SDFHx1 has
only an inverted output, so chains invert. No chain ends on a synchroniser's
first stage, because a capture there is not repeatable. In test_mode the reset
synchronisers are bypassed and the reset ports drive the flip-flops.

Clock gates are ICG cells behind ``mie_clock_gate``, with the test enable on
scan_en, so that every gated flip-flop shifts. The SRAMs' clock gates are
the exception: their test enable is tied low and scan_en closes them, since
the SRAMs hold no scan state (section 18.3). The lane and position-multiplier
stages are gated by their valid bits. The wide registers of the ingress, word
powers, combiner and map are gated by their load enables, and the result output
registers by their ready inputs.

13 Threshold voltages
=====================

The base uses LVT cells. SLVT cells are allowed only on paths that need them,
at most 32% of all cells over both levels, counted on the final netlists by the
project's own scripts. The lanes are wire-bound, so congestion and the SLVT
share are traded against each other there first.

14 Final revision
=================

The final revision adds live key rotation, about 8% more logic ahead of the
lanes. It is built as a patch on a copy of the frozen RTL and testbench and
placed on the base's floorplan database with the same outline, pins, macro
positions and power grid. ``mie_gfmul`` is unchanged. ID reads 0x4D49_4502.
The behaviour at the ports and registers is given in the Harborage-MIE
Interface, section 16.

14.1 Key slots
--------------

Each of the two key slots has a set of word powers K^1 to K^8 in flip-flops
and 64 position powers in the key-power SRAM at {slot, j}. A slot is retired,
active or draining. Software loads a retired slot and activates it, and later
drains it. A draining slot serves the contexts open on it and opens no new
one. It becomes retired once nothing of it is open, in flight or waiting to
start, and only a retired slot accepts power writes, so no line that uses a
slot's powers ever sees them change.

14.2 Key class of a line
------------------------

The skid buffer stores each beat with its slot's state at the edge that
accepts it, and a line keeps the state stored with its first beat. At line
start that state gives the line one of three classes, as the table shows. An
expected chunk MAC takes its class from the state at admission and keeps it in
its queue entry.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Stored state
     - Class
     - Treatment
   * - Active
     - Opener
     - Hashed, may open a context
   * - Draining, slot serving
     - Member
     - Hashed, merges only into an open context of its chunk and slot. A fine
       or partial line gets status key in the classification stage.
   * - Draining, slot not serving, or retired
     - Refused
     - Status key at start, never presented to the lanes, not counted

A draining slot is serving while its opener count (section 14.4) is not zero.
A chunk whose first line was accepted before the drain therefore keeps its
right to open however long the line waits for its pad, and stage B opens a
context only for an opener, so no context can open on a slot that is retired
or draining. A fine member line is hashed and its hash dropped, because its
class is known only after phase 0 has been loaded; section 3's rule that a line
with status key is kept from the lanes holds in the final for refused lines.

14.3 Contexts
-------------

Each context records its key slot in tag bit 27, from the operation that
opened it. A later line or expected chunk MAC of that chunk with another key
slot clashes with the context. An opener closes the context with chunk result
incomplete and opens it again with itself in the same operation, writing the
tag with its own slot in stage B, so a stale context of the old key never
blocks a chunk that was written again under the new key. A member gets status
key. In the write direction it also closes the context with chunk result
incomplete, as a duplicate write line does, because the chunk's memory has
changed. That pair travels as one chunk-result queue entry whose line half
carries key or duplicate. A partial write, and a write line refused at start,
close an open context of their chunk whatever its key slot.

14.4 Drain counters
-------------------

The unit ``u_drain`` (mie_drain) keeps two counters for each slot. The opener
count holds the slot's open contexts and its openers in flight, and the member
count holds its members in flight. Refused lines and expected MACs are not
counted, so refused traffic never holds a slot. The table lists the events.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Event
     - Point
     - Opener count
     - Member count
   * - Line starts as an opener, or expected chunk MAC admitted as one
     - Start, admission
     - +1
     -
   * - Line starts as a member, or expected chunk MAC admitted as one
     - Start, admission
     -
     - +1
   * - Counted line leaves without a context operation
     - Result stage
     - −1 for an opener
     - −1 for a member
   * - Context operation of a counted line or MAC leaves
     - Stage C
     - −1 for an opener
     - −1 for a member
   * - Context opens
     - Stage C
     - +1 for the operation's slot
     -
   * - Context closes or completes
     - Stage C
     - −1 for the slot in its tag
     -

Up to four increments and five decrements can fall on one slot in one cycle.
They are registered and applied together in the next cycle. The opener count
is 10 bits, for 2 × 256 contexts and the few openers in flight, and the member
count is 5 bits. A draining slot becomes retired at the edge that ends a cycle
in which both counts, with the registered events applied, are zero, no beat
of the slot accepted while it was active is in the skid buffer, and no line of
the slot starts and no expected chunk MAC of it is admitted. A line is counted
from the cycle in which it starts, so a retirement never overtakes it. The
serving bit is registered, so a member that starts two cycles after the last
opener left can still be counted. It is then refused in stage B, which only
delays the retirement by the pipeline depth.

14.5 Drain and the sweep
------------------------

Contexts of a draining slot end by completion or by the sweep. A drain is
refused while SWEEP_INTERVAL is 0, and SWEEP_INTERVAL cannot be set to 0 while
a slot is draining, so every drain ends. With age setting A and interval I a
draining slot retires at most (A + 1)·256·I cycles, plus the waits of the sweep
steps, after its last context opened. Its last context is opened by a line or
MAC accepted before the drain, or by an opener that was waiting in the skid
buffer for its pad.

14.6 Key commands
-----------------

Each state field of KEY_CTRL is written as a command: 0 leaves the slot, 1
activates a retired slot and 2 drains an active one. A command that finds the
slot already in the asked state or past it changes nothing and is not an
error, so software can repeat a write that a reset interrupted. Activating a
draining slot and the code 3 are refused. A write is judged against the states
before its edge, and a retirement on the same edge stands, which cannot
conflict because a command changes only a retired or an active slot.

14.7 Lane power select
----------------------

Each lane's power is selected by phase in both sets, from flip-flops, and then
by the line's key slot. The slot of a starting line is that of the chosen
stream's head beat, which is known only with the arbitration, so the slot
select comes last: a 2:1 mux per power bit behind a select tree of 192 loads
with three lanes. In the later phases the slot comes from the line descriptor
register. The phase-0 inputs must still load at edge 1, because the chunk
result has no cycle to spare (section 6). The powers must therefore reach the
partition's in_b pins within the 613 ps that the partition's port budget
leaves to the top, like the arbitrated words on in_a, which take the same
arbitration through a select tree of their own. The budget is checked by the
final's flat timing through the lanes' in_b pins.

15 Spare cells
==============

The top of each revision carries a pool of spare cells in its base layers, so
that a late functional fix can be made in the metal and via layers alone. The
pool is placed by the spare stage of the top's layout after global placement
and before repair and the clock structure.

15.1 Mix
--------

The mix follows the cells that a small control fix needs: a flag or a state
bit with its set, clear and reset terms, a compare of a few bits, an address
decode, and a changed read or select term. The metal revision's change is of
that kind (section 16), and its mapping onto these cells sets the size of a
change. The table lists one cluster.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 52

   * - Kind
     - Cell
     - Count
     - Use
   * - inv
     - INVx1_ASAP7_75t_L
     - 4
     - Polarity, and the select inverter of the multiplexer
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 4 each
     - Any function of two inputs with the inverters
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 2 each
     - Set, clear and reset terms of a flag in one cell
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 1 each
     - Two-term enables and read-data terms
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - 1 each
     - Compares, and a changed bit of an existing term
   * - mux2
     - AO22x1
     - 1
     - 2:1 multiplexer with an inverter, since the kit has no MUX2 cell
   * - buf, bufx4
     - BUFx2, BUFx4
     - 1 each
     - A new net over a long distance, or delay for hold
   * - flop
     - SDFHx1
     - 1
     - A new register, scan-capable as every functional flip-flop
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     - A constant that the fix changes, such as an identifier bit

Every cell is LVT. The cluster holds 26 spares and a holding TIELOx1, in
2.79 um² (a row of 10.3 um, set out in four rows of at most 3 um). The
metal revision's change, mapped onto these masters, takes 6 NAND2, 5 NOR2,
4 inverters, 2 AOI21, one OAI21, one OAI22 and the flip-flop, so the
two-input gates and inverters come four to a cluster and the AOI21 and OAI21
two: a change of that size then draws on two or three clusters near its
logic, and three of them on the clusters around one block.

15.2 Size and places
--------------------

The pool is at least 1.5% of the top's other placed cells. The stage counts the
top's cells at global placement and sizes the pool for 1.3 times that count,
the growth to the routed top in release 1.1 (19,633 to 24,397 cells in the
base, 21,015 to 27,167 in the final). Three changes of the size of the metal
revision's change take about a tenth of the pool (63 of 598 spares in the
final), so reach, not size, decides how many clusters stand.

Clusters are placed by query of the globally placed design. Candidate places
lie on a grid of 0.54 um across the rows and 2.16 um along them, each with a
footprint of 3 x 2.16 um in rows and clear
of the macros by 1 um, of every placement blockage (the monitor keep-out and
the pin bands of the partitions), and of the SRAM pin channels. A pin channel
is the band in front of an SRAM's pin edge out to the next macro, at most
12 um, over the SRAM's height and 1 um beyond. The finer step across the rows
lets a footprint into the 5.6 um channels between the partitions, where the
placer puts registers up to 27 um from a channel's ends. The registers are
counted in bins of 2.16 um, and clusters are chosen greedily, each at the
candidate that
reaches the most registers not yet reached within 26 um (Manhattan). This
leaves about 4 um for legalization and the cluster's own extent within the
30 um aim. Further clusters, until the pool's size is reached, go to the
candidate farthest from the clusters so far. Registers that the placer put
inside an SRAM pin channel are reached from the channel's mouth, so their
distance is longer and is stated on its own. They are not all the SRAM's own:
in the final about 240 of them belong to the output formatter, the result-port
registers among them, since the result ports lie on the north edge over the
SRAM band.

The table gives the pool of each revision, as the spare stage and ``make
cell-counts`` report it on the routed top of run r23.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Final
   * - Clusters for reach, clusters placed
     - 19, 19
     - 23, 23
   * - Spares (holding ties aside)
     - 494
     - 598
   * - Share of the top's other placed cells
     - 1.90%
     - 2.19%
   * - Farthest register outside the SRAM pin channels
     - 26.0 um
     - 26.1 um
   * - Registers inside SRAM pin channels, farthest
     - 669, 39.1 um
     - 556, 41.5 um
   * - Pool area, share of the core
     - 52.9 um², 0.16%
     - 64.1 um², 0.19%

The base needs fewer clusters for the pool's size than for reach, and the
final as many. Three changes of the metal revision's size, bound on the
metal revision's layout to the nearest free spares, lie at most 31.3 um from
the centroids of their pins (Harborage-MIE Design Review, section 4).

15.3 Holding
------------

Every input of a cluster's spares is tied to the cluster's holding TIELOx1,
and no output is connected, so an unused spare draws only leakage and its
inputs never float. Each spare is placed FIRM after legalization, so that no
later legalization moves it, and carries dont_touch, so that repair, resizing,
buffering and removal leave it and its tie net alone.

The spare flip-flops are an exception to the dont_touch of the placement
stage. Their clock pins join core_clk at the spare stage, so the clock
structure gives them leaves by location like any free register, and a new
register is clocked as its neighbours are with no clock change in metal and
its hold settled in the base layers. The tree builder refuses a dont_touch
cell, so the flip-flops are held from the timing stage after the clock
structure on. Their D, SI and SE pins are tied, and their outputs are open,
so they sit in no scan chain until a change uses one. The kit's scan
flip-flop has no reset pin, and every functional register of the design takes
its reset through its D logic, as a new one does. No spare is clocked by
mgmt_clk. A fix in the management domain would move a spare flip-flop's clock
pin to a mgmt_clk leaf in metal.

``mie_gfmul`` carries no spares. Its function is the carry-less multiply and
reduction, fixed by the field and checked against the reference model, a fix
inside it would change all four copies and their timing views, and its core
is filled to the density that its wire-bound lanes allow.

16 Metal revision
=================

The metal revision ``mie_metal`` is the final revision with the register
change of the Harborage-MIE Interface, section 17, made on the final's routed
database in the metal and via layers alone. Every cell, fill cell and place of
that database stays, the change uses spare cells alone, and M8, M9, V7 and V8,
which carry only the power grid, keep their shapes.

16.1 Derivation
---------------

The change is derived from two netlists: the final's routed netlist and the
full synthesis of the patched RTL, which is also the reference of the
sign-off's equivalence check. Registers keep their names through synthesis
and the scan swap, so the two are compared register by register, and at the
inputs of the macros and partitions and at the outputs. Each compare point is
simulated over 4,096 random patterns of the boundary that both netlists share
(register outputs, input ports, macro and partition outputs), and a point
whose signatures agree is proved equal by a SAT solver on its cone. A point
that differs is a changed register, and a register that only the new netlist
holds is a new one.

The new D logic of each changed or new register is copied from the new
netlist only as far as the nets that the final already holds. A new net whose
function equals that of an old net, or its complement, proved as above, is
taken from the old net, so that only the logic that the RTL change adds is
copied. An input port is read at the net that its port buffer drives, since
every port drives its buffer alone.

16.2 Mapping and binding
------------------------

The copied logic is mapped by synthesis onto the spare masters alone, every
other cell barred. A gate whose master no cluster holds stops the stage with
its name.

Each gate is bound to the nearest free spare of its master, measured from the
centroid of the pins that it connects: the drivers of the old nets that it
reads, the changed register that it feeds, and the gates already bound. Gates
with the most known neighbours are bound first, and the others' centroids are
then averaged again. A net on a path with less than 150 ps of setup slack in
the final counts eight times in the centroid, so that the gate that reads it
is bound as near its driver as a spare allows (section 16.4). A new register takes a spare
flip-flop on the same clock. No spare farther than 60 um from its centroid is
taken, and a gate with no free spare of its master within that reach stops
the stage with the master and the place.

16.3 Rewiring and scan
----------------------

The pins of a used spare leave the cluster's holding tie for the nets of the
change, and each changed register's D pin moves to its new logic. No cell is
added, removed, moved or resized, and the logic that drove the old D pin
stays in place. A new register takes its shift enable from the nearest net of
the scan_en tree and is spliced into the nearest chain link on its own clock
(A.QN to B.SI becomes A.QN to the spare's SI and the spare's QN to B.SI),
preferring a link whose B hangs on the spare's own clock leaf, whose hold was
repaired against the same arrival. A link out of a synchroniser's first stage
is never taken. The chain grows by one flip-flop and its polarity flips, which
the scan report states.

16.4 Timing and routing
-----------------------

Timing is repaired only by rewiring and spare buffers. Where the placement
estimate leaves a register of the change less than 30 ps of hold slack, the
nearest spare BUFx2 goes ahead of its D pin. The 30 ps cover the difference
between the placement estimate and the routed wires, which took 14 ps from the
new register's hold slack on the trial layout (46.2 ps estimated, 32.0 ps
routed).

The set path of KEY_REFUSED reads mac_ready and vfy_ready, whose paths to the
result registers are the worst setup paths of the design. The ready ports'
buffers lie in the pin channel of the key-power SRAM, more than 30 um from
any spare, so the gates that read them add a wire of that length to the
ready nets. Among nets of the same function the binding reads the one with
the strongest driver, and the record of the change gives each path of less
than 150 ps of setup slack in the final with its slack after the change.

Every net whose pins changed, the holding ties of the used spares among them,
loses its wires and is routed again, after an incremental global route, on M2
to M7. The router may also move the wires of a few neighbouring nets to make
room, and the record of the change lists every net whose wires differ, on
the two DEFs, with the layers whose shapes differ. The sign-off's frozen
table holds M8, M9, V7 and V8 and every cell and place of the final.

17 Reference model
==================

A transaction-level model of the whole engine in Python (model/mie_model.py)
implements the field arithmetic, line hash, line and chunk MACs with pads,
verify, the map classes, both directions' contexts with the slot fold, every
status code, the sweep, enable and disable, malformed lines and the registers.
Lines, pads, expected MACs and register accesses go in, and results come out in
the order of their causes. The model also runs as the final revision, with a
word-power set per key slot, key slot states, the key class of each line and
draining. It generates the known-answer vectors in
tests/cases, which ``make cases`` regenerates and compares, and ``make
model-test`` runs its self-test.

18 Power
========

18.1 Workload power by part
---------------------------

The workload power is the sign-off's power of the routed netlist at TT on the
testbench's sustained workload (section 5), with each SRAM's fixed figure of
the requirements (3 mW for 256x64, 2.5 mW for 256x34 and 2 mW for 128x64)
added to its Liberty power, and each partition at the power of its own
sign-off run. Every figure that rests on the SRAM views is an estimate. The
table gives release 1.2 by part (run r23).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - Base (mW)
     - Final (mW)
   * - SRAM Liberty power (clock pins, data pins, leakage)
     - 67.57
     - 67.56
   * - SRAM fixed figures
     - 35.00
     - 35.00
   * - Partitions (four ``mie_gfmul``)
     - 17.73
     - 17.73
   * - Clock network
     - 5.55
     - 6.27
   * - Registers
     - 2.41
     - 2.41
   * - Logic
     - 1.96
     - 1.73
   * - Hold-repair cells
     - 0.40
     - 0.40
   * - Total
     - 130.61
     - 131.09

Of the SRAMs' Liberty power, 65.6 mW is the energy of their clock pins:
1.345 pJ for each edge of each of the 23 clock pins, 2.85 mW a pin at
1.06 GHz, charged whether or not the port is enabled. Leakage of all cells
is 2.0 mW, 1.9 mW of it in the SRAMs.

These abstract SRAM views charge their full clock energy on every edge,
enabled or not, so most of the saving of the SRAM clock gates rests on that
model. A compiled memory spends far less in a deselected cycle than in an
access, and in silicon the gates save only that smaller part together with
the clock wire and pin load up to the macro. The power figures of this
section are estimates.

18.2 SRAM ports in the workload
-------------------------------

The table gives the share of the workload's cycles in which each SRAM port is
enabled (run r23, the sign-off's activity of the enable pin).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Port
     - Direction 0
     - Direction 1
   * - Accumulators and bitmaps of half 0, read
     - 3.9%
     - 5.2%
   * - Accumulators and bitmaps of half 0, write
     - 3.9%
     - 5.1%
   * - Accumulators and bitmaps of half 1, both ports
     - 0%
     - 0%
   * - Context tags
     - 4.1%
     - 5.4%
   * - Granularity map, half 0
     - 3.5%
     - 2.1%
   * - Granularity map, half 1
     - 0%
     - 0%
   * - Position powers (one macro)
     - 9.4%
     -

The workload's slots all fall in half 0 (slot bit 7 clear) and its chunks in
the lower half of the map window. A workload spread over both halves splits
the same accesses between the halves, since every access goes to exactly one
of them, so the sum of the enabled shares, and with gated clocks the SRAM
power, stays the same.

18.3 SRAM clock gates
---------------------

Each SRAM clock pin has its own clock gate inside its SRAM wrapper, an ICG
cell behind ``mie_clock_gate``. The gate of a single-port SRAM is enabled by
the port's chip enable. The two ports of each register file are gated apart,
the write clock by the write enable and the read clock by the read enable.
The SRAMs' own enable pins stay driven by the same enables, so that the
macro sees an enabled edge exactly where it did before.

The gates are closed for the whole of scan shift: each gate's enable is the
port's enable and not scan_en, and its test enable is tied low. The SRAMs
hold no scan state, and the ports' enables are driven by flip-flops that
shift random data, so an open gate would write random words into the map and
the position powers and spend SRAM clock energy at the shift rate for
nothing. The contents therefore survive a shift. In capture cycles scan_en is
low and the SRAMs are clocked as in function, on enables, addresses and data
that the shift loaded, so a capture cycle can write the map or a position
power. Software loads both again after a scan test.

A gated port takes no clock edge in an idle cycle. The SRAM models and
Liberty views change their read data only on an enabled read edge, so read
data held across idle cycles is held across gated cycles in the same way.
The enables are low during and after either reset: the core reset clears the
registers that form them, and a management reset alone does not reach them.
The gate's latch follows its enable while the clock is low, so the first
enabled cycle after a reset passes its edge.

18.4 Enable timing
------------------

The clock stage places each SRAM gate, an ICGx4, at its SRAM's clock pin in
the place of the SRAM's tap (section 9.4). The gate's clock pin then leads
the SRAM pin by the gate's own delay d\ :sub:`g` into the SRAM's 25 fF clock
pin and its wire, 48 to 49 ps at SS and 26 to 27 ps at FF, and leads the
launching flip-flops by s + d\ :sub:`g`. An enable must meet the gate's setup
t\ :sub:`icg` (about 40 ps at SS) at that earlier edge, against the SRAM's own
50 ps at the pin. The budget of an enable path at SS is therefore

   T − s − d\ :sub:`g` − t\ :sub:`icg` − u\ :sub:`setup` = 943 − 50 − 49 − 40 − 28 = 776 ps,

against 815 ps for the same path into the SRAM pin. An enable that the tag
SRAM's own read data forms (a tag write after the compare) starts at the
SRAM's derated access time, 240 ps after the SRAM's pin, which leads the
flops by s, so its budget is 240 − 50 = 190 ps shorter. The table gives the
worst setup slack of each kind of enable at its gate at SS, over every
launch, the SRAM-launched ones among them, and the worst hold slack at FF,
on the sign-off's extraction of the base of run r25, with the slack into
the SRAM pin in release 1.2 (run r23) for comparison.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Port
     - Enable
     - SRAM pin, r23 (ps)
     - Gate setup, r25 (ps)
     - Gate hold, r25 (ps)
   * - Context tag
     - issue of a non-key operation, or a tag write
     - 76.2
     - 125.1
     - 136.0
   * - Granularity map
     - lookup of a class inside the window, or a class write
     - 89.9
     - 135.1
     - 152.3
   * - Position powers
     - position read or write
     - 290.2
     - 201.2
     - 158.7
   * - Accumulators and bitmaps, read
     - issue of a line or expected-MAC operation
     - 274.2
     - 181.4
     - 148.7
   * - Accumulators and bitmaps, write
     - store of a context
     - 478.1
     - 514.8
     - 104.0

Every enable fits, so none is formed a cycle earlier. The enable is ANDed
with the inverse of scan_en, which is constant in function, and the
synthesis merges that term into the enable's last gate. Hold is met with
room because the gate's clock leads the launching flip-flops by
s + d\ :sub:`g`. The gates' clock pins see edges of at most 16 ps at SS.

18.5 Clock network
------------------

The clock network's power is the power of every cell whose output reaches
clock pins (buffers, delay cells and clock gates), with the switching power
of the nets that they drive; the registers' own clock pins count with the
registers. ``make power-report`` reads it by stage from each revision's
layout and its sign-off power, and ``make signoff`` prints it for every
revision. The table gives release 1.2 (run r23).

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 14

   * - Stage
     - Base cells
     - Base (mW)
     - Final cells
     - Final (mW)
   * - Root, trunk repeater, centre
     - 3
     - 0.14
     - 3
     - 0.15
   * - Branch repeaters
     - 14
     - 0.41
     - 21
     - 0.66
   * - Regions
     - 4
     - 0.15
     - 5
     - 0.18
   * - Taps
     - 56
     - 1.12
     - 69
     - 1.35
   * - Early taps
     - 16
     - 0.45
     - 22
     - 0.51
   * - Leaves
     - 119
     - 1.05
     - 131
     - 1.13
   * - Register gates and their copies
     - 533
     - 0.52
     - 604
     - 0.54
   * - SRAM taps
     - 23
     - 0.52
     - 23
     - 0.52
   * - Delay cells
     - 268
     - 1.11
     - 277
     - 1.17
   * - Partition drivers, management clock
     - 19
     - 0.08
     - 14
     - 0.07
   * - Total
     - 1,055
     - 5.55
     - 1,169
     - 6.27

Three things made it twice release 1.0's 2.48 mW. The gates copied to their
register groups stood at the leaves, so the tree above every gated register
toggled in every cycle, and the gates' clock pins themselves (2.35 fF each,
four times a buffer's) added 481 loads. The 23 SRAM taps and their 109 delay
cells fed clock pins that are idle in over 90% of the workload's cycles. The
delay cells of the balance, BUFx4 at about 16 ps a cell, spent about as much
as the taps.

The structure of section 9 changes all three. The gates stand where their
groups branch, with leaves of their own below them, so an idle gate stops its
whole subtree and only its own clock pin toggles. The SRAM gates take the SRAM
taps' place, on six shared feeds. The balance uses the kit's hold buffers,
which give 17 to 48 ps at SS into a small load for about a third of the
energy of the smallest buffer, behind a BUFx2 next to each balanced input,
and every cell above the gates is the smallest that keeps its level's delay
and slew. The table gives release 1.3 (run r25) by the same stages.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 14

   * - Stage
     - Base cells
     - Base (mW)
     - Final cells
     - Final (mW)
   * - Root, trunk repeater, centre
     - 3
     - 0.14
     - 3
     - 0.14
   * - Branch repeaters
     - 11
     - 0.21
     - 14
     - 0.27
   * - Regions
     - 8
     - 0.21
     - 11
     - 0.27
   * - Taps
     - 26
     - 0.24
     - 25
     - 0.23
   * - Early taps
     - 7
     - 0.20
     - 6
     - 0.17
   * - Free leaves
     - 124
     - 0.62
     - 125
     - 0.64
   * - Register gates and their copies
     - 172
     - 0.17
     - 196
     - 0.18
   * - Leaves below the gates
     - 540
     - 0.11
     - 626
     - 0.08
   * - SRAM gates and their feeds
     - 29
     - 0.10
     - 29
     - 0.10
   * - Delay cells
     - 228
     - 0.40
     - 396
     - 0.62
   * - Partition drivers, management clock
     - 18
     - 0.06
     - 14
     - 0.06
   * - Total
     - 1,166
     - 2.45
     - 1,445
     - 2.76

The leaves below the gates, 540 in the base, take 0.11 mW, since their gates
are enabled in at most 14% of the workload's cycles. The free leaves drive the
1,074 registers that no gate holds and toggle in every cycle; they are now
the largest part.

18.6 Hold-repair cells
----------------------

The hold repair of the flow names its cells, so ``make power-report`` counts
them in each layout by the class of the endpoints that they pad. The table
gives the base's top in releases 1.1 and 1.2 (runs r21 and r23).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Class
     - 1.1
     - 1.2
   * - Scan inputs
     - 753
     - 838
   * - Input-port registers
     - 1,209
     - 2,020
   * - SRAM inputs (with those that also pad a register)
     - 345
     - 616
   * - Other register data inputs
     - 182
     - 502
   * - Partition inputs and the rest
     - 12
     - 14
   * - Total
     - 2,501
     - 3,990

The rise of 1,489 cells was taken apart by rerunning release 1.2's stages on
copies of its own databases, each change of that release undone alone and in
turn (release 1.1's stages rebuilt run r21's databases byte for byte). A
change of the SRAM offset by 2 ps moves the total by 100 to 300 cells, so the
shares below are means over a sweep of clock-stage states with and without
the spares, each followed by the later stages, with their standard errors.
Every hold repair call also pads endpoints that meet hold with little to
spare, up to 0.6% of the area a call, whether or not any endpoint fails; a
repeat of the routing stage's round with nothing changed added 472 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cause
     - Cells
     - Mechanism
   * - Spare clusters
     - +644 (74)
     - With the spares in, the input-port registers' clocks read 25 ps later
       on the global routes than on the placement estimate, against 13 ps
       without; the eco stage pads on the estimate and leaves about 700 port
       endpoints under the margin to the routing stage, against 35.
   * - Second hold round of the routing stage
     - +525 (50)
     - Padding of narrow endpoints on the new global routes; the round found
       1 to 4 failing endpoints
   * - SRAM offset of 50 ps in place of 70 ps
     - +175 (93)
     - The clock stage left 11 of 23 SRAM pins 1 to 22 ps ahead of their
       flops, the eco stage padded their inputs, and the routing stage's trim
       then moved the pins
   * - SRAM trims of the routing stage
     - +56 (97)
     - Not told from zero
   * - Launch arrival from flip-flops alone
     - 0
     - The databases came out the same bit for bit

The flow of release 1.3 repairs each cause where it arises. The second round
is gone: the routing stage repairs hold once on the global routes, moves the
SRAM pins on its extraction after detailed routing, and then pads only the
endpoints that that extraction finds within 0.5 ps of the constraints' hold,
with only the new cells placed and routed. With that repair on the
extraction at the end, the estimates' error no longer needs the wide margins
that put the port endpoints under the margin: the eco and routing stages give
port registers and partition pins 3 ps more hold uncertainty in place of
10 ps, and the chains' first registers 5 ps in place of 20 ps. The SRAM
offset stays at the window's middle. A trim of the SRAM pins ahead of the
eco stage's hold repair, at the offset's cause, gave 2,897 cells in the base
and 3,789 in the final, within the scatter, and was not kept. The spares
stay where section 15 places them. The table gives each step on trial
builds of run r24, and the release.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Flow
     - Base
     - Final
   * - Release 1.2's stages on the new clock structure (sign-off run of run r24)
     - 3,920
     -
   * - One round on the global routes, repair on the extraction at 0.5 ps
     - 3,462
     - 4,070
   * - The same with 3 and 5 ps of extra uncertainty in place of 10 and 20 ps
     - 2,907
     - 3,600
   * - Release 1.3, with the clock structure's last changes (run r25)
     - 2,997
     - 3,297

18.7 Saving
-----------

The saving follows part by part from sections 18.2 to 18.6. The SRAMs' clock
energy becomes 2.85 mW times each pin's enabled share, 0.607 of one pin in
all, 1.73 mW against 65.6 mW; the sign-off read 1.75 mW of SRAM internal
power in the base (run r25). The clock network falls by the stages of
section 18.5 and the hold-repair cells by the cells of section 18.6. The
table gives the base by part in release 1.2 (run r23) and release 1.3 (run
r25); the final and the metal revision read 63.0 mW (integration notes,
power section).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - 1.2 (mW)
     - 1.3 (mW)
   * - SRAM Liberty power
     - 67.57
     - 3.69
   * - SRAM fixed figures and partitions
     - 52.73
     - 52.73
   * - Clock network
     - 5.55
     - 2.45
   * - Registers
     - 2.41
     - 2.41
   * - Logic
     - 1.96
     - 2.03
   * - Hold-repair cells
     - 0.40
     - 0.31
   * - Total
     - 130.61
     - 63.63

The SRAM figure rests on the abstract views (section 18.1), so in silicon
the saving is the difference between a compiled memory's deselected and
clocked cycle, far less than the table shows.

19 Speed grade at 1.2 GHz
=========================

19.1 Grade
----------

Three lanes take a line every three cycles, so at 1.2 GHz (0.833 ns) they
carry 64 B / (3 × 0.833 ns) = 25.6 GB/s, the pseudo-channel's peak, with no
fourth lane. The speed grade ``mie_fast`` is a new mask set with the metal
revision's function (STATUS.KEY_REFUSED, ID 0x4D49_4503) laid out on every
layer. It keeps the base's outline, pins, pin order, macro places and power
grid, so it fits the same die slot: its layout starts from the base's start
as the final's does, and its sign-off holds it to that start. Its partition
level is ``mie_gfmul_fast`` (section 19.7). The RTL, testbench and patches of
the released levels stay as they are, and the speed grade's RTL is the metal
revision's with ``eco/fast_rtl.patch``, which holds no change (section 19.4).

The clocks, modes and port prefixes are those of section 8. core_clk is
0.833 ns in the functional mode, with 28 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation, setup at SS and hold at SS and FF.
mgmt_clk stays at 5.0 ns and scan shift at 10 ns. The crossing bound between
the clocks is one core period, 0.833 ns, in both modes.

19.2 Port budgets
-----------------

Each interface keeps its share of the core period, rounded up to the next
picosecond, with the same driver and load. The APB's budget counts against
mgmt_clk and does not change. The table gives the budgets.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Interface
     - 0.943 ns
     - Share
     - 0.833 ns
   * - wrd\_, rdd\_
     - 380 ps
     - 40.30%
     - 336 ps
   * - pad\_
     - 330 ps
     - 35.00%
     - 292 ps
   * - exp\_
     - 420 ps
     - 44.54%
     - 372 ps
   * - mac\_, vfy\_
     - 470 ps
     - 49.84%
     - 416 ps
   * - apb\_
     - 2.0 ns
     -
     - 2.0 ns

The constraints leave mac_ready and vfy_ready 0.833 − 0.416 − 0.028 =
0.389 ns to the output registers' load enables, counted from the reference
register's arrival. The path itself has less: the worst endpoint, the line
credit of direction 1, lies 52.9 ps ahead of the reference and takes
36.7 ps of setup, which leaves 299.4 ps for its 254.5 ps path (first trial
of run r26).
Every register on a port path must lie within 5% of the period, 41.65 ps,
of the clock's mean arrival at every corner, as the sign-off judges it: the
mean over every core_clk sink of the top, each taken at the middle of its
early and late arrival (section 19.6). The scan ports keep 30% of their clock each way
in both modes, 250 ps of the core period in the functional mode.

19.3 Paths of the metal revision at 0.833 ns
--------------------------------------------

The metal revision of release 1.3 (run r25) was timed at 0.833 ns on its
routed top and partition, with the sign-off's extraction and the functional
constraints of section 19.2 (``make path-classes``, flat over both levels).
Each endpoint belongs to one class: the SRAM read cycle is the registers and
tag-SRAM pins loaded by context stage B (context read, tag compare and bypass
select), the merge cycle those of stage C with the accumulator and bitmap
write pins and the chunk-result entries, the lane inputs every endpoint that
the partitions' operand pins reach and the word-power registers, the ports
every endpoint on a path from or to a port of the interface, and the SRAM
enables the enable pins of the 23 SRAM clock gates. The table gives the
number of endpoints, the number failing and the worst slack of each class.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Class
     - Endpoints
     - Failing
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - SRAM read cycle
     - 113
     - 0
     - +6.4
     - +26.1
   * - Merge, bitmap update, completion
     - 2,002
     - 0
     - +24.1
     - +12.1
   * - Key powers and key-ID select on the lane inputs
     - 1,624
     - 0
     - +34.3
     - +33.8
   * - Ports wrd\_, rdd\_
     - 1,238
     - 0
     - +45.3
     - +15.6
   * - Ports pad\_
     - 682
     - 0
     - +67.3
     - +21.9
   * - Ports exp\_
     - 415
     - 0
     - +23.2
     - +15.0
   * - Ports mac\_, vfy\_
     - 197
     - 0
     - +15.2
     - +11.2
   * - SRAM enables at their gates
     - 23
     - 0
     - +43.7
     - +123.9
   * - Other core_clk endpoints
     - 11,581
     - 0
     - +31.3
     - +8.0

The worst path of the SRAM read cycle runs from the operation register
b_operation[0] of direction 0 to the tag SRAM's address, and that of the
ports from mac_ready to the line credit. At 0.943 ns the release's worst
setup slack, +75.8 ps, lay on the mac_ready path, whose budget shrinks by
54 ps and period by 110 ps, while the register paths had at least 116 ps.
So no path of any class fails at the new period on the released layout, and
none needs a change of the RTL or of the pipeline. Two items of the
sign-off fail on that layout: the port registers' window, 43.9 ps against
41.65 ps, for 21 of 2,452 registers (the earliest, a pad FIFO entry, 43.9 ps
before the mean), and the shift mode's crossing bound, which the
constraints of release 1.3 give as 0.943 ns.

What each class needs follows. The SRAM read cycle and the mac_ready and
vfy_ready paths are the tightest, and the layout of the speed grade is
repaired at the new period, which gives them their margin (section 19.5).
The port registers need their clocks brought within the window (section
19.6), and the shift constraints the new bound.

19.4 RTL and latency
--------------------

``eco/fast_rtl.patch`` holds no change, since no class fails at the new
period on the released layout (section 19.3) and the speed grade's own
layout meets every path (section 19.5). The pipeline therefore keeps its
cycles: a line or verify result is valid 6 cycles after the line's last
beat (limit 7), a chunk result 10 cycles after its last line (limit 10), and
the accumulator loop closes in two cycles. The testbench asserts both
latencies and runs at 0.833 ns on the speed grade's RTL.

19.5 Paths of the speed grade
-----------------------------

The speed grade's top is synthesized and laid out with the constraints of
section 19.2, so synthesis and every repair of the flow work at 0.833 ns. The
table gives its paths by class in the release run (run r27, flat over both
levels on the sign-off's extraction; the last trial of run r26 gave the same
figures).

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Class
     - Endpoints
     - Failing
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - SRAM read cycle
     - 113
     - 0
     - +57.5
     - +32.5
   * - Merge, bitmap update, completion
     - 2,002
     - 0
     - +79.0
     - +13.1
   * - Key powers and key-ID select on the lane inputs
     - 1,618
     - 0
     - +68.8
     - +31.1
   * - Ports wrd\_, rdd\_
     - 1,242
     - 0
     - +49.9
     - +15.5
   * - Ports pad\_
     - 698
     - 0
     - +63.1
     - +16.5
   * - Ports exp\_
     - 416
     - 0
     - +50.1
     - +15.5
   * - Ports mac\_, vfy\_
     - 189
     - 0
     - +45.7
     - +26.0
   * - SRAM enables at their gates
     - 23
     - 0
     - +60.2
     - +111.5
   * - Other core_clk endpoints
     - 11,587
     - 0
     - +71.2
     - +7.4

The tightest path is vfy_ready to the line credit, as at 0.943 ns, and the
tightest register path the tag address of direction 1. The mgmt_clk paths
keep +679.8 ps of setup and +2.3 ps of hold. The sign-off, which times the
top on the partition's views, reads +48.3 ps of setup at SS and +2.3 ps of
hold at FF.

19.6 Port registers
-------------------

Every register on a port path must lie within 5% of the period, 41.65 ps,
of the clock's mean arrival at every corner. The sign-off takes that mean
over every core_clk sink of the top, each at the middle of its early and
late arrival. The input-port registers stand on early taps that the balance
aims 30 ps ahead of the common taps (section 9.5), so the port registers'
own mean lies about 10 ps ahead of the clock's, and their earliest set the
window: the metal revision's earliest pad register lies 43.9 ps ahead of the
mean at SS (run r25), within 47.15 ps at 0.943 ns but not within 41.65 ps.

The speed grade's routing stage therefore measures the port registers on its
own extraction after detailed routing: those that a core port reaches, or
that reach one, through at most four cells, clock gates excepted (2,327).
Each clock leaf whose earliest port register leads the port registers' own
late mean by more than 3.8% of the period, 31.7 ps, gets one hold buffer
ahead of it (HB1xp67 for up to 17 ps, HB2xp67 beyond), in up to two rounds,
and only the new cells are placed and their nets routed again. Delay can
only be added, so the late side, output registers on the common taps up to
32 ps after that mean, stays as built. The stage's centre lies about 10 ps
ahead of the sign-off's, and its late arrivals run about 7% longer than the
middle arrivals that the sign-off takes, so a register at the stage's bound
reads about 38.4 to 39.3 ps at sign-off, 2 to 3 ps inside the window. In
the first trial of run r26, at 4.4%, that offset put a pad register
42.85 ps ahead of the sign-off's mean while the stage read it at 36.0 ps. A
trim on the sign-off's own centre and arrivals would leave a margin that
follows from the window alone, and is not made in this release.

In the last trial of run r26 and in the release (run r27) the stage
delayed 26 leaves (25 HB1xp67 and one HB2xp67, 78 registers), and the widest
register fell from 56.2 to 31.8 ps from the stage's mean; the sign-off then read 32.7 ps at SS, 27.7 ps at TT
and 25.0 ps at FF, with no register outside the window. The delayed
registers keep at least +30.1 ps of hold at their data inputs and +8.1 ps at
their scan inputs at FF without a hold cell (an HB1xp67 delays them 11.4 ps
at FF).

19.7 Partition
--------------

The released partition keeps +108.4 ps of setup at SS and +7.5 ps of hold at
FF at 0.833 ns on its sign-off's extraction (run r26), so its logic and
layout need nothing for timing. Its static drop rises with the clock: its
testbench draws 5.02 mW at 0.833 ns against 4.43 mW at 0.943 ns (0.454% of drop), and the VSS
drop at a cell in the middle of the block rose to 0.514% (3.60 mV) against
the partition's 0.5% share. Of that, 2.08 mV lies in the rails and their
stacks to M5, 0.33 mV in the stacks from M5 to M8 and 1.18 mV along the M8
strap from its fed ends (the supply pins of section 11.1).

The M8 straps are the partition's supply pins and carry no signal, so
``mie_gfmul_fast`` keeps the released layout cell for cell and wire for wire
and widens its M8 straps and their pin shapes from 1.0 to 1.4 um about their
centre lines (``flow/mie_gfmul/mesh.tcl``). The vias from M7 below and from
the top's M9 above stay inside them, and the straps keep their pitch, so the
footprint, the pins and the top's grid are those of release 1.3. The M8
share falls to 0.83 mV and the drop to 0.469% (3.29 mV), and setup and hold
stay within 0.2 ps (+108.2 ps and +7.5 ps, runs r26 and r27). The views are written again
from the widened layout, one corner a session. A new layout of the partition
at the new period with the same straps was tried first: its clock root, a
BUFx24 1.3 um along its row from the nearest VSS strap, dropped 0.58%
(4.07 mV, 2.70 mV of it in the rails), so the released placement, whose
root lies nearer a strap pair, was kept.

19.8 SRAM clock window and hold
-------------------------------

The SRAM clock window stays 35 to 65 ps ahead of the launching flip-flops at
SS. Its floor is set by the SRAMs' hold at FF (section 9.4), which the period
does not change. Its ceiling keeps the setup of the paths into the SRAM
inputs, whose budget at 0.833 ns is T − s − t\ :sub:`setup` −
u\ :sub:`setup` = 833 − 50 − 50 − 28 = 705 ps at a lead of 50 ps, less the
5% derate on the clock branches that launch and capture do not share, about
22 ps, so about 683 ps. The tightest of them in the speed grade, the tag
address of direction 1, keeps +57.5 ps at its pin's lead of 53.6 ps (run
r27), so it would keep about 46 ps at 65 ps. The flow's aims therefore stay as in section 9.4 (50 ps at the
clock stage, 39 to 59 ps on the routing stage's extraction), and the
release's pins lie 36.2 to 57.0 ps ahead at SS and 32.3 to 49.6 ps at FF on
the sign-off's extraction (run r27).

The SRAM enables keep the budgets of section 18.4 at the new period: a
flop-launched enable has 833 − 50 − 49 − 40 − 28 = 666 ps to its gate at
SS, and one that the tag SRAM's read data forms 190 ps less, 476 ps. The
worst of the first kind, the tag gate of direction 1, keeps +60.2 ps (run
r27), and the worst of the second +115.7 ps (last trial of run r26, the
same layout).

The hold requirement of each class (section 9.8) does not depend on the
period: the derates act on the clock paths, which the speed grade builds as
release 1.3 does, and the uncertainty and the hold times are unchanged. Two
things move it. The port-window trim of section 19.6 delays 78 input-port
registers by 11 to 18 ps at FF, and their hold requirement rises by as
much, since their capture edge moves later against data launched from the
ports' zero minimum delay. They led the mean by more than the others, so they
keep at least +30.1 ps at their data inputs and +8.1 ps at their scan inputs
without a hold cell. And
the speed grade's insertion is 247.9 to 324.6 ps at SS and 166.6 to
241.1 ps at FF (run r27), against 264.4 to 340.0 ps and 177.4 to 256.6 ps
in the metal revision, so the derate on the uncommon clock paths is about
1 ps smaller.

19.9 Power and static drop
--------------------------

The workload power and the static drop of the speed grade come from its
sign-off run at 0.833 ns, as in section 18.1, with the same SRAM figures,
and every figure is an estimate. The bound is 76.0 mW, release 1.3's
63.0 mW scaled by the frequency with 6% for sizing. The SRAMs' fixed figures
(35 mW) do not scale with the clock, and the rest rises with the frequency,
about 13%, and with the larger cells of the faster paths. The table gives
the speed grade by part against the metal revision at 0.943 ns, both from
run r27.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - Metal, 0.943 ns (mW)
     - Speed grade, 0.833 ns (mW)
   * - SRAM Liberty power
     - 2.99
     - 2.95
   * - SRAM fixed figures
     - 35.00
     - 35.00
   * - Partitions (four copies)
     - 17.73
     - 20.08
   * - Clock network
     - 2.76
     - 3.08
   * - Registers
     - 2.42
     - 2.72
   * - Logic
     - 1.82
     - 1.92
   * - Hold-repair cells
     - 0.30
     - 0.37
   * - Total
     - 63.02
     - 66.12

The partitions take each copy's power from the partition's own sign-off run
(5.02 mW at 0.833 ns against 4.43 mW). The SRAMs' Liberty power reads
0.04 mW lower at the faster clock, most of it leakage; the difference was not
taken apart.

The static drop rises with the current. The top drops 1.33% on VDD and
0.97% on VSS (run r27), against 1.15% and 0.86% in the metal revision and
the top's share of 2.5%, and the partition 0.469% on VSS with its widened
straps (section 19.7), against 0.5%.

20 Four-lane derivative
=======================

20.1 Derivative
---------------

Four lanes take a line every two cycles, so at 1.0604 GHz (0.943 ns) they
carry 64 B / (2 × 0.943 ns) = 33.9 GB/s, above the pseudo-channel's peak of
25.6 GB/s. The four-lane derivative ``mie_quad`` is a new mask set for a die
slot of its own. It carries the metal revision's function (STATUS.KEY_REFUSED,
ID 0x4D49_4503) with LANES = 4, so software sees the registers, outcomes and
resets of the metal revision and only the rate differs. Its RTL is the metal
revision's copy with ``eco/quad_rtl.patch``, which changes the LANES default
and nothing else. Its testbench is the released bench with the final's and the
metal revision's patches and ``eco/quad_bench.patch``.

The partition is the released ``mie_gfmul`` layout, signed off at 0.943 ns,
placed five times: ``g_lane[0]`` to ``g_lane[3]`` and ``u_posmul``. The
derivative adds the top level ``mie_quad`` only. Its limits are the base's
(section 8): core_clk at 0.943 ns, mgmt_clk at 5.0 ns, shift at 10 ns, the same
port budgets, drivers and loads, the static drop shared as 2.5% at the top and
0.5% in the partition, signals on M1 to M7, SLVT at most 32% of cells, and at
least 33.9 GB/s in the workload run. The top is capped at 41,000 cells. Its
constraints are the base's, ``constraints/mie_func.sdc`` and
``constraints/mie_shift.sdc``, with no exception added.

20.2 Units at four lanes
------------------------

The RTL was written for both lane counts (section 3), so LANES = 4 selects
logic that the three-lane revisions do not build. The table lists what each
unit does differently.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Four lanes
   * - Ingress
     - One 256-bit beat a cycle. A line takes two lane phases: phase 0 gives
       lane k word k of the first beat and phase 1 word k + 4 of the second,
       so no word of a beat waits for a later phase, and the gearbox's third
       phase is not built (209 cells fewer, section 20.4). A new line can
       start in every second cycle, and lines of the two streams alternate
       at line boundaries. Phase 1 waits for the second beat, and the drop of
       a long line's tail starts only once that beat is present, because the
       skid entries have no reset and only their count qualifies them.
   * - Word powers
     - Lane k takes K\ :sup:`k+1` in phase 0 and K\ :sup:`k+5` in phase 1
       from both key slots, and the line's key_id selects between the slots
       last, since it comes late through the arbiter. Each power register
       still feeds one lane, but the phase and key-ID selects now drive 256
       lane-input bits in place of 192, and the three-way phase select of
       three lanes becomes a two-way one.
   * - Combiner
     - XOR of four lane products in each phase, so h is complete after the
       second phase, one cycle earlier than with three lanes.
   * - Position multiplier
     - One product h · P\ :sub:`j` every second cycle at most, against every
       third with three lanes.
   * - Context pipeline
     - Each direction accepts one operation every second cycle (section 4). A
       line of a chunk can follow a line of the same chunk two cycles behind,
       and the store registers bypass the accumulator and bitmap reads one or
       two cycles after their write, so the accumulator loop stays at two
       cycles, as it was sized. Both directions run at the full rate when
       only one stream sends, and lines alternate when both do, so no
       direction sees more than one line every second cycle.
   * - Output formatter
     - Line-result and expected-MAC queues sized by the lane count, so that
       credit never stops a stream whose results are taken.
   * - Map, registers, bridge, drain counters
     - Unchanged. The map is read once per line.

Every SRAM sees at most one operation every second cycle of one direction.
The table gives each port's share of cycles at full rate, with the three-lane
share beside it.

.. list-table::
   :header-rows: 1
   :widths: 26 20 27 27

   * - SRAM
     - Port
     - Four lanes
     - Three lanes
   * - Context tag (1RW)
     - read and write
     - 100%: read in the first cycle of a slot, written in the second
     - 67%
   * - Accumulator, bitmap (1R1W)
     - read
     - 50%
     - 33%
   * - Accumulator, bitmap (1R1W)
     - write
     - 50%
     - 33%
   * - Map (1RW)
     - read, write
     - 50% of the direction's copy
     - 33%
   * - Position powers (1RW)
     - read, write
     - 50%
     - 33%

The tag SRAM is the only port that a full-rate direction can fill: each
operation reads it in the first cycle of its slot and, when it changes the tag
word, writes it in the second, so the next operation's read comes in the
cycle after. A map write and a position-power write take cycles that no line
reads, which the free half of each of those ports' cycles gives.
Each expected chunk MAC takes the issue slot of a read line, and the hold of
read line starts that makes up for it (section 4.2) limits pure coarse reads to
64/65 of the line rate.

20.3 Latency
------------

Section 6 derives the four-lane pipeline: a line or verify result is valid in
cycle 5 after its last beat and a chunk MAC in cycle 9 after its last line,
against the limits of 7 and 10 cycles. The bench asserts the limits of 7 and
10 cycles in its latency run, and a probe of the bench measured 5 and 9
cycles (Bench, coverage and mutants of both levels, section 11.3). A read
chunk whose expected MAC comes last gives its result in cycle 6 with four
lanes and with three, counted from the MAC's transfer as cycle 0 as the
Harborage-MIE Interface, section 10, counts. The latency run sends that MAC
while the chunk's last line is still in flight, so there it reads 7 cycles
with four lanes and 8 with three (run r36). The accumulator loop stays at two
cycles: at four lanes every line of a coarse chunk at the line rate reaches
the context pipeline two cycles behind the one before and takes its merge
through the store registers' bypass.

20.4 Cells
----------

The first synthesis of the patched RTL (run r28) gave 20,364 standard cells in
the top against 19,205 in the metal revision, and 58,014 over all levels with
five partition copies of 7,530 cells, against 49,325. The requirements
estimate about 48,000 cells at RTL freeze and about 52,000 as placed for the
three-lane design, and the plan about 57,000 at four lanes. A second
synthesis of the same sources kept each unit as a module (``make quad-units``)
and counted the cells of each at both lane counts. The table lists them with
the macros that each unit holds (the SRAMs, and the partition copies in the
top's own count), 19 at three lanes and 20 at four.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Three lanes
     - Four lanes
     - Change
   * - Ingress (``mie_ingress``)
     - 3,892
     - 3,683
     - −209
   * - Word powers (``mie_keys``)
     - 1,747
     - 1,943
     - +196
   * - Combiner (``mie_combine``)
     - 738
     - 929
     - +191
   * - Context manager (``mie_context``)
     - 7,157
     - 7,949
     - +792
   * - Output formatter (``mie_format``)
     - 3,257
     - 3,798
     - +541
   * - Granularity map (``mie_map``)
     - 783
     - 800
     - +17
   * - Registers (``mie_regs``)
     - 694
     - 709
     - +15
   * - APB bridge (``mie_apb``)
     - 525
     - 524
     - −1
   * - Drain counters (``mie_drain``)
     - 299
     - 289
     - −10
   * - Top's own cells
     - 59
     - 60
     - +1
   * - Top in all
     - 19,151
     - 20,684
     - +1,533

Without the macros the unit builds count 19,132 and 20,664 standard cells,
against 19,205 and 20,364 in the flat builds, 0.4% fewer at three lanes and
1.5% more at four, so the table gives each unit's share and not the layout's
count. The top stays far below its cap of 41,000 cells, and the fifth
multiplier copy brings 7,530 cells of the 8,689 added over all levels.

20.5 Outline
------------

The outline is a 2:1 rectangle at 44% utilization over all levels with the
SRAMs, derived from the derivative's own first full placement as section 10.1
derives the base's. That placement (run r28) held 4,597.0 um² of top cells
with scan flip-flops, taps, port buffers, spares and repair, five partitions
of 1,077.8 um² of cells each, and 6,167.4 um² of SRAM, 16,153.3 um² in all.
From placement to routing the final revision's top grew from 4,332.0 to
4,733.5 um² with its clock tree and hold repair (9.3%), so the routed area is
taken as 4,597.0 × 1.093 + 5 × 1,077.8 + 6,167.4 = 16,580 um², and

    16,580 um² / 0.44 = 37,682 um²,  height = √(37,682 / 2) = 137.26 um → 508 rows = 137.16 um,  width = 274.32 um.

The derivative's die and core measure 274.32 x 137.16 um (37,626.7 um², 5,080
sites by 508 rows), fixed from then on. The routed layout must fill it to
44% ± 0.5 point over all levels (``make utilization``). It is 3,472 um² larger
than the base's outline, and the placement of run r28 filled it to 42.93%.

20.6 Floorplan
--------------

Data flows from south to north, as in the base. A south strip 16.2 um tall
holds the skid registers, the arbiter and the word powers. The five
partitions, 32.4 x 54 um each, stand in a row at 16.2 um in word order: lanes
0 and 1 and the position multiplier west of the monitor, lanes 2 and 3 east of
it. Each partition has 199 signal pins, 133 on its south edge (in_a, in_b,
in_valid, clock, reset and scan) and 66 on its north edge (the product,
out_valid and scan_out), so the words and word powers enter the lanes from the
south strip and no lane input crosses the middle band. The position multiplier
is mirrored north to south, so that h and P\ :sub:`j` enter from the combiner
and the key-power SRAM above it and W leaves south. The band of 22.8 um
between the partitions' north edge (70.2 um) and the SRAMs (93.0 um) holds
the combiner, the context pipelines, the output formatter and, as placed, the
pad FIFOs, which the placer draws towards the result stage that pops them.
It is 6.5 um taller than the base's band because the outline grew with the
fifth partition while the row and the SRAM band kept their heights; what
crosses it is the four lane products and W from the row, and the SRAM reads
and writes of the context pipelines. The table gives the places.

The monitor keep-out is centred at 60% of the width and 25% of the height,
(164.59, 34.29) um: 14 um square with a 2 um halo, a hard placement
blockage, rows cut at it and M1 to M3 blocked over it. It fills the 18.1 um gap
between the position multiplier and lane 2. The south strip passes under it
(the keep-out starts at 25.3 um), and the buses that run north through the gap
are routed over it on M4 to M7, so the south buses split around it only below
M4.

Channels. A band of 1.08 um along each partition's south and north edges
takes no cells, so that the tracks to its pins stay free, and the 5.6 um
channels between partitions carry only the wires that pass between the south
strip and the middle band, as in the base. The SRAM pairs face shared channels of 7 um
(map) and 8 um (accumulator and bitmap), and each tag its own of 6 um, as in
the base, since the macros and their 139 to 210 signal pins are the same. The
middle of the north band, 107.9 to 164.6 um, holds the key-power SRAM, whose
pins face west, and leaves 4.3 um east of it at the middle of the edge for
core_clk's root.

20.7 Pins
---------

Every port keeps its edge, and along each edge the order of the base's routed
top (``doc/pin_order.csv``), at positions on the new outline. core_clk alone
is placed anew, in the middle of the north edge. The table gives the
stretches.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Ports
     - Stretch (um)
   * - South
     - Stream controls and addresses; data words 0 to 3, each word's bits of
       both streams side by side, word k under lane k
     - 2.0 to 45.1; word k from 2 um west to 2 um east of lane k (36.4 um
       each, 45.1 to 81.5, 83.1 to 119.5, 171.7 to 208.1 and 209.7 to
       246.1)
   * - West
     - pad\_
     - 1.0 to 31.0
   * - North
     - mac\_, vfy\_, exp\_ in two halves, core_clk between them
     - 87.2 to 136.2, 137.16, 138.2 to 187.2
   * - East
     - scan, test_mode, resets, mgmt_clk, apb\_
     - 2.0 to 86.0

In the base core_clk enters on the east edge 170 um from the centre of the
clock structure's regions, and a root, a trunk repeater and the centre come
before any branch (section 9.2). In the middle of the north edge it lies about
half the height from that centre, so the trunk needs no repeater. The
pin-order check compares every edge's order with the base's table and lists
core_clk as placed anew. Supply pins are the M9 straps of the new outline.

20.8 Clock structure
--------------------

The structure is that of section 9, found by query on the new floorplan: a
root 4 um inside the edge at the pin, a trunk to the centre of the regions
with a repeater every 90 um (none here), regions, taps and leaves, register
gates where their groups branch, early taps for the input-port registers,
the SRAM gates on six feeds at the trunk's end, and the partitions' clock
pins fed early by their own insertion of 83.9 ps. The aim is a core_clk
insertion of at most 280 ps over both levels at SS. The trunk is 73 um long,
and the balance target, the arrival that nine taps in ten reach on the
global routes, is 264.0 ps at SS, against 310.1 ps in the base.

Free early leaves, whose registers are clocked without a gate, get early taps
of their own. On a tap shared with gate copies the balance aims the tap by
the mean of all its registers, which the gated ones outnumber, so a free leaf
there ends a gate's delay, about 35 ps, ahead of them: on the trial layout
(run r28) that one register, the read stream's skid pointer, lay 46.5 ps
ahead of the mean against the window of 47.15 ps (design review section 7,
finding Q1).

The SRAM clock window of section 9.4 stays 35 to 65 ps ahead of the launching
flip-flops at SS: the macros, their 50 ps hold and the routing stage's trims
are those of the base.

The input-port registers lead the mean arrival on early taps of their own, so
that the ports' earliest data, which counts from the mean, needs less hold
repair (section 9.5). The port-register window of 5% of the period, 47.15 ps
at SS, bounds every port register's distance from the mean. With L the early
registers' mean lead and d the distance of the earliest of them below their
own mean, the window therefore allows L + d ≤ 47.15 ps less a margin of
3 ps for the difference between extractions. In the first full pass the
early taps were aimed as a whole, 30 ps ahead of the other taps' target on
the global routes: their lead was 14.1 ps at SS and d was 31.8 ps, the spread
of taps of up to 80 um whose gates differ in distance and load (run r29, on
the sign-off's extraction).

The derivative aims each early gate copy and each free early leaf on its own
at the mean arrival of all core_clk registers on the global routes less
30 ps, below early taps aimed 15 ps further ahead. A gate short of its aim by
more than 5 ps gets delay cells, and one short by 5 to 10 ps ends up to 15 ps
behind it, the side on which the window has room. The routing stage then
delays, on the extracted wires, every leaf whose port registers lead the mean
of all registers by more than 4.5% of the period (42.4 ps on the latest
arrival), so that the window keeps its margin. On the closure layout d is
22.9 ps at SS, so the window allows a lead of up to 21.2 ps there.

The early registers' lead reached 14.4 ps at SS and 7.3 ps at FF (run r32),
about what the tap-by-tap aim gave, and the structure sets it. The early
taps hang on the centre, and eight of the nine lie more than 50 um from it,
behind a branch repeater. Six of those arrive too late for any of their gates to reach the
aim: their 1,704 of the 1,975 early registers lead by 3 to 24 ps at SS with
no delay cell, while the registers of the other three taps lead by about
29 ps. Their lead at FF is about half that at SS, because the early paths
carry more wire than the mean path. Taps
on the trunk's end ahead of the centre, a centre of their own, or taps
without branch repeaters gave more lead at SS, but moved the whole tree
later by up to 37 ps, or made the early registers late at FF after the
window's delay cells, and each gave more hold-repair cells (run r32's
trials). The hold-repair cells of the input-port class fell from 1,579 to
1,365, and the trials showed about 25% of variation in that count from small
changes of the aim, so the fall is not taken as an effect of the early lead alone.

The routing stage's last hold repair runs on its own extraction with both
corners loaded. Its port delays count from the register nearest the mean at
both corners, while the sign-off, one corner at a time, takes the register
nearest that corner's own mean: at FF alone it took mgmt_clk's reference
about 7 ps earlier, and the APB inputs' registers missed hold by up to
1.8 ps (run r29). The last repair therefore also counts every input's
earliest data from FF's own reference register, as the sign-off at FF takes
it. OpenSTA cannot replace a delay that has a reference pin, so the second
reference is added, and the earlier of the two binds, with a little
pessimism at SS. The repair keeps a margin of 2.5 ps for the hold target of
+2 ps at FF, where the sign-off's own extraction reads a few tenths of a
picosecond either way. Hold at FF is +4.9 ps at the top and in flat timing
(run r32).

20.9 Power grid
---------------

The grid is section 11's on the new outline: M1 and M2 rails, M5 straps at
5.4 um, M8 and M9 straps of 1.6 um at 10.8 um per net, and the SRAM band's own
M5, M6 and M7 straps. The five partitions' M8 straps meet the top's M9 straps
as in the base. The static drop is shared as 2.5% at the top and 0.5% in the
partition. Each partition copy draws its own current from the top's M9 straps
above it, so its own drop is the released partition's, 0.42% on VDD and 0.45%
on VSS at 0.943 ns (run r25), whatever the number of copies. The top carries one
more multiplier's current through its M9 straps, which the chip feeds along
their length (section 11.1).

20.10 Spare cells
-----------------

The pool of section 15 stands in the top: at least 1.5% of the top's other
placed cells, in clusters of 26 spares with every type, placed by query after
global placement. In the derivative the clusters also reach the input ports'
pins, where the placement stage's port buffers usually stand, so that a
change on a port path finds its spares near the port (design review finding
M1).

The placer puts 428 top registers inside SRAM pin channels, none of them on
an SRAM pin. Most are the output formatter's result queues (the line and
chunk MAC entries and their addresses, 225 registers), which drive the mac\_
pins at 87 to 136 um on the north edge. That stretch lies over the write
direction's tag SRAM, the key-power SRAM and their two pin channels, and the
channels are the only rows there that reach the edge, so the queues fill
them up to 44 um from their mouths. The others are the bitmap and map write
stages beside their own SRAMs. Reached from the channels' mouths, as in the
released revisions, they lay up to 52.1 um from a spare (run r29).

A cluster may therefore stand inside a pin channel whose SRAMs bring at most
two signal pins per um of the channel's length. Only the two tag SRAMs'
channels qualify (79 pins over 44 um), and the key-power SRAM, the register
files and the map SRAMs, with 6 to 12 pins per um, keep theirs clear. The
spare stage covers the channel registers like the others and fails when one
lies beyond reach. Each tag channel takes two clusters, and their usage on
the global routes moved from 53.6% to 53.9% (write) and from 41.2% to 41.4%
(read). A placement blockage over the channels' inner part also met the
reach, but pushed the result queues into the band above the position
multiplier, where global routing overflowed more (17 against 4 tracks at
the placement stage). The pool holds 832 spares in 32 clusters, 2.98% of the
routed top's other cells. Every register lies within 25.8 um of a spare
outside the channels and 26.2 um inside them, and every input pin within
26.3 um (run r32).

20.11 Workload power
--------------------

The workload power is bounded at 80 mW, an estimate on the abstract SRAM
models: the metal revision's 63.0 mW (run r25) with a fifth multiplier and the
line-rate parts (ingress, lanes, combiner, position multiplier, context
pipelines and SRAM ports) at 1.5 times the rate.

The first full pass (run r29) drew 68.2 mW in the workload run at
33.9 GB/s, against the metal revision's 63.0 mW at 22.6 GB/s (run r27). The
table gives both by part (``make power-parts``), with each partition copy at
the 4.433 mW of the partition's own run; every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - Metal, three lanes (mW)
     - Four lanes (mW)
   * - SRAM Liberty power
     - 2.99
     - 3.61
   * - SRAM fixed figures
     - 35.00
     - 35.00
   * - Partitions (four and five copies)
     - 17.73
     - 22.16
   * - Clock network
     - 2.76
     - 2.85
   * - Registers
     - 2.42
     - 2.64
   * - Logic
     - 1.82
     - 1.66
   * - Hold-repair cells
     - 0.30
     - 0.31
   * - Total
     - 63.02
     - 68.24

The fifth partition copy brings 4.43 mW of the 5.22 mW added, and the SRAMs'
Liberty power 0.62 mW, as their gated ports are enabled in more cycles at the
higher line rate. The top's registers draw 0.22 mW more and its logic
0.16 mW less; those two were not taken apart further. The closure's layout
draws 68.3 mW (run r32), its clock network 2.90 mW against 2.85 mW.

20.12 Figures
-------------

The derivative's first full pass (run r29) signed off at every check, and
its closure (run r32) signs off with the figures below, which the release
run rebuilt. The table gives both against the targets of this section; the
partition is the released one with its own run r27, and the RTL, bench and
function figures (33.934 GB/s, latencies, coverage, mutants) are those of
both runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Goal
     - Run r29
     - Run r32
   * - Setup at SS, every mode
     - ≥ 0
     - +60.4 ps; flat +56.3 ps
     - +57.8 ps; flat +56.7 ps
   * - Hold at FF, every mode
     - ≥ +2 ps
     - +0.2 ps; flat +0.2 ps
     - +4.9 ps; flat +4.9 ps
   * - Port-register window at SS / TT / FF
     - 47.15 ps, 3 ps inside
     - 46.1 / 37.5 / 33.1 ps
     - 37.5 / 30.5 / 26.7 ps
   * - Early registers' lead and spread at SS / FF
     - lead up to 21.2 ps at SS
     - 14.1 / 7.2 ps, 53.3 / 44.0 ps
     - 14.4 / 7.3 ps, 48.0 / 40.5 ps
   * - core_clk insertion over both levels at SS
     - ≤ 280 ps
     - 183.8 to 267.5 ps
     - 184.8 to 266.5 ps
   * - SRAM pins before their flops at SS
     - 35 to 65 ps
     - 37.4 to 55.4 ps
     - 36.9 to 55.1 ps
   * - Static drop at the top, VDD / VSS
     - ≤ 2.5%
     - 0.83% / 0.84%
     - 0.92% / 0.77%
   * - Workload power (estimate)
     - ≤ 80 mW
     - 68.2 mW
     - 68.3 mW
   * - Utilization over all levels
     - 43.5% to 44.5%
     - 43.90%
     - 43.92%
   * - Die area
     - 37,440 to 37,810 um²
     - 37,626 um²
     - 37,626 um²
   * - SLVT share
     - ≤ 32%
     - 4.42%
     - 3.35%
   * - Hold-repair cells in the top, input-port class
     - ≤ 4,022; below 1,579
     - 2,799; 1,579
     - 2,709; 1,365
   * - Spare pool and reach
     - ≥ 1.5%, every register and input within about 30 um
     - 728 spares, 2.60%; channel registers up to 52.1 um
     - 832 spares, 2.98%; 25.8 um, 26.2 um in the channels, inputs 26.3 um
   * - Scan
     - 16 chains, core chains within 10%
     - core chains of 598 and 599 flops, all shift
     - core chains of 598 and 599 flops, all shift

The early registers' lead is the one target of the derivative's own that
the closure did not raise: it stays where the early taps' place behind the
centre's branch repeaters leaves it (section 20.8, design review section 7,
finding Q2).

21 Compact derivative
=====================

21.1 Derivative
---------------

The die carries 128 instances of this block, so each square micron of its
outline counts 128 times. The compact derivative ``mie_compact`` carries the
metal revision's function (STATUS.KEY_REFUSED, ID 0x4D49_4503) with three
lanes at 0.943 ns and 22.6 GB/s, on an outline of at most 80% of the base's,
27,324 um². It is a new mask set for a die slot of its own. Its RTL and
testbench are the metal revision's, with no patch of their own, and its
netlist is the metal revision's full synthesis. The partition is the
released ``mie_gfmul`` layout, placed four times, so the derivative adds the
top level only. Its limits are the base's without the outline: core_clk at
0.943 ns, mgmt_clk at 5.0 ns, shift at 10 ns, the same port budgets, drivers
and loads, the static drop shared as 2.5% at the top and 0.5% in the
partition, signals on M1 to M7, SLVT at most 32% of cells, at most 32,000
cells in the top and at least 22.6 GB/s in the workload run. Its constraints
are the base's, ``constraints/mie_func.sdc`` and ``constraints/mie_shift.sdc``.

21.2 Outline
------------

The outline is sized on the metal revision's routed area over all levels
(``make utilization`` on its routed top), which the table gives by class.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Class
     - Area (um²)
   * - Top cells: logic, registers, clock structure, hold and repair
       cells, taps, port buffers and spares
     - 4,733.5
   * - Partition cells, four copies of 1,077.8
     - 4,311.1
   * - SRAMs, 15 macros
     - 6,167.4
   * - All levels
     - 15,212.0

An outline of 80% of the base's 34,154.5 um² is 27,323.6 um², and a 2:1
rectangle of that area is 116.88 um tall, so

    432 rows × 0.27 um = 116.64 um,  width = 2 × 116.64 um = 233.28 um,  area = 27,209.8 um²,

and the derivative's die and core span 233.28 by 116.64 um, 4,320 sites by
432 rows. The metal revision's routed area fills it to 15,212.0 / 27,209.8 = 55.9%, against 44.5% on the base's
outline. The derivative's own routed area decides the figure that the
utilization check reports.

21.3 Floorplan
--------------

Heights. The base stacks, from the south, a strip of 16.2 um, the partition
row of 54 um, a middle band and a full-width SRAM band of 42 um. The compact
outline leaves

    116.64 − 2.16 (north margin) − 16.2 − 54 − 1.08 (pin band) = 43.2 um

above the row. A map or tag SRAM (42 um) there would stand 1.2 um above a
partition's pin band and cover its north pins, so the six 42 um SRAMs stand
beside the row. The register files (33.6 um) and the key-power SRAM
(21.6 um) stand over the row and leave a middle band of 9.6 um and 21.6 um
above the partitions' pin bands.

Widths. The monitor keep-out spans x = 130.97 to 148.97 um (section 21.5),
inside the row's height, so the row takes two partitions on each side of
its gap: lanes 0 and 1 at 60.48 and 98.50 um, the position multiplier
(mirrored north to south, as in the base) and lane 2 at 149.04 and
187.06 um, with channels of 5.6 um. The row then leaves 58.3 um at the west
end and 13.8 um at the east end.

The table gives the places, from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - SRAMs
     - Place (um)
     - Reason
   * - Map, write pair
     - x 2.16 to 42.21, y 72.48 to 114.48
     - West column, over the map read pair. The map is read at edge 1 with
       the address from the stream skid registers, which stand in the south
       strip at its west end below the column, and is written by APB through
       the context pipelines.
   * - Map, read pair
     - x 2.16 to 42.21, y 21.84 to 63.84
     - West column, 8.64 um below the write pair, above the pad pins
   * - Tag, write
     - x 42.77 to 51.70, y 72.48 to 114.48, pins east
     - East side of the column's top row, facing its channel to the write
       register files, so that the write context pipeline stands between the
       channels of its five SRAMs
   * - Accumulator and bitmap, write
     - x 57.46 to 106.89, y 80.88 to 114.48
     - Over lane 0 and lane 1, east of the write tag's channel
   * - Key powers
     - x 148.18 to 164.90, y 92.88 to 114.48, pins west
     - Over the position multiplier's west half, which P\ :sub:`j` enters
       from the north; the band of 21.6 um below it carries h and P\ :sub:`j`
       to the multiplier's north pins
   * - Bitmap and accumulator, read
     - x 166.32 to 216.17, y 80.88 to 114.48
     - Over the position multiplier's east half and lane 2
   * - Tag, read
     - x 221.97 to 230.90, y 72.48 to 114.48, pins west
     - Over the east strip, beyond lane 2 (2.5 um clear of its edge), facing
       the read register files across its channel of 5 um

Pairs stand MY then R0, so that the left-edge M4 pins of both face a shared
channel: 7 um for a map pair (2 × 139 signal pins over 42 um) and 8 um for a
register-file pair (2 × 210 over 33.6 um), the base's widths, since the
macros and their pins are the base's and each channel carries only its
pair's nets. A tag's channel of 5 or 6 um carries its 79 pins. The logic
stands where the SRAMs leave room, and the placement of run r35 puts it
there: the stream skid registers, arbiter, gearbox and word powers in the
south strip; the write context pipeline around the write tag's channel and
the write register files, in the middle band below them and in the 18.3 um
between the map column and lane 0; the output formatter and its result
queues in the 41 um between the write register files and the key-power
SRAM, under the north pins; the read context pipeline around the read
register files; the APB bridge in the east strip below the read tag.

Crossings. The partitions block M1 to M8, and over the SRAMs only M6 runs
horizontally between the SRAM band's straps, so what runs east to west
between the row and the SRAMs takes the middle band or the south strip: the
lane products to the combiner and h to the position multiplier (64 bits
each), W from the position multiplier's south edge to both context
pipelines, the map classes and the result fields of both directions to the
formatter, and the pads' words. The placer puts the combiner's full adders
in the channel between lanes 0 and 1, so lane 2's products cross the band
from x = 187 um and h crosses it back to x = 149 um. The table gives the
mean usage of each horizontal layer on the same global route (25% of every
layer reserved, ``openroad`` heat maps by layer) of the compact placement of
run r35 and of the four-lane derivative's of run r32.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Region
     - M2
     - M4
     - M6
   * - Compact, middle band under the write SRAMs (x 57 to 107 um)
     - 87%
     - 87%
     - 80%
   * - Compact, the same above the lane 0 to lane 1 channel (x 88 to 108 um)
     - 92%
     - 92%
     - 92%
   * - Compact, middle band under the read SRAMs (x 166 to 216 um)
     - 81%
     - 78%
     - 73%
   * - Compact, south strip (x 60 to 180 um)
     - 82%
     - 82%
     - 80%
   * - Four-lane, middle band (x 100 to 160 um, y 71 to 92 um)
     - 81%
     - 81%
     - 80%
   * - Four-lane, south strip (x 60 to 250 um)
     - 61%
     - 49%
     - 36%

The compact band runs about as full as the four-lane derivative's, but over
9.6 um rather than 22.8 um, and its south strip much fuller. The placement
stage's global route overflows 126 tracks (M2 21, M4 47, M6 58), most of
them above the channel between lanes 0 and 1; the routing stage's overflows
11 and detailed routing ends with none (run r35). The band leaves little
room for later changes there (integration notes).

21.4 Pins
---------

Every port keeps its edge, and along each edge the order of the base's
routed top (``doc/pin_order.csv``). core_clk alone is placed anew, on the
south edge at the channel between lanes 0 and 1 (section 21.6). The table
gives the stretches and the share of the layer's tracks that the pins take.

.. list-table::
   :header-rows: 1
   :widths: 14 34 28 24

   * - Edge
     - Ports
     - Stretch (um)
     - Pins, tracks
   * - South
     - Stream controls and addresses; data words 0 to 3, each word's bits of
       both streams side by side; core_clk at the lane 0 to lane 1 channel
     - 2.0 to 58.5; 60.5 to 219.5 in four equal spans
     - 601 and core_clk on M5, 10% of 4,860 tracks
   * - West
     - pad\_
     - 1.0 to 20.8, below the map column
     - 108 on M4, 26% of 412 tracks
   * - North
     - mac\_, vfy\_, exp\_
     - 66.6 to 166.6
     - 264 on M5, 13% of 2,083 tracks
   * - East
     - scan, test_mode, resets, mgmt_clk, apb\_
     - 2.0 to 69.2, below the read tag
     - 118 on M4, 8% of 1,400 tracks

The shorter edges are the west and east edges, 116.64 um each. The pads take
the west edge below the map column, beside the south strip's west end, and
the management pins the east edge below the read tag. Each takes at most a
quarter of its stretch's tracks.

21.5 Monitor keep-out
---------------------

The process and voltage monitor is centred at 60% of the width and 25% of
the height, (139.97, 29.16) um: a 14 um square with a 2 um halo, from
x = 130.97 to 148.97 um and y = 20.16 to 38.16 um, a hard placement
blockage with rows cut at it and M1 to M3 blocked over it. It lies in the
gap of the partition row between lane 1 and the position multiplier, whose
edges stand 0.07 um outside it. The south strip passes under it, and the
buses that run north through the gap pass over it on M4 to M7.

21.6 Clock structure
--------------------

The structure is that of section 9, found by query: a root at the core_clk
pin, a trunk to the centre of the regions with a repeater every 90 um,
regions, taps and leaves, register gates where their groups branch, early
taps for the input-port registers, the SRAM gates on feeds at the trunk's
end, and the partitions' clock pins fed early by their own insertion. The
aim is a core_clk insertion of at most 280 ps over both levels at SS.

Clock entry. The input-port registers (1,870 on the trial layouts) are the
stream skid registers and the pad FIFOs, which stand in the south strip, and
the expected-MAC and result-ready registers under the north pins. With
core_clk in the middle of the north edge, as in the four-lane derivative,
the trial placement grouped them into five early taps, all more than 50 um
from the centre of the regions at (116.5, 71.4) um and so behind branch
repeaters, where in the four-lane derivative such taps arrived too late for
their gates to reach the aim (section 20.8). core_clk therefore enters on the
south edge at x = 95.7 um, at the channel between lanes 0 and 1, and the
trunk runs north through that channel to the centre, about 65 um with no
repeater. Beside the root, on the root's net, stand two more BUFx12f: an
early root, which drives every early tap beyond the centre's branch reach
of 50 um, and a partition root, which drives the partition drivers beyond
that reach. No early tap hangs behind a branch repeater, and the partition
clock pins, which lead the registers by the partitions' own insertion of
83.9 ps, are not held up by a branch repeater either. The early path is
about two cells shorter than the common taps' path, so the balance holds
each early gate and free early leaf back with delay cells to the mean
arrival of all registers less 30 ps, as in section 20.8.

The table compares the north entry (trial T1 of run r34) with the structure
above (trial T10) on the placement estimate of each routed trial;
hold-repair cells are counted by class on each routed top
(``scripts/clock_power.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - North entry, T1
     - South entry, T10
   * - Balance target on the global routes
     - 255.6 ps
     - 268.1 ps
   * - core_clk insertion over both levels at SS
     - 182.9 to 262.9 ps
     - 195.8 to 283.1 ps
   * - Early registers' lead at SS / FF
     - 11.5 / 5.2 ps
     - 27.6 / 25.5 ps
   * - Early registers' spread at SS
     - 27.8 ps
     - 29.4 ps
   * - Hold-repair cells, input-port class
     - 2,551
     - 1,002
   * - Hold-repair cells in the top
     - 3,831
     - 2,849

The south entry trades about 20 ps of insertion, from the trunk's 65 um
and the centre's place in the channel, west of the regions' mean, for a
lead that holds at FF, where the input ports' hold is checked, and for
less than half the input-port hold cells. Its latest registers are the
read context's store bitmaps, behind a branch repeater and a region 80 um
east of the centre, and the aim of 280 ps is missed by a few picoseconds
(section 21.9). Moving the entry to the monitor's gap, the centre to the
trunk's line or out of the channel, the early root to its taps' centre, or
the far partition drivers onto the early root each made the tree later or
took the early registers' lead (run r34, section 3).

Input-port registers' lead. With L the early registers' mean lead and d the
distance of the earliest of them below their own mean, the port-register
window of 47.15 ps at SS allows L + d ≤ 44.15 ps with 3 ps for the
difference between extractions. The routing stage delays, on the extracted
wires, every leaf whose port registers lead the mean of all registers by
more than 4.5% of the period.

21.7 Power grid
---------------

The grid is section 11's on the new outline: M1 and M2 rails, M5 straps at
5.4 um, M8 and M9 straps of 1.6 um at 10.8 um per net, and the SRAMs' own M5,
M6 and M7 straps. The four partitions' M8 straps meet the top's M9 straps as
in the base.

The workload power of the metal revision, 63.0 mW (run r25), over the
compact outline is 2.32 W/mm² against 1.84 W/mm² on the base's, a quarter
more. The top's M9 straps are its supply pins and the chip feeds them along
their length (section 11.1), so the drop that the top sees lies below M9
and scales with the current per strap area: the metal revision's 1.15% on
VDD (run r33) becomes about 1.15% × 1.26 = 1.44% against the 2.5% share. The
SRAMs' own straps carry each macro's current as in the base (about 0.5% at a
register file, section 11.2), whatever its place, and each partition copy
draws its own current from the M9 straps above it, so the partition's drop
stays the released 0.42% on VDD and 0.45% on VSS. The grid is therefore
kept, and the sign-off's drop check on the routed derivative decides.

21.8 Spare cells
----------------

The pool of section 15 stands in the top: at least 1.5% of the top's other
placed cells, in clusters of 26 spares with every type, within 26 um of every
register and input pin (the four-lane derivative's reach, section 20.10). On
this outline the placer fills every SRAM pin channel with registers of the
unit that reads it, 873 on the layout of run r35, up to 35 um deep in the
register files' channels, beyond the reach of a cluster at the channel's
mouth (56.5 um on the first trial floorplan, run r34). A cluster may
therefore stand inside any pin channel, the register files' among them
(``SPARE_CHANNEL_PINS`` of 13 pins per um, which every channel meets): a
cluster takes 3 x 2.16 um of rows in a channel 5 to 12 um wide, and the pins
on its sides stay reachable on M4 and above. The pool holds 754 spares in 29
clusters, 3.1% of the top's other cells at global placement, and every
register lies within 25.2 um of a spare (25.4 um inside the channels), every
input pin within 25.8 um (run r35).

21.9 Figures
------------

The derivative's first full pass (run r35) signs off at every check. The
table gives its figures against the targets of this section; the partition
is the released one with its own run r27, and the function figures
(22.623 GB/s, latencies, coverage, mutants) are the metal revision's bench
on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Goal
     - Run r35
   * - Outline
     - 2:1, at most 27,324 um²
     - 233.28 x 116.64 um, 27,209.8 um²; 57.22% over all levels
   * - Setup at SS, every mode
     - ≥ 0
     - +105.8 ps; flat +105.8 ps
   * - Hold at FF, every mode
     - ≥ +2 ps
     - +8.1 ps; flat +8.1 ps
   * - Placed timing at SS before routing
     - within about 5% of 0.943 ns
     - +85.0 ps placed, +80.9 ps on global routes
   * - core_clk insertion over both levels at SS
     - ≤ 280 ps
     - 201.3 to 285.3 ps, missed (section 21.6)
   * - SRAM pins before their flops at SS
     - 35 to 65 ps
     - 36.3 to 52.1 ps
   * - Port-register window at SS / TT / FF
     - 47.15 ps, 3 ps inside
     - 43.7 / 42.9 / 42.9 ps
   * - Early registers' lead and spread at SS / FF
     - L + d ≤ 44.15 ps at SS
     - 33.6 / 30.5 ps, 20.5 / 26.4 ps; L + d = 43.6 ps
   * - Hold-repair cells in the top, input-port class
     - below 3,297; below 1,534
     - 2,849; 1,003
   * - Spare pool and reach
     - ≥ 1.5%, every register and input pin within about 30 um
     - 754 spares, 2.55%; 25.2 um, 25.4 um in the channels, inputs 25.8 um
   * - Static drop at the top, VDD / VSS
     - ≤ 2.5%
     - 0.60% / 0.85%
   * - Workload power (estimate)
     - ≤ 63.0 mW, the metal revision's
     - 63.04 mW against 63.02 mW, missed
   * - Placed cells over all levels
     - ≤ 61,705
     - 64,127, missed
   * - SLVT share
     - ≤ 32%
     - 2.86%
   * - Scan
     - 16 chains, core chains within 10%
     - core chains of 543 flops, all shift

The drop at the top reads below the metal revision's 1.15% and 0.86% and
below the estimate of section 21.7 (1.44%); where the estimate's scaling
errs was not analysed. The table gives the workload
power by part (``make power-parts``) against the metal revision's; every
figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - Metal (mW)
     - Compact (mW)
   * - SRAM Liberty power
     - 2.99
     - 2.99
   * - SRAM fixed figures
     - 35.00
     - 35.00
   * - Partitions (four copies)
     - 17.73
     - 17.73
   * - Clock network
     - 2.76
     - 2.53
   * - Registers
     - 2.42
     - 2.40
   * - Logic
     - 1.82
     - 2.20
   * - Hold-repair cells
     - 0.30
     - 0.18
   * - Total
     - 63.02
     - 63.04

The shorter clock wires and fewer hold-repair cells save 0.35 mW, and the
logic draws 0.38 mW more. The logic class holds the buffers that
timing-driven global placement puts on long estimated wires: 4,717 in the
compact top against 1,734 in the metal revision, which also set its placed
cells over all levels at 64,127 against 61,705. Two attempts to place
without them made the placement stage's or the eco stage's global routes
overflow by hundreds of tracks, and a third, which kept only the later
repair pass's buffers, saved about 500 cells (run r35), so both targets
stay open.
