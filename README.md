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

*Routed base top of release 1.2 (run r23): the SRAM band in the north, the
three lanes and the position multiplier in the middle row, the monitor
keep-out between the position multiplier and lane 2. The clock nets alone are
drawn in `doc/images/mie_clock.png`.*

## Status

Release 1.2 is commit `876f0b6`; release 1.1 was commit `905fb5f` (run r21)
and release 1.0 commit `4fc8661` (run r18). Release 1.2 puts a pool of spare
cells into the base layers of both revisions and makes one functional change
of the final in metal and via layers alone, as a third revision, the metal
revision (`mie_metal`): ID reads 0x4D49_4503 and STATUS bit 2, KEY_REFUSED,
records a refused line or MAC (Harborage-MIE Interface, section 17). The
spares stand in clusters of 26 cells, placed by query after global placement
so that every register outside the SRAM pin channels has one within 26 um
(Harborage-MIE Specification, sections 15 and 16). The metal change is a
scripted stage on the final's routed database: it derives the change register
by register from the patched RTL, maps it onto the spare masters, binds each
gate to the nearest free spare, joins the new register to a scan chain and
routes the touched nets again. The final's SRAM clock window, which release
1.1 missed, is met in both revisions, now judged on the sign-off's
extraction. One `make signoff` from a fresh clone of `876f0b6` with an empty
build folder (run r23, 8 threads) rebuilt every level and revision to GDS
and gave

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mie_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

with flat timing, the own checks, the checks of the metal change and the
hand-off views of all three revisions, and make ended with status 0
after 95 minutes (`runs/r23_release.rst`). Three
targets are open and stand in `signoff/pending` with their figures and
causes: the insertion of at most 280 ps and the workload power of release
1.1, and the base's hold buffers, which release 1.1 had at half of release
1.0's and which rose to 3,993 (53%) in this release. The RTL of the base is
frozen at commit `e29e471` (LANES = 3); the final and the metal revision are
that RTL with the patches in `eco/`. Open from earlier releases, and stated
in `runs/function_checks.rst`: three mutants of the APB bridge's armed flag
survive in every revision and one of the tag read enable in the final and
the metal revision, each with its reason, and no bench case drives a
draining slot's coarse line into a context slot held by another chunk. The
scan capture cycle is neither timed nor simulated. Figures through an SRAM
are estimates. The reviews of the clock structure and of the spare cells
left faults open (Harborage-MIE Design Review, sections 3 and 4): the early
taps give only part of the input-port registers their lead, the SRAM taps
hang on the trunk's end without repeaters, and no spare stands within 30 um
of the result ports' ready buffers, so the metal change adds a wire of that
length to the ready nets.

Pictures of the spare clusters of the final (`doc/images/mie_spares.png`)
and of the nets that the metal change routed again
(`doc/images/mie_metal_nets.png`) are made from run r23's layouts.

## Targets

Each figure of release 1.2 is that of run r23 (`runs/r23_release.rst`,
commit `876f0b6`), and each of release 1.1 that of run r21 (commit
`905fb5f`); the runs are recorded in `runs/` (`runs/runs.csv` and one record
for each run).

