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
0.943 ns; its first full pass is done and it is not yet released.
The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the reviews in `doc/design_review.rst`, the final's
changes in `doc/final_revision.rst`, the metal revision's in
`doc/metal_revision.rst` and the notes for chip integration in
`doc/integration.rst`.

<img src="doc/images/mie_fast_route.png" alt="Routed top level of the speed grade" width="480">

*Routed top of the speed grade, release 1.4 (run r27): the SRAM band in the
north, the three lanes and the position multiplier in the middle row, the
monitor keep-out between the position multiplier and lane 2. The base's
routed top of release 1.3 is drawn in `doc/images/mie_route.png` and its
clock nets in `doc/images/mie_clock.png` (run r25), and the four-lane
derivative's routed top of its first full pass in
`doc/images/mie_quad_route.png` (run r29).*

## Status

Release 1.4 is commit `b6981f0`, on which run r27 ran, and stays the
current release. Later commits add the four-lane derivative (below). They
change the shared layout scripts only behind the derivative's own settings,
and the base's, the final's and the speed grade's routed DEFs rebuilt with
them equal run r27's (runs r29 and r30). The metal revision's rebuilt DEF
differs from run r27's in the wiring of its change, because the derivation
of runs r27 to r30 numbered the change's leaves in an order that Python's
string hashing gave. It now draws them in name order, and two rebuilds
under different hash seeds give one DEF (run r31).
One `make signoff` from a fresh clone of `b6981f0` with an empty build
folder (run r27, 8 threads) rebuilt all six levels to GDS and gave

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_gfmul_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

with flat timing, the own checks, the checks of the metal change, the clock
power and hold cells of each top and the hand-off views of all four
designs, and make ended with status 0 after 159 minutes
(`runs/r27_release.rst`).

Earlier releases: 1.3 is commit `65fbce8` (run r25), 1.2 commit `876f0b6`
(run r23), 1.1 commit `905fb5f` (run r21) and 1.0 commit `4fc8661` (run r18).

Closed in release 1.4:

- The speed grade `mie_fast` at 0.833 ns signs off at every check, with
  flat timing over both levels in every mode and corner; setup +48.3 ps
  (flat +45.7 ps), hold +2.3 ps, 25.61 GB/s (Harborage-MIE Specification,
  speed-grade section).
- No RTL change: every path class of the metal revision met at 0.833 ns on
  its released layout (worst +6.4 ps), so `eco/fast_rtl.patch` is empty and
  the latencies stay 6 and 10 cycles.
- The port-register window of 41.65 ps: the routing stage delays the leaves
  whose port registers lead the mean too far, 32.7 of 41.65 ps at SS.
- The partition `mie_gfmul_fast` is the released layout with its M8 supply
  straps widened from 1.0 to 1.4 um; its drop at the faster clock fell from
  0.514% to 0.469% against 0.5%.
- The released levels rebuilt with the changed shared scripts to the same
  routed DEFs and figures as run r25, and signed off again.
- The review of the speed grade (Harborage-MIE Design Review, section 6)
  found seven minor faults, all fixed in the documents or the constraints'
  comments, with one trim left open (below).

Open:

- core_clk insertion of at most 280 ps (`signoff/pending`): 247.9 to
  324.6 ps over all core_clk sinks of the speed grade at SS, 260.9 to
  327.6 ps at the base's registers and 264.3 to 340.0 ps over the final's and
  the metal revision's sinks (run r27, equal to run r25).
- The port-window trim centres on the port registers' own mean, about 10 ps
  ahead of the sign-off's, so its aim keeps 2 to 3 ps of margin at its
  bound (review finding V1); the release's layout reads 32.7 of 41.65 ps.
- Review findings C1 and C4 (section 3) and M1 and M7 (section 4) of
  earlier releases.
- Mutant survivors of the locked testbench: three in the APB bridge's
  armed flag and one in the tag enable, in every revision and the speed
  grade (`runs/function_checks.rst`).
- The scan capture cycle is neither timed nor simulated, and a capture
  cycle can write the map and the position powers.
- Figures through an SRAM, the power and the drop are estimates on the
  SRAMs' typical, abstract views.
