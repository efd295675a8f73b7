===================================
Harborage-MIE Integration Notes
===================================

1 Design
========

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel.
The chip places one instance of the module ``mie`` for each of its 128
pseudo-channels, 128 copies in all, and every copy is the same hard block. The
block holds the top level with its 15 SRAM macros and four copies of the
hardened multiplier ``mie_gfmul``. Its function, ports and registers are
specified in the Harborage-MIE Interface and its design in the Harborage-MIE
Specification.

Three revisions are delivered. The final revision adds live key rotation and
keeps the base's outline, pins, macro positions and power grid, so a chip
laid out with the base takes the final without change. The metal revision is
the final with one register change made in the metal and via layers alone
(section 8). The hand-offs of the final and the metal revision are built
only when their pin order tables equal the base's (section 7.1). Values in
this document apply to every revision unless stated.

Measured figures name the run that gave them (runs r16 for the base and r17
for the final, on the frozen outline).

2 Outline
=========

2.1 Block
---------

The block is a rectangle with its origin at the lower left corner. The table
gives its outline and layers.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Outline
     - 261.36 x 130.68 um (34,155 um²), die and core alike
   * - Site grid
     - 4,840 asap7sc7p5t sites by 484 rows
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M1 and M2 rails, M5 straps, M6 and M7 straps over the SRAMs, M8 and M9
       mesh
   * - Supply pins
     - M9 straps (section 3)
   * - Signal pins
     - M5 on the south and north edges, M4 on the west and east edges

The abstract obstructs every layer up to M9 over the whole block, so the chip
routes no signal across it. Edges in this document are those of the block
placed without rotation (R0).

2.2 Monitor keep-out
--------------------

The chip's process and voltage monitor lands inside the block. It belongs to
the chip's monitor grid, which the chip places over the HBM PHY shadow, and
the chip owns its placement and connections. The block keeps the area free.
The monitor is a 14 um square with a 2 um halo, centred at 60% of the width
and 25% of the height. The table gives the coordinates in the block's frame.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Area
     - Lower left (um)
     - Upper right (um)
   * - Monitor
     - (149.816, 25.670)
     - (163.816, 39.670)
   * - Keep-out, monitor and halo
     - (147.816, 23.670)
     - (165.816, 41.670)

The keep-out holds no cell of the block, and the rows stop at its edges. M1,
M2 and M3 are blocked over the whole 18 um square. The block's signal wires
on M4 to M7 and its M5, M8 and M9 supply straps pass over it.

3 Supply
========

