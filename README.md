# Harborage-MIE

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel. It
computes a Carter-Wegman MAC over GF(2^64) for every written line or 4 KB chunk
and verifies read lines and chunks against the MAC that the memory controller
fetched with them. It is built on ASAP7 in two levels: the hardened
multiplier `mie_gfmul`, placed once for each of the three hash lanes and once
as the position multiplier, and the top `mie` with its 15 SRAM macros, on an
outline of 261.36 x 130.68 um. Four designs share that outline, its pins,
macro places and power grid. At 1.0604 GHz (0.943 ns) there are the base, the
final, which adds live key rotation, and the metal revision, the final with
one register change made in metal on its spare cells. The speed grade
`mie_fast` runs the metal revision's function at 1.2 GHz (0.833 ns) on a mask
set of its own, with its partition `mie_gfmul_fast`, and carries 25.6 GB/s.
The four-lane derivative `mie_quad`, the metal revision with four hash
lanes on an outline of its own (274.32 x 137.16 um), carries 33.9 GB/s at
0.943 ns and is released from 1.5 on. The compact derivative `mie_compact`,
the metal revision on 80% of the base's area (233.28 x 116.64 um), has
a layout of release 1.5.2's RTL and is not released.
The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the reviews in `doc/design_review.rst`, the final's
changes in `doc/final_revision.rst`, the metal revision's in
`doc/metal_revision.rst` and the notes for chip integration in
`doc/integration.rst`.

<img src="doc/images/mie_quad_route.png" alt="Routed top level of the four-lane derivative" width="480">

*Routed top of the four-lane derivative, run r39: the SRAM band in the north, the four lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2. The compact derivative's routed top is drawn
in `doc/images/mie_compact_route.png` (run r36) and the base's in
`doc/images/mie_route.png` (run r39): the compact derivative's map SRAMs in
a column at the west end, the register files and key powers over the
partition row. The speed grade's routed top of release 1.4 is drawn in
`doc/images/mie_fast_route.png` (run r27), and the base's clock nets of
release 1.3 in `doc/images/mie_clock.png` (run r25).*

## Status

Release 1.5.3 is commit `09b90ee`, on which run r39 ran. An expected
chunk MAC acts after every read line whose first beat was transferred
before it or at the same edge and before every read line transferred after
it, and it waits only for the context operations that were ready before it,
whatever the load on the result queues and the rate of sweep steps and
map-write checks (Harborage-MIE Interface, sections 7, 9 and 15). Every top
was laid out again from these sources, and the speed grade's routing stage
counts the input ports from the fast corner's own reference register. The
sign-off runs of run r39 ran with `--record` in the working build, up to
four side by side, each partition's before its tops:

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with flat timing in every mode and corner, the checks and record of the
metal change and the hand-off views of the five tops. The own checks pass
in the base, the final, the metal revision and the speed grade, and miss
the four-lane derivative's utilization (44.65% against 43.5 to 44.5%), which
stands in `signoff/pending`. The recording runs give the record check as not
applicable, and no second run checked the new rows. `make signoff` as one
command and a fresh-clone rebuild were not run. The compact derivative's
layout is one of release 1.5.2's RTL, and it takes these sources in its next
layout.

Earlier releases: 1.5.2 is commit `647aac6` (run r38), 1.5.1 commit `a86b25f` (run r37), 1.5 commit `50a76c6` (run r33), 1.4 commit `b6981f0` (run r27), 1.3 commit `65fbce8`
(run r25), 1.2 commit `876f0b6` (run r23), 1.1 commit `905fb5f` (run r21)
and 1.0 commit `4fc8661` (run r18). Each release's layouts rebuild from its
own commit. The RTL of release 1.5.2 never issues an expected chunk MAC that
no read line follows while the sweep runs at SWEEP_INTERVAL 1, the RTL of
every release before 1.5.2 lets a read line transferred after a waiting
chunk MAC act before it, and the RTL before 1.5.1 has the two faults that
1.5.1 mended. No ECO script or patch became unneeded: the metal change is
derived again on the new final.

Commits after `09b90ee` change no RTL, patch of RTL, constraint or layout
script. The bench's case test=e6_slot_fold checks the context slot fold of
Harborage-MIE Interface, section 9, for every chunk bit from 8 to 33
(conflict on a shared slot, none on a split one, the sweep's rebuilt
address and the map-write check); it runs in the run of
test=r5_status_codes of every design, and the function checks of the five
released designs pass with it (run r40; Bench, coverage and mutants of
both levels, section 12).

Closed in release 1.5.3:

