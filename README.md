# harq_engine

harq_engine is the hybrid-ARQ type-II soft-combining engine of a free-space
optical link bridge. It combines every transmission of a HARQ process into
that process's 1,024-LLR mother codeword in a six-macro SRAM soft buffer,
replays the combined codeword to the decoder, and runs the transmit side of
the same protocol for the encoder: ten beats sent, six parity beats kept,
two more sent for each far-end NACK. It is one flat level on ASAP7 at
1.0 GHz, closed to a long-life grade (1.05 aging derate, 60 ps data and
35 ps clock transition at SS, clock trunks on M6 and M7).

![Routed layout](doc/img/layout.png)

The picture is the final routed layout of run 07 (build/flow/6_final.def),
drawn by flow/layout_image.py: the six soft-buffer macros in two columns,
the parity macro in the south-west, and the M1 to M7 wiring.

**Status: not signed off.** `make signoff` has run end to end on the full
design in both modes (run 07). Every sign-off check passes on its own
figures except two, which stand in signoff/pending: setup misses 1.0 GHz
at SS by 18.2 ps on two endpoints, and 107 data pins are over the 60 ps
transition limit at SS. Two of the project's own checks fail too: five
clock-tree pins are over 35 ps, and 66 clock trunk nets keep some wire off
M6 and M7. The RTL is frozen at commit cced4de. An incremental ECO for the
setup and slew misses (flow/eco_incr.tcl, not yet a stage of the flow)
stopped in detailed routing on both tries of 2026-12-26 (runs/07_signoff).

## Targets and results

The following table gives each target against the measured figure and the
run that gave it. runs/ holds the record of each run; run 07 used the
flow scripts as of commit dddd962.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS with OCV, aging and uncertainty | 1.0 GHz | -18.2 ps setup, 2 endpoints (over) | run 07, `make signoff` |
| Hold at every corner | 0 ps or more | +11.1 ps at FF | run 07, `make signoff` |
| Data transition at SS | 60 ps | 107 pins over, worst 264 ps (over) | run 07, `make signoff` |
| Replay latency, last west beat to first decoder beat | 6 cycles or fewer | 5 | run 07, `make signoff` (bench, test=workload) |
| Verdict to ACK/NACK at the west edge | 4 cycles or fewer | 3 | run 07, `make signoff` (bench, test=workload) |
| Decoder feed, uncontended | 1,000 rows per kcycle | 1,000 | run 07, `make signoff` (bench, test=workload) |
| Modulator stream with NACKs | 1,000 beats per kcycle | 1,000 | run 07, `make signoff` (bench, test=workload) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | run 07, `make signoff`; also in CI |
| Clock insertion delay, every corner and mode | 350 ps or less | 299 ps at SS, 237 at TT, 206 at FF | run 07, `make clock-check` |
| Clock skew, every corner and mode | 80 ps or less | 68 ps at SS, 56 at TT, 51 at FF | run 07, `make clock-check` |
| Clock tree pin transition | 35 ps or less | 5 of 6,392 pins over, worst 75.5 ps at SS (over) | run 07, `make clock-check` |
| Clock trunks on M6 and M7 | every trunk net | 66 of 328 trunk nets with wire off M6/M7, worst 12 um (over) | run 07, `make layer-report` |
| Static IR drop per rail | 3% or less | VDD 1.69%, VSS 2.93% | run 07, `make signoff` |
| SLVT share of instances | 32% or less | 11.61% of 56,136 logic cells | run 07, `make slvt-share` |
| Starting utilization | 52% | 52.00% | run 07, `make outline-check` |
| Outline, height over width | 1.3 | core 95.580 x 124.200 um (1.2994), die 100.980 x 131.220 um (1.2995) | run 07, `make outline-check` |
| Cells (planned 49,000) | 98,000 at most | 33,595 after synthesis, 56,136 placed with tap, fill and decap | run 07, `make signoff` |
| Routing, signals on M1 to M7 | no overflow, no violation | no overflow, 0 router violations, DRC and LVS clean | run 07, `make signoff` |
| Scan | 16 chains, each shifts | 16 chains, 5,252 flops, 273 to 332 each, all pass | run 07, `make scan-sim` |
| Control outputs after reset | none unknown | 0 of 9 on the RTL and on the final netlist | run 07, `make four-state four-state-netlist` |

The outline for the limits is the one above: core 95.580 x 124.200 um at
(2.700, 3.510) and die 100.980 x 131.220 um, from 52% starting utilization
with the height 1.3 times the width (specification, section 8.1).

## RTL freeze

The RTL is frozen at commit cced4de, the last commit that changed rtl/ and
the RTL of runs 06 and 07. From then on a change to rtl/ needs a reason from
a report, a review finding or a failing test, named in its commit. No run
since has called for one: the misses above are in the layout.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and KLayout.
`make model` also needs Debian's rumur package.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through global placement with `signoff run --early` and the floorplan and scan check |
| `make` | The whole flow: GDS, final netlist and SPEF, and the LEF, Liberty and SDC views, each stage saved in build/flow/ |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | The whole flow, then `signoff run` on every check in both modes, then every own check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks` | The project's own measurements on the final layout: scan shift, four-state (RTL and netlist), clock tree (SS, TT and FF, func and shift), layers, SLVT, outline |
| `make checks-selftest` | Each own check on a broken copy, where it must fail |
| `make model` | The two Murphi models (outside CI) |

A stage is redone when the content of its scripts or inputs changes. The
stage groups run at pinned thread counts (placement 8, tree 4, routing 12),
those of run 07; a rebuild from a clean checkout was not compared with run
07 in this session. The stages of run 07 from the tree to sign-off took
about two and a half hours on this machine, most of it in the two
detailed routes.

## Sign-off and own checks

The machine's `signoff` command is the sign-off, and only SIGNOFF PASS is
signed off. signoff/pending lists what is not met, with its figure. The
project's own scripts (scripts/) measure what signoff does not: the clock
tree's insertion delay, skew and pin transition at every corner and mode,
the clock trunk layers, the SLVT share, the outline and utilization, and
the scan chains. Each was seen to fail on a broken copy (`make
checks-selftest`).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the macro models |
| tb/ | The self-checking top-level testbench |
| model/ | The transaction-level reference model |
| formal/ | The Murphi protocol and pipeline models |
| flow/ | Synthesis settings, constraints, the long-life set-up and the stage scripts |
| scripts/ | The project's own checks |
| signoff/ | The sign-off configuration, the locked limits and the pending list |
| doc/ | Specification, interface, design review and integration notes |
| runs/ | The run table, runs/signoff.csv and the records of decisive runs |
