.. ============================================================================
.. function_checks.rst  Bench, coverage and mutants of both levels
.. ============================================================================

=============================================
Bench, coverage and mutants of both levels
=============================================

1 Runs
======

The sign-off command ran its function group (lock, design, bench, coverage,
mutants) on each level, at eight threads, on the RTL and testbench of commit
``79b124f`` with the map fix of ``fd7faf6``. The testbench has twelve runs at
the top and two at the partition, 4.4 s together in Verilator. CI repeats the
same checks on every landing.

The top's bench, coverage and mutants were run again, at four threads, on the
testbench of commit ``b0ac642``, which checks the result order of a duplicate
write line (section 4), with the RTL unchanged:

.. code-block:: none

   signoff run signoff/mie.toml -j 4 --only bench,coverage,mutants

Its twelve runs pass and take 4.9 s together.

The top was run twice more, at four threads, on the testbench of commit
``c810b2c``, which holds every APB access to its bound (section 6), with the
RTL unchanged:

.. code-block:: none

   signoff run signoff/mie.toml -j 4 --only lock,design,bench --out build/h8/bench
   signoff run signoff/mie.toml -j 4 --only bench,coverage,mutants --out build/h8/mut

Every check passed in both. The twelve runs took 6.2 s and 6.0 s together.

2 Results
=========

The table gives the figures of the last run of each level, which is the run
on ``c810b2c`` for the top and the run on ``79b124f`` for the partition.

===========  ========  ===========  ==============  ================
Level        Lines     Branches     Mutants (all)   Mutants (control)
===========  ========  ===========  ==============  ================
mie          99.5%     98.9%        29 of 30        18 of 20
mie_gfmul    100%      100%         30 of 30        20 of 20
===========  ========  ===========  ==============  ================

The top's figures have not changed since the run on ``79b124f``. The run on
``c810b2c`` reported these lines, as the run on ``b0ac642`` did:

.. code-block:: none

   lines pass 99.506 % (at least 90), 806 of 810 covered
   branches pass 98.88 % (at least 90), 353 of 357 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The bars are 90% of lines and branches, 26 of 30 mutants over all modules and
14 of 20 in control logic. The workload run printed 22.623 GB/s. The
survivors are mutants 4, 91 and 110, as before (section 5).

3 Faults found on the way
=========================

Three faults kept the checks from running, and each was fixed at its cause.

- Every bench run failed under the kit's clock-gate model at the RTL
  assertion on the context pipeline's value FIFO. The bench class wrote the
  clock nets, and Verilator then evaluated the design's gated clocks after the
  flip-flops of the ungated clock, so a gated register took data from after the
  edge. The clock nets are now written by processes of the port bundle
  (``ab2a1aa``).
- The mutant flow's copy of the RTL stored class 0 on every map write, because
  the variable part-select write that merged a class into the map word was read
  as a select with a negative offset, which the simulator evaluated as zero.
  The merge now uses a mask (``fd7faf6``), with the same function.
- The coverage build did not converge at time zero. The ready outputs depend on
  the reset inputs without a register, and under instrumentation Verilator
  re-ran their drivers on every write of a port-bundle member that the bench
  class reads. The engine now drives nets of the port bundle, which the class's
  members follow on a change only (``5fbeb7e``).

4 Result order of a duplicate write line
========================================

The Harborage-MIE Interface, section 15, orders the two results of a write line
already merged into its open context: line result duplicate, then chunk result
incomplete. This is the rule taken from counterexample C1. The bench matched
results by kind and address only, so it accepted either order. Its model now
numbers every expected result, and the chunk result incomplete of a duplicate
write line names the duplicate's line result, which must have left first. The
check applies wherever a duplicate write line occurs, in r5_status_codes and
r6_abandoned_chunks. A new case in r6_abandoned_chunks holds both results at a
stalled mac\_ port and then releases them with mac_ready toggling.

The check was seen to fail once. A scratch copy of the RTL, with the output
formatter changed to send the chunk result before the duplicate, passed every
run of the previous testbench and failed r5_status_codes and
r6_abandoned_chunks with the new one, for example:

.. code-block:: none

   ERROR 10153752 mac_ result chunk incomplete addr 41000002c0 data 0000000000000000
   left ahead of line duplicate addr 41000002c7 data 0000000000000000, which must leave first

The copy was not kept.

5 Survivors
===========

The same three mutants survive at the top, all in the ``armed`` flag of the
APB bridge's core side. After a clear by either reset, that flag keeps the
core side from starting a request that was raised before the clear. The table
lists them as the mutant report names them.

======  =======  ==================================================  ============================================
Number  Draw     Change                                              Effect
======  =======  ==================================================  ============================================
4       all      armed inverted in the logic of ``armed <= 1'b1``    armed toggles while the request is high, so
                                                                     it sets one cycle after the clear ends
