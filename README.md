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
signed off its first full pass and is not released.
The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the reviews in `doc/design_review.rst`, the final's
changes in `doc/final_revision.rst`, the metal revision's in
`doc/metal_revision.rst` and the notes for chip integration in
`doc/integration.rst`.

<img src="doc/images/mie_quad_route.png" alt="Routed top level of the four-lane derivative" width="480">

*Routed top of the four-lane derivative, release 1.5 (run r32, rebuilt
byte for byte by run r33): the SRAM band in the north, the four lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2. The compact derivative's routed top of its
first full pass is drawn in `doc/images/mie_compact_route.png` (run r35):
the map SRAMs in a column at the west end, the register files and key
powers over the partition row. The speed grade's routed top of release 1.4
is drawn in `doc/images/mie_fast_route.png` (run r27), and the base's of
release 1.3 in `doc/images/mie_route.png` with its clock nets in
`doc/images/mie_clock.png` (run r25).*

## Status

Release 1.5 is commit `50a76c6`, on which run r33 ran. One `make signoff`
from a fresh clone with an empty build folder (8 threads) rebuilt all seven
levels to GDS and gave

    SIGNOFF PASS mie_gfmul: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_final: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_gfmul_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mie_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mie_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

each with its record check against `runs/signoff.csv`, with flat timing in
every mode and corner, the own checks, the checks of the metal change, the
clock power and hold cells of each top and the hand-off views of all five
designs, and make ended with status 0 after 158 minutes
(`runs/r33_release.rst`). The routed DEFs of the base, the final, the speed
grade and both partitions equal run r27's byte for byte, and the
derivative's equals run r32's. The metal revision's differs from run r27's
in the wiring of its change: up to run r30 its derivation numbered the
change's leaves in an order that Python's string hashing gave, so release
1.4's metal layout cannot be rebuilt byte for byte from its sources. The
derivation now orders them by name, `make metal-derive-determinism` holds it
to one patch and plan under two hash seeds, and from release 1.5 on the
metal revision rebuilds byte for byte (runs r31 and r33).

After release 1.5 the compact derivative `mie_compact` was laid out for a
die slot of 80% of the base's area and signed off in its first full pass
(run r35, commit `d7526a1`):

    SIGNOFF PASS mie_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with flat timing in every mode and corner, every own check, its power
report and hand-off views. Three of its targets are missed and stand in
`signoff/pending`: core_clk insertion (285.3 ps against 280), placed cells
over all levels (64,127 against 61,705) and workload power (63.04 mW
against the metal revision's 63.02 mW). The released levels' layouts are
unchanged by the scripts' new settings: their clock and routing stages,
rerun in a copy of run r33's build, gave the same clock databases and
routed DEFs byte for byte.

Earlier releases: 1.4 is commit `b6981f0` (run r27), 1.3 commit `65fbce8`
(run r25), 1.2 commit `876f0b6` (run r23), 1.1 commit `905fb5f` (run r21)
and 1.0 commit `4fc8661` (run r18).

Closed in release 1.5:

- The four-lane derivative `mie_quad` signs off at every check, now with its
  outline's goal, and with flat timing over both levels in every mode and
  corner: setup +57.8 ps (flat +56.7 ps), hold +4.9 ps at FF, 33.934 GB/s
  (Harborage-MIE Specification, four-lane derivative section; runs r32 and
  r33).
- Hold at FF at its cause: the routing stage's last hold repair counts the
  inputs' earliest data from FF's own reference register, as the sign-off at
  FF does, in place of 8 ps of extra uncertainty on the APB registers; hold
  at FF went from +0.2 to +4.9 ps.
- The port-register window keeps 9.7 ps of its 47.15 ps at SS (37.5 / 30.5
  / 26.7 ps at SS / TT / FF, against 46.1 / 37.5 / 33.1 ps), with the early
  gates aimed one by one; the input-port class of hold-repair cells fell
  from 1,579 to 1,365 (design review findings Q1 and Q2).
- The spares reach the registers inside the SRAM pin channels: clusters may
  stand in the two tag SRAMs' channels, and the farthest register lies
  26.2 um from a spare there, against 52.1 um (finding Q3); the pending row
  went.
- The metal derivation's order and the DRC window locator (runs r31 and
  r33), each with a check that was seen to fail on a bad input.

