==========================
Harborage-MIE Interface
==========================

1 Design
========

Harborage-MIE computes and checks Carter-Wegman MACs over GF(2^64) for one HBM3
pseudo-channel. The memory controller presents write lines on the wrd\_ stream
and read lines on the rdd\_ stream. The AES engine delivers one 64-bit one-time
pad per line on pad\_, and the memory controller delivers the stored MACs of
read data on exp\_. MACs of write data leave on mac\_, and the outcome of every
read check leaves on vfy\_. Software configures the engine through an APB3 slave
on its own clock.

A line is 64 bytes. A chunk is 4 KB, that is 64 lines. A granularity map gives
each chunk a class. Lines of a fine chunk, and every partial write, get a 56-bit
line MAC of their own. Lines of a coarse chunk are accumulated into one 64-bit
chunk MAC, in any order, in a context that stays open until all 64 lines are
present.

This document describes the base revision at its ports and registers. The
differences of the final revision are listed in section 16, and those of the
metal revision in section 17. The SRAM clock gating of release 1.3 changes
nothing at the ports or in the registers of any revision: every port's timing
of transfers and results, every latency, every register's reset value and
access, and the APB bridge's answers are as before it. The only change that
an integrator can see is in scan shift (section 19).

2 Ports
=======

The module is ``mie``. Its parameter ``LANES`` (3 or 4) sets the line rate and
changes no port. The table lists every port in header order.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 0.943 ns (1.0604 GHz)
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - mgmt_clk
     - in
     - 1
     -
     - Management clock, 5.0 ns, asynchronous to core_clk
   * - mgmt_rst_n
     - in
     - 1
     -
     - Management reset, active low, asserted asynchronously
   * - wrd_valid
     - in
     - 1
     - core
     - Write beat offered
   * - wrd_ready
     - out
     - 1
     - core
     - Write beat can be taken
   * - wrd_data
     - in
     - 256
     - core
     - Four 64-bit words, word k of the beat in [64k+63:64k]
   * - wrd_last
     - in
     - 1
     - core
     - Second and last beat of a line
   * - wrd_addr
     - in
     - 40
     - core
     - Line address in units of 64 bytes, taken from the first beat
   * - wrd_key_id
     - in
     - 1
     - core
     - Key slot of the line, taken from the first beat
   * - wrd_partial
     - in
     - 1
     - core
     - Partial (masked) write line, taken from the first beat
   * - rdd_valid
     - in
     - 1
     - core
     - Read beat offered
   * - rdd_ready
     - out
     - 1
     - core
     - Read beat can be taken
   * - rdd_data
     - in
     - 256
     - core
     - As wrd_data
   * - rdd_last
     - in
     - 1
     - core
     - As wrd_last
   * - rdd_addr
     - in
     - 40
     - core
     - As wrd_addr
   * - rdd_key_id
     - in
     - 1
     - core
     - As wrd_key_id
   * - pad_valid
     - in
     - 1
     - core
     - Pad offered
   * - pad_ready
     - out
     - 2
     - core
     - Bit d is 1 when direction d can take a pad (0 write, 1 read)
   * - pad_dir
     - in
     - 1
     - core
     - Direction of the offered pad (0 write, 1 read)
   * - pad_addr
     - in
     - 40
     - core
     - Line address the pad belongs to
   * - pad_data
     - in
     - 64
     - core
     - Pad value
   * - exp_valid
     - in
     - 1
     - core
     - Expected MAC offered
   * - exp_ready
     - out
     - 1
     - core
     - Expected MAC can be taken
   * - exp_kind
     - in
     - 1
     - core
     - 0 line MAC, 1 chunk MAC
   * - exp_key_id
     - in
     - 1
     - core
     - Key slot of a chunk MAC, ignored for a line MAC
   * - exp_addr
     - in
     - 40
     - core
     - Line address, bits [5:0] ignored for a chunk MAC
   * - exp_data
     - in
     - 64
     - core
     - Chunk MAC, or line MAC in [55:0] with [63:56] ignored
   * - mac_valid
     - out
     - 1
     - core
     - Write result offered
   * - mac_ready
     - in
     - 1
     - core
     - Write result taken, drives the output register's load enable
   * - mac_kind
     - out
     - 1
     - core
     - 0 line result, 1 chunk result
   * - mac_status
     - out
     - 3
     - core
     - Status code of section 10
   * - mac_addr
     - out
     - 40
     - core
     - Line address, or {chunk, 6'b0} for a chunk result
   * - mac_data
     - out
     - 64
     - core
     - Line MAC zero-extended from 56 bits, or chunk MAC, 0 unless status is ok
   * - vfy_valid
     - out
     - 1
     - core
     - Read result offered
   * - vfy_ready
     - in
     - 1
     - core
     - Read result taken, drives the output register's load enable
   * - vfy_kind
     - out
     - 1
     - core
     - 0 line result, 1 chunk result
   * - vfy_status
     - out
     - 3
     - core
     - Status code of section 10
   * - vfy_addr
     - out
     - 40
     - core
     - Line address, or {chunk, 6'b0} for a chunk result
   * - apb_psel
     - in
     - 1
     - mgmt
     - APB3 select
   * - apb_penable
     - in
     - 1
     - mgmt
     - APB3 enable
   * - apb_pwrite
     - in
     - 1
     - mgmt
     - APB3 write
   * - apb_paddr
     - in
     - 12
     - mgmt
     - Byte address of a 32-bit register
   * - apb_pwdata
     - in
     - 32
     - mgmt
     - Write data
   * - apb_prdata
     - out
     - 32
     - mgmt
     - Read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - mgmt
     - Access complete, 0 during wait states
   * - apb_pslverr
     - out
     - 1
     - mgmt
     - Access refused, valid with apb_pready
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable, 0 in function
   * - test_mode
     - in
     - 1
     -
     - 1 in every test mode, bypasses the reset synchronisers, 0 in function
   * - scan_in
     - in
     - 16
     -
     - Chain inputs, chain 15 on mgmt_clk, chains 0 to 14 on core_clk
   * - scan_out
     - out
     - 16
     -
     - Chain outputs

Bit i of every 64-bit value (data word, pad, power, MAC) is the coefficient of
x^i.

3 Transfers
===========

A transfer takes place at a rising clock edge at which both valid and ready are
1. A source holds valid and its payload until the transfer, except on pad\_
(section 6). Every input and output is registered at the boundary, except
mac_ready and vfy_ready, which act in the cycle in which they are sampled.

No ready output is 1 while the reset of its clock domain is asserted, from the
moment of assertion. The outputs mac_valid and vfy_valid are 0 from the fourth
core_clk edge after core_rst_n asserts. A result transferred before that edge
is a real result.

The two data streams share the hash lanes, line by line, in round robin. With
four lanes the engine takes one beat every cycle, so a line every two cycles.
With three lanes it takes a line every three cycles. A direction whose context
pipeline is busy with other work may have its next line held (section 9).

4 Lines
=======

A line is two beats. The first beat has last = 0 and carries words 0 to 3, the
second has last = 1 and carries words 4 to 7. Word w\ :sub:`4b+k` is
data[64k+63:64k] of beat b. Address, key_id and partial are taken from the
first beat and ignored on the second.

A beat with last = 1 in the place of a first beat is a line of one beat. A
second beat with last = 0 starts a long line, whose further beats are dropped up
to and including the next beat with last = 1. Both are malformed lines. A
malformed line is looked up in the map by its first beat's address, is never
hashed, consumes its pad, consumes an expected line MAC if it is a fine read,
and gives one line result with status incomplete.

5 MAC arithmetic
================

Products are carry-less and reduced by x^64 + x^4 + x^3 + x + 1. The word powers
K^1 to K^8 and the position powers P\ :sub:`j` = K^(8j) for j = 0 to 63 are
loaded by software (section 12). The line hash is

    h = w0·K^1 + w1·K^2 + w2·K^3 + w3·K^4 + w4·K^5 + w5·K^6 + w6·K^7 + w7·K^8

where + is XOR. The line index is j = addr[5:0] and the chunk number is
addr[39:6].

A line MAC is h[55:0] XOR pad[55:0]. A coarse line contributes
h·P\ :sub:`j` XOR pad, 64 bits, to its chunk. A write chunk MAC is the XOR of
the contributions of its 64 lines. A read chunk passes when the XOR of the
contributions of its 64 lines and the expected chunk MAC is zero.

6 Pads
======

Every line of direction d consumes exactly one pad of direction d, in the order
in which the lines' first beats were accepted. That includes malformed lines and
lines with status key. Lines accepted while the engine is disabled consume no
pad.

A pad of direction d is transferred when pad_valid = 1, pad_dir = d and
pad_ready[d] = 1 at a core_clk edge. While a pad is not transferred, the source
may change pad_dir and the pad it offers. When pad_ready[pad_dir] = 0, the AES
engine must offer a pad of the other direction if it has one, so that a blocked
direction never holds up the other. Pads of one direction are offered in that
direction's line order.

A line waits for its pad. When the pad arrives, pad_addr is compared with the
line's address over all 40 bits. On a difference the line gives status pad, is
not hashed into any MAC or context, and the pad is gone. The next line takes the
next pad, so one missing or extra pad makes every later line of that direction
fail with status pad until the streams are realigned by a disable and enable
(section 13).

7 Expected MACs
===============

The exp\_ port carries line MACs (exp_kind = 0) and chunk MACs (exp_kind = 1)
in one stream. Inside, entries are steered by kind into a line queue and a
chunk queue. Each chunk MAC holds a read result entry from its transfer until
it acts, and exp_ready is 1 only when both queues have room and such an entry
is free, which it always is while vfy\_ results are taken. A chunk MAC
waiting for the read context pipeline therefore holds back the entries behind it
at the port, and never the line queue.

Every fine read line consumes exactly one expected line MAC, in read line order,
malformed lines and lines with status key included. Coarse read lines and write
lines consume none. The line's address is compared with exp_addr over all 40
bits, and on a difference the line gives status expected. exp_key_id of a line
MAC is ignored. A line MAC sent for a coarse line is taken by the next fine read
line, which then fails with status expected.

An expected chunk MAC goes to the read context of chunk exp_addr[39:6], and its
key is checked against KEY_CTRL.ACTIVE. It may arrive before, between or after
the lines of its chunk. It is merged whatever the chunk's class, so a chunk MAC
sent for a fine chunk opens a context that only the sweep closes.

Expected chunk MACs and read lines act in the order of their transfers, a
line counting from the transfer of its first beat. An expected chunk MAC acts
after every read line whose first beat was transferred before it or at the
same edge, and before every read line whose first beat is transferred after
it, whatever the lines' chunks and the load on the result queues. A chunk MAC
transferred after the line that completes a read context therefore belongs to
the next read of that chunk, so a memory controller can send a read's chunk
MAC last and start the next read of the same chunk right after it. Until the
lines before it have passed the hash lanes, the MAC waits in the chunk queue
and holds back the entries behind it at the port, and the read lines after it
wait for it in the context queue. Two rules on the sources follow. The remaining beats of a read line and its pad
must never wait for a transfer on exp\_. The expected line MAC of a fine read
line must be transferred before the second expected chunk MAC that follows the
line's first beat. Otherwise fine read lines that wait for their expected line
MACs can keep the read lines ahead of a waiting chunk MAC from starting, and
exp\_ stops for good. The second rule is conservative, and some orders that
break it still complete.

8 Line processing
=================

Each line of direction d is handled by the first rule in the table that
applies. Class is the map's class for the line (section 11), and a partial
write line is treated as fine whatever its class.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Rule
     - Condition
     - Outcome
   * - 1
     - Malformed line
     - Line result incomplete. Pad consumed, expected line MAC consumed if fine read.
   * - 2
     - key_id differs from KEY_CTRL.ACTIVE
     - Line result key, not hashed. Pad consumed, expected line MAC consumed if fine read.
   * - 3
     - pad_addr differs from the line address
     - Line result pad, not hashed. Expected line MAC consumed if fine read.
   * - 4
     - Fine read and exp_addr differs from the line address
     - Line result expected, not hashed.
   * - 5
     - Fine write
     - mac\_ line result ok with the line MAC. A partial write whose map class is
       coarse also closes an open write context of its chunk (section 9).
   * - 6
     - Fine read
     - vfy\_ line result ok when the line MAC equals exp_data[55:0], else mismatch.
   * - 7
     - Coarse line
     - The line's contribution goes to the context of its chunk (section 9). No
       line result unless the context operation gives one.

A write line whose map class is coarse and that fails rule 1, 2 or 3 also
closes an open write context of its chunk with chunk result incomplete, as a
partial write does, because memory may now hold data that the context does not
cover. A read line that fails them changes no context.

9 Contexts
==========

Each direction has 256 context slots. The slot of a chunk is

    slot = c[7:0] ^ c[15:8] ^ c[23:16] ^ c[31:24] ^ {6'b0, c[33:32]}

where c = addr[39:6]. A slot holds at most one open chunk. The table gives the
outcome of every context operation of one direction.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Operation
     - Slot free
     - Slot holds the same chunk
     - Slot holds another chunk
   * - Coarse line j
     - Opens the context with the contribution and line j present
     - Merged when line j is absent. When it is present, a write gives line
       result duplicate and closes the context with chunk result incomplete,
       and a read gives line result duplicate and leaves the context unchanged.
     - Line result conflict, the open chunk is unchanged
   * - Expected chunk MAC, key_id active
     - Opens the context with the MAC and no line present
     - Merged when no MAC is merged yet, else chunk result duplicate and not
       merged.
     - Chunk result conflict
   * - Expected chunk MAC, key_id not active
     - Chunk result key
     - Chunk result key, context unchanged
     - Chunk result key
   * - Partial write line to a coarse chunk
     - Nothing
     - Chunk result incomplete, the context closes
     - Nothing
   * - Sweep step on the slot
     - Nothing
     - Chunk result incomplete if the context is old enough, else nothing
     - As for the same chunk

A write context completes when all 64 lines are present. It then gives a mac\_
chunk result ok whose data is the chunk MAC. A read context completes when all
64 lines and its expected chunk MAC are present. It then gives a vfy\_ chunk
result ok when the accumulated value is zero, else mismatch. A closed or
completed context frees its slot, and the next operation of that chunk opens a
new context. The write and read contexts of one chunk are independent.

Each direction's context pipeline takes one operation every second core_clk
cycle. An operation is a coarse line, a partial write close, an expected chunk
MAC, a map write check (section 12) or a sweep step. Operations are taken in
the order in which they are ready: a line at its result stage, an expected
chunk MAC once every read line transferred before it has reached its result
stage (section 7), and a map write check or a sweep step once the context
queue has room for it. An expected chunk MAC therefore waits only for the
operations that were ready before it, and takes the issue slot of the first
operation ready after it, whatever the rate of sweep steps and map write
checks. A map write check or a sweep step waits for the context queue and for
the expected chunk MACs ready before it. While a map write check or a sweep
step waits, that direction's line starts are held for one line slot in every
eight cycles.

The sweep steps through slots 0, 1, ... 255, 0, ... in both directions at once,
and does nothing while SWEEP_INTERVAL = 0. A step is issued SWEEP_INTERVAL
core_clk cycles after both directions took the previous one. A 4-bit epoch
counts the wraps from slot 255 to slot 0, and a context records the epoch in
which it opened. A sweep step closes a context when (epoch now − epoch at open)
mod 16 is at least SWEEP_AGE, with a SWEEP_AGE of 0 taken as 1. A context with
age setting A and interval I is therefore closed between (A − 1)·256·I and
(A + 1)·256·I cycles after it opened, plus the time the steps wait for the
context queues and the expected chunk MACs. Slot pointer and epoch are
cleared by core reset, and the sweep runs whether or not the engine is
enabled.

10 Results
==========

Results of writes leave on mac\_ and results of reads on vfy\_. The table lists
the status codes, which are the same on both ports.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - Code
     - Name
     - Port
     - Meaning
   * - 0
     - ok
     - both
     - Line MAC, chunk MAC or passed verify
   * - 1
     - mismatch
     - vfy\_
     - Verify failed
   * - 2
     - key
     - both
     - key_id is not the active slot
   * - 3
     - conflict
     - both
     - The slot holds another open chunk
   * - 4
     - duplicate
     - both
     - Line or expected chunk MAC already merged
   * - 5
     - incomplete
     - both
     - Context closed before completion, or malformed line
   * - 6
     - pad
     - both
     - Pad address differs from the line's
   * - 7
     - expected
     - vfy\_
     - Expected line MAC address differs from the line's

A line result has kind 0 and the line's address. A chunk result has kind 1 and
address {chunk, 6'b0}. mac_data is 0 unless the status is ok.

Results of one direction form two ordered groups. The context group holds every
chunk result and the line results conflict and duplicate of coarse lines, and
leaves in the order of the context operations. The line group holds every other
line result and leaves in line order. The two groups interleave freely, and the
context group is taken first when both have a result waiting.

Each opened context ends with exactly one chunk result ok, mismatch or
incomplete. Each expected chunk MAC is answered by exactly one chunk result,
either its own key, conflict or duplicate, or the result of the context that it
was merged into. A conflict or duplicate answer has the same kind and address
as the later result of the open context, so a testbench counts chunk results
per address rather than matching them by address alone.

Without contention a result of the line group is valid at most 7 cycles after
the line's last beat is accepted, counting the cycle of that transfer as cycle
0. A result of the context group is valid at most 10 cycles after the last beat
of the line whose operation gives it, or after the transfer of its expected
chunk MAC if that is later. A chunk result that follows its paired line result
on one port (section 15) comes in the next cycle, so at most 11 cycles after the
line's last beat.
Without contention means that the other stream is idle, the line's pad and any
expected line MAC were transferred before its first beat, the context queue is
empty, no read line transferred before an expected chunk MAC is still in
flight, no other expected chunk MAC waits ahead of it, and the result port's
ready is 1. A chunk result given by a chunk MAC
that waited for such lines (section 7) is valid at most 12 cycles after the
last beat of the last of them with three lanes and 11 with four.

11 Granularity map
==================

The map holds a class of 2 bits for each of the 16,384 chunks of a 64 MB
window. A line is inside the window when addr[39:20] equals MAP_BASE, and its
map index is then addr[19:6]. Outside the window the class is MAP_DEFAULT. The
table lists the classes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Class
     - Behaviour
   * - 0
     - fine
     - Line MAC per line
   * - 1
     - coarse
     - Chunk MAC per chunk
   * - 2, 3
     - reserved
     - Stored and read back, behave as fine

The map keeps its contents through a core reset, and its contents after power-up
are undefined. Software writes every entry that lines will use.

12 Registers
============

Registers are 32 bits at the byte offsets in the table. Bits not listed read 0
and ignore writes. Every register resets to 0 except ID and STATUS.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 18 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D49_4501
     - [31:0] revision identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0002
     - [0] ENABLED, [1] IDLE
   * - 0x010
     - MAP_BASE
     - RW
     - 0
     - [19:0] addr[39:20] of the window
   * - 0x014
     - MAP_DEFAULT
     - RW
     - 0
     - [1:0] class outside the window
   * - 0x018
     - MAP_INDEX
     - RW
     - 0
     - [13:0] chunk index within the window
   * - 0x01C
     - MAP_CLASS
     - RW
     - map
     - [1:0] class of the chunk MAP_INDEX selects
   * - 0x020
     - KEY_CTRL
     - RW
     - 0
     - [0] ACTIVE key slot
   * - 0x024
     - KEY_INDEX
     - RW
     - 0
     - [5:0] INDEX, [8] TABLE, [12] SLOT
   * - 0x028
     - KEY_DATA_LO
     - WO
     - 0
     - [31:0] bits 31 to 0 of a power, reads 0
   * - 0x02C
     - KEY_DATA_HI
     - WO
     - 0
     - [31:0] bits 63 to 32 of a power, reads 0
   * - 0x030
     - SWEEP_INTERVAL
     - RW
     - 0
     - [15:0] cycles between sweep steps, 0 stops the sweep
   * - 0x034
     - SWEEP_AGE
     - RW
     - 0
     - [3:0] epochs after which an open context is closed

STATUS.ENABLED is 1 while the engine processes new transfers, and reads the
value of CTRL.ENABLE from the completion of the CTRL write on. STATUS.IDLE is 1 when no beat, line, pad, expected MAC or result is
held anywhere in the engine and no context operation is queued. Open contexts do
not clear IDLE. The STATUS reset value is the value read after a reset with no
traffic.

MAP_CLASS is a window onto the map. A read returns the class of chunk
MAP_INDEX. A write sets the class of chunk {MAP_BASE, MAP_INDEX} in both
directions' copies of the map. The write is checked in both context pipelines,
and if either direction has an open context of that chunk the access ends with
PSLVERR and the map is unchanged. MAP_CLASS reads back the map, so it has no
reset value of its own.

A write of KEY_DATA_HI stores {KEY_DATA_HI, KEY_DATA_LO} into the power that
KEY_INDEX selects. With TABLE = 0 it is word power K^(INDEX+1) for INDEX 0 to 7,
and SLOT is ignored. With TABLE = 1 it is position power P\ :sub:`INDEX` of key
slot SLOT, for INDEX 0 to 63. Word powers are flip-flops cleared by core reset.
Position powers are kept through a core reset. Powers cannot be read.

An access ends with PSLVERR, and with no effect, in these cases:

- an address that the table does not list, or that is not a multiple of 4
  (read data 0),
- a MAP_CLASS write refused because of an open context,
- a KEY_DATA_HI write with TABLE = 0 and INDEX above 7,
- an access interrupted by either reset, or made while the core is in reset
  (section 14).

Writes to ID and STATUS are ignored and end without PSLVERR.

An access has wait states while it crosses into the core clock. A register
access completes within 9 mgmt_clk cycles from its setup phase. A MAP_CLASS or
KEY_DATA_HI access takes longer by the core cycles that the map or the power
store needs, and completes within 20 mgmt_clk cycles. The request and the
acknowledge each pass a two-stage synchroniser that can take a third edge, and
the acknowledge of the previous access can hold the request back one cycle,
which both bounds include. Only an access made while the core is in reset,
and one that the master held across a management reset, end with PSLVERR at
once, in 3 mgmt_clk cycles. An unlisted or misaligned address and every other
refusal cross into the core and complete within the register bound.

A register access whose setup phase starts in the cycle in which mgmt_rst_n
rises, or in one of the three cycles after it, completes within 12 mgmt_clk
cycles, and a MAP_CLASS or KEY_DATA_HI access within 23. The bridge's
management side is held by the synchronous copy of mgmt_rst_n, which is
released four or five edges after the rise (the two stages of the reset
synchroniser and its own two), so it raises the request at the sixth edge at
the latest, three cycles later than in steady state. A core reset adds no
cycles, because the management side raises a request only after it has seen
the core reset released, which the core side acts on first.

13 Enable and disable
=====================

After a core reset the engine is disabled. While disabled, wrd_ready, rdd_ready,
pad_ready[1:0] and exp_ready are 1 outside reset, every beat, pad and expected
MAC is transferred and discarded, and no line result is produced. Chunk results
of the sweep are still produced.

Software sets CTRL.ENABLE only while the memory controller and the AES engine
are idle, so that all streams start together on a line boundary. The first beat
transferred after STATUS.ENABLED reads 1 is taken as the first beat of a line.

When CTRL.ENABLE is cleared during traffic, a line whose first beat was
transferred while enabled is taken in full and processed with its own pad and
expected line MAC. Beats of later lines and expected chunk MACs are discarded.
Pads of a direction, including those already held, are discarded unless a line
of that direction is waiting for one. Expected line MACs are discarded unless a
read line is in flight or waiting. Open contexts stay open until they complete
or the sweep closes them.

14 Resets
=========

Each reset port is held low for at least 40 ns, which is eight mgmt_clk cycles
and covers the synchronisers and the APB handshake that it clears (Harborage-MIE
Specification, section 8). The table gives the effect of each reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - core_rst_n alone
     - mgmt_rst_n alone
   * - Core ports
     - All readies 0 from assertion. Lines, pads, expected MACs and results held
       inside are lost, and every open context is dropped without a result.
     - Unaffected, traffic and results continue
   * - Registers
     - Reset values, so the engine is disabled
     - Unchanged
   * - Word powers
     - Cleared to 0
     - Unchanged
   * - Map and position powers
     - Kept, except a word that an interrupted APB write was changing
     - Kept, except a word that an interrupted APB write was changing
   * - APB
     - An access that the bridge answers after it has seen the core reset, or
       started while the core is in reset, ends with PSLVERR and no further
       effect. One answered within 3 core_clk plus 4 mgmt_clk cycles after
       core_rst_n falls may complete normally, and the reset then clears what
       it wrote
     - apb_pready is 0 during reset. An access in flight ends with PSLVERR if
       the master still holds it, and has no further effect. The bridge is
       cleared on both sides.

An APB write interrupted by either reset may or may not have changed its own
register, map word or power, and software rewrites it. An access whose setup
phase starts within three mgmt_clk cycles after core_rst_n rises may end with
PSLVERR and no effect, and every later access completes normally. An access
whose setup phase starts after mgmt_rst_n rises completes normally. One that
starts while mgmt_rst_n is low is answered after the release, normally or with
PSLVERR and no effect. An access is never run twice. When both resets are asserted
together, both columns apply. Functional flip-flops see reset assertion and
release on one core_clk edge, so the map and position-power SRAMs never see a
partial reset.

15 Requests that meet
=====================

The table gives the outcome, or states that the order is free, wherever two
requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lines of one direction to one chunk
     - Merged in the order their first beats were accepted.
   * - An expected chunk MAC and a read line whose first beat was transferred
       before it or at the same edge
     - The line acts first, whatever its chunk, also while it waits for its
       pad. A chunk MAC transferred after the line that completes a read
       context opens the next context of that chunk.
   * - An expected chunk MAC and a read line whose first beat is transferred
       after it
     - The MAC acts first, whatever the line's chunk and the load on the result
       queues, also while the MAC waits for read lines before it. The lines of
       the next read of a chunk that follow a read's chunk MAC sent last merge
       into the next read's context.
   * - Write and read lines of one chunk
     - Independent contexts. Their results may leave in either order.
   * - A write line already merged into its open context
     - Line result duplicate, then chunk result incomplete, in this order. The
       duplicate is merged nowhere and the next write line of that chunk opens
       a new context, so a rewrite of part of a coarse chunk never gives a chunk
       MAC. The memory controller rewrites whole coarse chunks.
   * - A read line already merged into its open context
     - Line result duplicate, and the context stays open.
   * - A coarse line or expected chunk MAC whose slot holds another chunk
     - Line or chunk result conflict, and the open chunk is unaffected.
   * - A second expected chunk MAC for one open read context
     - Chunk result duplicate, not merged.
   * - A partial write into a coarse chunk with an open write context
     - Line result ok with the line MAC, and the context closes with chunk result
       incomplete. The order of the two results is free.
   * - A pad or expected line MAC for another address
     - Consumed by the line whose turn it is, status pad or expected.
   * - A map write to a chunk with an open context in either direction
     - PSLVERR, map unchanged.
   * - A map write to a chunk whose lines are in flight without a context
     - The refusal covers the contexts open when the write passes each
       direction's context pipeline. A line already past its map lookup can
       still open a context under the old class after the write ends without
       PSLVERR, and that context ends by completion or by the sweep. Software
       stops a chunk's lines before changing its class.
   * - A write of MAP_BASE, MAP_DEFAULT or KEY_CTRL during traffic
     - Each line or expected chunk MAC sees the old or the new value, and the
       order is free. Open contexts stay open. Software avoids this case.
   * - A write of a power during traffic
     - Each product in flight uses the old or the new power. Software writes
       powers only while STATUS.IDLE = 1.
   * - A sweep step and a line on one slot
     - The order is free. If the sweep closes the context first, the line opens
       a new one. A context gives exactly one chunk result.
   * - A sweep step or a map write check and an expected chunk MAC on one slot
     - The order is free. If the sweep closes the context first, the MAC opens
       a new one. A MAC that opens a context of its chunk before the read
       direction's check passes makes the map write end with PSLVERR.
   * - Completion and sweep of one context
     - Exactly one chunk result, ok or mismatch if completion comes first,
       incomplete otherwise.
   * - Both streams offering a line
     - Lines alternate between the streams at line boundaries.
   * - A full result port
     - The engine holds its pipelines, nothing is lost, and lines and expected
       MACs stop being taken.
   * - Disable or enable during traffic
     - As section 13.
   * - A reset during traffic or an APB access
     - As section 14.

16 Final revision
=================

The final revision keeps every port and adds live key rotation. ID reads
0x4D49_4502. Each key slot has its own word powers K^1 to K^8 and position
powers P\ :sub:`0` to P\ :sub:`63`, and a line is hashed with the powers of the
slot that its key_id selects. This section replaces the base rules that section
16.7 lists, and every other rule of this document holds unchanged.

16.1 Key slots
--------------

Each key slot is retired, active or draining. KEY_CTRL shows the states and
takes a command per slot, as the table shows. It resets to both slots retired.

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Bits
     - Field
     - Read
     - Write
   * - [0]
     - ACTIVE
     - 0
     - Ignored
   * - [5:4]
     - STATE0
     - Slot 0 state: 0 retired, 1 active, 2 draining
     - Command for slot 0
   * - [7:6]
     - STATE1
     - Slot 1 state, coded as STATE0
     - Command for slot 1

The next table gives the effect of each command on a slot in each state.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Command
     - Retired
     - Active
     - Draining
   * - 0
     - Unchanged
     - Unchanged
     - Unchanged
   * - 1 (activate)
     - Becomes active
     - Unchanged
     - PSLVERR
   * - 2 (drain)
     - Unchanged
     - Becomes draining, or PSLVERR while SWEEP_INTERVAL is 0
     - Unchanged
   * - 3
     - PSLVERR
     - PSLVERR
     - PSLVERR

A write that ends with PSLVERR changes neither slot. A write is judged against
the states before it, and a slot that retires on the same core_clk edge is
retired after it. A draining slot becomes retired when no context is open on
it, no line of it that was accepted while it was active waits to start, and no
line or expected chunk MAC of it is in flight. A write of 0 to SWEEP_INTERVAL
while a slot is draining ends with PSLVERR and has no effect, so the sweep
always runs during a drain.

With TABLE = 0, KEY_INDEX.SLOT selects the set of word powers. A KEY_DATA_HI
write to a slot that is not retired ends with PSLVERR and has no effect. A core
reset clears both sets of word powers and retires both slots.

16.2 Key of a line
------------------

A line is judged by the state of its key slot at the edge that transferred its
first beat, and an expected chunk MAC by the state at the edge that
transferred it. The table gives the outcome. Lines of every state consume their
pad and, if they are fine reads, their expected line MAC.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Outcome
   * - Active
     - As in the base. A coarse line or expected chunk MAC may open a context.
   * - Draining
     - While the slot serves (a context of it is open, or an opener of it is in
       flight), a coarse line or expected chunk MAC is merged only into an
       open context of its chunk whose key slot is the same. One whose
       context slot holds another open chunk gets status conflict, as in the
       base. A fine line, a partial write, and a coarse line or expected chunk
       MAC that finds no context of its chunk get status key, and no context
       is opened. Once the slot no longer serves, every line and expected
       chunk MAC of it gets status key at start and is not hashed.
   * - Retired
     - Status key, not hashed.

A malformed line gives status incomplete whatever its slot's state, because
rule 1 of section 8 comes first. A line or MAC that gets status key here is
refused. A refused write line of a coarse chunk closes an open write context of its chunk with chunk result
incomplete, whatever that context's key slot, as section 8 states.

16.3 Contexts and key slots
---------------------------

Each context records the key slot of the operation that opened it. The table
gives the outcome of a coarse line or expected chunk MAC of the context's chunk
whose key slot differs from the context's, by the state of its own slot at
acceptance.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Operation
     - Own slot active
     - Own slot draining
   * - Coarse write line
     - Chunk result incomplete, and a new context of the chunk opens with the
       line
     - Line result key and chunk result incomplete, and the context closes
   * - Coarse read line
     - Chunk result incomplete, and a new context opens with the line
     - Line result key, the context is unchanged
   * - Expected chunk MAC
     - Chunk result incomplete, and a new context opens with the MAC
     - Chunk result key, the context is unchanged

The memory controller keeps a coarse chunk's key_id from the chunk's first line
to its chunk result. A chunk whose lines change key_id in the middle ends with
chunk result incomplete. Its lines under the new key_id open a new context,
which completes only when all 64 lines come again under that key_id, and which
the sweep closes otherwise.

16.4 Results
------------

Status code 2 (key) means that the line's or MAC's key slot was retired or
draining where the rules of sections 16.2 and 16.3 need it active, or that the
context of its chunk belongs to the other key slot. A line result key is in the
line group for a fine line, a partial write, and a line whose slot was retired
at acceptance. A chunk result key, and the line result key of a coarse line
that clashes with an open context, are in the context group. The line result
key of a coarse line of a draining slot that finds no context may be in either
group. A write line that gives line result key and closes its chunk's context
gives the two results in either order, as a partial write does.

16.5 Rotation sequence
----------------------

Software moves from key slot a to key slot b as follows, with the sweep
running (SWEEP_INTERVAL not 0).

1. Load the word and position powers of slot b, which must be retired.
2. Write the activate command for slot b.
3. Have the memory controller use key_id b for every coarse chunk that starts
   from now on, for every fine line and for every expected MAC of data written
   from now on. Chunks already open keep key_id a until their chunk result.
4. Have all data that was written under key_id a read and written again under
   key_id b, since fine lines and new chunks of a draining slot are refused.
5. Write the drain command for slot a.
6. Wait until KEY_CTRL shows slot a retired.

A draining slot retires at most (SWEEP_AGE + 1)·256·SWEEP_INTERVAL cycles, plus
the waits of the sweep steps, after its last context opened, with a SWEEP_AGE of
0 taken as 1. Its last context is opened by a line or MAC accepted before the
drain command. After a core reset both slots are retired and the word powers
are 0, so software loads the word powers of each slot in use again and
activates it.

16.6 Requests that meet
-----------------------

The table gives the final revision's outcomes where requests meet on a key
slot.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A drain command while lines of the slot wait for their pads
     - A line whose first beat was accepted while the slot was active may still
       open a context, and the slot retires only after it.
   * - A drain command while a chunk of the slot is open
     - Lines and MACs of that chunk under its key_id are merged and the chunk
       completes.
   * - An activate command during traffic
     - Each line or MAC accepted before the edge of the write is judged as
       retired, and each one after it as active.
   * - A KEY_CTRL write and a retirement on one edge
     - The write is judged against the state before the edge, and the slot
       retires.
   * - A power write during traffic
     - Accepted only for a retired slot, whose lines are refused and not
       hashed, so no line sees a power change.
   * - A reset during a rotation
     - As section 14. A core reset retires both slots and drops every context.

16.7 Base rules replaced
------------------------

The table lists the base rules that this section replaces.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Section
     - Base rule
     - Final revision
   * - 7
     - An expected chunk MAC's key is checked against KEY_CTRL.ACTIVE
     - Sections 16.2 and 16.3
   * - 8, rule 2
     - key_id differs from KEY_CTRL.ACTIVE
     - The line is refused or a fine line of a draining slot (section 16.2)
   * - 9
     - Rows of the expected chunk MAC with key_id active and not active
     - Sections 16.2 and 16.3
   * - 10
     - Code 2 means that key_id is not the active slot
     - Section 16.4
   * - 12
     - KEY_CTRL holds ACTIVE, KEY_INDEX.SLOT is ignored with TABLE = 0, and the
       PSLVERR list
     - Section 16.1
   * - 14
     - A core reset clears the word powers
     - Both sets are cleared and both slots retired (section 16.1)
   * - 15
     - Writes of KEY_CTRL and of powers during traffic
     - Section 16.6
   * - 17
     - Bring-up step 6 writes KEY_CTRL with the active slot, and the key change
       of the base
     - Step 6 writes the activate command of each loaded slot, and keys change
       by the rotation sequence of section 16.5

17 Metal revision
=================

The metal revision is the final revision with one change at the registers,
made in the metal and via layers of the final's layout. Every port and every
rule of the final revision holds unchanged, except those that this section
gives. ID reads 0x4D49_4503.

17.1 STATUS
-----------

STATUS gains bit 2, KEY_REFUSED, as the table shows. Its reset value stays
0x0000_0002.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - ENABLED
     - RO
     - As in section 12
   * - [1]
     - IDLE
     - RO
     - As in section 12
   * - [2]
     - KEY_REFUSED
     - RW1C
     - 1 once a line or chunk result with status 2 (key) has been transferred
       at mac\_ or vfy\_ since the bit was last cleared

KEY_REFUSED is a core_clk flip-flop. It is set at the core_clk edge at which a
result with status 2 is transferred, at either port and of either kind, and
stays set. A result held at its port by back-pressure counts only at its
transfer. A write of STATUS with bit 2 = 1 clears the bit at the core_clk edge
at which the write takes effect in the core clock domain. A write of STATUS
with bit 2 = 0 leaves it unchanged. A STATUS write that no reset ends
(section 14) completes without PSLVERR, and bits 0 and 1 ignore writes as
before. A read of STATUS returns the
value that KEY_REFUSED holds at the core_clk edge at which the read is taken
in the core clock domain, so a result transferred at that edge or later is
seen by the next read. Software learns of a refused line or MAC from this bit
without watching the result ports, and clears it by writing the value that it
read.

17.2 Requests that meet
-----------------------

The table gives the outcome where requests meet on KEY_REFUSED.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A STATUS write with bit 2 = 1 and a result with status 2 transferred at
       the same core_clk edge
     - The bit stays set. The set takes priority over the clear.
   * - Results with status 2 transferred at mac\_ and vfy\_ at the same edge
     - The bit is set. It holds no count.
   * - A result with status 2 held at its port by back-pressure
     - The bit is unchanged until the edge at which the result is transferred.
       A clear during the wait leaves the bit at 0 until then.
   * - A result with another status
     - The bit is unchanged.
   * - A core reset, alone or with a management reset
     - The bit is cleared at every core_clk edge at which the core reset is
       asserted, and a result transferred at such an edge does not set it.
   * - A management reset alone
     - The bit is unchanged. A STATUS write that the reset interrupts may or may
       not have cleared the bit, as for every write in section 14, and software
       reads STATUS and repeats the write.
   * - An access in the first cycle after a core reset
     - As section 14 it completes normally or ends with PSLVERR and no effect.
       A read that completes returns KEY_REFUSED = 0 unless a result with
       status 2 has been transferred since the reset.
   * - An access in the first cycle after a management reset
     - It completes normally. A read returns the bit as the core clock domain
       holds it, set or clear as before the reset.

17.3 Base rules replaced
------------------------

The table lists the rules of the earlier sections that this section replaces.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Section
     - Earlier rule
     - Metal revision
   * - 12
     - ID reads 0x4D49_4501, and STATUS holds bits 0 and 1
     - ID reads 0x4D49_4503, and STATUS holds bit 2 (section 17.1)
   * - 12
     - Writes to ID and STATUS are ignored
     - Writes to ID are ignored. A STATUS write with bit 2 = 1 clears
       KEY_REFUSED, and a STATUS write that no reset ends completes without
       PSLVERR
   * - 16
     - ID reads 0x4D49_4502
     - ID reads 0x4D49_4503

18 Software sequences
=====================

Bring-up after power-up:

1. Hold core_rst_n and mgmt_rst_n low for at least 40 ns and release them.
2. Read ID and check the revision.
3. Write MAP_BASE and MAP_DEFAULT.
4. For every chunk of the window, write MAP_INDEX and then MAP_CLASS.
5. Load the position powers P\ :sub:`0` to P\ :sub:`63` of each key slot in use.
6. Load the word powers and write KEY_CTRL.
7. Write SWEEP_AGE and then SWEEP_INTERVAL.
8. With the memory controller and the AES engine idle, set CTRL.ENABLE and wait
   for STATUS.ENABLED.

Loading one power takes three writes: KEY_INDEX with table, slot and index,
then KEY_DATA_LO, then KEY_DATA_HI. Position power P\ :sub:`0` is 1.

After a core reset alone, the map and position powers are still valid, so steps
4 and 5 are skipped unless an interrupted APB write is to be repeated. Step 3
and steps 6 to 8 are required, because the registers and word powers are back
at their reset values. After a management reset alone, software repeats only a
write that the reset interrupted.

To change a chunk's class during operation, software stops issuing lines of
that chunk, writes MAP_INDEX and MAP_CLASS, and repeats the MAP_CLASS write
after PSLVERR until the open context has completed or the sweep has closed it.

To change the key of the base revision, software clears CTRL.ENABLE, waits for
STATUS.IDLE, waits for open contexts to complete or to be swept, loads the new
powers and KEY_CTRL, and enables again with idle streams.

19 Test ports
=============

In function, scan_en and test_mode are 0. In scan shift both are 1, both clocks
run at 10 ns, and chain k shifts from scan_in[k] to scan_out[k]. Chain 15 holds
the mgmt_clk flip-flops and chains 0 to 14 the core_clk flip-flops. Every chain
may invert its data, because the scan flip-flop has only an inverted output.
The scan report gives the length and polarity of each chain.

The SRAMs' clocks are stopped for the whole of scan shift, so a shift leaves
the granularity map, the position powers and the other SRAM contents as they
were. In capture cycles, with scan_en at 0, the SRAMs are clocked as in
function on what the shift loaded, so a capture cycle can write a map word or
a position power. After a scan test, software repeats steps 4 and 5 of the
bring-up (section 18).

20 Speed grade
==============

The speed grade ``mie_fast`` runs core_clk at 0.833 ns (1.2 GHz) and is the
metal revision in every function that software sees. Its ports, registers,
reset values, outcomes and the ordering rules of section 15 are those of
section 17, and ID reads 0x4D49_4503 as there, so software cannot tell the
grade from the metal revision and needs no change. The result latencies stay
in core_clk cycles (6 for a line or verify result, 10 for a chunk result),
so a result leaves 12% sooner in time. The management clock and the
bridge's handshake are unchanged, and so is the reset ports' minimum length
of 40 ns (section 14), which the management clock sets.

The port budgets that the neighbouring blocks must meet scale with the
period (integration notes, speed grade section): 336 ps on the data streams,
292 ps on the pads, 372 ps on the expected MACs and 416 ps on the MAC and
verify results, each way.

21 Four-lane derivative
=======================

The four-lane derivative ``mie_quad`` is the metal revision with four hash
lanes. Its ports, registers, reset values, outcomes, latency limits and the
ordering rules of section 15 are those of section 17, and ID reads
0x4D49_4503 as there, so software cannot tell it from the metal revision and
needs no change. Only the rate differs: the engine takes one 256-bit beat
every cycle, so a line every two cycles and 33.9 GB/s at 0.943 ns over both
streams, against a line every three cycles with three lanes (section 3).
Without contention a line or verify result is valid 5 cycles after the line's
last beat and a chunk result 9 cycles after the last beat of its completing
line, within the limits of 7 and 10 cycles of section 10. The port budgets,
drivers and loads are those of the base, and the reset ports' minimum length
stays 40 ns (section 14).

22 Compact derivative
=====================

The compact derivative ``mie_compact`` is the metal revision on a smaller
outline, from the same RTL and netlist. Its ports, registers, reset values,
outcomes, rate, latencies and the ordering rules of section 15 are those of
section 17, and ID reads 0x4D49_4503 as there, so software cannot tell it
from the metal revision and needs no change. The port budgets, drivers and
loads are those of the base, and the reset ports' minimum length stays 40 ns
(section 14). Only the pins' places on their edges differ (integration
notes, compact derivative section).