| Target | Goal | Base 1.2 | Final 1.2 | Metal 1.2 | Release 1.1 (base / final) | Source |
|---|---|---|---|---|---|---|
| core_clk insertion at the registers over both levels, SS | at most 280 ps (1.1) | 266.7 to 338.0 ps, open | 271.5 to 353.1 ps, open | 271.5 to 353.1 ps, open | 246 to 339 / 248 to 348 ps (placement estimate) | `make clock-report` |
| Hold buffers in the top (cells placed by hold repair) | at most half of 1.0's (1.1) | 3,993, 53%, open | 3,675, 46% | 3,675 | 2,501 / 3,684 | routing stages' repair |
| Power, workload run (estimate) | not above 1.0's | 130.6 mW, clock 5.55 mW, open | 131.1 mW, clock 6.27 mW, open | 131.1 mW, open | 130.1 / 130.7 mW | sign-off power |
| Setup at SS, 5% OCV, 0.943 ns | WNS >= 0 | +16.7 ps; flat +15.8 ps | +65.1 ps; flat +61.6 ps | +61.4 ps; flat +58.9 ps | +39.0 / +74.2 ps | sign-off, `make flat-timing` |
| Hold at SS and FF | >= 0 | +5.3 ps; flat +5.3 ps | +3.0 ps; flat +3.0 ps | +3.0 ps; flat +3.0 ps | +4.7 / +2.9 ps | sign-off, `make flat-timing` |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps | same block | same block | +149.8 / +7.5 ps | sign-off of `mie_gfmul` |
| Cells at synthesis over all levels, SRAMs aside | nearest 48,000 picks LANES | 48,315 without buffers and ties | 49,268 | 49,296 with buffers and ties (final 49,294) | same | sign-off size, `scripts/count_cells.tcl` |
| Placed cells over all levels | about 52,000 | 60,355 | 61,740 | 61,740 | 58,225 / 60,995 | `make cell-counts` |
| Spare pool in the top | at least 1.5%, register within about 30 um | 494, 1.90%, 26.0 um | 598, 2.19%, 26.1 um | 21 used, farthest 28.9 um | none | `make cell-counts`, spare stage |
| Metal change | cells added, removed, moved, resized 0; M8, M9, V7, V8 unchanged | | | 0, 0, 0, 0; 49 nets; M2 to M7 and V1 to V6 changed | | sign-off frozen, `make mie_metal-record` |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | 6 / 10, asserted | same | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | 99.5% / 99.0% | same | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 17 | 29 / 17 | same | sign-off mutants, `runs/function_checks.rst` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% final | 261.36 x 130.68 um, 43.90% | same outline, 44.95% | 44.95% | 43.39% / 44.73% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | 34,155 um² | same | sign-off goals |
| SLVT share of cells | <= 32% | 2.44% | 2.97% | 2.97% | 2.30% / 2.91% | `make vt-share` |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 40.5 to 59.9 ps | 40.8 to 57.4 ps | 40.9 to 57.5 ps | 35.4 to 59.4 / 27.7 to 60.0 ps (estimate) | `make clock-report` on extraction |
| Scan | 16 chains, core chains within 10% | 501 to 502 flops, all shift | 542 to 543, all shift | 542 to 544, the new register in chain 11, all shift | same | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | netlists pass | same | `make reset-xcheck(-netlist)` |
| Static IR drop, VDD / VSS | 2.5% top, 0.5% partition | 1.96% / 1.26%; partition 0.45% | 1.95% / 1.21% | 1.95% / 1.21% | 1.80% / 2.06% (VDD) | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | pass | sign-off |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | frozen table on the final passes; pin order equal | same | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | PASS | r23 |

The 1.2 insertion and SRAM figures are read on the sign-off's extracted
parasitics, those of 1.1 on the placement estimate, which read the far SRAM
pins up to 18 ps late (Harborage-MIE Specification, section 9.4). Power and
drop rest on the SRAMs' typical Liberty views and the specification's macro
powers, and are estimates. The hold-buffer figure counts the cells that hold
repair placed in the top, as the records of release 1.0 do.

## Test

CI runs `.ci/run`, which calls

    make test

It runs the function checks of both levels, of the final revision and of the
metal revision with the sign-off command (lock, design, bench, coverage, mutants), the model
self-test, the flow through global placement of both levels, an equivalence
proof of each level's last netlist against the RTL, a four-state reset check
of the RTL and the synthesized netlists, the early sign-off of each level on
its placed DEF, and the floorplan check. `make model` runs the protocol model
checks. `make signoff` builds `mie_gfmul`, the base, the final and the metal
revision to GDS and runs their sign-off, flat timing, the own checks, the
checks of the metal change (`make metal-reach-check`, `make
metal-derive-check`), its record and the hand-off views (`make
handoff-base`, `handoff-final`, `handoff-metal`); neither is part of CI. Builds run
at 8 threads, the count at which every recorded layout was made.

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
