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
its layout made on the repaired RTL and is not released.
The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the reviews in `doc/design_review.rst`, the final's
changes in `doc/final_revision.rst`, the metal revision's in
`doc/metal_revision.rst` and the notes for chip integration in
`doc/integration.rst`.

<img src="doc/images/mie_quad_route.png" alt="Routed top level of the four-lane derivative" width="480">

*Routed top of the four-lane derivative, run r38: the SRAM band in the north, the four lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2. The compact derivative's routed top is drawn
in `doc/images/mie_compact_route.png` (run r36) and the base's in
`doc/images/mie_route.png` (run r38): the compact derivative's map SRAMs in
a column at the west end, the register files and key powers over the
partition row. The speed grade's routed top of release 1.4 is drawn in
`doc/images/mie_fast_route.png` (run r27), and the base's clock nets of
release 1.3 in `doc/images/mie_clock.png` (run r25).*

## Status

Release 1.5.2 is commit `647aac6`, on which run r38 ran. It mends a fault
of the RTL that lost a read on legal traffic: an expected chunk MAC waiting
for the read line ahead of it could be overtaken by the read lines
transferred after it, so that with four lanes the next read of a chunk sent
right behind the previous read's chunk MAC was answered duplicate and never
verified (Harborage-MIE Interface, sections 7 and 15;
`runs/r38_chunk_mac_issue.rst`). Every top was laid out again from the
mended sources, and the routing stage of the base and the final now holds
the port-register window, which the first layouts missed. The sign-off runs
of run r38 ran with `--record` in the working build, four or five side by
side:

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with flat timing in every mode and corner, the checks and record of the
metal change and the hand-off views of the five tops. The four-lane
derivative's first run started before the partition's own run had finished
and failed on levels; the run above was made again on the same layout after
it. The own checks pass
in the base, the final and the metal revision, and miss in two places that
stand in `signoff/pending`: the four-lane derivative's utilization (44.56%
against 43.5 to 44.5%) and one SRAM clock pin of the speed grade (34.8 ps
against the floor of 35 ps). The recording runs give the record check as
not applicable, and no second run checked the new rows. `make signoff` as
one command and a fresh-clone rebuild were not run. The compact
derivative's layout was made on the mended RTL and not signed off.

Earlier releases: 1.5.1 is commit `a86b25f` (run r37), 1.5 commit `50a76c6` (run r33), 1.4 commit `b6981f0` (run r27), 1.3 commit `65fbce8`
(run r25), 1.2 commit `876f0b6` (run r23), 1.1 commit `905fb5f` (run r21)
and 1.0 commit `4fc8661` (run r18). Each release's layouts rebuild from its
own commit. The RTL of every release before 1.5.2 lets a read line
transferred after a waiting chunk MAC act before it, and the RTL before
1.5.1 has the two faults that 1.5.1 mended. No ECO script or patch became
unneeded: the metal change is derived again on the new final.

Closed in release 1.5.2:

- An expected chunk MAC acts after every read line whose first beat was
  transferred before it or at the same edge and before every read line
  transferred after it, whatever the load on the result queues: it holds a
  read result entry of its own, is issued straight from the chunk queue
  ahead of the lines that follow it, and the read queue, its start hold and
  the read value FIFO are sized for it (Harborage-MIE Specification,
  sections 4.2 and 4.3). test=e3_next_read_order (43 cases) fails 9 cases on
  the four-lane derivative of release 1.5.1 and passes on every design; the
  bench's model releases a held MAC between read lines. The coarse-read
  rates (0.3333 and 0.4893 lines a cycle) and the workload figures are
  unchanged. A review found two faults in the first form of the change (the
  read value FIFO's depth and a map-write check that could wait past the
  register bound), both fixed before layout (Harborage-MIE Design Review,
  section 10).

Open:

- The compact derivative (Harborage-MIE Specification, compact derivative
  section; runs r34 to r37), whose outline is now a locked goal (met, 27,210
  um²): on the repaired RTL's layout the last flop of scan chain 10 sits on
  the late east branch of its clock, 55.7 ps after the mean at SS, so the
  port-register window is open; core_clk insertion reaches 324.0 ps, placed
  cells 65,469, workload power 63.35 mW and hold-repair cells 3,569 (design
  review findings A1 and A2). Closure and release follow.