The block has one supply, VDD, and one ground, VSS. Its supply pins are the
vertical M9 straps, which run the full height of the block. The table gives
their pattern. The pin order table lists every strap (section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - First strap centre x (um)
   * - VSS
     - M9
     - 1.6
     - 10.8
     - 5.4
   * - VDD
     - M9
     - 1.6
     - 10.8
     - 10.8

The chip must land its supply on every M9 strap along the strap's length from
the layers above. A feed at the strap ends alone does not serve, because an
M9 strap fed only at its two ends drops about 31 mV (4.4%) at mid-height by
estimate, more than the block's whole share. For information, the routed top
fed that way dropped 5.34% on VDD and 6.66% on VSS in all (run r15, on the
layout before the frozen outline). The block's sign-off takes the
supply at its M9 straps as ideal, so the chip's drop up to the straps is the
chip's own budget and comes on top of the block's.

The static drop inside the block is at most 3% of the supply on each rail,
shared between the levels because their drops add (Harborage-MIE
Specification, section 11). The table gives the shares at the 0.70 V of the
analysis.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - Level
     - Share
     - Budget
     - VDD drop
     - VSS drop
   * - ``mie`` (top), base
     - 2.5%
     - 17.5 mV
     - 1.18% (8.3 mV, r25)
     - 0.66% (4.6 mV, r25)
   * - ``mie`` (top), final and metal revision
     - 2.5%
     - 17.5 mV
     - 1.15% (8.0 mV, r25)
     - 0.86% (6.0 mV, r25)
   * - ``mie_gfmul``
     - 0.5%
     - 3.5 mV
     - 0.42% (3.0 mV, r25)
     - 0.45% (3.2 mV, r25)
   * - Block, worst revision
     - 3.0%
     - 21.0 mV
     - 1.60% (11.3 mV)
     - 1.31% (9.2 mV)

The block's figures add the worst point of each level, which lie in different
places, so they bound the drop from above. The block draws 63.6 mW (base)
and 63.0 mW (final and metal revision) in the sustained workload run of run
r25, of which 35 mW is the power that the 15 SRAMs add to their Liberty
views. The drop and power figures rest on the SRAM powers of section 13 and
are estimates.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Clock
     - Function
     - Shift
     - Use
   * - core_clk
     - 0.943 ns (1.0604 GHz)
     - 10 ns
     - Everything except the APB bridge's management side
   * - mgmt_clk
     - 5.0 ns (200 MHz)
     - 10 ns
     - APB3 and the bridge's management side

The block was signed off with 28 ps of setup and 8 ps of hold uncertainty on
both clocks, which must cover the jitter of the clocks that the chip
delivers. Each clock enters on the east edge and drives its own structure
inside the block (Harborage-MIE Specification, clock structure section). The
table gives the insertion delay at the clock sinks over both levels, from
``make clock-report`` on the sign-off's extraction of run r25 (release 1.3),
and the timing views carry it as the clock ports' tree arcs. The earliest
core_clk sinks are the SRAM clock pins, which lead their flip-flops by
design; the base's registers lie at 261 to 328 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Clock
     - Base, SS (ps)
     - Base, FF (ps)
     - Final, SS (ps)
     - Final, FF (ps)
   * - core_clk
     - 250 to 328
     - 167 to 243
     - 264 to 340
     - 177 to 257
   * - mgmt_clk
     - 53 to 80
     - 33 to 54
     - 62 to 75
     - 43 to 50

Release 1.3 changes the clock structure and gates the SRAM clocks, so the
figures moved from those of release 1.2 (run r23: core_clk 267 to 338 ps at
SS and 190 to 243 ps at FF in the base, 272 to 353 and 194 to 256 ps in the
final), and the chip must balance its own tree against the new figures.

Release 1.2 added spare cells to the base layers and trimmed the SRAM clock
pins after routing, so its figures moved by up to 24 ps from those of release
1.1 (run r21, read on the placement estimate: core_clk 246 to 339 ps at SS
in the base, 248 to 348 ps in the final), and the chip must balance its own
tree against the new figures.

Release 1.1 changed the clock structure only, and the chip must balance its
own tree against the new figures. In release 1.0 core_clk reached the
registers 358 to 419 ps after the pin at SS and 220 to 262 ps at FF in the
base (runs r16 and r18), 388 to 448 ps and 238 to 278 ps in the final (run
r17): the mean arrival at SS moved from 371 ps to about 300 ps in the base.
The registers behind the input ports now lead the other registers by up to
about 40 ps at SS, within the 5% of the period around the mean arrival that
the port budgets allow, and the budgets themselves still count from the mean
arrival. Pins, outline, macros, grid, RTL and budgets are those of release
1.0.

4.2 Resets
----------

Both resets are active low and asserted asynchronously. Each is released
inside the block through a reset synchroniser in its own domain. The table
gives their requirements (Harborage-MIE Interface, section 14).

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - Port
     - Domain
     - Minimum low
     - Effect
   * - core_rst_n
     - core_clk
     - 40 ns
     - Clears the engine and its registers, keeps the map and position powers
   * - mgmt_rst_n
     - mgmt_clk
     - 40 ns
     - Clears the APB bridge on both sides, the engine runs on

Both clocks must run for the whole reset pulse, because the functional
flip-flops are reset synchronously. The 40 ns are eight mgmt_clk cycles and
cover the synchronisers and the APB handshake that either reset clears
(Harborage-MIE Specification, section 8.3). Every ready output is 0 from the
moment its domain's reset asserts. The constraints bound each reset port's
wire to its synchroniser to 0.943 ns. With test_mode at 1 the synchronisers
are bypassed and the reset ports drive the flip-flops directly (section 6).

4.3 Enable sequence
-------------------

After power-up software brings the block up in this order (Harborage-MIE
Interface, section 18):

1. Hold core_rst_n and mgmt_rst_n low for at least 40 ns and release them.
2. Read ID, which is 0x4D49_4501 for the base, 0x4D49_4502 for the final and
   0x4D49_4503 for the metal revision.
3. Write MAP_BASE and MAP_DEFAULT.
4. For every chunk of the window, write MAP_INDEX and then MAP_CLASS.
5. Load the position powers of each key slot in use.
6. Load the word powers and write KEY_CTRL.
7. Write SWEEP_AGE and then SWEEP_INTERVAL.
8. With the memory controller and the AES engine idle, set CTRL.ENABLE and
   wait until STATUS.ENABLED reads 1.

In the final revision KEY_CTRL holds a state for each key slot, and step 6
activates a slot after its powers are loaded (Harborage-MIE Interface,
section 16). Until step 8 the block takes and discards every beat, pad and
expected MAC (Harborage-MIE Interface, section 13). The first beat after
STATUS.ENABLED reads 1 is taken as the first beat of a line, so all streams
must start together on a line boundary. An APB access whose setup phase
starts within three mgmt_clk cycles after core_rst_n rises may end with
PSLVERR and no effect, and software then repeats it. After a core reset alone
the map and position powers are kept, so steps 4 and 5 are skipped unless an
APB write that the reset interrupted is to be repeated.

5 Ports
=======

5.1 Edges and pin order
-----------------------

The ports are grouped by edge along the data flow, which runs from south to
north. The table gives each edge's ports and pin count.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Stretch
   * - South
     - wrd\_, rdd\_
     - 601
     - Controls and addresses at the west end, data words under the lanes
   * - West
     - pad\_
     - 108
     - 1 to 31 um from the south edge
   * - North
     - mac\_, vfy\_, exp\_
     - 264
     - Within 50 um of the middle
   * - East
     - scan_in, scan_out, scan_en, test_mode, clocks, resets, apb\_
     - 119
     - 2 to 86 um from the south edge

Each signal pin is a 0.024 x 0.3 um shape that reaches 0.3 um in from its
edge. The exact place of every pin is given by the pin order table, which
lists each port with its direction, edge, position along the edge (the pin's
centre in um, x on the south and north edges and y on the west and east
edges) and layer, and each supply strap with its centre x. The table is
generated from the routed layout of each revision and delivered with the
views (section 7.1).

5.2 Budgets, drivers and loads
------------------------------

Every input and output of the interfaces below is registered at the boundary
except mac_ready and vfy_ready, which drive the result registers' load
enables directly within 0.445 ns. The
table gives each interface's external delay in the functional mode, which
applies to inputs and outputs alike (Harborage-MIE Specification, section
8.1). The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 22 22

   * - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - wrd\_, rdd\_
     - South
     - core_clk
     - 0.38
     - 0.38
   * - pad\_
     - West
     - core_clk
     - 0.33
     - 0.33
   * - exp\_
     - North
     - core_clk
     - 0.42
     - 0.42
   * - mac\_, vfy\_
     - North
     - core_clk
     - 0.47
     - 0.47
   * - apb\_
     - East
     - mgmt_clk
     - 2.0
     - 2.0
   * - scan_in, scan_out [14:0]
     - East
     - core_clk
     - 0.283
     - 0.283
   * - scan_in, scan_out [15]
     - East
     - mgmt_clk
     - 1.5
     - 1.5

An input delay is the time that the chip's path takes after the clock edge,
and an output delay the time that the chip's path needs before the next one.
Both are counted from the mean clock arrival at the block's registers, so the
budgets follow the block's clock tree. A chip register at these ports that is
clocked earlier or later than that arrival takes the difference from the
chip's part of the budget. In shift every port has 30% of the 10 ns
period each way. Every input is driven by a BUFx2_ASAP7_75t_L, and every
output drives 4 fF. The chip must drive each input at least as strongly and
load each output with no more, wire included. scan_en and test_mode are held
at 0 in function.

5.3 Order of expected MACs
--------------------------

An expected chunk MAC acts after every read line whose first beat came before
it, or at the same edge, and before every read line whose first beat comes
after it, so a read's chunk MAC can be sent last and the next read of the same
chunk can follow at once. The MAC holds back the exp\_ entries behind it while
it waits for the earlier lines. The memory controller therefore never holds back a read line's remaining
beats, nor the AES engine its pad, for a transfer on exp\_, and it sends the
expected line MAC of each fine read line before the second expected chunk MAC
that follows the line's first beat, or exp\_ can stop for good (Harborage-MIE
Interface, section 7).

