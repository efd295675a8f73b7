# Harborage-MIE

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel. It
computes a Carter-Wegman MAC over GF(2^64) for every written line or 4 KB chunk
and verifies read lines and chunks against the MAC that the memory controller
fetched with them. It is built on ASAP7 for a 1.0604 GHz core clock (0.943 ns)
in two levels: the hardened multiplier `mie_gfmul`, placed once for each of the
three hash lanes and once as the position multiplier, and the top `mie` with
its 15 SRAM macros, on an outline of 261.36 x 130.68 um. Three revisions
share that outline, its pins, macro places and power grid: the base, the
final, which adds live key rotation, and the metal revision, the final with
one register change made in metal on its spare cells. The specification is in
`doc/specification.rst`,
the ports and registers in `doc/interface.rst`, the reviews in
`doc/design_review.rst`, the final's changes in `doc/final_revision.rst`, the metal revision's in `doc/metal_revision.rst` and
the notes for chip integration in `doc/integration.rst`.

<img src="doc/images/mie_route.png" alt="Routed top level" width="480">

*Routed base top of release 1.3 (run r25): the SRAM band in the north, the
three lanes and the position multiplier in the middle row, the monitor
keep-out between the position multiplier and lane 2. The clock nets of
release 1.3 alone, with a square at each SRAM clock gate, are drawn in
`doc/images/mie_clock.png` (run r25).*

## Status

Release 1.3 is commit `65fbce8`; its sources are those of commit `26b1769`,
on which run r25 ran, with a fix of CI's placed-design check, documents and
records on top. Release 1.2 was commit `876f0b6` (run r23), release 1.1
commit `905fb5f` (run r21) and release 1.0 commit `4fc8661` (run r18).
Release 1.3 recovers power in all three revisions: every SRAM clock pin has
a clock gate of its own inside its SRAM wrapper, enabled by its port's
enable and closed in scan shift; the register gates stand where their
register groups branch, with leaves of their own, so that the clock tree
below an idle gate stops; the clock balance uses the kit's hold buffers as
delay cells; and the routing stage repairs hold once on the global routes and
once more on its own extraction, in place of release 1.2's second round
(Harborage-MIE Specification, clock structure and power sections). Nothing
changes at the pins (Harborage-MIE Interface, section 1). One `make signoff`
from a fresh clone of `26b1769` with an empty build folder (run r25,
8 threads) rebuilt every level and revision to GDS and gave

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