91      control  armed stuck at 1                                    a request still high when the clear ends
                                                                     starts at once
110     control  request_core inverted as the condition that         the first request after every clear starts
                 sets armed                                          one core cycle later, and a request still
                                                                     high when the clear ends starts
======  =======  ==================================================  ============================================

Mutants 4 and 91 differ from the design only when the core side leaves its
clear while a request raised before it is still high, and so does mutant 110
apart from its delay. No input sequence with resets of the specified length
reaches that state. When the core reset clears the core side, the management
side sees the synchronised core reset within two management edges and drops its
request at the next one, less than 17 ns after core_rst_n falls, and the
request is low at the core side two core edges later. The clear lasts at least
as long as core_rst_n plus two core edges, and core_rst_n lasts at least 40 ns
(Harborage-MIE Interface, section 14). The Harborage-MIE Specification, section
8.3, derives 20 ns as the shortest core reset that the management side is sure
to see and answer by dropping its request. When the management reset clears the
core side, the management side drops its request one management edge after its
own synchronised reset falls. It raises no new request until one management
edge after that reset ends, while the core side leaves its clear two core edges
(at most 1.9 ns) after it ends. So the request is low whenever the clear ends,
from any state and at any phase of the clocks. r7_apb_resets already asserts
each reset alone and both together for 40 ns at every core-cycle offset of an
access, and after each core reset it checks that the interrupted write left no
effect.

A scratch copy of the bench showed the state that the mutants need. A core
reset of 1.7 to 4.0 ns was applied during a SWEEP_INTERVAL write. With the
design and with each mutant, the access ended with PSLVERR. The design's
register then read 0, and each mutant's read the written value, because the
mutant ran the write after the reset. Such a pulse is far below the minimum,
so the bench does not apply it.

Mutant 110 also starts the first access after every clear one core cycle later,
and a legal sequence shows this at the ports. In the scratch probes, the first
register read after each of 300 resets of either domain or both, 40 to 60 ns
long, took 6 mgmt_clk cycles from its setup phase 293 times and 7 cycles 7
times with the design. With the mutant it took 6, 7 and 8 cycles (90, 208 and 2
times). Every later read took 6 cycles with both. The Harborage-MIE Interface,
section 12, bounds a register access at 9 cycles and gives no exact count,
which the asynchronous clocks would not allow. So the bench cannot fail the
mutant without a rule that the documents do not give, and the mutant stays a
survivor. The bound check of section 6 leaves it so.

Two branches are not covered: ``mie_regs`` withdrawing a map or key request
that a management reset drops while the core side is still busy, and the
test-mode arms of ``mie_reset_sync``.

Each model-checking counterexample now has a bench case. In r9_map_writes a
coarse read line, and then a coarse write line, of a chunk is offered 0 to 31
core cycles after the setup phase of the MAP_CLASS write that makes the chunk
fine. In the run with seed 1, lines 10 to 20 cycles behind it opened a
context under the old class after the write ended without PSLVERR, and the
sweep closed each of them with chunk result incomplete. In r3_aligned_buffers
an expected chunk MAC, or a map write check ahead of a chunk's first write
line, puts an operation two cycles behind the one that opened its slot, and
each chunk must complete with its chunk MAC. The duplicate write line has
cases in r5_status_codes and r6_abandoned_chunks, where the order of its two
results is checked (section 4), and the line hold is exercised by
r1_coarse_reads, where the RTL asserts that no line meets a full queue.

6 Register access bound
=======================

The Harborage-MIE Interface, section 12, bounded a register access at 9
mgmt_clk cycles from its setup phase, and the bench allowed every access 20.
Probes of r7_apb_resets (seed 3) counted 9 cycles for the KEY_INDEX read that
the run sets up as mgmt_rst_n rises after 152 of its 172 management resets,
alone or with the core reset, and 10 cycles after 20.

The 10 was the bench's count. When the release fell in the first 0.5 ns after
a mgmt_clk edge, the master's drive point of that cycle raised penable, so the
engine never sampled a setup phase and the count started one edge early. The
engine did what its RTL gives in every case. In the trace of one such read,
with the release 0.362 ns after edge 0, the synchronous copy of mgmt_rst_n from
``u_mgmt_reset`` rose at edge 4, after the two stages of the reset synchroniser
and its own two, and the bridge raised its request at edge 5. The core side
had left its clear 1.2 ns after that copy rose and was armed 4.7 ns before the
request reached it, so no synchroniser or reset copy on the core side was still
asserted. The acknowledge came at the fifth core edge after the request, the
management side saw it at edge 7 and raised pready at edge 8, and the read
completed at edge 9.