- The four-lane derivative's utilization (44.56% against 43.5 to 44.5%) and
  the speed grade's SRAM clock pin (34.8 against 35 ps), run r38.
- Clock network power of the released revisions above release 1.3's aims
  (base 2.73 mW against 2.48, final and metal revision 2.96 mW against 2.95)
  and the four-lane derivative's input-port hold cells (1,676 against fewer
  than 1,579), run r38.
- A chunk MAC queued behind another waiting chunk MAC gives its result up to
  14 cycles (three lanes) or 13 (four) after the last line it waited for;
  the interface counts that as contention. The bench's model still blocks
  read lines behind a fine line waiting for its expected line MAC, and the
  final's model does not count held chunk MACs in a key slot's drain.
- The hold of an expected chunk MAC puts two rules on the sources
  (Harborage-MIE Interface, section 7); a chunk MAC that follows a read line
  in flight gives its result up to 12 cycles after that line's last beat, and
  the bench asserts no bound on that case.
- The RTL's assertions use the synchronised reset, which starts random, so
  an RTL simulation from a random or all-ones start can stop at its first
  edges (the bench's random-start case uses seed 1); the final's drain
  assertions report the same in the simulator before reset.
- The four-lane derivative's early registers lead the mean by 17.4 ps at SS
  (run r38; 12.1 ps in run r37), of up to 21.2 ps that the window allows, because six of the nine early taps sit
  behind the centre's branch repeaters (finding Q2, review finding C1 of
  the released revisions; `runs/r32_quad_closure.rst`).
- core_clk insertion of at most 280 ps in the released revisions
  (`signoff/pending`): 255.8 to 333.7 ps over all core_clk sinks of the
  speed grade at SS, 261.7 to 339.6 ps over the base's and 262.9 to 342.5 ps
  over the final's sinks (run r38); the four-lane derivative meets it
  (194.9 to 270.8 ps).
- The speed grade's port-window trim centres on the port registers' own
  mean, about 10 ps ahead of the sign-off's (review finding V1); the
  release reads 37.5 of 41.65 ps at SS (run r38).
- Review findings C4 (section 3) and M1 and M7 (section 4) of earlier
  releases.
- Mutant survivors of the locked testbench: three in the APB bridge's
  armed flag and one in the tag enable, in every revision and the speed
  grade, and the derivative's own (`runs/function_checks.rst`).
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

The figures are those of run r38 (sources of commit `647aac6`, layouts and
recording sign-off runs in the working build) for the base, the final, the
metal revision, the speed grade and the four-lane derivative; placed cells are
run r37's, since `make cell-counts` was not run on these layouts. The
compact derivative's column is run r37's, on the layout of release 1.5.1's
RTL. The partitions' layouts and figures are those of release 1.4 (run r27).
The runs are recorded in `runs/` (`runs/runs.csv` and one record for each
run, `runs/r38_chunk_mac_issue.rst` for these).