6 Scan
======

The block has full scan in 16 chains, and chain k shifts from scan_in[k] to
scan_out[k]. In shift scan_en and test_mode are 1, both resets are held at 1,
and both clocks run at 10 ns (100 MHz). The table gives the chains
(Scan shift, Vt share, utilization and clocks, section 2).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - core_clk
     - 501 to 502 scan flip-flops each, within 10% of each other
   * - 15
     - mgmt_clk
     - 88 scan flip-flops

The chains hold 7,616 scan flip-flops in the base and 8,232 in the final. Each copy of ``mie_gfmul`` carries one
chain of 385 flip-flops, which is a segment of one core chain. No chain
crosses between the clocks, so the two clocks need no phase relation in
shift. The scan flip-flop has only an inverted output, so a chain inverts its
data once for every flip-flop and inverter on its path. Chains are stitched
by location in each revision and ordered again by clock leaf after the clock
structure is built, so their order, lengths and polarities differ between the
base and the final; ``scan_chains.txt`` in each revision's views gives
every chain's length and whether it inverts. Only the shift mode is constrained and
signed off among the test modes, and the capture cycle is neither timed nor
simulated. The chain lengths above are the base's (runs r16 and r21). In the final,
chains 0 to 14 hold 542 to 543 scan flip-flops and chain 15 holds 88 (runs
r17 and r21). In the metal revision chain 11 holds the new register, 544 scan
flip-flops, and its polarity is the final's inverted (run r23).

