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

<img src="doc/images/mie_place.png" alt="Top level after placement" width="480">

*Top level after placement (run r06): SRAM band in the north, three lanes and
the position multiplier in the middle row, the monitor keep-out between the
position multiplier and lane 2.*

## Status

The base revision is not signed off. The RTL, testbench, constraints and flow
are complete for the base and both levels are placed; routing, GDS and whole
sign-off runs are not done yet. Every miss that is known stands in
`signoff/pending`.

## Targets

Each figure names the commit of the design and the run that produced it; the
runs are recorded in `runs/`.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.943 ns, WNS >= 0 | top +91.5 ps placed, +38.2 ps behind the clock tree; partition +195.3 ps placed, +129.1 ps behind the tree | 7056271, r10 and r09 |
| Hold at SS and FF | >= 0 | partition +7.6 ps; top -12 ps behind the clock tree (open) | 7056271, r09 |
| Cells at synthesis over all levels | nearest 48,000 (LANES) | 47,724 (LANES = 3), 56,517 (LANES = 4) | 7056271, r10 |
| Throughput, workload run | >= 22.6 GB/s | 22.623 GB/s | bench `test=workload`, 00c91db |
| Line / chunk result latency | <= 7 / <= 10 cycles | 6 / 10 cycles (LANES = 3) | bench `test=r4_latency` |
| Utilization over all levels, base | 44% | 43.0% placed; 45.25% behind the clock tree | r10; `make utilization` |
| SLVT share of cells | <= 32% | 0.53% | `make vt-share`, runs/own_checks.rst |
| Scan | 16 chains, core chains within 10% | 16 chains, core 501 to 502 flops | `make scan-shift`, runs/own_checks.rst |
| Static IR drop | 2.5% top, 0.5% partition | not run | |
| DRC, LVS | stock-block classes only | not run | |

## Test

CI runs `.ci/run`, which calls

    make test

It runs the function checks of both levels with the sign-off command (lock,
design, bench, mutants), the model self-test, the flow through global placement
of both levels, an equivalence proof of each level's last netlist against the
RTL, a four-state reset check of the RTL and the synthesized netlists, the early
sign-off of each level on its placed DEF, and the floorplan check.
`make model` runs the protocol model checks and `make signoff` the whole
sign-off; neither is part of CI.

## Tools

The project needs the `signoff` command (sign-off), OpenROAD, Yosys, Verilator,
Python 3 and rumur (Debian package, for `make model`). The tools that run
synthesis, layout, simulation and equivalence, their versions and the step each
one runs are listed in `tools/README.rst`; everything that names them lives in
`tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAM models in `rtl/models/` |
| `tb/` | top-level and multiplier testbenches |
| `model/` | reference model and its self-test; protocol models in `model/protocol/` |
| `tests/cases/` | known-answer vectors written by the reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review |