- Expected chunk MACs and read lines act in the order of their transfers,
  whatever the load on the result queues: a MAC holds a read result entry of
  its own, is issued straight from the chunk queue ahead of the operations
  queued after it, and the read queue, its start hold and the read value
  FIFO are sized for it. Every operation pushed into the read queue, sweep
  steps and map-write checks included, counts the MACs ahead of it, so a MAC
  waits at most for the read queue's depth and a sweep step or check for the
  chunk queue's two MACs (Harborage-MIE Specification, section 4.2). The
  bench covers the rule with test=e2_chunk_mac_order, test=e3_next_read_order,
  test=e4_sweep_chunk_mac (SWEEP_INTERVAL 1, 2, 3 and 5, chunk result within
  10 cycles of the MAC; 7 to 9 cycles at SWEEP_INTERVAL 1) and
  test=e5_sweep_traffic (sustained traffic at SWEEP_INTERVAL 1), and the final's
  bench with test=f5_drain_chunk_mac (a drain at SWEEP_INTERVAL 1 with chunk
  MACs in flight ends within its bound), on every design. The coarse-read
  rates (0.3333 and 0.4893 lines a cycle) and the workload figures are
  unchanged.
- The speed grade's SRAM clock pins lie 38.1 to 53.1 ps before their flops,
  inside the window of 35 to 65 ps (run r39).
- The final's and the metal revision's clock network power is within
  release 1.3's aim of 2.95 mW (2.87 mW in both, run r39).

Open:

- The compact derivative (Harborage-MIE Specification, compact derivative
  section; runs r34 to r37), whose outline is now a locked goal (met, 27,210
  um²): on the layout of release 1.5.1's RTL (run r37) the last flop of scan chain 10 sits on
  the late east branch of its clock, 55.7 ps after the mean at SS, so the
  port-register window is open; core_clk insertion reaches 324.0 ps, placed
  cells 65,469, workload power 63.35 mW and hold-repair cells 3,569 (design
  review findings A1 and A2). Closure and release follow.
- The four-lane derivative's utilization (44.65% against 43.5 to 44.5%),
  run r39.
- The base's clock network power above release 1.3's aim (2.65 mW against
  2.48) and the four-lane derivative's input-port hold cells (2,018 against
  fewer than 1,579), run r39.
- A chunk MAC queued behind another waiting chunk MAC gives its result up to
  14 cycles (three lanes) or 13 (four) after the last line it waited for,
  and with the sweep running a context result can come one cycle later than
  without it; the interface counts both as contention. The bench's model still blocks
  read lines behind a fine line waiting for its expected line MAC, and the
  final's model does not count held chunk MACs in a key slot's drain.
- STATUS.IDLE reads 0 while a sweep step is queued, so at SWEEP_INTERVAL 1
  it reads 0 in nearly every cycle (test=e5_sweep_traffic stops the sweep
  before reading it), and software that waits for it, as the base's key
  change in Harborage-MIE Interface, section 18 does, can wait long.
- test=f11_key_commands fails when run alone in the final's bench, on the
  RTL before and after release 1.5.3, and passes in its run after
  test=r5_status_codes (Harborage-MIE Design Review, finding W4).
- The hold of an expected chunk MAC puts two rules on the sources
  (Harborage-MIE Interface, section 7); a chunk MAC that follows a read line
  in flight gives its result up to 12 cycles after that line's last beat, and
  the bench asserts no bound on that case.
- The RTL's assertions use the synchronised reset, which starts random, so
  an RTL simulation from a random or all-ones start can stop at its first
  edges (the bench's random-start case uses seed 1); the final's drain
  assertions report the same in the simulator before reset.
- The four-lane derivative's early registers lead the mean by 13.5 ps at SS
  (run r39; 17.4 ps in run r38), of up to 21.2 ps that the window allows, because six of the nine early taps sit
  behind the centre's branch repeaters (finding Q2, review finding C1 of
  the released revisions; `runs/r32_quad_closure.rst`).
- core_clk insertion of at most 280 ps in the released revisions
  (`signoff/pending`): 251.3 to 333.6 ps over all core_clk sinks of the
  speed grade at SS, 220.1 to 312.5 ps over the base's and 265.1 to 340.4 ps
  over the final's sinks (run r39); the four-lane derivative meets it
  (181.4 to 261.7 ps).
- The speed grade's port-window trim centres on the port registers' own
  mean, about 10 ps ahead of the sign-off's (review finding V1); the
  release reads 34.0 of 41.65 ps at SS (run r39).
- Review findings C4 (section 3) and M1 and M7 (section 4) of earlier
  releases.
- Mutant survivors of the locked testbench: three in the APB bridge's
  armed flag in every design (run r39; `runs/function_checks.rst`).
- The scan capture cycle is neither timed nor simulated, and a capture
  cycle can write the map and the position powers.
- Figures through an SRAM, the power and the drop are estimates on the
  SRAMs' typical, abstract views.
