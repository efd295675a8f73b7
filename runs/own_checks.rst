.. ============================================================================
.. own_checks.rst  Scan shift, Vt share, utilization and clock checks
.. ============================================================================

==============================================
Scan shift, Vt share, utilization and clocks
==============================================

1 Checks
========

Four make targets measure what the sign-off command leaves to the project.
Each prints its figures as ``FIGURE name value`` lines and exits non-zero on a
miss. They read the last netlists and DEFs that the flow writes (today the
repair stage behind the clock tree, ``eco.v`` and ``eco.def`` of each level),
and never start a layout stage: a missing file fails the target with its name.
``LAST_TOP_NETLIST``, ``LAST_PARTITION_NETLIST``, ``LAST_TOP_DEF``,
``LAST_PARTITION_DEF`` and ``PARTITION_LEF`` point them at other files.

``make scan-shift`` traces every chain of both levels from its scan output
back through SI and QN, buffers and inverters, and at the top through each
``mie_gfmul``'s scan_out and scan_in, to its own scan input. It fails on a
chain that ends anywhere else, an element in two chains, a scan flip-flop in
no chain, core chains (0 to 14) more than 10% apart, a flip-flop of chain 15
not on mgmt_clk or of chains 0 to 14 not on core_clk, a shift enable that does
not come from scan_en, and a chain whose last flip-flop is a synchroniser's
first stage (``capture`` of ``mie_sync``, ``release_first`` and
``sync_capture`` of ``mie_reset_sync``, whose instances are read from the
RTL). The top is then simulated with the partition's own stitched netlist in
each of its four places, so a partition segment is shifted through its real
flip-flops, and the partition is simulated alone. Both clocks run in phase at
10 ns with scan_en and test_mode at 1 and both resets released. Each chain
shifts its own pseudo-random sequence for twice the longest chain and 16
cycles more, and every scan output must give the bit driven ``length`` cycles
earlier, inverted once per SDFH stage and inverter on the path, from the cycle
in which the chain is first filled. The simulator runs the kit's regular-Vt
cell models in place of the L and SL cells, without timing checks, with a
100 ps clock-to-output delay added to every flip-flop model in a run-time
copy. Without that delay a flip-flop behind a deeper clock branch takes its
neighbour's new value in a zero-delay run.

``make vt-share`` counts the cells of the top and of the partition, four
times, by threshold voltage. Taps, fillers and decaps are left out, which
raises the shares a little. It fails above the specification's 32% of SLVT
cells.

``make utilization`` adds the top's standard cells, four times the
partition's and the SRAMs' LEF area, and divides by the top's core area, as
the flow's stage reports count (taps in, fillers out). The core is taken as
the die, which the floorplan makes it, since the rows along the pin edges
are removed (r11). It fails when the core
differs from the outline that the specification derives (read from its
floorplan section, 261.36 x 130.68 um since the freeze) by more than
0.001 um, when the die is not 2:1, or, for the base, when the figure lies
more than one point from the specification's 44%. With ``REVISION=final`` it
fails above 48%.

``make clock-report`` writes a placement parasitics estimate of each level
with the flow's own wire values, then reads the top's netlist with the
partition's netlist linked in each of its four places, the top's parasitics
and each copy's own, flat, one corner a session at SS and FF. It fails with
``no clock tree yet`` when a register still hangs on a clock port's net. For
core_clk and mgmt_clk it reports the rising-edge latency at every flip-flop
clock pin (partition flip-flops included) as minimum, maximum, mean and their
spread (skew). For each SRAM clock pin it takes the launching flip-flops of up
to eight worst paths into each input that the pin captures, and reports their
mean latency less the pin's own, taking only paths that start at a
flip-flop. The specification places the SRAM clock pins
35 to 65 ps earlier than those flip-flops, and the target fails at SS (where
the tree is built) on any pin outside that window; the FF figures are
reported only.

2 Runs
======

Every figure below comes from the scripts of commit ``c86f3a4``, run at four
threads on the repair stage behind the clock tree of both levels as the flow
had left it in ``build/`` (the partition written at 19:40 and the top at
19:54 UTC on 2026-12-25, with the flow at commit ``c5c9c73``). The files were
copied to ``build/own/snapshot`` first, so that every target read the same
layout while the flow was being rebuilt. The table gives each target's result
and wall time.

================  ========  =======  ==============================================
Target            Result    Time     Figures
================  ========  =======  ==============================================
scan-shift        passed    3.4 s    16 top chains and 1 partition chain flushed;
                                     7,615 flops, core chains 501 to 502 (0.2%),
                                     chain 15 of 87 mgmt_clk flops; partition 385
