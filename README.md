# Harborage-MIE

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel. It
computes a Carter-Wegman MAC over GF(2^64) for every written line or 4 KB chunk
and verifies read lines and chunks against the MAC that the memory controller
fetched with them. It is built on ASAP7 for a 1.0604 GHz core clock (0.943 ns)
in two levels: the hardened multiplier `mie_gfmul`, placed once for each of the
three hash lanes and once as the position multiplier, and the top `mie` with
its 15 SRAM macros, on an outline of 261.36 x 130.68 um. Two revisions share
that outline, its pins, macro places and power grid: the base, and the final,
which adds live key rotation. The specification is in `doc/specification.rst`,
the ports and registers in `doc/interface.rst`, the reviews in
`doc/design_review.rst`, the final's changes in `doc/final_revision.rst` and
the notes for chip integration in `doc/integration.rst`.

<img src="doc/images/mie_route.png" alt="Routed top level" width="480">

*Routed base top of release 1.1 (run r21): the SRAM band in the north, the
three lanes and the position multiplier in the middle row, the monitor
keep-out between the position multiplier and lane 2. The clock nets alone are
drawn in `doc/images/mie_clock.png`.*

## Status

Release 1.1 is commit `905fb5f`; release 1.0 was commit `4fc8661` (run r18).
Release 1.1 replaces the stock clock tree of 1.0 by a clock structure built
from the placed design (specification, clock structure section): a root at
the core_clk pin, a repeated trunk to a centre, regions, taps and leaves
grouped by location, every clock gate copied to its groups of registers,
early taps for the registers behind the input ports, SRAM pins and
partition pins fed ahead by their offset and insertion, and a shallower tree
in `mie_gfmul`. One `make signoff` from a fresh clone of `905fb5f` with an
empty build folder (run r21, 57 minutes at 8 threads) rebuilt `mie_gfmul`,
the base top and the final top to GDS and gave

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record

and flat timing over both levels and the hand-off views of both revisions
passed. The project's own checks passed but for the SRAM clock window of
the final revision, where 4 of 23 SRAM clock pins lie 27.7 to 34.2 ps before
their flops against the floor of 35 ps, so `make signoff` ended with status 1. Three targets of release 1.1 are open and
stand in `signoff/pending` with their figures and causes: the insertion of
at most 280 ps (246 to 339 ps in the base), the workload power of at most
release 1.0's (130.1 and 130.7 mW against 127.6 and 127.9 mW) and that SRAM
window. The hold-buffer target is met in both revisions. The RTL of the base is frozen at commit
`e29e471` (LANES = 3), and the final is that RTL with the patches in `eco/`.
Open from release 1.0, and stated in `runs/function_checks.rst`: three
mutants of the APB bridge's armed flag survive in both revisions and one of
the tag read enable in the final, each with its reason, and no bench case
drives a draining slot's coarse line into a context slot held by another
chunk. The scan capture cycle is neither timed nor simulated. Figures through
an SRAM are estimates. The review of the clock structure left two faults
open (Harborage-MIE Design Review, section 3): the early taps give only part
of the input-port registers their lead, and the SRAM taps hang on the trunk's
end without repeaters. Commits after `905fb5f` change documents, run records, the
pending list, two comments of the clock stage and one message of the clock
diagnosis.

## Targets

Each figure of release 1.1 is that of run r21 (`runs/r21_release.rst`, commit
`905fb5f`), and each of release 1.0 that of run r18 (commit `4fc8661`); the
runs are recorded in `runs/` (`runs/runs.csv` and one record for each run).