- The sign-off's DRC of each top reads a sample of the die's windows; with
  two more draws on each top (`make drc-sample`) 129 to 131 of the 378
  windows are covered in the released revisions, 144 of 392 in
  the four-lane derivative and 114 of 288 in the compact derivative (runs
  r25, r27, r33 and r35).
- A GDS is streamed with the time in its header, so a rebuilt GDS differs
  from an earlier one in those bytes alone.

Pictures of the spare clusters of the final (`doc/images/mie_spares.png`)
and of the nets that the metal change routed again
(`doc/images/mie_metal_nets.png`) are made from run r23's layouts.

## Targets

The figures are those of run r39 (sources of commit `09b90ee`, layouts
and recording sign-off runs in the working build) for the base, the final,
the metal revision, the speed grade and the four-lane derivative. The
compact derivative's column is run r37's, on the layout of release 1.5.1's
RTL. The partitions' layouts are those of release 1.4 (run r27), signed off
again in run r39. The runs are recorded in `runs/` (`runs/runs.csv` and one
record for each run, `runs/r39_sweep_chunk_mac.rst` for these).

| Target | Goal | Base | Final | Metal | Speed grade | Four-lane | Compact (r37) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS with 5% OCV | 0.943 ns; 0.833 ns for the speed grade | 0.943 ns | 0.943 ns | 0.943 ns | 0.833 ns | 0.943 ns | 0.943 ns | locked limits |
| Workload power (estimate) | at most 72.0 / 73.0 / 73.0 mW; 76.0 mW | 63.91 mW | 63.31 mW | 63.31 mW | 66.37 mW | 68.65 mW (at most 80.0) | 63.35 mW (at most 63.0), missed | sign-off power |
| Clock network power | at most 2.48 / 2.95 mW | 2.65 mW, missed | 2.87 mW | 2.87 mW | 3.22 mW (no bound) | 3.16 mW (no bound) | 2.77 mW (no bound) | sign-off power, `make power-report` |
| Hold-repair cells in the top | at most 3,736 / 4,022; 4,022 | 2,654 | 3,780 | 3,780 | 3,143 | 3,356, 2,018 on input-port registers (fewer than 1,579), missed | 3,569 (at most 3,297), missed; 1,136 on input-port registers (at most 1,534) | `make power-report` |
| core_clk insertion over both levels, SS | at most 280 ps (release 1.1) | 220.1 to 312.5 ps over all sinks, open | 265.1 to 340.4 ps, open | 265.2 to 340.4 ps, open | 251.3 to 333.6 ps, open | 181.4 to 261.7 ps, met | 219.0 to 324.0 ps, missed | `make clock-report` |
| Setup at SS | WNS >= 0 | +60.1 ps; flat +58.9 ps | +48.8 ps; flat +45.5 ps | +45.2 ps; flat +42.2 ps | +43.3 ps; flat +42.3 ps | +32.5 ps; flat +29.3 ps | +121.5 ps; flat +121.5 ps | sign-off, flat timing |
| Hold at SS and FF | >= 0 | +6.7 ps; flat +6.7 ps | +3.5 ps; flat +3.5 ps | +3.5 ps; flat timing passed, its hold figure not recorded | +3.4 ps; flat +6.4 ps | +8.0 ps; flat +8.0 ps (at least +2) | +7.4 ps; flat +7.4 ps (at least +2) | sign-off, flat timing |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps (`mie_gfmul`) | same block | same block | +108.2 / +7.5 ps (`mie_gfmul_fast`) | `mie_gfmul` (+149.8 / +7.5 ps) | `mie_gfmul` (+149.8 / +7.5 ps) | partition sign-off |
| Port budgets | the specification's | 380 / 330 / 420 / 470 ps | same | same | 336 / 292 / 372 / 416 ps | 380 / 330 / 420 / 470 ps | 380 / 330 / 420 / 470 ps | sign-off sdc |
| Port-register window | 5% of the period around the mean | 33.9 of 47.15 ps | 34.8 of 47.15 ps | 34.8 of 47.15 ps | 34.0 of 41.65 ps | 38.6 of 47.15 ps | 55.7 of 47.15 ps, open (scan-out register of chain 10) | sign-off clocks |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 35.8 to 56.5 ps | 37.0 to 52.5 ps | 37.0 to 52.5 ps | 38.1 to 53.1 ps | 38.3 to 53.9 ps | 37.3 to 53.8 ps | `make clock-report` on extraction |
| Throughput, workload run | >= 22.6 GB/s; 25.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 25.61 GB/s | 33.934 GB/s (at least 33.9) | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 5 / 9 measured (run r36), 7 / 10 asserted | 6 / 10, asserted | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 99.0% | 99.6% / 99.0% | 99.6% / 99.0% | 99.6% / 99.0% | 99.3% / 98.8% | 99.6% / 99.0% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 17 | sign-off mutants |
| Placed cells over all levels | about 52,000 | 60,264 | 63,234 | 63,234 | 62,878 | 72,611 | 65,469 (at most 61,705), missed | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | 572, 2.21%, 26.0 um | 546, 1.89%, 25.5 um | 21 used, farthest 30.1 um | 598, 2.10%, 26.1 um | 806, 2.73%, 25.7 um; 26.7 um in SRAM pin channels | 729, 2.27%, 25.2 um; 25.8 um in SRAM pin channels | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 21 spares, 51 nets, farthest 30.1 um (run r39) | |  |  | sign-off frozen, `make mie_metal-record` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% | 261.36 x 130.68 um, 43.99% | 45.25% | 45.25% | 45.16% | 274.32 x 137.16 um, 44.65% (43.5 to 44.5%), missed | 233.28 x 116.64 um, 57.62% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | 34,155 um² | 37,626 um² (37,440 to 37,810) | 27,210 um² (27,070 to 27,324) | sign-off goals |
| SLVT share of cells | <= 32% | 3.50% | 3.43% | 3.43% | 4.42% | 2.99% | 3.34% | `make vt-share` |
| Scan | 16 chains, core chains within 10% | 7,926 flops, spread 0.2%, all shift | 8,544, 0.2%, all shift | 8,545, 0.4%, all shift | 8,545, 0.2%, all shift | 9,430, 0.2%, all shift | 543 to 544, all shift | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | netlist passes | netlist passes | netlist passes | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.11% / 0.77%; partition 0.42% / 0.45% | 1.18% / 0.79% | 1.18% / 0.79% | 1.36% / 1.12%; partition 0.43% / 0.47% | 1.00% / 0.85% | 0.75% / 0.65% | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | pass | pass | sign-off |
| Identity with the base | pins, order, outline, macros | | frozen table passes | frozen table on the final passes | frozen table on the base's start passes | own outline, core_clk moved | own outline, core_clk on the south edge; pin order on every edge as the base's | sign-off frozen |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS (partition PASS) | PASS | OPEN (clocks), not released | r39; compact r36 |

