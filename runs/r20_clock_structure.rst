.. ============================================================================
.. r20_clock_structure.rst  Trials of the designed clock structure
.. ============================================================================

==========================================
r20 Trials of the designed clock structure
==========================================

1 Runs
======

The trials were made in scratch build folders from the partition and top
databases of release 1.0 and, from the shallow partition on, from a complete
build at 8 threads (``make mie-gds`` and ``make mie_final-gds`` with
``BUILD`` pointed at the folder), each judged at clock tree plus global
route, then routed, and the promising ones given
``signoff run --only slack,clocks,structure,rtl`` on a copy of the sign-off
configuration that names the scratch folder. Latency figures below are the
late arrival at SS from the core_clk port, on the extracted routes unless
marked as an estimate. Hold buffers are the cells that hold repair placed in
the top (named ``hold*``), the count of the release 1.0 records, with the HB
cells of the top beside them. The figures of the released structure are those
of run r21.

2 Causes in release 1.0
=======================

Run r19 showed three causes. The flow's port rule put a BUFx2 on the core_clk
port at placement, and the builder took it for a gate, so a second tree grew
behind a clone of that buffer. Each of the 52 clock gates got a tree of three
to four levels below it, since a gate holds up to 300 registers spread over
126 um. And 4,275 of the 7,547 HB cells sat on scan inputs, between chain
neighbours that hang below different gates.

3 Attempts
==========

The table gives the three structures that were tried for the insertion
target, with the best figure of each.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Structure
     - Top registers, SS
     - Hold buffers (HB)
     - Outcome
   * - Stock builder, no port buffer on the clock ports, larger buffers
       and clusters
     - 362 to 368 ps (estimate), partitions' flops about 365 ps
     - 7,543 (7,365)
     - 40 ps less than 1.0, still 7 to 13 levels of binary tree from the
       corner pin
   * - Own trunk to the centre and the builder below one net per region
       (``-clk_nets``)
     - 343 ps mean (estimate), 100 to 245 ps per region tree
     - not routed
     - the builder left trees of 1,000 sinks with register slews of up to
       129 ps and balanced neither regions nor gates
   * - Own structure of the specification, section 9 (trunk, centre,
       regions, taps, gate copies as leaves, balance by delay cells)
     - 246 to 339 ps over both levels (clock report), mean 300 ps
     - 2,501 (3,040)
     - released

None reaches the target of 280 ps over both levels. The third keeps the pin's
clock five cells and a gate above every register (root, trunk repeater,
centre, region or branch, tap, leaf), which costs about 230 ps at SS with the
wires, and the balance brings every tap to the arrival that nine taps in ten
reach without delay, 329 ps on the global routes of the clock stage. The
centre's net is the slowest stage: about 480 um of M6 and M7 over the core,
whose far ends cost 50 to 75 ps. The router of this flow tapers every
segment of the wide rule to the default width, so the wide rule does not
lower that resistance.

4 Faults found and fixed on the way
===================================

The table lists what the trials' sign-off runs and checks showed and the
change that followed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Change
   * - ``rtl`` and ``equiv``: a combinational loop through scan_out[14]
       and two SRAM write-data inputs that differ from the RTL; ``structure``:
       drivers that can fight on three scan outputs
     - The restitch had joined the scan output port to the new last element
       beside the port's own buffer, which still read the old last element.
       It now keeps the ports' buffers and joins the chain behind them.
   * - ``rtl``: two registers whose next state differs from the RTL
     - The search for the port's buffers walked back through a repair
       buffer that also fed logic, and moved that logic to another register.
       Only a buffer that drives nothing else now counts as the port's.
   * - ``slack``: 373 hold misses at FF down to −15.7 ps, input ports into
       early registers
     - A region far from the centre reached its taps 91 ps late at FF,
       which the placement estimate did not show. The balance now runs on
       the global routes, the centre's loads beyond 50 um get a repeater
       half way, and the flow's hold repair gives the registers behind the
       ports, the partitions' clock pins and each chain's first register 10
       to 20 ps more hold uncertainty.
   * - Own clock report: up to 19 SRAM clock pins outside 35 to 65 ps
     - Each SRAM pin has a tap of its own, aimed at its own launching flops
       on the placement estimate that the report uses, with 70 ps at the
       clock stage for the 20 ps that repair and routing take back.
   * - ``ODB-1005`` in the final revision's clock stage
     - The final starts from the base's DEF, which already defines the wide
       rule; the stage creates it only where it is missing.

5 Lead of the input-port registers
==================================

The early taps' lead was tried at 20 and 30 ps. At 20 ps the final
kept 4,616 HB cells; at 30 ps the base and the final kept 3,040 and 4,180,
and the early registers lay 45.4 ps ahead of the mean at SS in the worst
case, inside the sign-off's window of 47.15 ps. A lead of 35 ps put them up
to 64.8 ps ahead, outside the window. The released lead is 30 ps.

6 Clock power
=============

The structure copies each gate to its groups of 16 registers, so the gates
are leaves and the tree above them toggles in every cycle. In release 1.0 a
gate sat near the top of its own tree, which toggled only while the gate was
open. The sign-off's power table of the base (run r21) gives the clock
network 5.20 mW against 2.48 mW in release 1.0: the taps, SRAM taps and
partition drivers 2.10 mW, the free
leaves 1.04 mW, the delay cells 0.87 mW, the root, trunk, centre and regions
0.67 mW and the 532 gate copies 0.53 mW. The workload power is 130.1 mW
against 127.6 mW.

One trial put each gate copy in a tap's place, driving leaf buffers that
toggle only while it is open (139 copies in the base). The copies, each an
ICGx4 driving up to ten leaves over 40 um, reached their registers so much
later that the common arrival rose to 383.5 ps on the global routes, with 363
delay cells, and the routed top kept 4,227 hold-repair cells (4,724 HB). It
was not signed off, and the released structure keeps the gates at the
leaves. Two smaller changes were tried on the base at clock tree and route. Gate
groups of 32 registers in place of 16 lowered the clock network to 4.91 mW
(sign-off power of the top alone, 112.2 mW against 112.4 mW for the released
structure, the partitions' 17.7 mW aside), raised the common arrival to
345.4 ps and kept 2,988 hold-repair cells. LVT clock cells with those groups
raised the common arrival to 411.8 ps. Neither was taken.

7 Not covered
=============

The trials' figures come from scratch builds of script states between the
commits of this record and are not rebuilt by make; run r21 rebuilds the
released state from a clean clone. The GR estimate of the clock stage and
the extracted arrival differ by up to about 15 ps at the far ends of long
clock wires, which the flow covers by its added hold uncertainty rather than
by a balance on extracted wires.