with flat timing, the own checks, the checks of the metal change, the clock
power and hold cells of each revision and the hand-off views of all three
revisions, and make ended with status 0 after 90 minutes
(`runs/r25_release.rst`). The workload power fell from 130.6 to 63.6 mW in
the base. Most of that saving rests on the SRAMs' abstract Liberty views,
which charge their whole clock energy on every edge, enabled or not; a
compiled memory spends far less in a deselected cycle, so the figures are
estimates and the saving in silicon is smaller. One target stays open in
`signoff/pending`: the core_clk insertion of at most 280 ps (327.6 ps at the
base's registers at SS). The sign-off's DRC of the top reads a sample of 76
of the die's 378 windows of 10 um in each revision; run r25 adds two more
draws a revision (`make drc-sample`), all six runs passed DRC, and with the sign-off's own sample they covered 129 of the 378 windows in the base and 131 in the final and in the metal revision. The RTL of the base
changed in its SRAM wrappers alone (LANES = 3); the final and the metal
revision are that RTL with the patches in `eco/`. Open from earlier
releases, and stated in `runs/function_checks.rst`: three mutants of the
APB bridge's armed flag survive in every revision and one of the tag read
enable in every revision (newly drawn in the base), each with its reason, and no
bench case drives a draining slot's coarse line into a context slot held by
another chunk. The scan capture cycle is neither timed nor simulated, and a
capture cycle can write the map and the position powers, which software
loads again after a scan test. Figures through an SRAM are estimates. The
reviews left faults open (Harborage-MIE Design Review, sections 3 and 4):
the early taps give only part of the input-port registers their lead (C1),
no spare stands within 30 um of the result ports' ready buffers, so the
metal change adds a wire of that length to the ready nets (M1), and no bench
case writes STATUS during a core reset (M7). The SRAM branches on the trunk's
end (C4) now hang on six feeds (G4).

Pictures of the spare clusters of the final (`doc/images/mie_spares.png`)
and of the nets that the metal change routed again
(`doc/images/mie_metal_nets.png`) are made from run r23's layouts.

## Targets

Each figure of release 1.3 is that of run r25 (`runs/r25_release.rst`,
sources of commit `26b1769`), and each of release 1.2 that of run r23
(commit `876f0b6`); the runs are recorded in `runs/` (`runs/runs.csv` and
one record for each run).

| Target | Goal | Base 1.3 | Final 1.3 | Metal 1.3 | Release 1.2 (base / final / metal) | Source |
|---|---|---|---|---|---|---|
| Workload power (estimate) | at most 72.0 / 73.0 / 73.0 mW (1.3) | 63.6 mW | 63.0 mW | 63.0 mW | 130.6 / 131.1 / 131.1 mW | sign-off power |
| Clock network power | at most 2.48 / 2.95 mW (1.3) | 2.45 mW | 2.76 mW | 2.76 mW | 5.55 / 6.27 / 6.27 mW | sign-off power, `make power-report` |
| Hold-repair cells in the top | at most 3,736 / 4,022 (1.1's bounds) | 2,997 | 3,297 | 3,297 | 3,990 / 3,669 / 3,669 | `make power-report` |
| core_clk insertion at the registers over both levels, SS | at most 280 ps (1.1) | 260.9 to 327.6 ps (SRAM pins from 249.6), open | 264.3 to 340.0 ps, open | 264.4 to 340.0 ps, open | 266.7 to 338.0 / 271.5 to 353.1 / 271.5 to 353.1 ps | `make clock-report` |
| Setup at SS, 5% OCV, 0.943 ns | WNS >= 0 | +96.9 ps; flat +92.5 ps | +82.0 ps; flat +76.9 ps | +75.8 ps; flat +71.2 ps | +16.7 / +65.1 / +61.4 ps | sign-off, `make flat-timing` |
| Hold at SS and FF | >= 0 | +2.1 ps; flat +2.1 ps | +3.4 ps; flat +3.4 ps | +3.4 ps; flat +3.4 ps | +5.3 / +3.0 / +3.0 ps | sign-off, `make flat-timing` |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps | same block | same block | same | sign-off of `mie_gfmul` |
| Placed cells over all levels | about 52,000 | 59,419 | 61,705 | 61,705 | 60,355 / 61,740 / 61,740 | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | 494, 1.97%, 25.4 um | 468, 1.71%, 25.3 um | 20 used, farthest 29.2 um | 494 / 598 / 21 used | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 49 nets; M2 to M7 and V1 to V6 changed | 0, 0, 0, 0; 49 nets | sign-off frozen, `make mie_metal-record` |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | same | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | 99.5% / 99.0% | same | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 29 / 17 | 29 / 18, 29 / 17, 29 / 17 | sign-off mutants, `runs/function_checks.rst` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% final | 261.36 x 130.68 um, 43.38% | same outline, 44.54% | 44.54% | 43.90% / 44.95% / 44.95% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | same | sign-off goals |
| SLVT share of cells | <= 32% | 2.92% | 3.42% | 3.42% | 2.44% / 2.97% / 2.97% | `make vt-share` |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 36.8 to 57.2 ps | 39.1 to 54.2 ps | 39.1 to 54.1 ps | 40.5 to 59.9 / 40.8 to 57.4 / 40.9 to 57.5 ps | `make clock-report` on extraction |
| Port-register window | within 5% of the period of the mean | 40.4 of 47.15 ps | 43.9 of 47.15 ps | 43.9 of 47.15 ps | 37.0 ps (base) | sign-off clocks |
| Scan | 16 chains, core chains within 10% | 501 to 502 flops, all shift | 542 to 543, all shift | 542 to 544, the new register in a core chain, all shift | same | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | same | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.18% / 0.66%; partition 0.45% | 1.15% / 0.86% | 1.15% / 0.86% | 1.96% / 1.95% / 1.95% (VDD) | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | sign-off, `make drc-sample` |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | frozen table on the final passes; pin order equal | same | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS | r25 |

Insertion, port window and the SRAM figures are read on the sign-off's
extracted parasitics. Power and drop rest on the SRAMs' typical Liberty
views and the specification's macro powers, and are estimates. The
hold-repair figure counts the cells that hold repair placed in the top.
The base's setup, which fell from +39.0 ps in release 1.1 to +16.7 ps in
release 1.2 on mac_ready to u_format.line_credit[0], is +96.9 ps: that loss
was hold padding on the ready nets, which the eco stage added after the
spare flops joined the clock structure (`runs/r25_release.rst`).

## Test

CI runs `.ci/run`, which calls

    make -j2 test THREADS=8

It runs the function checks of both levels, of the final revision, of the
metal revision and of the speed grade with the sign-off command (lock,
design, bench, coverage, mutants), the model self-test, the flow through
global placement of both levels and of the speed grade's top (from the
base's start, so the base is routed too), an equivalence proof of each
top's and the partition's last netlist against the RTL, a four-state reset
check of the RTL and the synthesized netlists, the early sign-off of each
level on its placed DEF, the speed grade's two levels included, and the
floorplan checks. Two jobs run at a time, so the function checks run beside
the flow. `make model` runs the protocol model checks. `make signoff` builds
`mie_gfmul`, the base, the final, the metal revision, `mie_gfmul_fast` and
`mie_fast` to GDS and runs their sign-off, flat timing, the own checks, the
checks of the metal change (`make metal-reach-check`, `make
metal-derive-check`), its record, the clock power and hold cells of each
top (`make power-report-base` and the like) and the hand-off views (`make
handoff-base`, `handoff-final`, `handoff-metal`, `handoff-fast`); neither is
part of CI. `make path-classes` times the speed grade's paths by class of
endpoint. Builds run at 8 threads, the count at which every recorded layout
was made.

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
| `eco/` | the RTL and testbench patches of the final and of the metal revision |
| `tb/` | top-level and multiplier testbenches |
| `tests/` | known-answer vectors (`tests/cases/`) and the own check benches |
| `model/` | reference model and its self-test; protocol models in `model/protocol/` |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, the final's floorplan, the metal change, the hand-off views |
| `scripts/` | the project's own checks, pictures and tables |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, design review, final and metal revision records, integration notes, pin order |