vt-share          passed    0.4 s    SLVT 0.53% and LVT 99.47% of 59,245 cells
utilization       FAILED    1.6 s    45.25% on a core of 256.50 x 128.25 um
clock-report      FAILED    98 s     SRAM clock pins 17.8 ps later to 87.7 ps
                                     earlier than their flops at SS
================  ========  =======  ==============================================

The clock figures of the flat design are given in the next table, in ps.

==========  ======  =======  =======  =======  ======
Clock       Corner  Minimum  Maximum  Mean     Skew
==========  ======  =======  =======  =======  ======
core_clk    SS      300.1    409.4    360.1    109.2
mgmt_clk    SS      102.3    105.3    103.1    2.9
core_clk    FF      192.2    253.6    220.4    61.4
mgmt_clk    FF      61.0     64.2     61.9     3.1
==========  ======  =======  =======  =======  ======

The core_clk count of 7,545 sinks holds the top's flip-flops and the four
partitions' 1,540. At SS 16 of the 23 SRAM clock pins lie outside the window.
Eight are clocked 8 to 18 ps after their flip-flops: the write-direction tag,
the key-power SRAM, both read-direction map SRAMs and four register-file read
clocks. Six are early by only 4 to 21 ps, and two register-file write clocks
are early by 68 and 88 ps. The utilization run fails
twice: the flow's outline (256.50 x 128.25 um) is no longer the one that the
specification derives, and the cells behind the clock tree and hold repair
fill it to 45.25%, against 44% ± 1. The cell areas were 4,441.8 um² at the
top, 4 x 1,068.8 um² in the partitions and 6,167.4 um² of SRAM.

An earlier top netlist of the same session (written at 19:41 UTC) failed
``scan-shift``: chain 15 ended on ``u_apb.u_acknowledge_sync.capture``, whose
QN drove scan_out[15] through one buffer. The stitching moves a synchroniser's
first stage from the end of a chain to its start, but only once, so a second
first stage next to it in the chain can take the end. The netlist of 19:54
ends chain 15 on ``u_apb.apb_prdata[22]``.

2.1 Runs on the frozen outline
------------------------------

``make own-checks-final`` ran on the routed base of run r16 and ``make
own-checks-revision-final`` on the routed final of run r17, both at commit
``7358224`` of the scripts but for the clock report, which ran on both at
``ecdbd88``. Before that change the final's clock report failed at FF, with
no path from a flip-flop into either tag SRAM: the final feeds each tag's read
data back into its write inputs, and at FF its eight worst paths into every
tag input started at the tag itself. The table gives the results.

================  ==========================================  ==========================================
Target            Base (r16)                                  Final (r17)
================  ==========================================  ==========================================
scan-shift        passed; 16 chains, 7,616 flops, core        passed; 16 chains, 8,232 flops, core
                  chains 501 to 502 (0.2%), chain 15 of 88,   chains 542 to 543, chain 15 of 88,
                  1,020 cycles, 8,720 bits                    1,102 cycles, 9,416 bits
vt-share          passed; SLVT 0.61% of 62,961 cells          passed; SLVT 0.69% of 65,643 cells
utilization       passed; 44.14% (44% ± 1)                    passed; 45.49% (at most 48%)
clock-report      passed; SRAM clock pins 43.6 to 55.2 ps     passed; 43.7 to 54.4 ps early at SS,
                  early at SS, 20.1 to 33.4 ps at FF          21.3 to 33.1 ps at FF
reset-xcheck      passed; 2,698 checks, none unknown          passed; 2,698 checks, none unknown
(netlist)
================  ==========================================  ==========================================

The flat clock figures of the base at SS are 357.5 to 418.8 ps for core_clk
(mean 411.3, skew 61.3) and 153.2 to 154.5 ps for mgmt_clk, and at FF 220.0 to
261.9 ps (skew 41.9). The final's are 387.9 to 447.9 ps at SS (skew 60.0) and
237.7 to 277.5 ps at FF (skew 39.8).

2.2 Runs of release 1.1
-----------------------

``make signoff`` of run r21 (commit ``905fb5f``) ran the own checks of both
revisions on their routed files. The table gives the results.

================  ==========================================  ==========================================
Target            Base (r21)                                  Final (r21)
================  ==========================================  ==========================================
scan-shift        passed; 16 chains, 7,616 flops, core        passed; 16 chains, 8,232 flops, core
                  chains 501 to 502, chain 15 of 88,          chains 542 to 543, chain 15 of 88,
                  1,020 cycles, 8,720 bits                    1,102 cycles, 9,416 bits