- The sign-off's DRC of each top reads a sample of 76 of the die's 378
  windows; two more draws on each top (`make drc-sample`, runs r25 and r27)
  all passed and cover 129 to 131 of the 378 windows, 131 in the speed
  grade.

Four-lane derivative, open: its first full pass (run r29, commit `18db17b`,
`runs/r29_quad_first_pass.rst`) laid out `mie_quad` on its own floorplan
with the released partition placed five times and gave

    SIGNOFF PASS mie_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with flat timing in every mode and corner, the own checks and its hand-off
views. Its figures are in the targets table. Then one `make signoff` from a
fresh clone of `f38fb1e` (run r30, `runs/r30_seven_levels.rst`, 152
minutes, status 0) rebuilt all seven levels and gave SIGNOFF PASS at each,
with every level's record check against `runs/signoff.csv` (run r27's
figures for the released six, run r29's for `mie_quad`); the derivative's
routed DEF equals run r29's and the released levels' equal run r27's, but
the metal revision's (below). Open for its closure: the
input-port registers' lead (review findings Q2 and C1), which leaves 1.1 ps
of the port-register window at SS and 1,579 hold-repair cells on input-port
registers, and the spares' reach into the SRAM pin channels, up to 52.1 um
(`signoff/pending`, review finding Q3). The review of the derivative
(Harborage-MIE Design Review, section 7) found six faults; the others are
fixed. Up to run r30 the metal revision's derivation numbered the leaves
of its change in an order that Python's string hashing gave, so run r30's
rebuild wired the same change otherwise than run r27, with the same figures
to the shown digit. `make metal-derive-determinism` now holds the
derivation to one patch and plan under two hash seeds (run r31).

Pictures of the spare clusters of the final (`doc/images/mie_spares.png`)
and of the nets that the metal change routed again
(`doc/images/mie_metal_nets.png`) are made from run r23's layouts.

## Targets

The figures of the base, the final and the metal revision are those of
run r27 (release 1.4, sources of commit `b6981f0`), which equal run r25's
(release 1.3) in every figure, their routed DEFs byte for byte. The speed
grade's are those of run r27. The runs are recorded in `runs/`
(`runs/runs.csv` and one record for each run, `runs/r27_release.rst` for
this one). The four-lane derivative's figures are those of its first full
pass, run r29 (commit `18db17b`).

