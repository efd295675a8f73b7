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

*Routed base top (run r18): the SRAM band in the north, the three lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2.*

## Status

Release 1.0 is commit `4fc8661`. Both revisions are signed off: one
`make signoff` from a fresh clone of that commit with an empty build folder
(run r18, 55 minutes at 8 threads) rebuilt `mie_gfmul`, the base top and the
final top to GDS and gave

    SIGNOFF PASS mie_gfmul: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_final: 30 passed; not applicable: antenna, rebuilt, faults, record

and flat timing over both levels, the project's own checks of both revisions
and the hand-off views of both passed. The RTL of the base is frozen at commit
`e29e471` (LANES = 3), and the final is that RTL with the patches in `eco/`.
The final's frozen table holds its outline, pins, pin order and macro places
to the base's. `signoff/pending` is empty. Open, and stated in
`runs/function_checks.rst`: three mutants of the APB bridge's armed flag
survive in both revisions and one of the tag read enable in the final, each
with its reason, and no bench case drives a draining slot's coarse line into
a context slot held by another chunk. The scan capture cycle is neither timed
nor simulated. Figures through an SRAM are estimates.

## Targets

Each figure is that of the release run r18 (`runs/r18_release.rst`), which
repeated runs r11 (partition), r16 (base) and r17 (final) exactly; the runs
are recorded in `runs/` (`runs/runs.csv` and one record for each run).

| Target | Goal | Base | Final | Source (run r18, commit 4fc8661, unless stated) |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 0.943 ns | WNS >= 0 | +53.9 ps; flat +55.8 ps | +54.2 ps; flat +55.4 ps | sign-off, `make flat-timing` |
| Hold at SS and FF | >= 0 | +2.3 ps; flat +2.3 ps | +4.0 ps; flat +4.0 ps | sign-off, `make flat-timing` |
| Partition setup / hold | >= 0 | +147.8 / +7.5 ps | same block | sign-off of `mie_gfmul` |
| Cells at synthesis over all levels (top and four partition copies), SRAMs aside | nearest 48,000 picks LANES | 47,938 without buffers and ties, 47,964 with them (LANES = 3; with 4, 56,517 with buffers and ties, run r10 at 7056271) | 49,633 without buffers and ties, 49,659 with them | sign-off size; `make trial` for r10 |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | 22.623 GB/s, key rotated in the window | sign-off bench |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10, asserted | 6 / 10, asserted | `test=r4_latency` |
| Coverage, lines / branches | >= 90% | 99.5% / 98.9% | 99.5% / 98.9% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 17 | sign-off mutants, `runs/function_checks.rst` |
| Outline and utilization over all levels | 2:1; 44% base, at most 48% final | 261.36 x 130.68 um, 44.14% | same outline, 45.49% | `make utilization` |
| Die area (locked goal) | 33,980 to 34,330 um² | 34,155 um² | 34,155 um² | sign-off goals |
| SLVT share of cells | <= 32% | 0.61% | 0.69% | `make vt-share` |
| SRAM clock pins before their flops | 35 to 65 ps at SS | 43.6 to 55.2 ps | 43.7 to 54.4 ps | `make clock-report` |
| Scan | 16 chains, core chains within 10% | 16, 501 to 502 flops, all shift | 16, 542 to 543 flops, all shift | `make scan-shift` |
| Four-state reset check | no control output unknown | RTL and netlists pass | netlists pass | `make reset-xcheck(-netlist)` |
| Power, workload run | | 127.6 mW (estimate) | 127.9 mW (estimate) | sign-off power |
| Static IR drop | 2.5% top, 0.5% partition | top 1.42% / 0.88%; partition 0.40% | top 1.82% / 0.84% | sign-off ir |
| DRC, LVS | stock-block classes only | pass | pass | sign-off |
| Identity with the base | pins, order, outline, macros | | frozen table passes; pin order equal | sign-off frozen, `make pin-order-check` |
| Sign-off verdict | SIGNOFF PASS at every level | PASS (partition PASS) | PASS | r18 |

Power and drop rest on the SRAMs' typical Liberty views and the
specification's macro powers, and are estimates.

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