vt-share          passed; SLVT 2.30% of 58,225 cells          passed; SLVT 2.91% of 60,995 cells
utilization       passed; 43.39% (44% ± 1)                    passed; 44.73% (at most 48%)
clock-report      passed; SRAM clock pins 35.4 to 59.4 ps     FAILED at SS: 4 of 23 SRAM clock pins
                  early at SS, 13.7 to 30.1 ps at FF          27.7 to 34.2 ps early (all 27.7 to
                                                              60.0 ps); FF 13.8 to 32.5 ps
reset-xcheck      passed; 2,698 checks, none unknown          passed; 2,698 checks, none unknown
(netlist)
================  ==========================================  ==========================================

The flat clock figures of the base at SS are 246.1 to 338.9 ps for core_clk
(mean 299.7, skew 92.8) and 91.5 to 119.8 ps for mgmt_clk, and at FF 176.7 to
236.7 ps (skew 60.0). The final's are 248.4 to 347.6 ps at SS (skew 99.2)
and 181.1 to 243.0 ps at FF (skew 61.8). The skew over all sinks is larger
than in release 1.0 by design: the registers behind the input ports and the
partitions' pins are placed ahead of the others.

In run r21-first (commit ``b75af2e``) the final's scan-shift check failed:
"776 scan flops in no chain" and "core chains from 120 to 543 flops, beyond
10%", after the clock stage's restitch had stopped two chains early. The
clock stage now fails on its own when the chains do not hold every scan flop
and partition exactly once; given the earlier walk, four cells deep, on the
final's placed database it stopped with "the chains hold 5920 elements, the
design 6696 scan flops and partitions".

3 Failure tests
===============

Each check was also run on a bad copy made under ``build/own/bad`` and never
committed. The table gives the change and what the check reported; every run
exited non-zero.

==============  ===============================================  ==========================================
Target          Bad input                                        Result
==============  ===============================================  ==========================================
scan-shift      SI of ``u_context.g_direction[0].u_direction.    trace: chain 5 broken after 353 elements,
                g_value[0].value[35]`` (chain 5) reconnected     reaching scan_in[6]; 101 elements in two
                to the QN net of a chain 6 flop                  chains; 250 flops in no chain; chains
                (``LAST_TOP_NETLIST=build/own/bad/mie_si.v``)    353 to 502. Simulation: chain 5 fails,
                                                                 331 mismatches from cycle 353, 3.6 s
scan-shift      SE of ``u_format.mac_data[29]`` (chain 6) tied   trace: shift enable from no port.
                to 0 (``build/own/bad/mie_se.v``)                Simulation: chain 6 fails, 347
                                                                 mismatches from cycle 501, 3.5 s
scan-shift      a netlist path that does not exist               "is missing, the flow has not stitched
                                                                 both levels"
vt-share        every L cell of the partition's netlist made     SLVT 56.78% of 59,245 cells, above 32%,
                SL (``build/own/bad/mie_gfmul_slvt.v``)          0.5 s
utilization     the flow's own DEFs of the run above             core not the specification's outline,
                                                                 45.25% outside 44% ± 1
clock-report    both levels' placed netlists and DEFs from       "core_clk has no clock tree yet: 1070
                before the clock tree (``place.v``,              registers on the port's net" at SS and
                ``place.def``)                                   FF, 93 s
==============  ===============================================  ==========================================

The commands were ``make scan-shift``, ``make vt-share``, ``make
utilization`` and ``make clock-report`` with the variables of section 1 set
to the bad copies.

``make utilization REVISION=final`` on the final of run r17, with the bound
set to 45% in a scratch copy of the script, failed with ``utilization 45.49%
of the final revision, not at most 45%``.

``make pin-order-check``, given a scratch copy of the routed DEF of run r12 as
the final's with the pins of wrd_data[0] and rdd_data[0] swapped, failed with
both ports reported at each other's place on the south edge (36.444 and
36.732 um), where the unchanged copy passed with 1,139 rows identical.

4 Not checked
=============

The shift simulation has no delays beyond the 100 ps added at the flip-flop
outputs, so hold on the shift paths is left to the shift mode's timing. The
capture cycle and the scan outputs' timing are not simulated. The clock
report reads placement estimates, not extracted parasitics, and a route stage
will replace them. Its SRAM offset counts only the launching flip-flops of
the eight worst paths from flip-flops into each SRAM input.