7 Views
=======

7.1 Files
---------

``make handoff-base``, ``make handoff-final``, ``make handoff-metal`` and
``make handoff-fast`` write each revision's views
from its routed layout and collect its sign-off reports. A view is written
again only when the content of one of its inputs changes, and the target
fails when an input is missing or when the sign-off runs did not judge the
DEFs and GDS that are handed over. ``make handoff-final``, ``make
handoff-metal`` and ``make handoff-fast`` first compare the revision's pin order table with the base's
and stop on any difference. The
table lists the files of a revision's hand-off.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``mie.gds``
     - Layout of the block with the partition's layout merged in
   * - ``mie.lef``
     - Abstract with the outline, pins and an obstruction over every layer
       in use
   * - ``mie_ss.lib``, ``mie_tt.lib``, ``mie_ff.lib``
     - Timing views of the block, one for each corner
   * - ``mie.v``, ``mie_gfmul.v``
     - Final netlists of the top and of the partition, without taps and fill
   * - ``mie_ss.spef``, ``mie_tt.spef``, ``mie_ff.spef``
     - Parasitics of the top, one for each corner
   * - ``mie_func.sdc``, ``mie_shift.sdc``
     - Constraints of the functional and shift modes
   * - ``pin_order.csv``
     - Pin order table
   * - ``scan_chains.txt``
     - Length of every scan chain and whether it inverts
   * - ``mie.def``, ``mie_gfmul.def``
     - Routed layouts of the top and of the partition
   * - ``mie.odb``, ``mie_gfmul.odb``
     - Routed databases of the top and of the partition
   * - ``signoff/``
     - Sign-off report, timing reports of both modes at each corner, static
       drop of both rails, and the same for the partition in
       ``signoff/mie_gfmul/``
   * - ``SHA256SUMS``
     - SHA-256 of every file above but the timing and drop reports

The routed databases and DEFs of both levels are those that the sign-off
run named in the README judged. Each sign-off report lists the SHA-256 of
the DEF and GDS that it judged, and the hand-off is refused when a DEF or
the GDS handed over differs from them, or when a database, read by the
layout tool and written out again, does not give its DEF exactly. The DEF
is the tool-neutral form of each layout. The databases are read by the
layout tool in the version given in Tools of the flow, section 1, and
OpenROAD 26Q2 refuses them, because they carry a newer database schema
(revision 0.139 against its 0.129).

