# harq_engine

harq_engine is the hybrid-ARQ type-II soft-combining engine of a free-space
optical link bridge. It combines every transmission of a HARQ process into
that process's 1,024-LLR mother codeword in a six-macro SRAM soft buffer,
replays the combined codeword to the decoder, and runs the transmit side of
the same protocol for the encoder: ten beats sent, six parity beats kept,
two more sent for each far-end NACK. It is one flat level on ASAP7 at
1.0 GHz, closed to a long-life grade (1.05 aging derate, 60 ps data and
35 ps clock transition at SS, clock trunks on M6 and M7).

![Placed layout](doc/img/layout.png)

The picture is the placed database of run 01, drawn by flow/layout_image.py.

**Status: not signed off.** The full design is placed at 1.0 GHz and meets
functional setup at SS with every derate. A trial clock tree and route of
the RTL before the protocol fixes closed without overflow or router
violations. The routed layout of the current RTL, GDS, the hand-off views
and the full sign-off run are the next work, and no `signoff` run of the
whole configuration has been made yet (runs/ records what was run).

## Targets and results

The following table gives each target against the measured figure and the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS with OCV, aging and uncertainty | 1.0 GHz | +42.6 ps setup after placement (ideal clocks, placement parasitics) | commit f2c52e5, `make place` |
| Replay latency, last west beat to first decoder beat | 6 cycles or fewer | 5 | commit cced4de, `make bench` (test=workload) |
| Verdict to ACK/NACK at the west edge | 4 cycles or fewer | 3 | commit cced4de, `make bench` (test=workload) |
| Decoder feed, uncontended | 1,000 rows per kcycle | 1,000 | commit cced4de, `make bench` (test=workload) |
| Modulator stream with NACKs | 1,000 beats per kcycle | 1,000 | commit cced4de, `make bench` (test=workload) |
| SLVT share of instances | 32% or less | 14.6% of 39,436 logic cells after placement | commit f2c52e5, `make slvt-share` |
| Starting utilization | 52% | 52.00% | commit f2c52e5, `make outline-check` |
| Outline, height over width | 1.3 | core 95.58 x 124.20 um (1.299), die 100.98 x 131.22 um (1.299) | commit f2c52e5, `make outline-check` |
| Cells (planned 49,000) | 98,000 at most | 33,602 after synthesis, 39,436 after placement | commit f2c52e5, `make place` |
| Clock insertion delay | 350 ps or less | 351.9 ps at SS on estimates, trial tree on the RTL before cced4de (over) | runs/03_clock_tree |
| Clock skew | 80 ps or less | 96.5 ps at SS on estimates, same trial tree (over) | runs/03_clock_tree |
| Static IR drop per rail | 3% or less | not yet measured | |
| Routing, signals on M1 to M7 | no overflow, no violation | trial route on the RTL before cced4de: no overflow, 0 router violations, +16.3 ps setup at SS, +8.9 ps hold at FF (OpenRCX); layer report not yet run | runs/04_route |

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`, Yosys, Verilator and Icarus Verilog. `make model`
also needs Debian's rumur package.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through global placement with `signoff run --early` and the floorplan and scan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement, each stage saved in build/flow/ |
| `make model` | The two Murphi models (outside CI) |
| `make checks` | The project's own measurements (scan shift, four-state, clock tree, layers, SLVT, outline) |
| `make signoff` | Rebuild from a clean checkout and run the whole sign-off |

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
| runs/ | The run table and the records of decisive runs |