So the first access after a management reset takes 9 cycles when every
synchroniser takes two edges, as in the simulator, and a steady access takes
6. Each handshake synchroniser can take a third edge, and so can the first
stage of the reset synchroniser when the port rises near an edge. In steady
state a late acknowledge of the previous access also holds the request back
one cycle. The bounds are therefore 9 cycles in steady state, as the interface
gave, and 12 for an access whose setup phase starts in the cycle in which
mgmt_rst_n rises or in one of the three after it, with 20 and 23 for MAP_CLASS
and KEY_DATA_HI. A core reset adds nothing, because the management side raises
a request only after it has seen the core side's reset copy released. A map or
key request that a management reset withdraws starts at most about 18 ns after
the reset asserts, and the first request after a 40 ns reset reaches the core
more than 60 ns after it. MAP_CLASS and KEY_DATA_HI accesses took at most 3
cycles more than plain registers in these runs, so the withdrawn request has
ended by then. The interface now states both bounds (finding D3).

The bench holds every access to its bound, counted from the edge that starts
its setup phase. It fails an access at the first edge at which it can no longer
complete in time, so a hang fails as well. The master holds a setup phase that
it drives as a reset ends until the engine has sampled it.

The check was seen to fail once. A scratch copy of the bench with the bound one
cycle below the 9 cycles of the read set up as mgmt_rst_n rises (8, with no
extra cycles after a release) failed r7_apb_resets at each of the 172 reads,
for example:

.. code-block:: none

   ERROR 39332499 APB access to 024 not complete within 8 mgmt_clk cycles of its setup phase

The copy was not kept. The table gives the length of every access that
completed in the twelve runs on ``c810b2c``, printed by another scratch copy.
Accesses of 3 cycles ended with PSLVERR at once, and those of 4 and 5 were cut
short by a core reset.

=================================  =====  ===================================
Accesses                           Bound  Cycles (count)
=================================  =====  ===================================
Registers, steady state            9      3 (88), 4 (8), 5 (10), 6 (4,831)
Registers, set up after a release  12     8 (1), 9 (172)
MAP_CLASS and KEY_DATA_HI          20     6 (4), 7 (1,110), 8 (514), 9 (5)
=================================  =====  ===================================

No access exceeded its bound, so there is no miss. The simulator resolves
every synchroniser in two edges, so no run reaches the third edges that the
bounds allow, and the check can fail only on a design that is slower in its
structure. No run withdraws a map or key request (section 5), so the claim
that such a request ends before the first request after the reset rests on the
figures above.

7 Final revision
================

The final revision's bench is eco/bench.patch, applied with the RTL patch to a
copy of the frozen sources. Its model takes each line's key class from its
slot's state at the first beat, and each expected chunk MAC's at its
transfer. It holds per-slot word powers, retired, active and draining slots
with KEY_CTRL commands, contexts that record their key slot, and ID
0x4D49_4502. It also checks that line results leave in line order and that the
context results of lines leave in line order (Harborage-MIE Interface, section
10). A write line that gives line result key and closes a context must leave
the key first (section 16.4). The sign-off command allows twelve runs, so a run
may name several cases, separated by commas, which run one after the other
from a power-on reset. The table lists the runs.

=========================================  ============================================================
Run                                        Cases of the final revision
=========================================  ============================================================
test=workload                              rotation from slot 0 to slot 1 inside the measured window,
                                           jobs on both slots for a third of it
test=r2_expected_order,f3_key_clash        expected chunk MAC first under key 1, stale contexts of the
                                           other key replaced, members of a draining slot, key ahead
                                           of pad, the key and incomplete pair at a stalled port, a
                                           retired slot's lines
test=r4_latency                            the known answers again under key 1, with slot 0 retired
test=r5_status_codes,f11_key_commands      every KEY_CTRL command in every state, writes around a
                                           retirement, a drain and an activation in one write, an
                                           activate command during traffic, a drain command cut by
                                           mgmt_rst_n and repeated, a core reset's cleared word powers
test=r6_abandoned_chunks,f2_drain_sweep    drains refused without the sweep, retirement within its
                                           bound, expected chunk MACs held in flight across and after
                                           a drain, 512 contexts, a drain ended while disabled
test=r8_core_reset,f4_rotation             the rotation sequence, chunks switching key in mid-chunk,
                                           each reset alone during a rotation at 40 ns with an access
                                           in the first cycle after it, four rotations under random
                                           traffic and back-pressure
test=r15_backpressure +seed=5              both key slots active, each job on a random one
test=c2_disable_drain,f1_retire_race       power writes during traffic, drains landing at 17 points of
                                           a first line's pad wait, lines and MACs at the line rate
                                           while the sweep closes a draining slot's last context
=========================================  ============================================================

The other four runs are the base's. The sign-off command ran its function
group on the RTL of commit ``9712cfa`` with this bench:

.. code-block:: none

   signoff run signoff/mie_final.toml -j 4 --only lock,design,bench,coverage,mutants

The twelve runs pass and take 10.1 s together. They also pass with seeds 2, 3,
4 and 6, which were run in a scratch build of the same sources. The report gave
these lines:

.. code-block:: none

   lines pass 99.544 % (at least 90), 873 of 877 covered
   branches pass 98.947 % (at least 90), 376 of 380 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The same bench passes the gate-level check on the final's synthesized and
routed netlists (``--only lock,design,gatesim``, 24 of 24 items in 492 s). The
workload printed 22.623 GB/s with the rotation in its window. Slot 0
retired about 52 cycles after its drain command, and no line or MAC got
status key. The uncovered lines and branches are the base's (section 5).

Three faults of the bench itself were found and fixed on the way. A key-1
expected chunk MAC, sent once the results of a stale key-0 chunk had arrived,
overtook that chunk's last lines in the context pipeline, because coarse
lines give no result. The engine's order was right, and the bench now lets
the pipeline empty before it changes key on a chunk. A sweep count was taken
over the whole case instead of from the drain. A drain after a core reset met
SWEEP_INTERVAL at its reset value of 0, so its PSLVERR was right.

Each new case was seen to fail on a fault planted in a scratch copy of the
patched RTL. The table lists them.

==============================================================  ==================
Planted fault                                                   Failing case
==============================================================  ==================
opener count of 9 bits                                          f2_drain_sweep
retirement while a beat taken during the active state waits     f1_retire_race
drain command on a retired slot refused                         f11_key_commands
stage B opens a context for a member                            f1_retire_race
refused lines counted as members                                f1_retire_race
expected chunk MAC does not replace a context of the other key  f3_key_clash
pair entry reports duplicate for key                            f3_key_clash
core reset keeps the word powers                                f11_key_commands
member count bit 1 left out of the drained test                 f2_drain_sweep
==============================================================  ==================

The last plant is mutant 13 of the first draw on this RTL, which survived the
bench until f2_drain_sweep held two expected chunk MACs of a draining slot at
a stalled vfy\_ port. A MAC is counted from its transfer, so the slot must stay
draining while they wait. One plant was not caught: retirement without the
hold for a line start or MAC admission in the same cycle. A beat that may
start an opener holds the slot through that cycle, and a member is never
counted from a count of zero, so the hold appears to change nothing in this
RTL.

The control draw misses the base's 18 of 20 by one. Mutants 4, 92 and 110
are the base's survivors in the bridge's armed flag (section 5). Mutant 94
reads the tag memory at the issue of an operation for a refused expected
chunk MAC. Its data is never used, because that operation ignores the tag
and operations issue at least two cycles apart. The previous operation's
stage C keeps its own read data, and the next operation reads its own. All
twelve runs pass with it planted, and no test can catch it.

No case of the final's bench sends a coarse line or expected chunk MAC of a
draining, serving slot into a context slot that holds another open chunk, so
its status conflict (Harborage-MIE Interface, section 16.2) rests on the
model and the RTL agreeing, not on a bench run. The model writes no known
answers of its own for key slot 1, so r4_latency runs the slot 0 vectors in
slot 1.

8 Metal revision
================

The metal revision's bench is eco/metal_bench.patch, applied with the metal
RTL patch over the final's patched copy. Its model reads ID as 0x4D49_4503 and
keeps KEY_REFUSED as the core edges at which a result with status key was
transferred since the last clear that surely landed, with the first and last
edge at which that clear can have landed. A STATUS read is judged wherever
these decide the bit over every core edge at which the read can have been
taken, and its bit 2 is left open otherwise. Every STATUS write ends without
PSLVERR, and one with bit 2 = 1 clears the bit (Harborage-MIE Interface,
section 17). The existing cases take these rules from the model: every ID read
now expects 0x4D49_4503, and r9_map_writes writes STATUS with all ones and reads
it back under the new write rule. No existing case was changed otherwise.

Four cases were added, each at the end of an existing run, because the sign-off
command allows twelve runs. Each starts from a power-on reset with slot 0
active and slot 1 retired, so that a line or expected chunk MAC of key_id 1
gets status key. The table lists them.

=========================================  ==================================================================
Run                                        Case of the metal revision
=========================================  ==================================================================
test=r4_latency,m1_key_refused             ID and the STATUS reset value, the bit set by a line result key of
                                           a fine and of a coarse line at mac\_ and at vfy\_ and by a chunk
                                           result key at vfy\_, STATUS writes with bit 2 = 0 and writes of
                                           other registers that leave it, writes with bit 2 = 1 that clear
                                           it, no PSLVERR, bits 0 and 1 unchanged while enabled and disabled,
                                           results of every other status with the bit clear and with it set
test=r9_map_writes,m2_held_results         a key result held at each port by back-pressure with the bit clear
                                           and with it set, a clear during the wait, a key result among four
                                           others released one edge at a time, then key results at random
                                           ready with STATUS reads and random STATUS writes judged by the model