Open:

- The compact derivative (Harborage-MIE Specification, compact derivative
  section; runs r34 and r35): its first full pass signs off, but core_clk
  insertion reaches 285.3 ps at SS, the top holds 4,717 buffers of
  timing-driven global placement, which set its placed cells at 64,127 and
  its workload power 0.02 mW above the metal revision's, and its middle band
  runs as full as the four-lane derivative's over 9.6 um (design review
  findings A1 and A2). Its outline is not yet a locked goal, and closure and
  release follow.
- The four-lane derivative's early registers' lead stays 14.4 ps at SS and 7.3 ps at FF, of up to
  21.2 ps that the window allows, because six of the nine early taps sit
  behind the centre's branch repeaters (finding Q2, review finding C1 of
  the released revisions; `runs/r32_quad_closure.rst`).
- core_clk insertion of at most 280 ps in the released revisions
  (`signoff/pending`): 247.9 to 324.6 ps over all core_clk sinks of the
  speed grade at SS, 260.9 to 327.6 ps at the base's registers and 264.3 to
  340.0 ps over the final's and the metal revision's sinks (runs r27 and
  r33); the derivative meets it (184.8 to 266.5 ps).
- The speed grade's port-window trim centres on the port registers' own
  mean, about 10 ps ahead of the sign-off's (review finding V1); the
  release reads 32.7 of 41.65 ps.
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

The figures are those of release 1.5's run r33 (sources of commit
`50a76c6`), and the compact derivative's those of its first full pass, run
r35 (commit `d7526a1`), which is not released. The base's, the final's and the speed grade's equal run r27's
(release 1.4) in every figure, their routed DEFs byte for byte. The metal
revision's change is wired anew with the derivation in name order (run
r31), and its figures are those of run r33. The four-lane derivative's
equal run r32's, its routed DEF byte for byte. The runs are recorded in
`runs/` (`runs/runs.csv` and one record for each run, `runs/r33_release.rst`
for this one).

