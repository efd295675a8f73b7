============================
Harborage-MIE Design Review
============================

1 Findings
==========

The plan of Harborage-MIE was reviewed twice before design work. Every finding
is a concrete case that the plan gets wrong, worked through its units, budgets
or floorplan. The first review gave R1 to R15, and the second gave S1 to S6
against the plan as fixed by the first. D1 to D3 were found during design and
verification, and P1 by a sign-off run of the routed top. The table lists each finding with its
severity, the fix taken into the design or the specification, and the test or
run that covers it. Bench cases are runs of the top-level testbench
(``+test=NAME``). A case marked planned is not yet in the testbench or the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pure coarse reads with four lanes give a line operation every second
       cycle, so an expected chunk MAC never finds a free context slot. It
       blocks exp\_, and every chunk stays open until all 256 slots conflict.
     - serious
     - A queue of two entries ahead of each context pipeline. A waiting
       operation enters only a queue that would otherwise be empty, and while
       it waits the direction's line starts are held for one line slot in every
       eight cycles, so no line meets a full queue and pure coarse reads run
       just below 64/65 of the line rate.
     - test=r1_coarse_reads, context pipeline model (``make model``,
       counterexample with the plan's hold)
   * - R2
     - A read chunk whose first line opens the context before its expected MAC
       arrives never records the MAC, because the tag was written only on open,
       so the chunk never completes.
     - serious
     - The tag is written in stage B of every operation that opens a context or
       records an expected chunk MAC.
     - test=r2_expected_order
   * - R3
     - Two buffers 2 MB apart map every chunk to one direct-mapped slot, and
       with 4 KB channel striping only 2 of 256 slots are used.
     - serious
     - The slot is an XOR fold of the 34-bit chunk number, and addr is the
       channel-local line address.
     - test=r3_aligned_buffers, test=e6_slot_fold
   * - R4
     - With three lanes the chunk result came in cycle 11 against the limit
       of 10.
     - serious
     - The context SRAMs are read at the edge after the result stage, beside
       the position multiplier. Chunk results come in cycle 9 (four lanes) or
       10 (three).
     - test=r4_latency
   * - R5
     - vfy_status[1:0] cannot encode the seven outcomes of a verify, and the
       pins freeze with the base.
     - minor
     - status[2:0] on mac\_ and vfy\_ with eight codes.
     - test=r5_status_codes
   * - R6
     - A chunk that loses a line (conflict, partial write, interleaved reads,
       map change) holds its slot forever and never gets a MAC.
     - serious
     - A background sweep closes contexts older than SWEEP_AGE epochs with
       status incomplete. A partial write closes an open coarse context at once.
     - test=r6_abandoned_chunks
   * - R7
     - With a toggle handshake a core reset alone replays the last APB access,
       and a management reset alone runs a phantom access and returns stale
       read data.
     - serious
     - Four-phase handshake. Either reset is crossed into the other domain and
       clears both sides, and an interrupted access ends with PSLVERR.
     - test=r7_apb_resets
   * - R8
     - A core reset alone drops a line whose late pad still arrives, so every
       later MAC takes the wrong pad. The keys are lost, and ready stays 1 in
       the cycle of reset assertion.
     - serious
     - Readies are gated by the asynchronously asserted reset. The engine is
       disabled after reset and discards every transfer until software enables
       it. Pads and expected line MACs are checked by address.
     - test=r8_core_reset
   * - R9
     - A map write that turns a chunk coarse while its fine lines are read
       leaves 43 expected line MACs in exp\_, so every later fine verify fails,
       or the read side deadlocks if exp\_ is matched by address.
     - serious
     - Map writes pass both context pipelines and are refused with PSLVERR
       while the chunk has an open context. A fine line whose expected MAC has
       another address consumes it with status expected.
     - test=r9_map_writes
   * - R10
     - In the final revision an expected chunk MAC that opens a context
       carries no key_id, so all its lines fail, and a power write can race a
       line of the slot being retired.
     - serious
     - exp_key_id is in the base pins. Key slots are active, draining or
       retired, and powers are written only while retired.
     - test=f3_key_clash and test=f1_retire_race of the final revision
   * - R11
     - Five blocks with two chains each take 10 of the 15 core chains at about
       193 flip-flops, which leaves 600 or more on each of the other five.
     - minor
     - One chain per ``mie_gfmul``, stitched as a segment of a balanced top
       chain.
     - Chain balance in the floorplan and scan check (run r06, core chains of
       501 to 502), scan shift simulation through every chain (planned)
   * - R12
     - The unit estimates gave 59,400 cells (four lanes) and 50,400 (three)
       against 48,000, and left out 4,400 to 5,500 hold buffers at the 1,097
       SRAM inputs.
     - serious
     - Estimates corrected, and the SRAM clocks are skewed so that their hold
       needs almost no padding (direction corrected by S5).
     - Trial synthesis count for both lane counts (run r01). The hold-buffer
       count after the first clock tree (run r09) is 5,393 and still open.
   * - R13
     - Inside ``mie_gfmul`` the M1 and M2 rails and the M8 straps are all
       horizontal, so most rows have no connection and the grid check fails.
     - serious
     - Vertical M5 straps pick up the rails at both levels and join the M8 and
       M9 mesh.
     - Grid connection in the floorplan check of both levels (run r06),
       sign-off grid and static drop checks (planned)
   * - R14
     - Five blocks of about 1,045 um² at 60% in a 36.5 um band take 239 of
       244 um, which leaves 5 um for 270 nets, while the south band is 7% full.
     - serious
     - Blocks of 32.4 x 54 um, taller than wide, above a 16.2 um south strip,
       with the monitor in an 18 um gap between two of them.
     - Trial placement of both levels with the congestion map and the layout
       pictures (runs r02 and r06)
   * - R15
     - With mac_ready and vfy_ready registered, a result is taken twice when
       ready stays 1, or the port runs at half rate.
     - serious
     - Both inputs drive the output registers' load enables directly.
     - test=r15_backpressure
   * - S1
     - A duplicate write line leaves its context open, and a later line
       completes the chunk with an ok MAC over data that memory no longer
       holds.
     - serious
     - Fixed in the design. The duplicate closes the context with chunk result
       incomplete, and the next line of that chunk opens a new context.
     - test=r6_abandoned_chunks, context message model
       (``make model``, counterexample with the plan's rule)
   * - S2
     - While disabled the data streams were held but pads and expected MACs
       drained, so after enable each waiting line met a later pad and every
       MAC failed.
     - serious
     - Fixed in the design. Beats are accepted and discarded as well while
       disabled, and software enables only with idle streams, so all streams
       start together on a line boundary.
     - test=c2_disable_drain
   * - S3
     - One pad_ready for both directions lets a write pad that cannot be taken
       block pad\_, and read lines then wait for their pads forever.
     - serious
     - Fixed in the design. pad_ready has one bit per direction, and the AES
       engine offers the other direction's pad while one is blocked.
     - test=r15_backpressure
   * - S4
     - Retiring a key slot at once fails every chunk still open under it.
     - serious
     - Rule in the specification for the final revision. A draining slot
       serves its open contexts, opens none and retires when its drain counts
       are zero (section 2 refines the rule).
     - test=f4_rotation of the final revision
   * - S5
     - SRAM clock pins 50 ps later than the flip-flops that drive them raise
       the hold requirement at the 1,097 SRAM inputs to 108 ps.
     - serious
     - Fixed in the clock tree. The SRAM clock pins are about 50 ps earlier,
       which leaves an 8 ps hold requirement and 815 ps for address and
       write-data setup.
     - ``make clock-report`` on the routed top: 46.2 to 55.1 ps early at SS
       (run r12); hold +3.0 ps at FF in sign-off
   * - S6
     - A reset asserted asynchronously reaches functional flip-flops on
       different edges, so a retained SRAM can take a write from a
       half-reset pipeline, and an interrupted APB write leaves its word in
       doubt.
     - serious
     - Fixed in the design. Every functional flip-flop takes a reset copy whose
       assertion is synchronous. The interface states that an interrupted write
       may have changed its own word, and software rewrites it.
     - test=r8_core_reset and test=r7_apb_resets, four-state reset
       check of the RTL and netlists (``make reset-xcheck``, recorded with the
       equivalence runs)
   * - D1
     - A write line of an open coarse chunk that is refused as malformed, key
       or pad is not merged, but memory may store its data. If its line was
       merged before, the chunk MAC later reports ok over data that memory no
       longer holds, as in S1.
     - serious
     - Fixed in the design. A refused write line of a coarse chunk closes the
       open context with chunk result incomplete, as a partial write does.
     - test=r6_abandoned_chunks
   * - D2
     - The management side can register an OKAY for an access that the core
       answered just before a core reset, and the master samples it one
       management cycle later, after the reset has cleared what the write
       changed. Forcing PSLVERR from the reset port covers that cycle but puts
       an unclocked path from the core reset onto apb_pslverr, which misses the
       crossing bound and can be sampled at any phase.
     - minor
     - Specified instead of forced. Every APB output stays registered, and an
       access answered within 3 core_clk plus 4 mgmt_clk cycles after
       core_rst_n falls may complete normally, with its effect cleared by the
       reset. Later accesses end with PSLVERR until the core is out of reset.
     - test=r7_apb_resets (reset at every core-cycle offset of one access)
   * - D3
     - The interface bounded every register access at 9 mgmt_clk cycles. The
       bridge's management side stays in reset until the synchronous copy of
       mgmt_rst_n is released, four or five edges after the port, so a read
       set up as mgmt_rst_n rises takes 9 cycles from its setup phase, or 12
       when the reset synchroniser and both handshake synchronisers each take
       a third edge. The bench allowed every access 20 cycles, and counted 10
       for 20 of the 172 such reads in r7_apb_resets because its master
       raised penable in the setup cycle.
     - minor
     - Specified. Interface section 12 derives both bounds and gives an
       access set up within four cycles of the mgmt_rst_n release 12 cycles
       (23 for MAP_CLASS and KEY_DATA_HI). The bench master holds a setup
       phase until the engine has sampled it.
     - Bound check on every APB access of every bench run, test=r7_apb_resets
       for the reads set up as mgmt_rst_n rises
   * - P1
     - The plan fed the top only at both ends of each M9 strap. At 127.6 mW on
       the workload (3.7 W/mm²) the routed top dropped 5.34% on VDD and 6.66%
       on VSS against its 2.5% share. A sheet fed at its north and south edges
       drops J·H²·R/8, about 31 mV (4.4%) in the 1.6 um M9 straps alone, and
       fed over its pins the top still dropped 3.30% and 3.69%, in the single
       via stacks and thin M5 straps that fed each register file.
     - serious
     - Fixed in the plan and the grid. The M9 straps are the supply pins, fed by
       the chip along their length, with the chip's drop to them its own
       budget (integration notes). Each SRAM has its own M5, M6 and M7 straps
       joined to every M8 strap over it (specification, power grid section).
     - Sign-off ir of the top: 1.42% and 0.88% (run r16); the drop by layer
       and the edge-fed figure in run r15
   * - K1
     - The stock tree from the core_clk pin near the south-east corner
       reached the registers over both levels 358 to 419 ps after the pin at
       SS (base, run r16). The 5% derates act on that whole depth wherever two
       registers share little of it, and port registers sat up to 36 ps after
       the mean arrival that the port budgets count from, with the input
       ports' minimum delays at 0, so the base top held 7,474 hold buffers, a
       fifth of its placed cells.
     - serious
     - A designed structure (specification, clock structure section): trunk
       to the centre, regions, taps and leaves by location, gates copied to
       their registers, partitions fed early by their own insertion, input
       port registers on early taps. The 280 ps aim is not met (section 3,
       C2).
     - Run r19 (diagnosis), r20 (trials), r21 (release 1.1): 2,501 hold
       buffers in the base top and 3,559 in the final

2 Final revision
================

The final revision's changes to the plan, live key rotation in section 14 of
the Harborage-MIE Specification and section 16 of the Harborage-MIE Interface,
were reviewed in the same way before its RTL was written, with the base's
pipeline cycles for three lanes. The review gave F1 to F11, which the table
lists as the first table does. The fixes are in both documents, in the
reference model's final mode and in the final RTL. The bench cases are cases of the final
revision's testbench, which runs most of them after a base case in one run
(for example ``+test=r2_expected_order,f3_key_clash``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A draining slot whose count reached zero retired on the edge on which a
       coarse line of it started. Stage B refused opens only for a draining
       slot, so the line, hashed with the old word powers, opened a context on
       the retired slot after a position-power write had been accepted, and
       its chunk later reported ok with a MAC that no read can verify.
     - serious
     - A line is counted from the cycle in which it starts, and a slot
       retires only after a cycle with no start or admission of its lines and
       MACs. Stage B opens a context only for an opener, a line or MAC whose
       slot was active when it was accepted.
     - test=f1_retire_race
   * - F2
     - With SWEEP_INTERVAL at its reset value of 0, a read context left open
       by a pad mismatch never closes, so its slot drains for ever and refuses
       every power write. With both slots draining no slot can be activated
       again before a core reset.
     - serious
     - A drain is refused with PSLVERR while SWEEP_INTERVAL is 0, and
       SWEEP_INTERVAL cannot be set to 0 during a drain. The bound on a drain
       is stated.
     - test=f2_drain_sweep
   * - F3
     - An expected chunk MAC under key 1 that met a stale key-0 read context
       of its chunk got status key and left the context unchanged, and so did
       all 64 lines under key 1, until the sweep closed the stale context.
     - serious
     - An operation whose slot was active at acceptance closes a context of
       the other key slot with chunk result incomplete and opens the context
       again with itself.
     - test=f3_key_clash
   * - F4
     - Nothing asked the memory controller to keep a chunk's key_id, so a key
       switch in mid-chunk left memory without a chunk MAC and orphan contexts
       behind, and the base's key change stops the engine.
     - serious
     - The interface states the controller's rule, the outcome of a switch in
       mid-chunk and a rotation sequence.
     - test=f4_rotation
   * - F5
     - A drain that landed while a new chunk's first line waited for its pad
       refused that line's open in stage B, and so every line of the chunk.
     - serious
     - The key class comes from the slot's state when the first beat is
       accepted, and a slot does not retire while such a beat waits in the
       skid buffer.
     - test=f1_retire_race
   * - F6
     - The key select in front of the lanes had no timing budget. Selecting
       the key ahead of the phase mux puts the arbitration on a longer path
       into the lanes' in_b pins, estimated 30 to 80 ps short at SS.
     - serious
     - The phase select is taken from flip-flops in both sets and the key
       select comes last. The specification states the budget, the 613 ps that
       the partition's port budget leaves to the top.
     - Timing of the final's synthesis, and final flat timing through the
       lanes' in_b pins at SS (planned with the final's layout).
       test=workload, which moves from key slot 0 to slot 1 in its window
   * - F7
     - Base rules that the final replaces were left beside it: the check
       against KEY_CTRL.ACTIVE in interface sections 7 to 10, the register and
       software rules of sections 12, 15 and 17, and the specification's rule
       that no line with status key is hashed.
     - minor
     - Interface section 16.7 lists each replaced rule with the final's, and
       specification section 14.2 limits the hashing rule to refused lines.
     - test=f11_key_commands
   * - F8
     - The groups and order of the new key results were unspecified, and the
       base's pair entry reports duplicate for its line result.
     - minor
     - Interface section 16.4 gives the groups and the order. The pair entry
       carries key or duplicate for its line half.
     - test=f3_key_clash
   * - F9
     - The drain count was under-defined: when a line starts to count,
       whether refused items count, how many events meet in one cycle, and its
       width, which at 9 bits wraps to zero with 512 contexts open.
     - minor
     - Specification section 14.4 lists every event with its point, leaves
       refused items uncounted, applies a cycle's events together and sizes
       the opener count at 10 bits. The model follows the same rules.
     - test=f2_drain_sweep, model self-test (``make model-test``)
   * - F10
     - Every line of a draining slot was counted while in flight, so a
       controller that went on sending under the old key kept the count above
       zero and the slot from retiring.
     - minor
     - Openers and members are counted apart. A line or MAC of a draining slot
       that has no context open and no opener in flight is refused at once
       and not counted.
     - test=f1_retire_race
   * - F11
     - KEY_CTRL held both states with no write mask, so a drain write repeated
       after a management reset, or a write on the edge of a retirement, ended
       with PSLVERR.
     - minor
     - The state fields are commands that leave a slot already in or past the
       asked state unchanged. A write is judged against the states before its
       edge, and the retirement stands.
     - test=f11_key_commands

3 Clock structure
=================

The clock structure of release 1.1, in the clock structure section of the
Harborage-MIE Specification, was reviewed in the same way after its trial
layouts, by working concrete cases through it on the routed trial build whose
layouts run r21 repeats: a partition register to a top register across the
lane row, input-port registers at the west and south edges, a gated branch in
the SRAM band, the final's key-select registers ahead of the lanes, scan
shift between chains and leaves, and the SRAM window at both corners. The
table lists the findings as the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The early taps do not give every input-port register its lead. At FF
       1,372 of the base's 2,016 early registers lead the mean by less than
       10 ps and 99 lag it; wrd_data[71] into its stream register needs
       47.9 ps of hold, as in release 1.0. Their lead is aimed at the other
       taps' arrival while hold counts from the mean, which the early third
       pulls towards itself, and taps that the balance delayed end at or after
       the mean.
     - serious
     - Not fixed in this release. The specification states what lead
       the structure gives (about 20 ps by design, 14 ps mean at SS and 9 ps
       at FF) and the spread. Aiming at the mean and balancing on extracted
       wires at FF would need a spread under about 15 ps first, since the
       worst early register is 5 ps inside the 47 ps window.
     - Run r21: offsets of the early registers, hold buffers by class
       (1,746 on input ports in the base)
   * - C2
     - The plan's aim of at most 280 ps of insertion at SS over both levels
       is missed: the top's registers reach 266 to 341 ps and the
       partitions' about 336 ps (base), 283 to 356 and 347 ps (final). The
       stages before any delay cell cost about 238 ps, and the balance to
       the latest tap of nine in ten adds the rest.
     - serious
     - The specification states the aim, the miss and its cause. The target
       stays open with its best figure in the pending list; merging the
       branch and region stages and balancing to the median tap were not
       tried.
     - ``make clock-report`` over both levels, run r21
   * - C3
     - The SRAM hold budget of 8 ps held only at SS. At FF the pins lead
       their launching flops by 20 to 39 ps, and the worst SRAM input needs
       60.7 ps of hold. The final's SS window reached 74.4 ps at two map
       SRAMs on the extraction.
     - serious
     - The specification derives the budgets at the corner of each check
       and gives the pins' lead at SS and FF. The window stays judged at SS on the
       placement estimate, as the clock report does.
     - ``make clock-report`` at SS and FF, sign-off hold at FF, run r21
   * - C4
     - The 23 SRAM taps hang on the trunk's end without repeaters: the first
       delay cell of the far ones sees slews up to 224 ps at FF after 74 ps
       of wire, against 55 to 83 ps behind the centre's branch repeaters.
     - minor
     - Not fixed in this release: a repeater for each SRAM cluster moves
       every SRAM pin's timing and needs another calibration of the offset.
       No slew limit is broken (no register pin, and the cells' own limits
       hold).
     - Sign-off electrical and clocks, run r21
   * - C5
     - The insertion table left out the region stage at SS and gave the tap
       at FF as 24 ps (12 measured); "five cells and a gate" is 6 to 9 cells.
     - minor
     - Corrected from the routed data, with the count of registers behind 6,
       7, 8 and 9 cells.
     - Run r21
   * - C6
     - The hold table by class gave 16 to 25 ps for input ports, which its
       own cause does not give, had no column of hold buffers, and cited a
       run without a record.
     - minor
     - Recomputed from the extracted data, with the hold buffers of each
       class; run r21 has its record.
     - Run r21
   * - C7
     - The balance text cited a 30 ps bound between gated and free branches
       from a section that states none.
     - minor
     - The bound is stated where it is used, with the measured difference
       (13 ps at SS, 9 ps at FF).
     - Run r21
   * - C8
     - The SRAM text described release 1.0's pins as 50 ps late with a
       108 ps requirement; run r19 found them about 25 ps early with a
       52 ps requirement.
     - minor
     - The text quotes run r19.
     - Run r19
   * - C9
     - The early registers were described as reached through the port
       buffer and two cells; the search reaches the buffer and one cell.
     - minor
     - The specification says one cell; the script's comment follows after
       run r21.
     - Early-register count of the clock stage (2,062 in the base)

4 Spare cells and the metal revision
====================================

The spare cells and the metal revision of release 1.2, in the spare cells and
metal revision sections of the Harborage-MIE Specification, the SRAM clock
pins of the same document and section 17 of the Harborage-MIE Interface, were
reviewed in the same way. The review was held before the release run, against
trial layouts of the final revision and of the metal revision that carried the
first spare mix of 18 spares a cluster, with the base's routed top and the
sign-off runs of the base and the final on those layouts. Its cases were the reach of the free spares from the register block
and the output formatter, the set path of KEY_REFUSED from the result
handshakes at SS, hold at FF on the new register, the scan chain and the
equivalence after the change, a second and a third change of the same size,
and the static drop with the spares in place. Timing figures come from the
layouts' own extraction with the sign-off's derated constraints, so they
differ from the sign-off's extraction by a few picoseconds. The table lists
the findings as the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The set path does not leave the ready inputs' paths as the
       specification says. The NAND2 that reads mac_ready is bound to
       spare_11_nand21, 33.8 um from the port buffer (an HB1xp67), and no
       spare lies within 31.5 um of that buffer. Its net grows from 2.9 to
       6.6 fF and its slew from 58 to 125 ps at SS, and mac_ready to
       u_format.line_credit[0], the worst setup path, falls from 74.4 to
       31.4 ps (sign-off of the final: 79.2 ps). vfy_ready is read behind a
       hold buffer (HB1xp67, 1.3 to 4.9 fF) although the BUFx6f net before
       it has the same function, and line_credit[1] falls from 83.4 to
       49.2 ps. The base carries the same path as its worst at 19.0 ps, with
       its nearest NAND2 spare 33.2 um from the mac_ready buffer.
     - serious
     - Among nets of equal function the binding now reads the one with the
       strongest driver: mac_ready is read at its BUFx6f, not at the
       HB1xp67, and the stage's timing gives mac_ready to line_credit[0] 61.9
       ps before the change and 54.0 ps after it. The specification states
       the added wire and its cost. No spare stands within 30 um of the ready
       ports' buffers, which lie in the key-power SRAM's pin channel; that
       stays open.
     - Metal stage timing report (start against change at SS), sign-off
       slack of the metal revision
   * - M2
     - The register made from a spare keeps the name spare_15_flop0, while
       the derivation pairs registers by name and passes over removed
       spare\_ registers. Derived against its own patched synthesis (a change
       that changes nothing), the metal revision's routed netlist gives
       u_regs.status_key_refused as a new register and u_regs.bus_rdata[2] as
       changed, with a copy of its whole read-data cone. A second change
       would rebuild KEY_REFUSED on another spare flop, load the ready nets
       of M1 again, and leave the first copy in place.
     - serious
     - The derivation reads the binding records of earlier changes, so a
       spare flop that carries a register takes its name. ``make
       metal-derive-check`` derives the metal revision against its own
       patched synthesis and fails unless all 9,231 points are proved equal
       with no new register; without the record it finds
       status_key_refused new and bus_rdata[2] changed, and fails.
     - ``make metal-derive-check`` in make signoff, sign-off equiv of the
       metal revision
   * - M3
     - The pool holds three changes of this size by count but not by reach.
       The change used 7 NOR2, 6 NAND2, 4 INV, 2 AOI21, 1 OAI22 and 1 SDFH,
       a third of them NOR2, while a cluster holds 2 NOR2 of 18 spares.
       Bound to the nearest free spare of each master at the centroids of
       the pins that each gate joins,
       a second copy reaches 42.6 um (five gates beyond 30 um), and a third
       needs four gates beyond the 60 um limit (farthest 89.2 um, NOR2), so
       the stage would stop. After the first change 16 registers outside the
       pin channels have no free NOR2 within 30 um and 23 no free AOI21
       (farthest 34.3 and 35.3 um). Three changes take 63 of 414 spares,
       15%, not about a tenth.
     - serious
     - The mix is set from the mapped change: four inverters, NAND2 and NOR2
       and two AOI21 and OAI21 in each cluster, 26 spares. On the trial
       layout with that mix, two more copies of the change bound to the
       nearest free spares lie at most 29.4 and 31.3 um from their
       centroids, with one gate over 30 um and none over 60 um.
     - The review's binding of two more copies on the trial layout with the
       new mix
   * - M4
     - The pool share in the specification (1.55% in both revisions) is not
       what the layouts give: 396 of 26,333 other placed cells (1.50%) in
       the base and 414 of 27,257 (1.52%) in the final. The base grew by
       1.34 from global placement against the 1.3 assumed, so it lies just
       above the 1.5% floor.
     - minor
     - The specification quotes the shares that ``make cell-counts``
       measures, and that target fails when the spares are under 1.5% of
       the top's other placed cells.
     - ``make cell-counts``
   * - M5
     - The specification says that registers inside an SRAM pin channel
       serve that SRAM, but 239 of the 563 registers in the channels of the
       routed final belong to u_format, which owns no SRAM. Among them are 48
       result-port registers (mac_addr[29] lies in the channel of the context
       tag SRAM of direction 0) at 38.3 to 41.9 um from the
       nearest spare of each kind, against the 30 um aim. A fix at the result
       ports, such as this one, lands there.
     - minor
     - The specification says which registers lie in the channels, the
       result-port registers among them, and gives their farthest distance.
       The channels stay clear of spares.
     - Spare stage log (registers in the channels and the farthest)
   * - M6
     - The specification says that nets outside the change keep their wires,
       but the record shows 5 of 55 rerouted nets (\_12405\_, \_15143\_,
       \_15911\_, \_16043\_, \_17519\_) moved by the router. The change's
       congestion report holds seven markers of the final's earlier global
       route.
     - minor
     - The specification says that the router may move neighbouring nets,
       and the record of the change lists every net whose routes differ on
       the two DEFs, with those that the router moved.
     - Metal change record
   * - M7
     - Section 17.1 of the interface says that every STATUS write ends without
       PSLVERR, but an access interrupted by either reset or made while the
       core is in reset ends with PSLVERR (sections 12 and 14), as its own
       management-reset row allows. A testbench that takes 17.1 as written
       expects no error on a STATUS write made during a core reset.
     - minor
     - The interface says that a STATUS write that no reset ends completes
       without PSLVERR. No bench case writes STATUS during a core reset.
     - Metal revision bench, m4_key_resets (writes cut by either reset)
   * - M8
     - The hold margin of 30 ps is said to cover the sign-off's 5% derates,
       which the stage's estimate leaves out, but the stage times with the
       constraints that set those derates. On the layout the estimate's
       46.2 ps on the new register's D pin became 32.0 ps, and that 14 ps
       comes from the routed wires.
     - minor
     - The specification gives the margin's cause, the routed wires. The
       margin stays.
     - Metal stage hold report, sign-off hold of the metal revision at FF

5 Power recovery
================

The SRAM clock gates, the changed clock structure and the hold repair of
release 1.3, in the power section and the clock structure section of the
Harborage-MIE Specification and sections 14 and 19 of the Harborage-MIE
Interface, were reviewed in the same way. The review was held before the
release run, against a routed trial of the base (the first clock structure
of release 1.3 with release 1.2's routing stage, run r24) and its whole
sign-off run, with release 1.2's sign-off runs for comparison. No trial of
the final or of the metal revision existed at the time. Its cases were the
tightest SRAM enables at SS at their gates and their hold at FF, the SRAM
clock window with a gate in each tap, a gated clock at the change between
shift and function and at each reset, the first access after a core reset
and after a management reset alone, a read port whose output is used in a
later cycle while its clock is gated, the clock structure's power and
insertion against release 1.2's, the metal change on the new final, and the
static drop. Timing figures come from the reviewer's own timing of the
sign-off's extraction with the constraints. The table lists the findings as
the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Insertion and skew leave release 1.2's figures. Over both levels
       at SS the trial reached 264.3 to 355.7 ps (skew 91.4 ps) against
       266.7 to 338.0 ps, and at FF 178.1 to 256.4 ps against 189.9 to
       243.4 ps; 1,578 of 7,564 sinks lay after 338.0 ps. The latest were
       the partitions' registers, 35 ps after the mean. The hold buffers of
       the balance drove gate and tap inputs directly and gave 18.5 to
       76.5 ps against the steps of 15 to 44 ps that the balance took, so
       it overshot, and it can only add delay. The port-register window
       read 46.0 of 47.15 ps.
     - serious
     - A BUFx2 next to each balanced input drives it, the hold buffers drive
       only small loads, and the steps are taken on the long side
       (specification, section 9.6). On the next trial the balance target
       fell from 343.9 to 310.1 ps, the flat report gave 249.6 to 327.6 ps
       at SS (the SRAM pins the earliest, by design) and 167.3 to 242.5 ps
       at FF, and the port window 40.4 ps.
     - Clock report and sign-off port skew of every revision, run r25
   * - G2
     - The rise in hold-repair cells is neither taken apart by cause nor
       repaired. The trial held 3,920 cells against 3,990 in release 1.2 and
       the bound of 3,736, with 1,190 on scan inputs against 838.
     - serious
     - The rise was taken apart by controlled reruns of release 1.2's stages
       and repaired at its causes (specification, section 18.6): one hold
       round on the global routes and a repair on the routing stage's own
       extraction in place of the second trim and round, and 3 and 5 ps of
       extra hold uncertainty in place of 10 and 20 ps.
     - Hold cells by class of every revision (make power-report), run r25
   * - G3
     - The SRAM gate is slower than the enable budget assumes. An ICGx2 took
       71.5 to 72.9 ps at SS into the SRAM's 25 fF clock pin, against the
       25 ps of the budget, so the budget was 755 ps, not 800 ps, and the
       pins' edges were 100 ps at SS. Enables launched by the tag SRAM itself
       had no budget. The worst enable still met setup by 118.3 ps and hold
       at FF by 90.2 ps.
     - minor
     - The SRAM gates are ICGx4. The specification gives the budget with the
       gate's measured delay and the slack of each kind of enable, those
       launched by the SRAM among them (section 18.4).
     - Gate timing on the release layouts (section 18.4), run r25
   * - G4
     - The SRAM branches hang on the trunk's end without repeaters: their
       first cells took 90 to 109 ps with edges of up to 243 ps, one removal
       of a delay cell moved a pin by 64 ps against a window of 30 ps, and
       the trims added 61 buffers (0.29 mW).
     - minor
     - Six BUFx8 feeds carry the SRAM gates of neighbouring SRAMs from the
       trunk's end. Trims add an HB1xp67 ahead of the small buffer next to
       the gate and shorten a chain by one hold-buffer size. On the next
       trial the routing stage's trim found every pin inside the window.
     - Routing-stage log, clock power by stage, run r25
   * - G5
     - The specification says that the SRAM contents survive a shift, but
       in the capture cycle of a pattern the gates open on scan-loaded
       enables: a loaded key request with position_write at 1 overwrites a
       position power, and a map word can be overwritten likewise.
     - minor
     - The specification and the interface say that capture cycles may
       write the map and the position powers, and that software loads both
       again after a scan test; a shift alone leaves them.
     - Documents
   * - G6
     - The documents do not say that most of the saving rests on the abstract
       SRAM model, whose clock energy a compiled memory does not spend in a
       deselected cycle.
     - minor
     - The power section and the README say so.
     - Documents
   * - G7
     - Sections 9, 15 and 18 of the specification still gave release 1.1
       and 1.2 figures and methods (stage delays, BUFx4 delay cells, an SRAM
       aim of 70 ps, a candidate grid of 2.16 um, the hold buffers' steps).
     - minor
     - Restated from the flow and from run r25.
     - Documents

Cases that hold: no enable needs to be formed a cycle earlier; the window is
judged at the gate's output, the SRAM pin; a change of scan_en or a reset
cannot glitch a gated clock, since the gate's latch holds its enable while
the clock is high and the gate's output is low while the clock is low; no
cycle is added to the first access after either reset; read data held across
idle cycles is held across gated cycles; the clock network took 2.49 mW
against 5.55 mW; the static drop was 1.33% on VDD. Not checked in the
review: the final and the metal revision on the new structure (checked by
the release run r25), timing at TT, and a simulation of scan capture.

6 Speed grade at 1.2 GHz
========================

The speed grade ``mie_fast`` and its partition ``mie_gfmul_fast``, in the
speed-grade section of the Harborage-MIE Specification, its constraints and
its flow, were reviewed by one reviewer with no part in their design. The
review was held before the release run, on the trial layouts of run r26
(the top with the port-register trim at 4.4% and at 3.8% of the period,
each with its whole sign-off run, and the partition's run at 0.833 ns), with
release 1.3's sign-off runs and its metal revision timed at 0.833 ns for
comparison. Its cases were the tightest path of each class at SS, the port
paths under the new budgets with the port-register window, the SRAM
enables at their gates, hold at FF, the static drop with about 13% more
current, the partition's margin, scan shift at 100 MHz, and the released
levels under the changed shared scripts. Timing figures come from the
reviewer's own timing of the sign-off's extraction with the speed grade's
constraints. No fault broke a limit: every check of the last trial passed
but the partition's record, which only a recorded run writes, and the top's
levels check, which reads it. The table lists the findings as the first
table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The port-register window is centred on the wrong mean in the
       specification and in the routing stage's trim. The sign-off takes
       the mean over every core_clk sink of the top, each at the middle of
       its early and late arrival (289.3 ps in the last trial), and the
       port registers' own mean lies about 10 ps earlier (279.5 ps). The
       trim aims at 3.8% of the period around the port registers' late
       mean, so a register at its bound of 31.7 ps would read about 38.4 to
       39.3 ps at sign-off, 2 to 3 ps inside 41.65 ps, and the 6.9 ps that
       the record gave as an extraction difference is that offset.
     - minor
     - The specification states the window as the sign-off applies it and
       derives the trim's margin from the offset. The trim keeps its own
       centre in this release: the release's layout reads its widest
       register 32.7 ps from the mean at SS. A trim on the sign-off's
       centre is listed as open.
     - Sign-off port skew of the speed grade, runs r26 and r27
   * - V2
     - The SRAM input budget of the speed grade's section, 833 − 50 − 50 −
       28 = 705 ps, leaves out the 5% derate on the clock branches that
       launch and capture do not share: on the tag address of direction 1
       that is 22.5 ps, and 672.9 ps remain after launch against 701.5 ps
       by the formula at that pin's lead.
     - minor
     - The budget is T − s − t\ :sub:`setup` − u\ :sub:`setup` less the
       derate, about 683 ps at a 50 ps lead. The ceiling of 65 ps rests on
       the measured slack and stands.
     - Path classes of runs r26 and r27
   * - V3
     - The speed grade's section does not redo the enable budget at the SRAM
       gates, and the power section gives an enable formed from the tag
       SRAM's read data 218 ps less than a flop-launched one, which ignores
       the SRAM's own lead and its derate: the difference is 240 − 50 =
       190 ps.
     - minor
     - The speed grade's section gives both budgets at 0.833 ns (666 ps
       flop-launched, 476 ps from the SRAM's data) with the worst slack of
       each (+60.2 ps and +115.7 ps), and the power section's figure reads
       190 ps.
     - Path classes of runs r26 and r27
   * - V4
     - "mac_ready and vfy_ready reach the load enables within 0.389 ns"
       reads as an internal budget. It is what the constraint leaves after
       the input delay and uncertainty; the worst endpoint, line_credit[1],
       has 299.4 ps after its clock offset and setup for a 254.5 ps path.
     - minor
     - The specification calls 0.389 ns the constraint's remainder and
       gives the endpoint's own figures.
     - Sign-off slack of the speed grade
   * - V5
     - Figures of the speed grade's section came from the earlier trial
       (paths by class, up to 1.0 ps off), the partition's M8 share was
       given as 0.80 mV against 0.83 mV traced, its setup as unchanged
       (108.4 to 108.2 ps), the insertion as 16 ps earlier at both ends
       (10.8 ps at the FF low end), the trim's delay at SS only (11.4 ps at
       FF), and the delayed registers as padded by the last repair (they
       keep at least +30.1 ps of hold at D and +8.1 ps at the scan input
       with no hold cell).
     - minor
     - Every figure of the section is taken from the release run and the
       measured values.
     - Run r27
   * - V6
     - The speed grade's shift constraints say that scan_en opens every
       clock gate, while the SRAM gates stay closed through shift.
     - minor
     - The comment says so.
     - Sign-off of the speed grade, shift mode
   * - V7
     - The partition's configuration gave the split of its port paths the
       wrong way round (the top's side 291 ps).
     - minor
     - The top's side is 542 ps and the partition's 291 ps, as its
       constraints give.
     - Sign-off sdc check of ``mie_gfmul_fast``

The reviewer found sound: the port budgets' shares and rounding, the scan
ports' 250 ps, the tightest path of each class in the last trial, the
window after the trim (32.7, 27.7 and 25.0 ps at SS, TT and FF), the SRAM
leads (36.2 to 57.0 ps at SS, 32.3 to 49.6 ps at FF), hold at FF with the 26
trim cells (no latch or falling-edge cell, so no check depends on the
period), the drop of both levels (top 1.33% and 0.97%, partition 0.43% and
0.47%, together at most 1.80%), the partition's margin and its widened M8
in GDS and LEF only, the top's grid equal to release 1.3's, and the
released partition and base rebuilt byte for byte after the shared scripts
changed. The reviewer did not rebuild the final or the metal revision, ran
no scan-shift simulation of the trial, and did not identify the 36 untimed
endpoints of the path classes (the sign-off finds no unconstrained one);
the release run covers the first two.

7 Four-lane derivative
======================

The four-lane derivative ``mie_quad``, in the four-lane derivative section of
the Harborage-MIE Specification read against its sections 3 to 11 and 15,
with its floorplan script and the clock and spare stages that it shares with
the base, was reviewed by one reviewer with no part in its design. The review
was held before the first full pass was judged, on the trial layout of run
r28 (synthesis, placement, spares, clock structure and routing of the top on
the new outline) and the derivative's RTL. Its cases were the area and the pins of
each edge on the new outline, the monitor keep-out and what crosses it, the
lanes' input fanout, the context pipeline with a line of the same chunk two
cycles behind, the SRAM access rates, clock insertion from the new clock pin,
the static drop with five partitions and the scan chains, with the cell,
outline and spare figures of the section. Timing figures come from the
reviewer's own timing of the routed trial on the routing stage's extraction
with the functional constraints at SS and FF, so they differ from the
sign-off's extraction by a few picoseconds. The table lists the findings as
the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The port-register window does not hold without a trim, while the
       section says that no port-window trim runs. On the routed trial at SS
       u_ingress.write_pointer[1], the read stream's skid pointer that
       rdd_valid reaches, lies 48.9 ps ahead of the mean arrival of 228.1 ps,
       against 47.15 ps, and two pad registers lie 46.7 and 46.4 ps ahead.
       It is the only register on clock_leaf_early_0, a free early leaf that
       hangs on early tap 2 beside 11 early gate copies. The balance aims an
       early tap by the mean of all its registers, so this one lies a gate
       (about 35 ps) ahead of the 340 gated registers of its tap, which lead
       by 11.1 ps on average.
     - serious
     - Fixed in part: in the derivative the clock stage gives free early
       leaves early taps of their own, which the balance aims at the early
       registers' arrival like the others, and no trim runs. The skid
       pointer now lies with the early registers, and the window is set by
       the pad registers' spread: 46.1 ps at SS
       (u_ingress.g_pad[1].g_entry[0].pad[0]), 37.5 ps at TT and 33.1 ps
       at FF in run r29, 1.1 ps inside the bound. At closure each early
       gate and free early leaf is aimed on its own, and the routing stage
       holds the window on the extracted wires around the mean of all
       registers: 37.5 / 30.5 / 26.7 ps at SS / TT / FF (run r32), the
       earliest register 37.3 ps ahead at SS against 45.9 ps in run r29.
     - Sign-off clocks (port skew) of ``mie_quad`` at SS, TT and FF, runs
       r29 and r32; ``make clock-report`` (early registers)
   * - Q2
     - The plan makes the input-port registers' lead part of the derivative
       (finding C1), but the section leaves C1 as it was. At FF on the
       routed trial 1,372 of the 2,113 early registers lead the mean by less
       than 10 ps and 202 lag it (mean lead 6.6 ps, 13.5 ps at SS).
       rdd_data[34] into u_ingress.g_stream[1].g_entry[1].beat[34] lags by
       7.1 ps, and its hold requirement of 185.1 ps lies 46.0 ps after the
       port's earliest data (the reference's early arrival, 139.1 ps), which
       two HB3xp67 and one HB1xp67 pad. About 1,440 of the trial's 2,518
       hold-repair cells pad input-port registers (1,701 in the base of
       release 1.3).
     - serious
     - Not fixed in the first full pass. The early taps stay aimed at the
       other taps' arrival less 30 ps on the global routes. Aiming them at the
       mean less their lead at FF needs a smaller spread of the early
       registers first, since the window of 47.15 ps at SS bounds their lead
       plus the spread. The specification gives their lead and the hold cells
       of the class: in run r29 1,579 of the top's 2,799 hold-repair cells
       pad input-port registers. At closure their lead is derived in the
       specification (section 20.8) and each early gate is aimed at the
       mean less 30 ps: the input-port class fell to 1,365 of 2,709 cells
       and the earliest register moved in by 8.6 ps, but the early
       registers' mean lead stays 14.4 ps at SS and 7.3 ps at FF (14.1 and
       7.2 ps in run r29), because the early taps behind the centre's branch
       repeaters arrive too late for their gates to reach the aim (run r32).
       The finding stays open in part.
     - Early-register offsets at SS and FF in the clock report; hold-repair
       cells by class of the derivative's routed top; sign-off hold at FF
   * - Q3
     - The pool does not reach every register, as the plan asks of the
       derivative. Of the 426 registers inside SRAM pin channels 184 lie
       beyond the 30 um aim, 99 of them output-formatter registers in the
       pin channel of the write direction's tag SRAM (93.1 to 98.9 um), below
       the north result pins. The farthest, u_format.mac_addr[8], lies
       53.2 um from any spare and 55.4 um from a NAND2, against 41.5 um in
       the final (run r23) and the metal stage's limit of 60 um. The section
       also says that the input ports' buffers stand at their pins, but on
       the routed trial 46 input ports (43 of them pad\_) have no cell
       within 12 um of the pin, and pad_data[14] reaches its first cell
       89.3 um away. Measured from those cells the farthest spare lies
       28.5 um off (exp_valid), so that reach holds.
     - minor
     - Not fixed in the first full pass, in which the channel registers lay
       up to 52.1 um from a spare (run r29). Fixed at closure: a cluster may
       stand inside a pin channel whose SRAMs bring at most two signal pins
       per um, which opens the two tag SRAMs' channels only, and the spare
       stage fails when a channel register lies beyond reach. The farthest
       register lies 25.8 um from a spare outside the channels and 26.2 um
       inside them, the farthest input pin 26.3 um (run r32).
     - Spare stage log of the release layout; reach of the result-port
       registers on the routed top
   * - Q4
     - The bands of section 20.6 are not those that placement builds. The
       word powers (1,024 registers) stand in the south strip at 8.6 to
       20.8 um, because the lanes take in_a and in_b on their south edges,
       and the partition has 199 signal pins, 133 south and 66 north, not
       260. The pad FIFOs (624 registers) stand in the middle band at a
       median of (122.0, 73.4) um, not at the west end of the south strip.
       So no lane input crosses the middle band, and the reason given for
       its 22.8 um, 6.5 um more than the base, does not hold, since only
       the lane products and W reach it from the row.
     - minor
     - Fixed in the specification: the bands as placed, the partition's 133
       south and 66 north signal pins, and the middle band's height from the
       outline and what crosses it.
     - Floorplan check and layout picture of the release layout
   * - Q5
     - The south data pins fill four equal spans of 49.25 um from lane 0's
       west edge to lane 3's east edge, which include the position
       multiplier and the monitor gap, so a word does not enter below the
       lane that takes it (section 10.2). Word 2's 128 pins span 145.8 to
       194.7 um while lane 2 spans 173.7 to 206.1 um, and 73 of them lie up
       to 27.9 um west of it. In all 234 of the 512 data pins lie outside
       their lane's span.
     - minor
     - Fixed: word k's 128 pins span lane k and 2 um beyond each edge,
       36.4 um at 0.28 um (about six M5 tracks), in the same order; the
       pin-order check still passes.
     - ``make check-floorplan-quad``: each data pin within 2.5 um of its
       lane (seen to fail on run r28's layout, 207 of 512 beyond)
   * - Q6
     - Section 3, on which sections 6 and 20.3 rest, puts the position
       multiplier's partial products at edge 7 with four lanes (8 with
       three), two edges after its input register. The RTL registers the
       operands at edge 5, the partial products at 6 and W at 7, which stage
       C uses in cycle 7. With the table's edges W would come after the
       merge. Section 20.4 explains why the unit build counts 1.5% more
       than the flat one, but at three lanes it counts 19,132 cells without
       its 19 macros against the metal revision's 19,205, 0.4% fewer, and
       its table counts the 20 macros that its first paragraph leaves out.
     - minor
     - Fixed: section 3 gives the partial products at edge 6 and W at
       edge 7 with four lanes (7 and 8 with three). Section 20.4 compares
       the counts without macros at both lane counts and states no cause.
     - Documents; latency probe of the bench (Bench, coverage and mutants
       of both levels, section 11.3)

The reviewer found sound: the outline derivation of section 20.5 (16,580 um²,
274.32 x 137.16 um, 42.93% after placement) and 43.86% over all levels on
the routed trial; the pins of each edge (601 south, 265 north, 118 east and
108 west) at 0.24 to 0.72 um, five to fifteen M4 or M5 tracks apart; the
keep-out at (164.59, 34.29) um with no cell and no M1 to M3 wire inside it,
crossed by 49 nets on M5 to M7, 29 bits of W among them; the key-ID and phase
selects, which drive 256 multiplexers over 189 um of the south strip and
reach in_b with 151.7 ps of setup slack and 102.1 ps of hold at SS; the
context pipeline with a line of the same chunk two cycles behind, whose
merge is forwarded from the store registers while the memory is written an
edge later, and the tag written in the cycle in which no operation issues;
the SRAM shares of section 20.2 against the RTL; insertion at SS of 193.8 to
270.0 ps at the top's registers and about 249 to 266 ps at the partitions'
registers, under 280 ps; SRAM leads of 36.1 to 55.8 ps; the chains (core
chains of 598 and 599 with five partition segments, the management chain of
88, 7,137 top registers); the cell sums of section 20.4; 754 spares in 29
clusters with every register outside the channels within 25.8 um. Each
partition copy draws from the M9 straps above it, so the top's lower layers
carry only its own cells and SRAMs, about 49 mW by estimate against 45 mW in
the metal revision (1.15% and 0.86% of drop, run r27). Not checked in the
review: the sign-off's own extraction and checks on the trial, timing at TT,
a static drop analysis of the trial, and a scan shift simulation.

8 Compact derivative
====================

The compact derivative ``mie_compact``, in the compact derivative section of
the Harborage-MIE Specification read against its sections 9 to 11, 15 and 20,
was reviewed by one reviewer with no part in its design, before its first
full pass was judged. The reviewer read the trial layouts of run r34
(floorplan, placement, spares, clock structure and routing of the top on the
new outline, with core_clk on the south edge and an early root for the
early taps, trial T4) and the four-lane derivative's layout of run r32 as the
reference. Its cases were the area and the pins of each edge against the
floorplan, each SRAM pin channel's nets against its tracks, the middle band
between the SRAMs and the partition row against run r32's global routes,
the drop at the new density, the port-register window and hold, the spares'
reach, the monitor keep-out against the partition row, and the clock entry
and insertion. Clock figures come from the reviewer's own timing of the
routed trial on the routing stage's extraction, so they differ from the
sign-off's extraction by a few picoseconds. The table lists the findings as
the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The clock structure misses the insertion aim of 280 ps at SS over
       both levels that the section keeps. On the routed trial core_clk
       reaches 8,191 sinks in 199.3 to 290.4 ps, and 868 arrive after
       280 ps: all 385 registers of the position multiplier, all 385 of
       lane 2 and 98 top registers. The balance target is 270.6 ps, so
       only 9.4 ps remain for the partitions' spread. The late partitions
       stand east of the monitor, 99 um from the centre behind a branch
       repeater, not on the longer trunk that the section blames. The
       section also gives a trunk of 65 um for a pin at (95.7, 0) and a
       centre at (116.5, 71.4) um, at least 92 um apart.
     - serious
     - Fixed in part: the partition drivers beyond the centre's reach hang
       on a partition root of their own beside the root, so the partitions'
       registers arrive before 270 ps, and the early root keeps only the
       early taps. The centre stands in the channel between lanes 0 and 1,
       where the placer legalizes the regions' mean, and the section now
       says so. The latest registers are then the read context's store
       bitmaps, behind a branch repeater 80 um east of the centre: 285.3 ps
       on the sign-off's extraction of the first full pass. Five more
       structures did not come below 280 ps with the early registers'
       lead kept (run r34, section 3), and the north entry, which does
       (262.9 ps), takes 3,831 hold-repair cells. The target stays pending
       with its figure.
     - ``make clock-report`` on the sign-off's extraction (run r35);
       the pending row compact_clock_insertion
   * - A2
     - The middle band under the write register files is 9.6 um tall and
       carries the lane products, W, the pads' words and the results east
       to west, since the partitions block M1 to M8 and over the SRAMs
       only M6 runs horizontally, but the section gives it no figure. The
       placement stage overflows 126 tracks, all horizontal (M2 21, M4 47,
       M6 58), 79 of them at x 57.9 to 107.3 um and y 70.2 to 80.9 um,
       against 9 in the four-lane derivative, and the eco stage 170. On the
       routed trial the band at x 88 to 108 um uses 71% of M4 and 82% of
       M6, against 54% and 58% in run r32's band region.
     - serious
     - Fixed in the specification: section 21.3 gives the band's load by
       layer against the four-lane derivative's on the same global route,
       and the overflow's cause, the combiner's full adders in the channel
       between lanes 0 and 1 with lane 2's products and h crossing the
       band. A floorplan that keeps that channel open to the north edge cut
       the placement stage's overflow to 79 tracks but moved the clock 20 ps
       later (run r34, trial T11), and was not kept. The routing stage's
       global route overflows 11 tracks and detailed routing ends with 0
       violations, so the overflow stands read and explained, and the margin
       left for later changes is stated in the integration notes.
     - Placement and routing stages' global routes by layer (runs r34 and
       r35); the router's violations; the sign-off's routing and DRC checks

The reviewer found sound: the outline's arithmetic (432 rows, 233.28 x
116.64 um, 43.2 um above the row; the area is 27,209.8 um², which the
section first gave as 27,210.8); the macro and partition places against the
section's table, with channels of 5.4 to 7.7 um; the pins of each edge (601
south with core_clk, 108 west, 264 north and 118 east) in the base's order;
every SRAM pin channel at 2 to 34% of each layer's tracks on the routed trial,
each with an M5 strap of both nets through its height; the keep-out at
(139.97, 29.16) um with M1 to M3 blocked, no cell inside and the partitions
0.072 um clear; the early registers at SS L = 32.4 ps and d = 7.2 ps, 39.6 ps
against 44.15 ps, and at FF 40.3 ps, none ahead by more than 42.4 ps; 754
spares in 29 clusters, six in register-file channels, every register within
25.2 um (25.4 um in the channels) and every input pin within 25.8 um; the
SRAM straps, which follow each macro, and the drop estimate of 1.44%. Not
checked in the review: the static drop analysis, hold by port class at FF
with the sign-off's references, setup, the SRAM clock window, the workload
power and the hold-repair counts.