test=r1_coarse_reads,m3_clear_edge         a clearing write and key results two and one edges before, on, and
                                           one and two edges after its core edge, at each port and at both,
                                           and key results of both ports on one edge cleared by one write
test=r7_apb_resets,m4_key_resets +seed=3   a core reset alone, a management reset alone and both, each with a
                                           STATUS read or write set up in the first mgmt_clk cycle after it,
                                           a key result let go as the core reset asserts, a key result
                                           transferred during a management reset, a clearing write cut by a
                                           core reset, and one cut by a management reset at 12 points
=========================================  ==================================================================

The interface does not give the core edge at which a STATUS write takes
effect, which the same-edge rule needs. m3_clear_edge sets each access up at a
mgmt_clk edge whose next core_clk edge follows it by a chosen phase, within
15 ps. Each of its three phases lies midway between two of the points at which
that mgmt_clk edge or one of the next ten meets a core_clk edge, so every
access set up at one phase crosses the bridge on the same core edges. A key
result is held at vfy\_ by back-pressure and released at one chosen edge, and a
search over that edge finds the first one whose result a STATUS read no longer
sees. That is the edge at which the read is taken. A clearing write set up at
the same phase is taken to land on the same edge, since a read and a write
take the same path through the bridge. The bit must then read 0 after a key
result of an earlier edge and 1 after a key result of that edge or a later
one. The run found the read taken 14, 13 and 14 core edges after the aligned
edge at phases of 339, 624 and 65 ps.

8.1 Runs
--------

The patched copy was made and the function group was run:

.. code-block:: none

   make metal-src
   signoff run signoff/mie_metal.toml -j 4 --only lock,design,bench,coverage,mutants

The first run failed before any run of the bench, because the metal RTL patch
compared mac_status and vfy_status in mie.sv with STATUS_KEY, which mie.sv does
not import from mie_pkg:

.. code-block:: none

   ERROR design       11 of 12 items passed, 25 s
           error ports: the RTL does not elaborate: %Error: build/metal/src/rtl/mie.sv:629:72: Can't find definition of variable: 'STATUS_KEY'
   SIGNOFF FAIL mie_metal (not signed off): 1 passed; failed: design, bench, coverage, mutants

The patch now names mie_pkg::STATUS_KEY in both comparisons, and the same
commands were run again on the repository's configuration.

Every check of the group passed (SIGNOFF PARTIAL, since --only left the other
groups out). The twelve runs pass and take 11.5 s together, against 10.1 s for
the final. The report gave these lines:

.. code-block:: none

   lines pass 99.548 % (at least 90), 881 of 885 covered
   branches pass 98.958 % (at least 90), 380 of 384 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Every line and branch of the new flag is covered. The uncovered lines and
branches are the base's (section 5). The draw took no mutant in the new logic,
and the survivors are the final's, mutants 4, 92, 110 and 94 (section 7). The
workload printed 22.623 GB/s. In m2_held_results the model decided bit 2 in 57
of the 62 STATUS reads made during random traffic (31 reads of 0 and 26 of 1).
In m4_key_resets 3 of the 4 first accesses after a core reset ended with
PSLVERR, and 9 of the 12 clearing writes cut by a management reset had landed.

8.2 Planted faults
------------------

Each rule was seen to fail on a fault planted in a scratch copy of the patched
sources. The bench was built as the
sign-off builds it and the twelve runs of designs/mie_metal.json were run with
the simulator directly. The unplanted copy passed all twelve. The table lists
the plants and the cases that failed. No run of the final's cases failed on any
plant but the identifier.

=========================================================  ==============================================
Planted fault                                              Failing cases
=========================================================  ==============================================
key results at vfy\_ do not set the bit                    m1, m2, m3, m4
key results at mac\_ do not set the bit                    m1, m2, m3, m4
chunk results do not set the bit                           m1, m2, m3, m4
set on valid without ready                                 m2, m3
set on status bit 1 alone (codes 2, 3, 6 and 7)            m1
clear takes priority over a key result on the same edge    m3
clear by a STATUS write with bit 2 = 0                     m1, m2
clear by a write of any register with bit 2 = 1            m1
core reset leaves the bit                                  m4
management reset clears the bit (core side of the bridge)  m4
ID 0x4D49_4502                                             every run
bit shown in STATUS bit 3                                  m1, m2, m3, m4
PSLVERR on a STATUS write with bit 2 = 0                   m1, m2
=========================================================  ==============================================

The plant that lets a clear win over a key result on the same edge fails only
m3_clear_edge, for example:

.. code-block:: none

   ERROR 27637500 APB read 008 = 00000003 PSLVERR 0, expected 00000005 PSLVERR 0

8.3 Limits of the checks
------------------------

The same-edge check rests on a STATUS write landing on the core edge at which
a read set up at the same phase is taken. A design whose write landed one edge
later than its read would fail m3_clear_edge although the interface does not
forbid it, and one whose write landed one edge earlier, with the clear taking
priority, would pass it.

