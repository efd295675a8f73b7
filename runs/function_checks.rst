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

2 Results
=========

The table gives the figures of the last run of each level.

===========  ========  ===========  ==============  ================
Level        Lines     Branches     Mutants (all)   Mutants (control)
===========  ========  ===========  ==============  ================
mie          99.5%     98.9%        29 of 30        18 of 20
mie_gfmul    100%      100%         30 of 30        20 of 20
===========  ========  ===========  ==============  ================

The bars are 90% of lines and branches, 26 of 30 mutants over all modules and
14 of 20 in control logic. The workload run printed 22.623 GB/s.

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

4 Survivors
===========

Three mutants survive at the top, all in the ``armed`` flag of the APB bridge's
core side, which keeps a request raised before a reset from being replayed.
The flag matters only when the core side still sees the request when its clear
ends, and the specification's minimum reset lengths make the request drop
before that, so no run within the specified reset lengths reaches them. They
are within the bars and stay listed here.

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
cases in r5_status_codes and r6_abandoned_chunks, and the line hold is
exercised by r1_coarse_reads, where the RTL asserts that no line meets a full
queue.
