.. ============================================================================
.. r24_power_trials.rst  SRAM clock gates, clock structure and hold trials
.. ============================================================================

=======================================================
r24 SRAM clock gates, clock structure and hold repair
=======================================================

1 Runs
======

Every layout of this run was made by make at 3 to 8 threads from the RTL
with the SRAM clock gates (commit 480dd47 on), in working builds or in
detached worktrees of the repository with builds of their own. The same
commit gave the same stage figures (hold cells, slack) at 3, 6 and 8
threads. Layouts were judged by whole sign-off runs or by ``signoff run
--only slack,clocks,parasitics`` on the top's configuration, each with an
output folder of its own, the SRAM window and insertion by ``make
clock-report`` on those runs' extraction, the clock power by stage and the
hold cells by class by ``make power-report`` and by the same script on the
routed DEFs. The figures of release 1.2 are those of run r23.

The function checks (``signoff run --only lock,design,bench,coverage,
mutants``) passed on the gated RTL for the base, the final and the metal
revision with the locked testbench: bench 16 of 16 cases in each, coverage
and mutants passing. The final's RTL patch applied to the gated base only
after its hunks were moved by three lines, which is all that changed in it.

2 SRAM clock gates
==================

Before the RTL change the enables' slack into the SRAM pins was read on run
r23's sign-off database at SS: the context tags 76.2 and 121.9 ps, the maps
89.9 to 109.1 ps, the position powers 290.2 ps, the register files' reads
274.2 to 379.2 ps and writes 478.1 to 549.2 ps. The gate leads the SRAM pin
by its own delay and takes about 40 ps of setup against the SRAM's 50 ps, so
every enable was used as it stood. The first whole sign-off of a gated base
(first clock structure below, release 1.2's routing stage) read

    power_mw: 63.676, recorded as 130.61
    SIGNOFF FAIL mie (not signed off): 29 passed; failed: record

The SRAMs' Liberty power fell from 67.57 to 3.69 mW, as the enabled shares
of the workload predict (1.73 mW of clock energy and 1.93 mW of leakage).
Only the record check failed, on figures that differ from release 1.2's.

3 Clock structure
=================

A scratch estimate at TT on the placed base, with each gate's activity taken
from release 1.2's workload, was used to compare structures before routing:
it gave 5.29 mW on release 1.2's routed base, which the sign-off read as
5.55 mW, so it reads low by about 5% there and by 20% on the first new
structure.

==========================================================  ============  =============
Structure                                                   Estimate      Sign-off
==========================================================  ============  =============
Release 1.2 (gates copied to the leaves, SRAM taps)         5.29 mW       5.55 mW (r23)
Gates where their groups branch, with leaves below          3.36 mW
Early gates with leaves, under early taps of 12 in 80 um    2.56 mW
Hold buffers as delay cells                                 2.28 mW
Smaller taps (BUFx8), leaves (BUFx3), branches (BUFx12f)    2.08 mW       2.49 mW
The same, routing stage's trims by hold buffers                           2.26 mW
BUFx2 next to each balanced input, SRAM feeds, ICGx4                      run r25
==========================================================  ============  =============

The sign-off of the fifth structure spent 0.29 mW in 61 trim buffers of
release 1.2's routing stage, which the trims by hold buffers of the next
line removed.
The review (design review, section 5) then found that the hold buffers
drove gate and tap inputs directly and overshot the balance, and that the
SRAM gates were slow and their branches long (G1, G3, G4). With a BUFx2 next
to each balanced input, ICGx4 SRAM gates and six SRAM feeds the balance
target fell from 343.9 to 310.1 ps and the trunk's end no longer drives 23
long wires. Run on that layout's sign-off extraction, the clock report read

    core_clk  SS     7564 sinks  latency  249.6 to  327.6 ps, mean  305.9 ps, skew  78.0 ps
    FIGURE sram_clock_offset_min_ps_ss 36.8
    FIGURE sram_clock_offset_max_ps_ss 57.2
    core_clk  FF     7564 sinks  latency  167.3 to  242.5 ps, mean  218.4 ps, skew  75.1 ps

against 266.7 to 338.0 ps at SS and 189.9 to 243.4 ps at FF in release 1.2.
The earliest sinks are the SRAM clock pins, which lead by design; the
registers lie at 260.9 ps and later. Sign-off timing of that layout gave
setup +96.9 ps and hold +2.1 ps in the base and +82.0 ps and +3.4 ps in the
final, and port skew 40.4 of 47.15 ps in the base (46.0 ps on the first
structure, 37.0 ps in release 1.2). Run r25 rebuilt the same base DEF byte
for byte.

4 Hold repair
=============

Run r23's rise in hold cells was taken apart on copies of its own databases
by rerunning its stages with each change of release 1.2 undone (the result
is in the specification, section 18.6): the spares +644 cells (standard
error 74), the second hold round +525 (50), the SRAM offset of 50 ps +175
(93), the trims +56 (97). Release 1.1's stages rebuilt r21's databases byte
for byte, and r23's stages r23's.

The table gives the hold cells of each flow tried on the gated design. Each
line changes one thing against the line above, unless it names another.

=========================================================================  =====  =====
Routing and eco stages                                                     Base   Final
=========================================================================  =====  =====
Release 1.2's (two trims, two rounds), first structure                     3,920
One round on the global routes, repair on the stage's extraction at 2 ps   3,548  4,149
The same at 0.5 ps                                                         3,462  4,070
Trims and the clock stage's SRAM aim on the global routes                  4,398  4,000
As two lines above, extra uncertainty 3 and 5 ps in place of 10 and 20 ps  2,907  3,600
The same with the eco stage's hold repair on the global routes             3,660  4,084
As two lines above, with a trim ahead of the eco stage's hold repair       2,897  3,789
Structure of section 3 with the BUFx2 next to each input, 3 and 5 ps       2,999  3,297
=========================================================================  =====  =====

The repair on the stage's extraction pads the endpoints that end within
0.5 ps of the constraints' hold, which the SRAM moves after routing create:
the final's extraction read its SRAM pins 15 to 30 ps earlier than the
placement estimate that the trims use, and the moves made them later again.
The global routes read them 8 to 14 ps earlier than the extraction, so
trims on that estimate left the SRAM inputs under-padded. Sign-off timing
(``--only slack``) of the trial with 3 and 5 ps read hold +2.0 ps in the
base and +3.3 ps in the final.

5 Faults of the trials
======================

A trial's make with another build path redid stages while a sign-off run
read their outputs, and removed the base's GDS during one run, whose drc and
lvs then ended with "there is no file build/mie/final/mie.gds"; its levels
check failed because no partition run existed in that build, and its power
(45.72 mW) left out the partitions' 17.73 mW for the same reason. Those
failures are of the trial, not of the layout, and no figure of the records
is taken from them but its clock power (2.26 mW).

A second move of one SRAM pin after routing stopped the final's routing
stage on a delay cell's name already taken ("invalid command name NULL");
the names now carry a serial number. Trims that removed a whole hold buffer
swung the final's pins from 18.7 to 108.8 ps; a trim now steps a chain down
by one hold-buffer size.