A chunk result with status key answers an expected chunk MAC (Harborage-MIE
Interface, sections 16.2 to 16.4), which only the read side carries, so no case
gives one at mac\_. The mac\_ port is covered by line results key of fine and
coarse write lines.

A core reset clears the bit at every edge at which it is asserted, for at
least 40 ns, and mac_valid and vfy_valid are 0 from its fourth edge. A key
result transferred at one of its first edges, as in m4_key_resets, is checked
only as the bit after the reset, so a set that took priority over the reset on
that edge alone would look the same at the ports.

A clearing write cut by a management reset may or may not land, and the case
accepts either. It requires both outcomes among its 12 points, so that the
resets are seen to fall on both sides of the edge at which the write lands.

The gate-level check was not run with these cases, because the metal
revision's synthesized and routed netlists are made by its own stage.

9 SRAM clock gates
==================

Release 1.3 changes the RTL of the base in its SRAM wrappers alone (a clock
gate on each SRAM clock pin), and carries the final's and the metal
revision's patches over it. The locked testbench and the bench patches are
unchanged. The function checks passed on the changed RTL in every revision,
in trial runs and in run r25, which gave the figures below.

==========  ==============  ================  ==========  ==============
Revision    Lines           Branches          Mutants     Control
==========  ==============  ================  ==========  ==============
Base        99.506 %        98.880 %          29 of 30    17 of 20
Final       99.544 %        98.947 %          29 of 30    17 of 20
Metal       99.548 %        98.958 %          29 of 30    17 of 20
==========  ==============  ================  ==========  ==============

The base's control draw misses its earlier 18 of 20 by one. Its survivors
are mutants 4, 91 and 110 in the bridge's armed flag (section 5) and mutant
93, ``head.op != OP_KEY`` stuck at 1 in the context tag's enable
(rtl/mie_context_dir.sv), which the final's draw holds as mutant 94
(section 7). It reads the tag memory, and now opens the tag SRAM's clock, at
the issue of a key-power operation, whose data is never used, since that
operation ignores the tag and operations issue at least two cycles apart.
Nothing at the ports changes, and no test can catch it. In release 1.2 the
base's draw did not take it. The testbench is locked for this release, so
no case was added for any survivor.

10 Speed grade
==============

The speed grade ``mie_fast`` runs the metal revision's RTL, with
``eco/fast_rtl.patch``, which holds no change, and the locked testbench with
the final's and the metal revision's bench patches. The sign-off runs the
bench at the design description's period, 0.833 ns ("the runs applied
0.833 ns"), and the workload measures 25.61 GB/s against the goal of
25.6 GB/s, the three-lane rate at that period. Every run passed, the
latency case among them. The function checks of ``.ci/run`` on commit
``b6981f0`` gave the figures below, with the metal revision's in the same
run beside them.

============  ==============  ================  ==========  ==============
Level         Lines           Branches          Mutants     Control
============  ==============  ================  ==========  ==============
Metal         99.548 %        98.958 %          29 of 30    17 of 20
Speed grade   99.548 %        98.958 %          29 of 30    17 of 20
============  ==============  ================  ==========  ==============

The survivors are the metal revision's: mutants 4, 92 and 110 in the
bridge's armed flag (section 5) and mutant 94 in the context tag's enable
(section 9), each for the reason given there. The testbench is locked, so
no case was added. The partition's bench runs at 0.833 ns in
``mie_gfmul_fast``'s sign-off (run r27).

11 Four-lane derivative
=======================

The four-lane derivative ``mie_quad`` runs the metal revision's RTL with
LANES = 4 (``eco/quad_rtl.patch``) and the locked testbench with the final's
and the metal revision's bench patches and ``eco/quad_bench.patch``. The
sign-off runs its bench at 0.943 ns against a goal of 33.9 GB/s, the
four-lane line rate of one line every two cycles.

11.1 Runs
---------

This section's runs were made on commit ``d1016e4``, at four threads:

.. code-block:: none

   make quad-src
   signoff run signoff/mie_quad.toml -j 4 --only lock,design,bench --out build/signoff-ci/quad_bench
   make metal-src
   signoff run signoff/mie_metal.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci/metal_function
   make quad-src
   signoff run signoff/mie_quad.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci/quad_function

The first run used ``eco/quad_bench.patch`` as committed, which holds the
banner only. The last run used it with the case of section 11.4, which
``make quad-src`` applied without offset or fuzz. The metal revision's
sources were those of the commit. Every check of each group passed, and
each run ended with SIGNOFF PARTIAL, since --only left the other groups
out. The twelve runs took 14.0 s together in the first run and 13.1 s in the
last, against 12.4 s for the metal revision.

11.2 Bench runs
---------------

