.. ============================================================================
.. r01_trial_synthesis.rst  Trial synthesis at three and four lanes
.. ============================================================================

==============================================
r01 Trial synthesis at three and four lanes
==============================================

1 Run
=====

``make trial`` synthesized the top at SS against ``constraints/mie_func.sdc``
for LANES = 3 and LANES = 4, with the multiplier partition as a black box timed
by the slow view of the block behind its clock tree (``make mie_gfmul-views``). Registers keep
their RTL names and polarity. ``scripts/count_cells.tcl`` counted the netlists,
with cell areas from the LEF outlines, and added one copy of the partition's
own netlist for each instance. The RTL was at c695ea6.

2 Results
=========

The table gives the counts over all levels; the top also holds the 15 SRAMs
(6,167.4 um2).

========  =========  ============  ==============  ========  ===============
LANES     Top cells  Partitions    Partition each  All       All cell area
========  =========  ============  ==============  ========  ===============
3         17,641     4             7,530           47,761    6,824.4 um2
4         19,309     5             7,530           56,959    7,982.9 um2
========  =========  ============  ==============  ========  ===============

Both builds met 943 ps by the synthesis estimate of the layout, with 0 ps
(three lanes) and 3 ps (four lanes) to spare; the latest paths ran from the
context operation register into the slot lookup (three lanes) and from the
pad FIFO read pointer into the verify status (four lanes). With the view of
the placed block before its clock tree the counts were 47,892 and 56,542.

3 Decision
==========

Three lanes come nearest the 48,000 cells that the lane count is chosen for
(47,761 against 56,959), so the flow builds LANES = 3, the RTL's default. The
RTL before cc339d4, whose queues were not yet sized by lane count, gave 59,843
cells at three lanes (29,723 at the top); the count is repeated with
``make trial`` whenever the RTL changes.
