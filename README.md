# Harborage-MIE

Harborage-MIE is the memory-integrity MAC engine of one HBM3 pseudo-channel. It
computes a Carter-Wegman MAC over GF(2^64) for every written line or 4 KB chunk
and verifies read lines and chunks against the MAC that the memory controller
fetched with them. It is built on ASAP7 for a 1.0604 GHz core clock (0.943 ns)
in two levels: the hardened multiplier `mie_gfmul`, placed once for each of the
three hash lanes and once as the position multiplier, and the top `mie` with
its 15 SRAM macros. The specification is in `doc/specification.rst`, the ports
and registers in `doc/interface.rst`, and the plan review in
`doc/design_review.rst`.

<img src="doc/images/mie_route.png" alt="Routed top level" width="480">

*Routed top level (run r12): the SRAM band in the north, the three lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2.*

## Status

The base revision is **not signed off**. The RTL is frozen at commit `e29e471`
(LANES = 3). Both levels are routed to GDS and have had a whole sign-off run in
both modes at SS, TT and FF. The partition `mie_gfmul` ends SIGNOFF PASS
(run r11). The top ended SIGNOFF OPEN (run r12); its netlist runs and power
have passed since (run r14), and two items remain open: the static drop, at
5.3% and 6.7% against its 2.5% share, and the layout's outline, which is still
the one used before the freeze (256.50 x 128.25 um, 45.65% utilization) rather
than the frozen 261.36 x 130.68 um. Both stand in `signoff/pending`. The final
revision (key rotation) is specified but not built.

## Targets

Each figure names the commit of the design and the run that produced it; the
runs are recorded in `runs/`.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 0.943 ns | WNS >= 0 | top +51.7 ps, partition +147.8 ps (sign-off); flat over both levels +52.8 ps | e29e471, r12, r11, r13 |
| Hold at SS and FF | >= 0 | top +3.0 ps, partition +7.5 ps; flat +3.0 ps | e29e471, r12, r11, r13 |
| Cells at synthesis over all levels | nearest 48,000 picks LANES | 47,724 (LANES = 3), 56,517 (LANES = 4) | 7056271, r10 |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | sign-off bench, e29e471 |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10 cycles, asserted in `test=r4_latency` | bench |
| Coverage, lines / branches | >= 90% | top 99.5% / 98.9%, partition 100% / 100% | runs/function_checks.rst |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 29 / 18 (17 in a run on a loaded machine, where one set-aside proof did not finish), partition 30 / 20 | runs/function_checks.rst |
| Utilization over all levels, base | 44% | 45.65% on 256.50 x 128.25 um (open); frozen outline 261.36 x 130.68 um derived | r12, `doc/specification.rst` 10.1 |
| SLVT share of cells | <= 32% | 0.57% | `make vt-share`, r12 |
| SRAM clock pins before their flops | about 50 ps (35 to 65) at SS | 46.2 to 55.1 ps | `make clock-report`, r12 |
| Scan | 16 chains, core chains within 10% | 16 chains plus the partition's, all shift | `make scan-shift`, r12 |
| Power, workload run | | top 127.6 mW (estimate: SRAM power from Liberty and the macro powers) | r14 |
| Static IR drop | 2.5% top, 0.5% partition | partition 0.40%; top VDD 5.34%, VSS 6.66% (open) | r11, r14 |
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS; top OPEN (ir; gatesim and power passed since, r14) | r11, r12, r14 |
| DRC, LVS | stock-block classes only | both levels pass | r11, r12 |

## Test

CI runs `.ci/run`, which calls

    make test

It runs the function checks of both levels with the sign-off command (lock,
design, bench, coverage, mutants), the model self-test, the flow through
global placement of both levels, an equivalence proof of each level's last
netlist against the RTL, a four-state reset check of the RTL and the
synthesized netlists, the early sign-off of each level on its placed DEF, and
the floorplan check. `make model` runs the protocol model checks and
`make signoff` builds both levels to GDS and runs the whole sign-off, flat
timing and the project's own layout checks; neither is part of CI.

## Tools

The project needs the `signoff` command (sign-off), OpenROAD and sta,
Yosys, Verilator, KLayout, Python 3 and rumur (Debian package, for
`make model`). The tools that run synthesis, layout, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`; everything that names them lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAM models in `rtl/models/` |
| `tb/` | top-level and multiplier testbenches |
| `tests/` | known-answer vectors (`tests/cases/`) and the own check benches |
| `model/` | reference model and its self-test; protocol models in `model/protocol/` |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, design review |