9 Order of expected chunk MACs
==============================

Two repairs of the RTL were reviewed by one reviewer with no part in them,
on the repaired RTL with directed simulations of the reviewer's own: the
four-lane gearbox's drop of a long line's tail, which now waits for the
second beat, and the hold of an expected chunk MAC behind the read lines
transferred before it (Harborage-MIE Specification, sections 4.2 and 4.5,
and Harborage-MIE Interface, sections 7 and 15). Its cases were the read
port's line boundaries against the gearbox's (lines of one beat, long lines,
beats taken while disabled, CTRL.ENABLE and a core reset in mid-line, both
lane counts), the bounds of the counts, key draining in the final revision,
deadlock, throughput and latency, reset and the four-state check. The table
lists the findings as the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The hold makes the chunk queue wait on read lines, which wait for
       line-result credit, which waits for expected line MACs queued behind
       the chunk MACs at the port. Fine read lines F1 and F2, a coarse line
       L3, all with their pads, then chunk MACs C1 and C2 and then F1's line
       MAC: F1 and F2 fill the line-result queue, L3 never starts, C1 waits
       for L3, and exp\_ stays not ready (3,000 cycles simulated with three
       lanes, and the same with three fine lines at four lanes). Before the
       repair the line MAC was taken 4 cycles after C2.
     - serious
     - The interface's section 7 and integration notes 5.3 give the sources
       a rule: the expected line MAC of a fine read line comes before the
       second expected chunk MAC after the line's first beat. The queues
       are bounded and any number of chunk MACs may come ahead of a late
       line MAC, so the hold needs some such rule. It is stated as
       conservative, since some orders that break it still complete.
     - The reviewer's directed simulation
   * - O2
     - The rule of O1 is not sufficient. The first beat of a coarse read
       line, then chunk MACs C1, C2 and C3, with the line's second beat or
       its pad held back until C3 is taken: exp\_ stays not ready for as
       long as they are held (400 cycles simulated), and a source that
       orders read data and MACs in one sequence stops for good.
     - serious
     - The interface's section 7 and integration notes 5.3: the remaining
       beats of a read line and its pad never wait for a transfer on exp\_.
     - The reviewer's directed simulation
   * - O3
     - The bound on read lines in flight (read_lines < 6) was asserted with
       no antecedent, so the four-state reset check failed at the first core
       edges while the synchronised reset was still unknown
       (``make reset-xcheck`` exited 1, which CI runs).
     - serious
     - Fixed: the bound is asserted at each accepted first beat, in the
       form of the other queue assertions.
     - ``make reset-xcheck`` with three and four lanes (2,698 checks)
   * - O4
     - A read chunk whose expected MAC follows its last line while that
       line is in flight gives its result 12 cycles after the line's last
       beat with three lanes and 11 with four (one chunk of 64 lines, MAC on
       the edge of the last line's first beat), against 10 and 9 when the
       MAC was merged ahead of the line.
     - minor
     - Kept, since the order asks for it: such a MAC may belong to the
       next read of the chunk. The requirements bound the chunk MAC of a
       write, which is unchanged. The interface's section 10 counts a read
       line in flight ahead of a chunk MAC as contention and states 12 and
       11 cycles for it.
     - Scratch probe of the latency run (run r36)
   * - O5
     - The bench's model applied an expected chunk MAC when it was
       transferred, ahead of earlier lines that waited for their pad, so it
       predicted duplicate where the repaired RTL opens the next read's
       context, and the case that the specification cites was not in the
       bench.
     - serious
     - Fixed: the model holds a chunk MAC behind the read lines whose first
       beats came before it, and the bench runs the case.
     - test=e2_chunk_mac_order, on every revision
   * - O6
     - The coarse-read rate moved with the repair (three lanes 0.3317 to
       0.3333 lines a cycle, four lanes 0.4858 to 0.4893), and the
       specification's section 5 still said that pure coarse reads with
       three lanes run below the line rate.
     - minor
     - Fixed: section 5 gives the rates.
     - test=r1_coarse_reads

The reviewer found sound: the read port's line boundaries agree with the
gearbox's in every case worked, so every counted line reaches the result
stage exactly once (a disable on 13 successive cycles across a long line and
the next line left the count at zero each time); the four-lane repair, with a
stale skid entry after a core reset and a second beat 5 cycles late; the
bounds of the count (at most 5 with four lanes and 4 with three, reached at 4
and 3 with results blocked), and a head entry's count never rises again; the
line hold, which does not act while a MAC waits for lines, and the order of
map checks, MACs and sweep steps; the final revision, where a MAC takes its
key class at its transfer and is counted until it leaves the pipeline, so
the hold only delays it; reset, and a MAC in the first cycle after reset or
enable. The base's, the final's and the four-lane run sets passed in the
reviewer's simulations. Not checked in the review: Verilator runs, a drain
that stops in the final revision, and the metal revision on its own.

10 Issue order of expected chunk MACs
=====================================

The second half of the order rule, that an expected chunk MAC acts before
the read lines transferred after it, was reviewed by one reviewer with no part
in the change, on the changed RTL with directed simulations of the reviewer's
own: the issue of chunk MACs from the chunk queue, the read operation queue
and its start hold, the chunk MACs' own read result entries and exp_ready
(Harborage-MIE Specification, sections 4.2 and 4.3). Its cases were two chunk
MACs back to back with and without read lines between them, a MAC at the
edge of a line's first beat, a MAC behind a line waiting for its pad, random
chunk MACs among interleaved coarse reads at both lane counts with vfy_ready
high, random, toggling or low for 100 to 300 cycles, MACs with status key
and map writes during a flood of them, throughput and latency. The table
lists the findings as the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The read value FIFO, which holds a merged line's pad and weighted hash
       from its result stage to stage C, kept its depth (three entries with
       four lanes, two with three) while lines now wait in the deeper read
       queue. Two chunk MACs clear behind a read line, with lines started
       behind them: a line in stage B and three queued lines take every
       entry, the next pad push overwrites a value, and a good chunk gives
       status mismatch (four lanes, random coarse reads with vfy_ready
       stalls; three lanes, coarse reads with a map-write check and a flood
       of chunk MACs of the wrong key).
     - serious
     - Fixed: the read value FIFO holds the read queue's depth plus one, five
       entries with four lanes and four with three.
     - The reviewer's directed simulations, run again on the fix
   * - Q2
     - A map-write check entered only a read queue that would otherwise be
       empty, and chunk MACs that take issue slots kept the queue from
       draining: with four lanes, coarse reads and a flood of chunk MACs, a
       MAP_CLASS write was not complete within 20 mgmt_clk cycles.
     - serious
     - Fixed: a check or sweep step enters the read queue whenever the queue
       and the read lines in flight leave an entry free.
     - The reviewer's directed simulation, run again on the fix
   * - Q3
     - A chunk MAC queued behind another waiting chunk MAC gives its result
       up to 14 cycles (three lanes) or 13 (four lanes) after the last beat
       of the last line it waited for, against 12 and 11 for one MAC.
     - minor
     - Kept: each MAC takes an issue slot of its own. The interface's
       section 10 counts a waiting chunk MAC ahead of another as contention.
     - The reviewer's directed simulation
   * - Q4
     - The final revision's bench case held two chunk MACs of a draining key
       slot on the read result queue, which no longer stops them, so the
       case failed on correct behaviour.
     - minor
     - Fixed: the case holds them behind a read line whose pad is withheld.
     - test=f2_drain_sweep

11 Expected chunk MACs and sweep steps
======================================

While the sweep ran at SWEEP_INTERVAL 1, a sweep step entered the read
queue at every issue slot, and an expected chunk MAC that no read line
followed was never issued, so its chunk result never came. Every operation
pushed into the read queue now counts the clear chunk MACs ahead of it
(Harborage-MIE Specification, section 4.2). The change was reviewed by one
reviewer with no part in it, on the changed RTL of the base, the final, the
metal revision and the four-lane derivative, with directed simulations of
the reviewer's own: a chunk MAC sent 0 to 9 cycles after the last line of
its read with no line after it, at SWEEP_INTERVAL 1, 2, 3 and 7; a sweep
step or check queued before a MAC became clear and lines after it; two
chunk MACs in the chunk queue; MACs with status key; back-to-back MAP_CLASS
writes during coarse reads; 48 reads over four chunks with each MAC at a
random beat, random vfy_ready and map writes; the order, latency, reset and
disable cases of the bench with the sweep at SWEEP_INTERVAL 1 to 3. The
behind counts stay within 0 to 2, a MAP_CLASS access completed within 10
mgmt_clk cycles, and the coarse-read rates stayed at 0.3333 and 0.4893
lines a cycle. The speed grade, the compact derivative, netlists and the
pipeline model were not part of the review. The table lists the findings as
the first table does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - No run of the bench covered the fault: every base run passed on the
       RTL before the change, while a read whose chunk MAC follows its last
       line with nothing after it, at SWEEP_INTERVAL 1, never completed.
     - serious
     - Fixed: directed and random cases at SWEEP_INTERVAL 1 join the bench
       of every design.
     - test=e4_sweep_chunk_mac, test=e5_sweep_traffic,
       test=f5_drain_chunk_mac (final and later revisions)
   * - W2
     - The interface said that an expected chunk MAC takes the issue slot of
       the first read line after it, and the specification that only read
       lines count the MACs ahead of them, while sweep steps and map-write
       checks now give their slots too.
     - minor
     - Fixed: Harborage-MIE Interface, section 9, and Specification,
       sections 4.2 and 4.5, state the order of all operations.
     - Documents
   * - W3
     - The interface gave no outcome for an expected chunk MAC meeting a
       sweep step or a MAP_CLASS write on its slot. The change decides which
       acts first when the step or check enters the queue after the MAC is
       clear: a map write that passed before now ends with PSLVERR when the
       MAC opens a context first, and a sweep can close a context before or
       after the MAC merges. Shown by analysis, not simulated.
     - minor
     - Fixed: a row of the interface's section 15 states that the order is
       free and gives both outcomes.
     - Documents
   * - W4
     - test=f11_key_commands run alone fails the final's bench ("line taken
       before the activate command began was hashed"), on the RTL before
       and after the change; it passes in its run after
       test=r5_status_codes.
     - minor
     - None yet: the case depends on the state that the case before it
       leaves. Listed as a weakness of the bench.
     - Open