| Target | Goal | Base | Final | Metal | Speed grade | Four-lane | Compact, first pass | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS with 5% OCV | 0.943 ns; 0.833 ns for the speed grade | 0.943 ns | 0.943 ns | 0.943 ns | 0.833 ns | 0.943 ns | 0.943 ns | locked limits |
| Workload power (estimate) | at most 72.0 / 73.0 / 73.0 mW; 76.0 mW | 63.6 mW | 63.0 mW | 63.0 mW | 66.1 mW | 68.3 mW (at most 80.0) | 63.04 mW (at most 63.02), missed | sign-off power |
| Clock network power | at most 2.48 / 2.95 mW | 2.45 mW | 2.76 mW | 2.76 mW | 3.08 mW (no bound) | 2.90 mW (no bound) | 2.53 mW (no bound) | sign-off power, `make power-report` |
| Hold-repair cells in the top | at most 3,736 / 4,022; 4,022 | 2,997 | 3,297 | 3,297 | 3,277 | 2,709, 1,365 on input-port registers (at most 4,022) | 2,849, 1,003 on input-port registers (below 3,297 and 1,534) | `make power-report` |
| core_clk insertion over both levels, SS | at most 280 ps (release 1.1) | 260.9 to 327.6 ps at the registers (SRAM pins from 249.6), open | 264.3 to 340.0 ps, open | 264.4 to 340.0 ps, open | 247.9 to 324.6 ps over all sinks, open | 184.8 to 266.5 ps over all sinks, met | 201.3 to 285.3 ps over all sinks, missed | `make clock-report` |
| Setup at SS | WNS >= 0 | +96.9 ps; flat +92.5 ps | +82.0 ps; flat +76.9 ps | +74.5 ps; flat +71.1 ps | +48.3 ps; flat +45.7 ps | +57.8 ps; flat +56.7 ps | +105.8 ps; flat +105.8 ps | sign-off, flat timing |
| Hold at SS and FF | >= 0 | +2.1 ps; flat +2.1 ps | +3.4 ps; flat +3.4 ps | +3.4 ps; flat +3.4 ps | +2.3 ps; flat +2.3 ps | +4.9 ps; flat +4.9 ps (at least +2) | +8.1 ps; flat +8.1 ps (at least +2) | sign-off, flat timing |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps (`mie_gfmul`) | same block | same block | +108.2 / +7.5 ps (`mie_gfmul_fast`) | released `mie_gfmul` (+149.8 / +7.5 ps) | released `mie_gfmul` (+149.8 / +7.5 ps) | partition sign-off |
| Port budgets | the specification's | 380 / 330 / 420 / 470 ps | same | same | 336 / 292 / 372 / 416 ps | 380 / 330 / 420 / 470 ps | 380 / 330 / 420 / 470 ps | sign-off sdc |
| Port-register window | 5% of the period around the mean | 40.4 of 47.15 ps | 43.9 of 47.15 ps | 43.9 of 47.15 ps | 32.7 of 41.65 ps | 37.5 of 47.15 ps | 43.7 of 47.15 ps | sign-off clocks |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 36.8 to 57.2 ps | 39.1 to 54.2 ps | 39.1 to 54.1 ps | 36.2 to 57.0 ps | 36.9 to 55.1 ps | 36.3 to 52.1 ps | `make clock-report` on extraction |
| Throughput, workload run | >= 22.6 GB/s; 25.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 25.61 GB/s | 33.934 GB/s (at least 33.9) | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 5 / 9 measured, 7 / 10 asserted | 6 / 10, asserted | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | 99.5% / 99.0% | 99.5% / 99.0% | 99.3% / 98.7% | 99.5% / 99.0% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 29 / 17 | 29 / 17 | 29 / 18 | 29 / 17 | sign-off mutants, `runs/function_checks.rst` |
| Placed cells over all levels | about 52,000 | 59,419 | 61,705 | 61,705 | 61,691 | 71,047 | 64,127 (at most 61,705), missed | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | 494, 1.97%, 25.4 um | 468, 1.71%, 25.3 um | 20 used, farthest 29.3 um | 546, 2.00%, 26.1 um | 832, 2.98%, 25.8 um; 26.2 um in SRAM pin channels | 754, 2.55%, 25.2 um; 25.4 um in SRAM pin channels, inputs 25.8 um | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 48 nets | |  |  | sign-off frozen, `make mie_metal-record` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% | 261.36 x 130.68 um, 43.38% | 44.54% | 44.54% | 44.50% | 274.32 x 137.16 um, 43.92% (43.5 to 44.5%) | 233.28 x 116.64 um, 57.22% (2:1, at most 27,324 um²) | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | 34,155 um² | 37,626 um² (37,440 to 37,810) | 27,210 um² (no goal yet) | sign-off goals |
| SLVT share of cells | <= 32% | 2.92% | 3.42% | 3.42% | 4.55% | 3.35% | 2.86% | `make vt-share` |
| Scan | 16 chains, core chains within 10% | 501 to 502 flops, all shift | 542 to 543, all shift | 542 to 544, all shift | 543 flops, all shift | 598 to 599 flops, all shift | 543 flops, all shift | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | netlist passes | netlist passes | netlist passes | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.18% / 0.66%; partition 0.45% | 1.15% / 0.86% | 1.15% / 0.86% | 1.33% / 0.97%; partition 0.43% / 0.47% | 0.92% / 0.77%; partition 0.42% / 0.45% | 0.60% / 0.85%; partition 0.42% / 0.45% | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | pass | pass; 114 of 288 windows with two draws | sign-off, `make drc-sample` |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | frozen table on the final passes; pin order equal | frozen table on the base's start passes; pin order equal | own outline; edges and order equal, core_clk moved | own outline; edges and order equal, core_clk moved to the south edge | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS (partition PASS) | PASS (r32, r33) | PASS (r35), not released | r33 |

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