| Target | Goal | Base 1.1 | Final 1.1 | Release 1.0 (base / final) | Source |
|---|---|---|---|---|---|
| core_clk insertion at the registers over both levels, SS | at most 280 ps (1.1) | 246 to 339 ps, open | 248 to 348 ps, open | 358 to 419 / 388 to 448 ps | `make clock-report` |
| Hold buffers in the top (cells placed by hold repair) | at most half of 1.0's | 2,501 (3,040 HB cells), 33% | 3,684 (4,106 HB cells), 46% | 7,473 (7,547) / 8,044 (8,134) | routed DEF, `make cell-counts` |
| Power, workload run (estimate) | not above 1.0's | 130.1 mW, clock 5.20 mW, open | 130.7 mW, clock 5.81 mW, open | 127.6 / 127.9 mW, clock 2.48 / 2.95 mW | sign-off power |
| Setup at SS, 5% OCV, 0.943 ns | WNS >= 0 | +39.0 ps; flat +34.8 ps | +74.2 ps; flat +66.3 ps | +53.9 / +54.2 ps | sign-off, `make flat-timing` |
| Hold at SS and FF | >= 0 | +4.7 ps; flat +4.7 ps | +2.9 ps; flat +3.6 ps | +2.3 / +4.0 ps | sign-off, `make flat-timing` |
| Partition setup / hold | >= 0 | +149.8 / +7.5 ps | same block | +147.8 / +7.5 ps | sign-off of `mie_gfmul` |
| Cells at synthesis over all levels (top and four partition copies), SRAMs aside | nearest 48,000 picks LANES | 48,315 without buffers and ties (LANES = 3) | 49,268 without buffers and ties | 47,938 / 49,633 | sign-off size |
| Placed cells over all levels | about 52,000 | 58,225 | 60,995 | 62,961 / 65,643 | `make cell-counts` |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | 22.623 GB/s, key rotated in the window | 22.623 GB/s | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | same | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | same | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 17 | same | sign-off mutants, `runs/function_checks.rst` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% final | 261.36 x 130.68 um, 43.39% | same outline, 44.73% | 44.14% / 45.49% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | same | sign-off goals |
| SLVT share of cells | <= 32% | 2.30% | 2.91% | 0.61% / 0.69% | `make vt-share` |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 35.4 to 59.4 ps | 27.7 to 60.0 ps, 4 pins under 35 ps, open | 43.6 to 55.2 / 43.7 to 54.4 ps | `make clock-report` |
| Scan | 16 chains, core chains within 10% | 16, 501 to 502 flops, all shift | 16, 542 to 543 flops, all shift | same | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | same | `make reset-xcheck(-netlist)` |
| Static IR drop | 2.5% top, 0.5% partition | top 1.80% / 1.26%; partition 0.45% | top 2.06% / 1.71% | 1.42% / 1.82% (VDD) | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | pass | sign-off |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | same | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | PASS | r21 |

Power and drop rest on the SRAMs' typical Liberty views and the
specification's macro powers, and are estimates. The hold-buffer figure
counts the cells that hold repair placed, as the records of release 1.0 do;
the HB cells of the top, which include a few that other repair placed, are in
brackets.

## Test

CI runs `.ci/run`, which calls

    make test

It runs the function checks of both levels and of the final revision with the
sign-off command (lock, design, bench, coverage, mutants), the model
self-test, the flow through global placement of both levels, an equivalence
proof of each level's last netlist against the RTL, a four-state reset check
of the RTL and the synthesized netlists, the early sign-off of each level on
its placed DEF, and the floorplan check. `make model` runs the protocol model
checks. `make signoff` builds `mie_gfmul`, the base and the final to GDS and
runs their sign-off, flat timing, the own checks and the hand-off views
(`make handoff-base`, `make handoff-final`); neither is part of CI. Builds run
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
| `eco/` | the final revision's RTL and testbench patches |
| `tb/` | top-level and multiplier testbenches |
| `tests/` | known-answer vectors (`tests/cases/`) and the own check benches |
| `model/` | reference model and its self-test; protocol models in `model/protocol/` |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage, the final's floorplan, the hand-off views |
| `scripts/` | the project's own checks, pictures and tables |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, design review, final revision, integration notes, pin order |