Insertion, the port window and the SRAM figures are read on the sign-off's
extracted parasitics. Power and drop rest on the SRAMs' typical Liberty
views and the specification's macro powers, and are estimates. The
hold-repair figure counts the cells that hold repair placed in the top.

## Test

CI runs `.ci/run`, which calls

    make -j2 test THREADS=8

It runs the function checks of both levels, of the final revision, of the
metal revision, of the speed grade and of the four-lane derivative with the
sign-off command (lock, design, bench, coverage, mutants), the model
self-test, the flow through global placement of both levels, of the speed
grade's top (from the base's start, so the base is routed too) and of the
four-lane and compact derivatives' tops on their own floorplans, an
equivalence proof of
each top's and the partition's last netlist against the RTL, a four-state
reset check of the RTL and the synthesized netlists, the early sign-off of
each level on its placed DEF, and the floorplan checks. Two jobs run at a
time, so the function checks run beside the flow. `make model` runs the
protocol model checks. `make signoff` builds `mie_gfmul`, the base, the
final, the metal revision, `mie_gfmul_fast`, `mie_fast`, `mie_quad` and
`mie_compact` to GDS and runs their sign-off, flat timing, the own checks, the checks of the
metal change (`make metal-reach-check`, `make metal-derive-check`,
`make metal-derive-determinism`), its
record, the clock power and hold cells of each top (`make
power-report-base` and the like) and the hand-off views (`make
handoff-base`, `handoff-final`, `handoff-metal`, `handoff-fast`,
`handoff-quad`, `handoff-compact`); neither is part of CI. `make path-classes` times a top's
paths by class of endpoint on its sign-off run, `make
path-classes-quad-placed` the four-lane derivative's before routing, and
`make quad-units` counts its cells by unit. Builds run at 8 threads, the
count at which every recorded layout was made.

## Tools

The project needs the `signoff` command (sign-off), OpenROAD and sta,
Yosys, Verilator, KLayout, Python 3 and rumur (Debian package, for
`make model`). The tools that run synthesis, layout, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`; everything that names them lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file; SRAM models in `rtl/models/` |
| `eco/` | the RTL and testbench patches of the final, of the metal revision, of the speed grade and of the four-lane derivative |
| `tb/` | top-level and multiplier testbenches |
| `tests/` | known-answer vectors (`tests/cases/`) and the own check benches |
| `model/` | reference model and its self-test; protocol models in `model/protocol/` |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, the final's and the four-lane and compact derivatives' floorplans, the metal change, the speed grade's partition straps, the hand-off views |
| `scripts/` | the project's own checks, pictures and tables |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, design review, final and metal revision records, integration notes, pin order |