| Target | Goal | Base | Final | Metal | Speed grade | Four-lane, first pass | Source |
|---|---|---|---|---|---|---|---|
| Core clock, SS with 5% OCV | 0.943 ns; 0.833 ns for the speed grade | 0.943 ns | 0.943 ns | 0.943 ns | 0.833 ns | 0.943 ns | locked limits |
| Workload power (estimate) | at most 72.0 / 73.0 / 73.0 mW; 76.0 mW | 63.6 mW | 63.0 mW | 63.0 mW | 66.1 mW | 68.2 mW (at most 80.0) | sign-off power |
| Clock network power | at most 2.48 / 2.95 mW | 2.45 mW | 2.76 mW | 2.76 mW | 3.08 mW (no bound) | 2.85 mW (no bound) | sign-off power, `make power-report` |
| Hold-repair cells in the top | at most 3,736 / 4,022; 4,022 | 2,997 | 3,297 | 3,297 | 3,277 | 2,799 (at most 4,022) | `make power-report` |
| core_clk insertion over both levels, SS | at most 280 ps (release 1.1) | 260.9 to 327.6 ps at the registers (SRAM pins from 249.6), open | 264.3 to 340.0 ps, open | 264.4 to 340.0 ps, open | 247.9 to 324.6 ps over all sinks, open | 183.8 to 267.5 ps over all sinks, met | `make clock-report` |
| Setup at SS | WNS >= 0 | +96.9 ps; flat +92.5 ps | +82.0 ps; flat +76.9 ps | +75.8 ps; flat +71.2 ps | +48.3 ps; flat +45.7 ps | +60.4 ps; flat +56.3 ps | sign-off, flat timing |
| Hold at SS and FF | >= 0 | +2.1 ps; flat +2.1 ps | +3.4 ps; flat +3.4 ps | +3.4 ps; flat +3.4 ps | +2.3 ps; flat +2.3 ps | +0.2 ps; flat +0.2 ps | sign-off, flat timing |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps (`mie_gfmul`) | same block | same block | +108.2 / +7.5 ps (`mie_gfmul_fast`) | released `mie_gfmul` (+149.8 / +7.5 ps) | partition sign-off |
| Port budgets | the specification's | 380 / 330 / 420 / 470 ps | same | same | 336 / 292 / 372 / 416 ps | 380 / 330 / 420 / 470 ps | sign-off sdc |
| Port-register window | 5% of the period around the mean | 40.4 of 47.15 ps | 43.9 of 47.15 ps | 43.9 of 47.15 ps | 32.7 of 41.65 ps | 46.1 of 47.15 ps | sign-off clocks |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 36.8 to 57.2 ps | 39.1 to 54.2 ps | 39.1 to 54.1 ps | 36.2 to 57.0 ps | 37.4 to 55.4 ps | `make clock-report` on extraction |
| Throughput, workload run | >= 22.6 GB/s; 25.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 25.61 GB/s | 33.934 GB/s (at least 33.9) | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | 5 / 9 measured, 7 / 10 asserted | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | 99.5% / 99.0% | 99.5% / 99.0% | 99.3% / 98.7% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 29 / 17 | 29 / 17 | 29 / 18 | sign-off mutants, `runs/function_checks.rst` |
| Placed cells over all levels | about 52,000 | 59,419 | 61,705 | 61,705 | 61,691 | 70,993 | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | 494, 1.97%, 25.4 um | 468, 1.71%, 25.3 um | 20 used, farthest 29.2 um | 546, 2.00%, 26.1 um | 728, 2.60%, 25.8 um; 52.1 um in SRAM pin channels, open | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 49 nets | |  | sign-off frozen, `make mie_metal-record` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% | 261.36 x 130.68 um, 43.38% | 44.54% | 44.54% | 44.50% | 274.32 x 137.16 um, 43.90% (43.5 to 44.5%) | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | 34,155 um² | 37,626 um² (no goal yet) | sign-off goals |
| SLVT share of cells | <= 32% | 2.92% | 3.42% | 3.42% | 4.55% | 4.42% | `make vt-share` |
| Scan | 16 chains, core chains within 10% | 501 to 502 flops, all shift | 542 to 543, all shift | 542 to 544, all shift | 543 flops, all shift | 598 to 599 flops, all shift | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | netlist passes | netlist passes | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.18% / 0.66%; partition 0.45% | 1.15% / 0.86% | 1.15% / 0.86% | 1.33% / 0.97%; partition 0.43% / 0.47% | 0.83% / 0.84%; partition 0.42% / 0.45% | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | pass | sign-off, `make drc-sample` |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | frozen table on the final passes; pin order equal | frozen table on the base's start passes; pin order equal | own outline; edges and order equal, core_clk moved | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS (partition PASS) | PASS (r29) | r27 |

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
four-lane derivative's top on its own floorplan, an equivalence proof of
each top's and the partition's last netlist against the RTL, a four-state
reset check of the RTL and the synthesized netlists, the early sign-off of
each level on its placed DEF, and the floorplan checks. Two jobs run at a
time, so the function checks run beside the flow. `make model` runs the
protocol model checks. `make signoff` builds `mie_gfmul`, the base, the
final, the metal revision, `mie_gfmul_fast`, `mie_fast` and `mie_quad` to
GDS and runs their sign-off, flat timing, the own checks, the checks of the
metal change (`make metal-reach-check`, `make metal-derive-check`,
`make metal-derive-determinism`), its
record, the clock power and hold cells of each top (`make
power-report-base` and the like) and the hand-off views (`make
handoff-base`, `handoff-final`, `handoff-metal`, `handoff-fast`,
`handoff-quad`); neither is part of CI. `make path-classes` times a top's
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
| `flow/` | layout scripts per level and stage, the final's and the four-lane derivative's floorplans, the metal change, the speed grade's partition straps, the hand-off views |
| `scripts/` | the project's own checks, pictures and tables |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, design review, final and metal revision records, integration notes, pin order |