Every run passed in both four-lane runs. The table gives the figures that
the runs printed, with the metal revision's from the same commit beside
them. The last four-lane run printed the same figures as the first, and
r3_aligned_buffers took the added case's 704 read lines and gave its 11
results on top.

==============================  ========================================  ========================================
Run                             Four lanes                                Three lanes (metal revision)
==============================  ========================================  ========================================
workload                        3000 lines in 6000 cycles, 33.934 GB/s    2000 lines in 6000 cycles, 22.623 GB/s
r1_coarse_reads                 0.4858 lines per cycle (32.967 GB/s),     0.3317 lines per cycle (22.514 GB/s),
                                0.3779 and 0.3960 with sweep steps        0.2502 and 0.2504 with sweep steps
r9_map_writes, map races        refused 0 to 10, old class 11 to 20,      refused 0 to 9, old class 10 to 20,
                                new class 21 to 31                        new class 21 to 31
c2_disable_drain                100, 113 and 105 (write),                 67, 78 and 70 (write),
                                100, 113 and 104 (read)                   67, 77 and 70 (read)
f1_retire_race                  1896 write and 1424 read lines            624 write and 401 read lines
                                of the draining slot                      of the draining slot
m3_clear_edge                   read taken 14, 13 and 14 edges after      the same
                                the aligned edge
m2_held_results                 STATUS reads decided 31 and 26, open 1    decided 31 and 26, open 5
==============================  ========================================  ========================================

The workload took a line in every second cycle of its window, with the
rotation from slot 0 to slot 1 retiring 2550 cycles into it, and measured
33.934 GB/s against the goal of 33.9 GB/s. The goal allows three lost line
slots in the window of 6000 cycles. Pure coarse reads ran at 97.2% of the
line rate. The Harborage-MIE Specification, section 5, bounds it at 64/65
and notes that the registered hold costs a little more. The bench prints
this rate but sets no bound on it.

11.3 Latency and the accumulator loop
-------------------------------------

The model checks every result of r4_latency against the limits of the
Harborage-MIE Interface, section 10, which allow a line or verify result 7
cycles after its last beat and a chunk result 10 cycles after the last beat
of the line, or the transfer of the expected chunk MAC, that completes it.
No other run checks latency. A scratch copy of the bench, which printed each latency
that the model checked, gave the cycles in the table. The copy was not kept.

=====================================  ==========  ===========  =====
Result                                 Four lanes  Three lanes  Limit
=====================================  ==========  ===========  =====
Line result, mac\_ and vfy\_           5           6            7
Write chunk MAC after its last line    9           10           10
Read chunk, expected MAC last          7           8            10
=====================================  ==========  ===========  =====

The line and write chunk figures are the cycles that the Harborage-MIE
Specification, section 6, derives. The bench holds the derivative to the
limits, so a lost cycle at four lanes would still pass.

No check names the two-cycle accumulator loop. It is exercised wherever
a line of a chunk reaches the context pipeline two cycles behind the
previous one, which at four lanes is every line of a coarse chunk at the
line rate. A scratch copy of the RTL that printed each context operation
counted, over the twelve runs, 9,898 lines, 25 expected chunk MACs and
6 map write checks that issued two cycles behind an operation of their slot
and took its merge through the bypass, and 96 lines issued two cycles behind
the line that opened their slot. The RTL's assertions on the context queue
and the contribution queue were active in every run and never failed.

11.4 Cases timed for three lanes
--------------------------------

The bench has no lane count. The table lists the cases whose timing,
offsets or expectations follow from three lanes, and what each covers at
four. The offsets and orders come from the scratch copy of the RTL.

================================  ========================================  ========================================
Case                              With three lanes                          With four lanes
================================  ========================================  ========================================
r3_aligned_buffers, map write     Lines reach the context pipeline three    Lines reach it two cycles apart, so the
check ahead of a write chunk,     cycles apart. A check issued just ahead   second line issues two cycles behind the
offsets 0 to 31                   of the first line delays it, so that the  opener at all 32 offsets. The check
                                  second follows two cycles behind. This    issues 2 to 21 cycles ahead of the
                                  happens at offset 10.                     opener at offsets 11 to 31, and 10 to 2
                                                                            cycles behind it at 0 to 10, where the
                                                                            line after the check merges from the
                                                                            store registers. Covered.
r3_aligned_buffers, expected      The expected MAC issues 10 to 2 cycles    It issues 9 to 2 cycles ahead at
chunk MAC around the first read   ahead of the first line at offsets -6     offsets -6 to 3, with the first line two
line, offsets -6 to 10            to 4, and 2 cycles behind the opening     cycles behind at 2 and 3. At 4 to 10 it
                                  line at 5 and 6.                          issues 6 to 19 cycles behind, never two.
                                                                            Not covered, so a case was added.