Each timing view is written in a session of its own corner from the routed
layout, with the functional constraints less the port drivers, which the chip
supplies. The parasitics are extracted from the final DEF with the kit's
extraction rules, which hold a single process corner, so the three files carry
the same wires and equal the parasitics that the sign-off run extracts from
that DEF. The constraints of each mode are written as the block reads them on
its routed layout at SS, with the register that the port delays refer to
named, so they need no script of the block's flow.

7.2 Corners
-----------

The views are delivered at three corners. The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Corner
     - Supply
     - Temperature
     - Signed off for
   * - SS
     - 0.63 V
     - 100 °C
     - Setup with 5% on-chip variation, and hold
   * - TT
     - 0.70 V
     - 25 °C
     - Reported, and the static drop and power
   * - FF
     - 0.77 V
     - 0 °C
     - Hold

8 Metal revision
================

The metal revision changes the registers only: ID reads 0x4D49_4503, and
STATUS bit 2, KEY_REFUSED, records that a result with status key was
transferred at either result port and is cleared by writing 1 to it
(Harborage-MIE Interface, section 17). Ports, timing budgets, pins, outline,
power grid and every cell and placement are the final's, so a chip that takes
the final takes the metal revision without change to its own layout or
constraints.

The change was made on the final's routed database with spare cells that the
final already holds (Harborage-MIE Specification, sections 15 and 16). Every
base layer, from the wells to the cells' own metal, is the final's, so only
the masks of the layers whose shapes differ are made again. The table gives
them, as the record of the change measures them on the two DEFs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Metal revision against the final
   * - Base layers and cells
     - Unchanged: no cell added, removed, moved or resized
   * - M1
     - Unchanged
   * - M2 to M7, V1 to V6
     - Changed: the wires of the nets that the change routed again
   * - V7, M8, V8, M9
     - Unchanged: the power grid, held by the sign-off's frozen table

The new register joins a core scan chain, which grows by one flip-flop and
changes its polarity (``scan_chains.txt`` of the metal revision's views). The
timing views, parasitics and netlist of the metal revision replace the
final's; its insertion delays and port timing are the final's within the
figures of section 4.1.

9 Power
=======

Release 1.3 gates every SRAM clock pin by its port's enable, stops the clock
tree below an idle register gate, and pads hold with fewer cells. Nothing
changes at the pins: ports, budgets, timing views' arcs, registers, pin
order, outline, macros and power grid are those of release 1.2, and the
SRAM clock gates lie inside the block. The clock insertion at the pins moved
(section 4.1). In scan shift the SRAM clocks are stopped, and after a scan
test software loads the map and the position powers again (Harborage-MIE
Interface, section 19).

The table gives the workload power of each revision by part, from the
sign-off power at TT of run r25, against the base of release 1.2 (run r23).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Base 1.2 (mW)
     - Base (mW)
     - Final (mW)
     - Metal (mW)
   * - SRAM Liberty power
     - 67.57
     - 3.69
     - 2.99
     - 2.99
   * - SRAM fixed figures
     - 35.00
     - 35.00
     - 35.00
     - 35.00
   * - Partitions
     - 17.73
     - 17.73
     - 17.73
     - 17.73
   * - Clock network
     - 5.55
     - 2.45
     - 2.76
     - 2.76
   * - Registers
     - 2.41
     - 2.41
     - 2.41
     - 2.41
   * - Logic
     - 1.96
     - 2.03
     - 1.82
     - 1.82
   * - Hold-repair cells
     - 0.40
     - 0.31
     - 0.31
     - 0.31
   * - Total
     - 130.61
     - 63.63
     - 63.02
     - 63.02

The SRAMs' fixed figures are the requirements' budget for the static drop,
added to every macro whatever it does, and the SRAMs' Liberty views charge
their full clock energy on every edge. Most of the saving therefore rests on
those abstract views: a compiled memory spends far less in a deselected cycle
than the view does, and the gates then save only that part and the clock
load up to the macro. Every figure of the table is an estimate. A chip power
budget that takes the block's figure should replace the SRAM parts by the
compiled memories' own figures at the same enabled shares (Harborage-MIE
Specification, power section).

10 Speed grade
==============