| Target | Goal | Base | Final | Metal | Speed grade | Four-lane | Compact (r37) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS with 5% OCV | 0.943 ns; 0.833 ns for the speed grade | 0.943 ns | 0.943 ns | 0.943 ns | 0.833 ns | 0.943 ns | 0.943 ns | locked limits |
| Workload power (estimate) | at most 72.0 / 73.0 / 73.0 mW; 76.0 mW | 63.93 mW | 63.24 mW | 63.24 mW | 66.34 mW | 68.54 mW (at most 80.0) | 63.35 mW (at most 63.0), missed | sign-off power |
| Clock network power | at most 2.48 / 2.95 mW | 2.73 mW, missed | 2.96 mW, missed | 2.96 mW, missed | 3.18 mW (no bound) | 3.07 mW (no bound) | 2.77 mW (no bound) | sign-off power, `make power-report` |
| Hold-repair cells in the top | at most 3,736 / 4,022; 4,022 | 2,808 | 3,245 | 3,245 | 3,372 | 2,950, 1,676 on input-port registers (fewer than 1,579), missed | 3,569 (at most 3,297), missed; 1,136 on input-port registers (at most 1,534) | `make power-report` |
| core_clk insertion over both levels, SS | at most 280 ps (release 1.1) | 261.7 to 339.6 ps over all sinks, open | 262.9 to 342.5 ps, open | 263.0 to 342.5 ps, open | 255.8 to 333.7 ps, open | 194.9 to 270.8 ps, met | 219.0 to 324.0 ps, missed | `make clock-report` |
| Setup at SS | WNS >= 0 | +79.3 ps; flat +77.3 ps | +46.9 ps; flat +43.0 ps | +43.0 ps; flat +40.2 ps | +48.2 ps; flat +45.5 ps | +59.6 ps; flat +55.3 ps | +121.5 ps; flat +121.5 ps | sign-off, flat timing |
| Hold at SS and FF | >= 0 | +3.0 ps; flat +5.9 ps | +5.3 ps; flat +5.8 ps | +5.6 ps; flat +5.7 ps | +5.5 ps; flat +6.6 ps | +8.1 ps; flat +8.1 ps (at least +2) | +7.4 ps; flat +7.4 ps (at least +2) | sign-off, flat timing |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps (`mie_gfmul`) | same block | same block | +108.2 / +7.5 ps (`mie_gfmul_fast`) | `mie_gfmul` (+149.8 / +7.5 ps) | `mie_gfmul` (+149.8 / +7.5 ps) | partition sign-off |
| Port budgets | the specification's | 380 / 330 / 420 / 470 ps | same | same | 336 / 292 / 372 / 416 ps | 380 / 330 / 420 / 470 ps | 380 / 330 / 420 / 470 ps | sign-off sdc |
| Port-register window | 5% of the period around the mean | 37.5 of 47.15 ps | 39.2 of 47.15 ps | 39.2 of 47.15 ps | 37.5 of 41.65 ps | 32.5 of 47.15 ps | 55.7 of 47.15 ps, open (scan-out register of chain 10) | sign-off clocks |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 37.1 to 56.6 ps | 41.4 to 59.7 ps | 41.5 to 59.8 ps | 34.8 to 55.0 ps, missed by one pin | 38.6 to 53.3 ps | 37.3 to 53.8 ps | `make clock-report` on extraction |
| Throughput, workload run | >= 22.6 GB/s; 25.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 25.61 GB/s | 33.934 GB/s (at least 33.9) | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 5 / 9 measured (run r36), 7 / 10 asserted | 6 / 10, asserted | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 99.0% | 99.6% / 99.0% | 99.6% / 99.0% | 99.6% / 99.0% | 99.3% / 98.8% | 99.6% / 99.0% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 17 | sign-off mutants |
| Placed cells over all levels | about 52,000 | 59,613 (run r37) | 61,382 (run r37) | 61,382 (run r37) | 61,957 (run r37) | 71,134 (run r37); 72,377 (run r38) | 65,469 (at most 61,705), missed | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | run r37: 486, 1.85%, 25.5 um | run r37: 567, 2.02%, 25.8 um | 21 used, farthest 29.6 um | run r37: 513, 1.79%, 26.0 um | 864, 2.85% (run r38) | 729, 2.27%, 25.2 um; 25.8 um in SRAM pin channels | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 21 spares, 50 nets, farthest 29.6 um (run r38) | |  |  | sign-off frozen, `make mie_metal-record` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% | 261.36 x 130.68 um, 43.98% | 45.15% | 45.15% | 45.10% | 274.32 x 137.16 um, 44.56% (43.5 to 44.5%), missed | 233.28 x 116.64 um, 57.62% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | 34,155 um² | 37,626 um² (37,440 to 37,810) | 27,210 um² (27,070 to 27,324) | sign-off goals |
| SLVT share of cells | <= 32% | 3.86% | 3.69% | 3.69% | 4.26% | 3.24% | 3.34% | `make vt-share` |
| Scan | 16 chains, core chains within 10% | 7,926 flops, spread 0.2%, all shift | 8,544, 0.2%, all shift | 8,545, 0.4%, all shift | 8,545, 0.2%, all shift | 9,430, 0.2%, all shift | 543 to 544, all shift | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | netlist passes | netlist passes | netlist passes | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.19% / 0.77%; partition 0.42% / 0.45% | 1.15% / 0.81% | 1.15% / 0.81% | 1.34% / 1.54%; partition 0.43% / 0.47% | 0.90% / 0.78% | 0.75% / 0.65% | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | pass | pass | sign-off |
| Identity with the base | pins, order, outline, macros | | frozen table passes | frozen table on the final passes | frozen table on the base's start passes | own outline, core_clk moved | own outline, core_clk on the south edge; pin order on every edge as the base's | sign-off frozen |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS (partition PASS) | PASS | OPEN (clocks), not released | r38 |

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