r9_map_writes, line behind a      Refused at 0 to 9, old class at 10 to     Refused at 0 to 10, old class at 11 to
MAP_CLASS write, offsets 0 to 31  20, new class at 21 to 31.                20, new class at 21 to 31. Covered.
r1_coarse_reads, rate with a      The hold takes one line slot of three     The hold takes one line slot of two
sweep step waiting, at most 7/8   cycles in every eight. Rates fell 24.6%   cycles in every eight. Rates fell 22.2%
of the rate alone                 and 24.5%.                                and 18.5%. Covered.
workload, goal                    22.6 GB/s, 0.1% below the line rate.      33.9 GB/s from the limits, 0.1% below
                                                                            the line rate. Met at the line rate.
r4_latency                        Limits 7 and 10 against 6 and 10.         Limits 7 and 10 against 5 and 9
                                                                            (section 11.3).
f1_retire_race, drain landing     The drain lands at 17 points of a first   The same, since the drain and the line
during a first line's pad wait,   line's pad wait.                          start both act ahead of the lanes. All
offsets 0 to 96                                                             17 chunks completed ok.
f1_retire_race, lines of the      At most one line every six cycles per     At most one line every four cycles per
draining slot at the line rate    direction. The six lines each side of     direction, so the rechecked lines span
                                  the close are rechecked.                  at least 24 cycles each side of it, more
                                                                            than the context pipeline. Covered.
c2_disable_drain                  Lines processed across the disable        The same bound at the higher rate.
                                  lie between those taken before the        Covered.
                                  access and one more than those taken
                                  by its end.
Results held at a stopped port    Line-result queue of 2, chunk-result      Line-result queue of 3, chunk-result
(m2_held_results, r6 duplicate,   queue of 4.                               queue of 4. The cases count on the
r15 sweep past a stall, f2 held                                             chunk-result and expected chunk MAC
MACs)                                                                       queues, which keep their depths, and on
                                                                            result order. Covered.
================================  ========================================  ========================================

The expected MAC cannot follow the opening line at four lanes because the
read lines in flight hold every chunk-result entry, and an expected chunk
MAC enters the context queue only with two entries free. It enters once a
line hold has let the reservations fall. ``eco/quad_bench.patch`` therefore
adds one loop at the end of the r3_aligned_buffers case, after its existing
checks. Each of its 11 read chunks offers the second line six cycles late
and the expected chunk MAC 0 to 10 cycles after the lines, and every chunk
must complete ok. The expected MAC issues 4 to 2 cycles ahead of the first
line at offsets 0 to 3, two cycles behind the opening line at 4 to 6, and
3 to 6 cycles behind it at 7 to 10. No check was changed or removed.

The loop was seen to fail. A scratch copy of the RTL withheld the store
bypass from an expected chunk MAC issued two cycles behind an operation that
opened its slot. The metal revision's bench failed r3_aligned_buffers on it
at three lanes. At four lanes every run of the previous bench passed, and
with the added loop r3_aligned_buffers failed, for example:

.. code-block:: none

   ERROR 23958329 vfy_ result not expected:  line duplicate addr 4100304201 data 0000000000000000

The copy was not kept.

11.5 Coverage and mutants
-------------------------

The table gives the figures of this section's runs.

==============  ==================  ==================  ==========  ==========
Level           Lines               Branches            Mutants     Control
==============  ==================  ==================  ==========  ==========
Metal           99.548 %, 881/885   98.958 %, 380/384   29 of 30    17 of 20
Four lanes      99.315 %, 870/876   98.684 %, 375/380   29 of 30    18 of 20
==============  ==================  ==================  ==========  ==========

The four-lane report gave these lines:

.. code-block:: none

   lines pass 99.315 % (at least 90), 870 of 876 covered
   branches pass 98.684 % (at least 90), 375 of 380 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The uncovered lines and branches are the base's (section 5) and the arm of
the gearbox's phase register in ``mie_ingress`` that advances the phase of a
line with more phases to go (the else arm of ``if (last_phase)``, two lines
and one branch). With two phases every issue after the start is the last
phase, so the arm cannot be reached at four lanes.

The four-lane survivors are mutants 4 and 92 in the bridge's armed flag
(section 5) and mutant 94 in the context tag's enable (section 9), each for
the reason given there. The metal revision's are the same and mutant 110,
the third armed-flag mutant. The draw follows the design, so the four-lane
draw holds another mutant under that number (``long_pop`` stuck at 1 in the
ingress, caught) and did not draw the armed-flag one. Its 18 of 20 in
control logic therefore reflects the draw, not a better bench. Mutant 17,
an inverted map address bit, was set aside by the command's rule, and
mutant 99 was proved equivalent, in both draws.

11.6 Not run
------------

The gate-level check was not run, since no four-lane netlist was made for
these runs. The runs used one seed each, as the design description lists
them. The coarse-read rate and the four-lane latencies of section 11.3 are
printed or measured but not bounded by the bench.