The speed grade ``mie_fast`` is a mask set of its own that runs core_clk at
0.833 ns (1.2 GHz) and carries 25.6 GB/s, the pseudo-channel's peak, with
the metal revision's function (ID 0x4D49_4503). It has the base's outline,
pins, pin order, macro places and power grid (its sign-off holds it to the
base's start, and ``doc/pin_order.csv`` is unchanged), so it drops into the
same die slot as the other revisions, with the same supply pins and the
chip's same drop budget up to them. mgmt_clk stays at 5.0 ns and scan shift
at 10 ns.

The chip must deliver core_clk at 0.833 ns with the same 28 ps of setup and
8 ps of hold uncertainty, and the neighbouring blocks must meet the
budgets of the table, each way, with the same driver and load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Interface
     - 0.943 ns
     - 0.833 ns
   * - wrd\_, rdd\_
     - 380 ps
     - 336 ps
   * - pad\_
     - 330 ps
     - 292 ps
   * - exp\_
     - 420 ps
     - 372 ps
   * - mac\_, vfy\_
     - 470 ps
     - 416 ps
   * - apb\_
     - 2.0 ns
     - 2.0 ns

core_clk reaches the sinks over both levels 248 to 325 ps after the pin at
SS and 167 to 241 ps at FF, mgmt_clk 59 to 72 ps and 40 to 47 ps (``make
clock-report`` on the sign-off's extraction of run r27); the earliest
core_clk sinks are the SRAM clock pins, as in the other revisions. The
registers on port paths lie within 32.7 ps of the clock's mean arrival at
SS, 27.7 ps at TT and 25.0 ps at FF, against 41.65 ps. The timing views of
the speed grade are written from its own layout and constraints at
0.833 ns, one corner a session, and its partition views from
``mie_gfmul_fast``, the released partition with wider M8 supply straps,
whose arcs equal the released views' within 0.1 ps. The hand-off is
``make handoff-fast`` (section 7).

The workload power rises with the clock to 66.1 mW, against 63.0 mW for the
metal revision at 0.943 ns, and the static drop to 1.33% on VDD and 0.97% on
VSS at the top (2.5% share) and 0.47% in the partition (0.5% share), all
from run r27. Both are estimates on the same SRAM figures as the other
revisions (section 13). The speed grade signs off at SS with +48.3 ps of
setup and +2.3 ps of hold at FF (run r27).

11 Four-lane derivative
=======================

The four-lane derivative ``mie_quad`` is a mask set for a die slot of its
own. It carries the metal revision's function (ID 0x4D49_4503) with four hash
lanes, so it takes a line every two cycles and carries 33.9 GB/s at 0.943 ns,
and software sees no other difference (Harborage-MIE Interface, four-lane
section). core_clk runs at 0.943 ns with the same 28 ps of setup and 8 ps of
hold uncertainty, mgmt_clk at 5.0 ns and scan shift at 10 ns, and the port
budgets, driver and load are those of section 5.2.

Its outline is 274.32 x 137.16 um (37,626.7 um², 5,080 sites by 508 rows),
against 261.36 x 130.68 um for the other revisions. Every port keeps its
edge, and along each edge the order of ``doc/pin_order.csv``, at positions of
its own: the table gives the stretches. core_clk alone moved, to the middle
of the north edge, because the clock structure's trunk from there to the
centre of the logic is 73 um long with no repeater. The monitor keep-out is
centred at (164.59, 34.29) um, 60% of the width and 25% of the height, as
the chip's monitor grid places it in every slot.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Stretch (um)
   * - South
     - wrd\_, rdd\_
     - Controls and addresses 2.2 to 45.0, data words under their lanes
       45.1 to 245.9
   * - West
     - pad\_
     - 1.1 to 30.9
   * - North
     - mac\_, vfy\_, exp\_, core_clk
     - 87.3 to 187.0, core_clk at 137.15
   * - East
     - scan, test_mode, resets, mgmt_clk, apb\_
     - 2.4 to 85.6

The supply pins are 25 M9 straps of each net at 10.8 um per net, VSS first
at 5.4 um, which the chip feeds along their length as for the other
revisions (section 9). The hand-off is ``make handoff-quad`` (section 7),
with the released partition's views and sign-off run.

core_clk reaches its sinks over both levels 185 to 267 ps after the pin at
SS and 112 to 184 ps at FF, and mgmt_clk 64 to 86 ps at SS (``make
clock-report`` on the sign-off's extraction of run r32). The registers on
port paths lie within 37.5 ps of the clock's mean arrival at SS, 30.5 ps at
TT and 26.7 ps at FF, against 47.15 ps. The input-port registers lead the
mean by 14.4 ps on average at SS and 7.3 ps at FF. The workload power is
68.3 mW at 33.9 GB/s, and the static drop 0.92% on VDD and 0.77% on VSS at
the top (2.5% share) and 0.42% and 0.45% in the partition (0.5% share), all
estimates on the same SRAM figures as the other revisions (section 13). The
derivative signs off with +57.8 ps of setup at SS and +4.9 ps of hold at FF,
in flat timing too, and is released from 1.5 on (runs r32 and r33).

12 Compact derivative
=====================

The compact derivative ``mie_compact`` is a mask set for a die slot of its
own, 80% of the base's area, for a die that places 128 of these blocks. It
carries the metal revision's function (ID 0x4D49_4503) with three lanes at
0.943 ns and 22.6 GB/s, so software sees no difference from the metal
revision. core_clk runs at 0.943 ns with the same 28 ps of setup and 8 ps of
hold uncertainty, mgmt_clk at 5.0 ns and scan shift at 10 ns, and the port
budgets, driver and load are those of section 5.2.

Its outline is 233.28 x 116.64 um (27,209.8 um², 4,320 sites by 432 rows),
against 261.36 x 130.68 um for the base. Every port keeps its edge, and along
each edge the order of ``doc/pin_order.csv``, at positions of its own: the
table gives the stretches. core_clk alone moved, to the south edge at
x = 95.7 um, between the data pins, because the clock structure's early
taps for the stream and pad registers stand in the south strip. The monitor
keep-out is centred at (139.97, 29.16) um, 60% of the width and 25% of the
height, as the chip's monitor grid places it in every slot.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Stretch (um)
   * - South
     - wrd\_, rdd\_, core_clk
     - Controls and addresses 2.0 to 58.5, data words 60.5 to 219.5,
       core_clk at 95.7
   * - West
     - pad\_
     - 1.0 to 20.8
   * - North
     - mac\_, vfy\_, exp\_
     - 66.6 to 166.6
   * - East
     - scan, test_mode, resets, mgmt_clk, apb\_
     - 2.0 to 69.2

The supply pins are the M9 straps of each net at 10.8 um per net, VSS first
at 5.4 um, which the chip feeds along their length as for the other
revisions (section 3). The block draws the metal revision's power on 80% of
its area, about 2.3 W/mm² against 1.8 W/mm² on the workload, so the chip's
feed to the M9 straps must carry a quarter more current per square
micron, while the block's own drop stays within its 2.5% share at the top
and 0.5% in the partition: 0.60% on VDD and 0.85% on VSS at the top (run
r35) and 0.42% and 0.45% in the released partition (its own run). The
hand-off is ``make
handoff-compact`` (section 7), with the released partition's views and
sign-off run.

core_clk reaches its sinks over both levels 201 to 285 ps after the pin at
SS and 123 to 199 ps at FF, and mgmt_clk 65 to 78 ps at SS (``make
clock-report`` on the sign-off's extraction of run r35); the block's own aim
of 280 ps is open. The registers on port paths lie within 43.7 ps of the
clock's mean arrival at SS and 42.9 ps at TT and FF, against 47.15 ps. The
workload power is 63.04 mW at 22.6 GB/s, an estimate on the same SRAM
figures as the other revisions (section 13). The derivative signs off with
+105.8 ps of setup at SS and +8.1 ps of hold at FF, in flat timing too
(run r35), and is not released.

The block is full: its cells and SRAMs fill 57.2% of the outline over all
levels against 44% in the base (run r35), and the band between the
partition row and the SRAMs runs about as full as the four-lane derivative's over less than
half its height. A later metal change should expect its spares within
26 um, but little free routing in that band.

13 Estimates
============

The SRAM macros have Liberty views at the typical corner only. Their cell
delays carry 10% of derate at every corner (0.90 early, 1.10 late), so every
timing figure and every arc of the timing views that passes through an SRAM
is an estimate. Each SRAM's power is its Liberty power plus 3 mW (256x64),
2.5 mW (256x34) or 2 mW (128x64 and the register files), which makes the
block's power and static drop estimates too. The SRAMs are empty cells in the
GDS, because the kit holds no layout for them.

The timing views leave out the path exceptions of the constraints that name
their endpoints, such as the bound on the reset ports, so the arcs of the
reset ports are tighter than the block's own constraints.

14 Open items
=============

All three revisions, the speed grade and the four-lane derivative pass
sign-off on the RTL in which every read-queue operation counts the expected
chunk MACs ahead of it (release 1.5.3, run r39). The list gives what the
hand-off does not cover.

- The capture cycle of scan is neither timed nor simulated, only the shift
  mode is. A capture cycle can write the map and the position powers.
- The partition's parasitics are not delivered as a file of their own. Its
  wires are inside the block's timing views, and its own sign-off used them.
- Mutants that the testbench does not tell apart from the design remain in
  the APB bridge's armed flag (three in every design, run r39). The function
  record states why each survives.
- Every figure that rests on an SRAM is an estimate (section 13), and most
  of the power saving of release 1.3 rests on the SRAMs' abstract views
  (section 9).
- The sign-off's DRC of the top runs its deck on a sample of 76 of the die's
  378 windows of 10 um in each revision. Run r25 adds two more draws of the
  sample on each revision's GDS (``make drc-sample``), all six runs passed DRC, and with the sign-off's own sample they covered 129 of the 378 windows in the base and 131 in the final and in the metal revision. On the four-lane derivative's release GDS the sign-off's sample of 79 and two draws cover 144 of its 392 windows (run r33).
- Targets of the block's own that are open, with their figures in the
  sign-off pending list: core_clk insertion of at most 280 ps (sections 4.1
  and 10), clock network power in the base (2.65 mW against 2.48), and the
  four-lane derivative's input-port hold cells (2,018 against fewer than
  1,579) and utilization (44.65% against 43.5 to 44.5%), all run r39. They
  do not change what the chip sees at the ports.
- The compact derivative is not released. On the layout of release 1.5.1's RTL its
  port-register window is open on the scan-out register of chain 10 (55.7
  ps against 47.15 ps at SS), and its core_clk insertion (324.0 ps), placed
  cells (65,469), workload power (63.35 mW) and hold-repair cells (3,569)
  miss their targets, with their figures in the sign-off pending list
  (section 12; run r37).
- The speed grade's routing stage keeps the port registers within the
  window by its own measure, whose centre lies about 10 ps from the
  sign-off's; the release reads 34.0 of 41.65 ps (section 10, run r39).
- Release 1.4's metal layout cannot be rebuilt byte for byte from its
  sources: its derivation numbered the change's leaves in an order that
  Python's string hashing gave, so each rebuild could wire the same change
  otherwise. From release 1.5 on the derivation orders them by name, and the
  metal revision rebuilds byte for byte with the same function (runs r31
  and r33).
- The four-lane derivative's input-port registers lead the mean by 13.5 ps
  at SS (run r39), less than the 21.2 ps that its port-register window allows,
  because most of its early taps sit behind the clock centre's branch
  repeaters (section 11, run r32). Their hold is met by repair.
- The order of expected chunk MACs needs the memory controller and the AES
  engine to keep two rules (section 5.3). An exp\_ stream that breaks them
  can stop the port.
- A chunk MAC queued behind another waiting chunk MAC gives its result up
  to 14 cycles (three lanes) or 13 (four lanes) after the last read line
  that it waited for, which the interface counts as contention (section
  10 of the Harborage-MIE Interface). With the sweep running, a context
  result can come one cycle later than without it, which the interface
  counts as contention too.
- STATUS.IDLE reads 0 while a sweep step is queued, so at SWEEP_INTERVAL 1
  it reads 0 in nearly every cycle. Software that waits for IDLE, as the
  base's key change of the Harborage-MIE Interface, section 18 does, can
  wait long at that setting.
