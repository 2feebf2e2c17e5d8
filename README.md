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

The picture is the final layout of run 24 (build/flow/6_final.def), drawn
by flow/layout_image.py: the six soft-buffer macros in two columns, the
parity macro in the south-west, and the M1 to M7 wiring.

**Main is signed off.** Run 24, `make signoff SIGNOFF_ARGS=--record`
at 3669193 from a clean clone with an empty build/ (runs/24_layout.rst),
laid out main's RTL with the checks after the last ECO round. Its
sign-off passed every check but rebuilt, which compared the views that
views/ held until run 24's were committed (f619178); `signoff run
--release` on its build at f619178 then gave SIGNOFF PASS. Setup is
+21.7 ps at SS and hold +11.1 ps at FF, data transition is 0 pins over
(worst 57.0 ps at SS), the outline is the one fixed at the RTL freeze,
and the clock skew at SS is 56 ps. The layer report of the clock trunks
still fails (signoff/pending, section "Open items"). The latest release
is harq_engine 1.2, commit 0c05cd5 (run 16), with SIGNOFF PASS and the
same layer-report item open; 1.1 is c51e6a7 (runs 12 and 13) and 1.0 is
ac22060 (run 10).

Against release 1.2, main changes the following, all in run 24's layout:

- The RTL: the replay queue (3169dce), five defects at the ports and one
  of the transfer loop, each with a bench case that fails before its
  repair (section "RTL freeze").
- The floorplan keeps the outline of the RTL freeze instead of deriving
  it from each netlist's area, which moved the die to 13,369 um2 in run
  20 (runs/20_clean_build.rst).
- Each macro clock buffer is fed from the input net of its register leaf
  buffer, which took the core_clk skew at SS from 90 ps (run 20) to 56 ps.
- The last router work runs as two stages with the trunks held as FIXED
  wire, first with keep-outs round them (stopped after 16 router
  iterations) and then without (specification, section 9.1), and a last
  ECO round (5_7_eco) repairs what those stages leave. The ECO rounds
  time the nets that they change on placement estimates under the
  extraction (runs/19_eco_estimates.rst) and repair transitions with 20%
  in hand. The last round also sizes up each scan flip-flop whose output
  net is over that target, since the resizer may not size scan flops
  (5d8eb4e, runs/23_layout.rst).
- Three stages follow the last ECO round, since it routes with the trunks
  held and the router does not judge corner spacing against them
  (3669193; specification, section 9.1): the router's checker over the
  area of every net that the round changed, a route of each net in a
  fault against a trunk round keep-outs on the trunk wire beside it, and
  a fresh route of what is left with the checker run again, which stops
  the make on any fault against a trunk left. In run 24 the first stage
  found one such fault and the last found none left. `make
  check-corner-fault` runs the last stage on a finished build's
  last-round database with nothing repaired, where it must stop; on run
  24's build it stopped on that fault.
- flow/clock_place.tcl can place the trunk cells clear of the M6 strap
  pairs (CLOCK_PLACE=1, off by default, run 17).

No ECO or metal-change scripts or patches were made for the layouts of
releases 1.0 to 1.2. Their stages are those of the flow at each release
commit. One patch stays outside the build and CI:
runs/23_trunk_corner_trial.patch, a repair of faults against a trunk
inside the last ECO round's own session, which applies to flow/eco.tcl
at 5d8eb4e; the flow does not use it.

## Targets and results

The following table gives each target against the measured figure of run
24, the clean-checkout build of main (runs/24_layout.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS with OCV, aging and uncertainty | 1.0 GHz | +21.7 ps setup, on dec_ready to a clock-gate enable of the output FIFO | run 24, `make signoff` |
| Hold at every corner, both modes | 0 ps or more | +11.1 ps at FF | run 24, `make signoff` |
| Data transition at SS, TT and FF | 60 ps | 0 pins over, worst 57.0 ps at SS, 40.1 ps at TT, 37.6 ps at FF | run 24, `make signoff` |
| Replay latency, last west beat to first decoder beat | 6 cycles or fewer | 5 | run 24, `make signoff` (bench, test=workload) |
| Verdict to ACK/NACK at the west edge | 4 cycles or fewer | 3 | run 24, `make signoff` (bench, test=workload) |
| Decoder feed, uncontended | 1,000 rows per kcycle | 1,000 | run 24, `make signoff` (bench, test=workload) |
| Modulator stream with NACKs | 1,000 beats per kcycle | 1,000 | run 24, `make signoff` (bench, test=workload) |
| Coverage | 90% of lines and branches | 99.69% of lines, 99.59% of branches | run 24, `make signoff`; also in CI |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30), 100% of control (20 of 20); survivors 8 and 24, proved invisible at the ports on 6499dc4's RTL (`make equiv`); on main's RTL only mutant 24 was proved again | run 24, `make signoff`; also in CI |
| Clock insertion delay, every corner and mode | 350 ps or less | 288 ps at SS, 227 at TT, 197 at FF | run 24, `make clock-check` |
| Clock skew, every corner and mode | 80 ps or less | 56 ps at SS, 45 at TT, 40 at FF | run 24, `make clock-check` |
| Clock tree pin transition | 35 ps or less | worst 29 ps at SS, 26 at TT, 25 at FF | run 24, `make clock-check` |
| Clock trunks on M6 and M7 | every trunk net | **24 of 324 trunk nets with wire off M6/M7 beyond the allowance** (missed), worst segment 2.79 um, stubs 1.31 um per pin against 1.00 | run 24, `make layer-report` |
| Static IR drop per rail | 3% or less | VDD 1.88%, VSS 2.93% | run 24, `make signoff` |
| Power, test=workload at TT | none set | 59.57 mW | run 24, `make signoff` |
| SLVT share of instances | 32% or less | 12.05% of 54,074 logic cells | run 24, `make slvt-share` |
| Starting utilization | 52% | 52.54% in the outline of the RTL freeze | run 24, `make outline-check` |
| Outline, height over width | 1.3 | core 95.580 x 124.200 um (1.2994), die 100.980 x 131.220 um (1.2995), 13,250.6 um2 | run 24, `make outline-check`, sign-off goals |
| Cells (planned 49,000) | 98,000 at most | 34,016 after synthesis, cell area 6,544.0 um2 | run 24, `make signoff` |
| Routing, signals on M1 to M7 | no overflow, no violation | no overflow and 0 router violations; sign-off's routing, DRC and LVS checks clean | run 24, `make signoff` |
| Scan | 16 chains, each shifts | 16 chains, 5,261 flops, 273 to 333 each, all pass | run 24, `make scan-sim` |
| Control outputs after reset | none unknown | 0 of 9 on the RTL and on the final netlist | run 24, `make four-state four-state-netlist` |

The timing report of run 24, at the aging derate in both modes, is
runs/24_timing_report.rst, and its per-net layer report of the clock nets
is runs/24_layer_report.rst; both are generated from run 24's reports
(release 1.2's stand in runs/16_timing_report.rst and
runs/16_layer_report.rst). The shift sessions give +597.9 ps of setup at
SS and +11.1 ps of hold at FF. `signoff run --release` on run 24's build
at f619178, with its views committed, gave SIGNOFF PASS with 29 checks
passed, the rebuilt, routing and record checks among them.

The outline for the limits is the one above: core 95.580 x 124.200 um at
(2.700, 3.510) and die 100.980 x 131.220 um, from 52% starting utilization
with the height 1.3 times the width (specification, section 8.1).

## Open items

- **Clock trunk layers** (the project's layer report, signoff/pending):
  24 of 324 trunk nets keep wire off M6 and M7 beyond the allowance in
  run 24, worst segment 2.79 um (82 of 328 in release 1.2, worst segment
  12.09 um). The flow routes the trunks alone, with M2 to M5 blocked
  outside a window round each trunk pin, and holds
  them while the other nets route, then holds them as FIXED wire in two
  last router stages, with keep-outs round them and then without. The
  nets left over are those that the trunk pass leaves: pins of two cells
  within 0.9 um, so that their windows meet, and pins under an M6 strap
  pair. Moving the trunk cells out of both cases (CLOCK_PLACE=1) leaves 6
  of 328 at the trunk pass, but with that placement the keep-out stage
  stopped with DRT-1231 on a pin away from every trunk, and its cause in
  the placement was not found (runs/17_trunk_cells.rst). The target is
  still missed after this fifth method, and the item stays open in
  signoff/pending.
- **Equivalence proofs on main's RTL.** `make equiv` proves both
  survivors on 6499dc4's RTL (mutant 24 in 159 s, mutant 8 in 4,163 s)
  once mutant 8's miter connects the new process_released input and
  includes replay_feed's head tags in its common start state (1103c64).
  Main's RTL adds the transfer-loop change of 4018c64 in cdc_bridge.
  `make equiv-retx_state` proves mutant 24 again on it (a clean clone of
  d908c11, PASS by k-induction); mutant 8's proof, about 70 minutes, was
  not run again.
- The replay tag is 2 bits, so the decoder must answer each replay before
  the fourth later transmission of its process completes, counting empty and
  removed replays (interface document, section 4.3; test=tag_wrap).
- Timing through the macros, their power and the IR drop rest on the
  typical-only fakeregfile Liberty (doc/integration.rst, section 10).
- Known weaknesses: the ECO's count of misses includes the fanout limit;
  the proof of mutant 8 assumes a common start state, and the proofs and
  the Murphi models run outside CI; the pipeline Murphi model queues at
  most two replays of a process with a one-bit tag, to stay within five
  minutes; VSS IR drop is 2.93% against 3%; sign-off's DRC samples 36 of
  154 windows; test=reset_sweep sweeps one kind of first loop after a
  release, and nothing in the bench checks which states it reaches; the
  bench model's paths that allow either outcome when it cannot tell
  whether a replay has started are reached by no run.
- Weaknesses of the port repairs and their cases: apb_reset_behind_core
  starts from a running loop, not a random power-up (the bench sets no
  flop inside the block), and its sweep meets the defect's window of about
  1 ns in 2 of 198 rounds on the RTL before the repair; random runs never
  drop an out-of-sequence beat 0, which only abort_with_none_idle drives;
  the bench's HELD timing is calibrated to the RTL (one cycle, with a
  margin of four); the hold after an abort protects only while TX_TIMEOUT
  covers the far end's answer (integration notes, section 8); a first beat
  chosen before an ACK can still follow it by four cycles (interface
  document, section 6.2); signoff's Verilator build of the bench leaves
  the RTL's assertions out, so they were run only in a separate Verilator
  build of 6499dc4's bench and RTL with --assert, outside the repository
  (12 of 12 runs passed, no assertion fired); nothing in
  the repository runs the reference model's --check (76 cases, all pass,
  by hand); and the pipeline Murphi model takes 334 s at two threads,
  over model.mk's 300 s limit, and passes at its four.
- Weaknesses of the transfer-loop repair and of runs 22 and 23: counter_after_core_reset
  sweeps the core reset from one apb_clk edge on which the acknowledge
  rises, over 90 ns (one and a half loops) at one phase of the two clocks,
  and fails in 6 of its 360 starts on the RTL before the repair; the bench
  model's check that enc_ready is high while a process is idle waits, for
  up to four cycles, until a tentative assignment is seen on tx_* (in 21
  runs this changed a check's outcome only at mixed seed 2, cycles 1845
  and 1846); the four-state check of the final netlist sees scan_out
  unknown in 57 of 400 samples, which it reports as information, where
  run 20 saw none; the last ECO round sizes scan flip-flops only in that
  round and only by their slew at SS.
- Weaknesses of the checks after the last round: the router's checker
  runs only within 2 um of the wire of each net that the round changed,
  so a neighbour that the router's repair rerouted further away is not
  checked; faults of the checker that name no trunk are printed but do
  not stop the make (in run 24 it printed 456 such markers in the areas
  that it checked, and sign-off's routing check found no fault); and the nets
  that the DRC repair stages reroute are not checked this way, but only
  routed round keep-outs.

## RTL freeze

The RTL was frozen at commit cced4de, the RTL of runs 06 to 17. From then
on a change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit. The first such change follows release
1.2: test=verdict (case replay_queue_case) showed replay_feed merging a
transmission completed behind an unstarted replay of its process into that
replay, and the replay queue of specification section 4.5 replaced its
single pending bit. Five defects at the ports were then repaired in one
change, each with the case of the testbench that fails on the RTL before
it (6c439d6) and passes after, and a sixth defect of the transfer loop
joined them before the layout:

| Defect | Repair | Case |
|---|---|---|
| An APB write answered with PSLVERR at the end of the APB reset still landed | apb_regs: a write, a W1C and the fresh flag act only without PSLVERR | test=apb_reset, pslverr_write_at_release |
| With apb_rst_n a few ns behind core_rst_n, the core's first loop could load the APB half's power-up contents | u_apb_rst_core_sync brings apb_rst_n into the core domain, and the core's half of the loop holds while it is asserted | test=reset_sweep, apb_reset_behind_core |
| A cancelled retransmission sent its second beat with a later codeword | tx_path: any cancel drops the pending second beat | test=transmit, retx_cut_by_abort |
| A receive-timer release kept the process's queued replay | proc_ctrl passes every release to replay_feed, which empties the queue | test=verdict, release_removes_queued |
| A late ACK for an aborted codeword released the codeword two NDI toggles later | tx_table: an aborted process is HELD for TX_TIMEOUT cycles | test=transmit, late_ack_after_abort and abort_with_none_idle |
| After a core reset, the first counter read without PSLVERR could return the count from before the reset | cdc_bridge: either reset clears the APB half of the transfer loop, so a request from before the core reset is never captured (4018c64) | test=reset_sweep, counter_after_core_reset (fails on fe30a28 in 6 of 360 starts) |

The RTL of main (4018c64 and b164872, 302dbe3 over 3169dce) has passed
the bench, coverage and mutants in run 24's sign-off (99.69% of lines,
99.59% of branches, 28 of 30 and 20 of 20 mutants) and in `signoff run
--only lock,design,bench,coverage,mutants` on a clean clone of 5ca9822.
Both Murphi models (specification, section 5.4) were run on 6499dc4's RTL
and not again. Its layout is run 24 (runs/24_layout.rst, over runs 22
and 23 in runs/22_layout.rst and runs/23_layout.rst).

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and KLayout.
`make model` also needs Debian's rumur package.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through global placement with `signoff run --early` and the floorplan and scan check |
| `make` | The whole flow: GDS, final netlist and SPEF, and the LEF, Liberty (SS, TT, FF) and SDC views, each stage saved in build/flow/ |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | The whole flow, then `signoff run` on every check in both modes, then every own check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make copy-views` | Copies the LEF and the three Liberty views into views/, where they are committed and sign-off's rebuilt check compares them |
| `make timing-report` | Setup at SS, hold at FF and both at TT in both modes on the final layout's extraction, one session each, into build/flow/reports/ |
| `make checks` | The project's own measurements on the final layout: scan shift, four-state (RTL and netlist), clock tree (SS, TT and FF, func and shift), trunk layers, SLVT, outline |
| `make check-corner-fault` | The last corner stage on a finished build's last-round database with nothing repaired, where it must stop |
| `make checks-selftest` | Each own check, and the long-life set-up with its clock-gate Liberty copy, on a broken copy, where it must fail |
| `make model` | The two Murphi models (outside CI) |
| `make equiv` | Proofs that mutants 8 and 24 change no port (SBY, smtbmc z3, about an hour, outside CI) |
| `make equiv-selftest` | Each proof's miter on a mutant that changes the ports, where it must fail |

`make CLOCK_PLACE=1 ...` turns on the trunk-cell placement of
flow/clock_place.tcl after each tree stage, which is off by default (run
17). A stage is redone when the content of its scripts or inputs changes. The
stage groups run at pinned thread counts (placement 8, tree 4, routing 12).
A clean checkout rebuilt run 07's placement and clock tree byte for byte
(run 09), and runs 13 and 16 rebuilt release 1.1's layout with every stage
log and view equal to run 12's. Run 24's stages took 17,265 s from
synthesis to the views, most of it in detailed routing, the ECO rounds and
the DRC repair stages (the three corner stages 1,606 s), and its whole
`make signoff`, with the sign-off run and the own checks, took 5 h 11 min
of wall time.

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
| formal/ | The Murphi protocol and pipeline models, and the equivalence proofs of the two surviving mutants |
| flow/ | Synthesis settings, constraints, the long-life set-up and the stage scripts |
| scripts/ | The project's own checks |
| signoff/ | The sign-off configuration, the locked limits and the pending list |
| views/ | The block's abstract for integration: LEF and Liberty at SS, TT and FF, generated |
| doc/ | Specification, interface, design review and integration notes |
| runs/ | The run table, runs/signoff.csv and the records of decisive runs |
