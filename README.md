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

The picture is the final layout of run 12 (build/flow/6_final.def), drawn
by flow/layout_image.py: the six soft-buffer macros in two columns, the
parity macro in the south-west, and the M1 to M7 wiring. Runs 13 and 16
rebuilt the same layout from clean checkouts.

**harq_engine 1.2 is commit 0c05cd5**, the latest release, which holds the
flow, the tests and the models of run 16. Against release 1.1 it times
shift mode in the timing report and the clock-tree check with scan_en
cased, on a build-time copy of the kit's sequential Liberty whose clock
gates pass the clock (specification, section 7.2), sweeps the core reset
over every core_clk cycle of the transfer loop in test=reset_sweep, and
models the decoder's verdict obligation as the interface document states
it. Its layout is release 1.1's. Run 16, `make signoff
SIGNOFF_ARGS=--record` from a clean clone with an empty build/, gave
SIGNOFF PASS at harq_engine with 28 checks passed, the rebuilt check among
them, and `signoff run --release` on its build gave SIGNOFF PASS with 29.
Its make began at 0014045, whose last router stage was a trial, and the
checkout was fast-forwarded to 0c05cd5 before that stage, the only one
whose inputs differ, ran (runs/16_release.rst). **The block is not signed
off**, because the project's own checks all pass but the layer report,
which finds 82 of 328 clock trunk nets with wire off M6 and M7 beyond the
allowance against the long-life rule of trunks on M6 and M7 only. The
item stands in signoff/pending with its figure and cause (section "Open
items"). harq_engine 1.1 is commit c51e6a7 (runs 12 and 13) and 1.0 is
commit ac22060 (run 10).

Main has moved on from release 1.2 in four ways, none yet through a
clean build to sign-off (runs/17_trunk_cells.rst, runs/18_port_repairs.rst):

- The last router work runs as two stages in separate openroad sessions
  with the trunks held as FIXED wire, first with keep-outs round them and
  then without (specification, section 9.1). On run 12's ECO database
  (trial 17a) it leaves 25 of 328 trunk nets over the allowance
  against 82, worst segment 2.13 um against 12.09 um, and moves no trunk.
  `make signoff` in that trial's build gave SIGNOFF PASS with 29 checks
  passed, and every own check but the layer report passed
  (runs/17a_layer_report.rst).
- flow/clock_place.tcl can place the trunk cells clear of the M6 strap
  pairs and of each other after each tree stage (CLOCK_PLACE=1). It
  leaves 6 of 328 trunk nets over at the trunk pass against 25 (trial
  17b), but the clean build with it (run 17, meant as release 1.3)
  stopped in the keep-out stage with DRT-1231, a scan-flop pin without an
  access point, so the setting is off by default.
- The testbench drives two and four completions of one process behind an
  unstarted replay, rows combined into a replay under way and a replay
  that is empty when queued but not when it starts, and the reference
  model reads rows at each read. The RTL of release 1.2 sends one replay
  where the interface document queues two (test=verdict), and commit
  3169dce changed replay_feed for that test (section "RTL freeze").
- Five defects at the ports are repaired in one RTL change, each with a
  bench case that fails before it: APB writes answered with PSLVERR, the
  order of the two resets at power-up, a cancelled retransmission's second
  beat, queued replays kept at a receive-timer release, and a late ACK
  after two aborts (section "RTL freeze"). The documents, the reference
  model and the protocol model follow them.

## Targets and results

The following table gives each target against the measured figure of run
16, the clean-checkout sign-off of release 1.2, whose figures equal those
of runs 12 and 13 (runs/16_release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS with OCV, aging and uncertainty | 1.0 GHz | +14.2 ps setup (+132.4 ps at TT) | run 16, `make signoff` |
| Hold at every corner, both modes | 0 ps or more | +9.7 ps at FF, +20.6 ps at TT | run 16, `make signoff` |
| Data transition at SS, TT and FF | 60 ps | 0 pins over, worst 53.8 ps at SS | run 16, `make signoff` |
| Replay latency, last west beat to first decoder beat | 6 cycles or fewer | 5 | run 16, `make signoff` (bench, test=workload) |
| Verdict to ACK/NACK at the west edge | 4 cycles or fewer | 3 | run 16, `make signoff` (bench, test=workload) |
| Decoder feed, uncontended | 1,000 rows per kcycle | 1,000 | run 16, `make signoff` (bench, test=workload) |
| Modulator stream with NACKs | 1,000 beats per kcycle | 1,000 | run 16, `make signoff` (bench, test=workload) |
| Coverage | 90% of lines and branches | 99.68% of lines, 99.57% of branches (main at 6499dc4: 99.69%, 99.59%) | run 10 and run 11 (12 bench runs); main's in its CI run; also in CI |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30), 100% of control; the 2 survivors proved invisible at the ports (`make equiv`); main at 6499dc4 the same, with the same survivors 8 and 24 (both proved again on its RTL, see "Open items") | run 11; main's in its CI run |
| Clock insertion delay, every corner and mode | 350 ps or less | 303 ps at SS, 241 at TT, 209 at FF | run 16, `make clock-check` |
| Clock skew, every corner and mode | 80 ps or less | 72 ps at SS, 60 at TT, 55 at FF | run 16, `make clock-check` |
| Clock tree pin transition | 35 ps or less | worst 29 ps at SS, 25 at TT, 24 at FF | run 16, `make clock-check` |
| Clock trunks on M6 and M7 | every trunk net | 82 of 328 trunk nets with wire off M6/M7 beyond the allowance, worst segment 12.1 um (over; 107 in run 10; 25, worst 2.13 um, with main's two-session router stage on run 12's ECO database and SIGNOFF PASS) | run 16, `make layer-report`; trial 17a for 25 |
| Static IR drop per rail | 3% or less | VDD 1.67%, VSS 2.93% | run 16, `make signoff` |
| Power, test=workload at TT | none set | 59.5 mW, 49.3 mW of it in the macros (38.8 from their Liberty, 10.5 estimated) | run 16, `make signoff` |
| SLVT share of instances | 32% or less | 11.90% of 54,412 logic cells | run 16, `make slvt-share` |
| Starting utilization | 52% | 52.00% | run 16, `make outline-check` |
| Outline, height over width | 1.3 | core 95.580 x 124.200 um (1.2994), die 100.980 x 131.220 um (1.2995) | run 16, `make outline-check` |
| Cells (planned 49,000) | 98,000 at most | 33,595 after synthesis, 54,412 placed without fill (cell area 6,524.3 um2) | run 16, `make signoff` |
| Routing, signals on M1 to M7 | no overflow, no violation | no overflow, 0 router violations, routing, DRC and LVS checks clean | run 16, `make signoff` |
| Scan | 16 chains, each shifts | 16 chains, 5,252 flops, 273 to 332 each, all pass | run 16, `make scan-sim` |
| Control outputs after reset | none unknown | 0 of 9 on the RTL and on the final netlist | run 16, `make four-state four-state-netlist` |

The timing report of the release run, at the aging derate in both modes,
is runs/16_timing_report.rst, and its per-net layer report of the clock
nets is runs/16_layer_report.rst; both are generated from run 16's reports
(run 12's stand in runs/12_timing_report.rst and runs/12_layer_report.rst,
where shift mode was not yet timed with scan_en cased). The shift sessions
give check_setup clean and sign-off's shift figures, +595.9 ps of setup
at SS and +9.7 ps of hold at FF.

The outline for the limits is the one above: core 95.580 x 124.200 um at
(2.700, 3.510) and die 100.980 x 131.220 um, from 52% starting utilization
with the height 1.3 times the width (specification, section 8.1).

## Open items

- **Clock trunk layers** (the project's layer report, signoff/pending):
  82 of 328 trunk nets keep wire off M6 and M7 beyond the allowance in
  release 1.2, worst segment 12.09 um. The flow routes the trunks alone,
  with M2 to M5 blocked outside a window round each trunk pin, and holds
  them while the other nets route, which leaves 25 nets over. The router
  does not judge corner and end-of-line spacing against held wire, so
  release 1.2's last pass routes with no net held and moves some trunks
  below M6 again. Trunks held as FIXED wire in that pass left three
  corner-spacing misses that sign-off found (run 14), and keep-outs round
  them stalled the router within one session (run 15). Main's two-session
  stage leaves 25 over, worst segment 2.13 um, with SIGNOFF PASS and every
  other own check passing on run 12's ECO database (trial 17a, in a copy
  of run 16's build with release 1.2's RTL, not a clean checkout), the
  best signed-off figure so far. Of the 25 nets over after the trunk pass,
  18 have two cells whose trunk pins stand within 0.9 um, so that their
  windows meet, and 11 a pin under an M6 strap pair. Moving the trunk
  cells out of both cases (CLOCK_PLACE=1) leaves 6, in three classes: two
  nets bridged by the windows of another trunk net's cells, three with a
  pin under an M5 strap pair or an M7 strap, and one cell that found no
  place clear of an M6 strap pair. With that placement the keep-out stage
  stopped with DRT-1231 on a pin away from every trunk. It stops the same
  way without keep-outs and without FIXED trunks, so rerouting the nets
  beside the trunks on that placement triggers it, and its cause in the
  placement was not found (runs/17_trunk_cells.rst). The target is still missed after
  this fifth method, and the block is not signed off.
- **Main not yet built to sign-off.** The RTL changes of 3169dce,
  b164872 and 302dbe3, the two-session router stage and the new bench
  cases have not been through a clean `make signoff`. Trial run 18 laid
  out main's RTL from a clean clone of a trial commit with the same RTL
  (runs/18_port_repairs.rst) and reached 5_6_keepout without sign-off.
  Its setup at SS was +26.7 ps after detailed routing and -10.5 ps after
  the second ECO round, whose transition repair put two BUFx2 on the path
  from a receive timer to a soft-buffer read enable.
  views/ still holds release 1.2's abstract, which sign-off's rebuilt
  check will compare against main's next build, so the release run needs
  `make copy-views` and a commit before `signoff run --release`.
- **Equivalence proofs on main's RTL.** `make equiv` proves both
  survivors on 6499dc4's RTL (mutant 24 in 159 s, mutant 8 in 4,163 s)
  once mutant 8's miter connects the new process_released input and
  includes replay_feed's head tags in its common start state (1103c64).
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

## RTL freeze

The RTL was frozen at commit cced4de, the RTL of runs 06 to 17. From then
on a change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit. The first such change follows release
1.2: test=verdict (case replay_queue_case) showed replay_feed merging a
transmission completed behind an unstarted replay of its process into that
replay, and the replay queue of specification section 4.5 replaced its
single pending bit. Five defects at the ports were then repaired in one
change, each with the case of the testbench that fails on the RTL before
it (6c439d6) and passes after:

| Defect | Repair | Case |
|---|---|---|
| An APB write answered with PSLVERR at the end of the APB reset still landed | apb_regs: a write, a W1C and the fresh flag act only without PSLVERR | test=apb_reset, pslverr_write_at_release |
| With apb_rst_n a few ns behind core_rst_n, the core's first loop could load the APB half's power-up contents | u_apb_rst_core_sync brings apb_rst_n into the core domain, and the core's half of the loop holds while it is asserted | test=reset_sweep, apb_reset_behind_core |
| A cancelled retransmission sent its second beat with a later codeword | tx_path: any cancel drops the pending second beat | test=transmit, retx_cut_by_abort |
| A receive-timer release kept the process's queued replay | proc_ctrl passes every release to replay_feed, which empties the queue | test=verdict, release_removes_queued |
| A late ACK for an aborted codeword released the codeword two NDI toggles later | tx_table: an aborted process is HELD for TX_TIMEOUT cycles | test=transmit, late_ack_after_abort and abort_with_none_idle |

The RTL of main (commits b164872 and 302dbe3 over 3169dce) has passed the
bench, coverage and mutants (99.69% of lines, 99.59% of branches,
28 of 30 and 20 of 20 mutants, `signoff run --only
lock,design,bench,coverage,mutants` on a clean clone of 6499dc4) and both
Murphi models (specification, section 5.4). Its layout is trial run 18
(runs/18_port_repairs.rst), which has not reached sign-off.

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
log and view equal to run 12's. Run 16 took 3 h 16 min from an empty
build/ to the end of the own checks on this machine, with trial router
runs and CI sharing it, and its stages 10,394 s, most of it in detailed
routing and the ECO rounds.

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
