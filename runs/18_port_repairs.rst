.. ======================================================================
.. 18_port_repairs.rst : RTL repairs of five port defects, trial layout
.. ======================================================================

===================================================
Run 18: repairs of five port defects, trial layout
===================================================

Run 18 holds the RTL change that repairs five defects at the ports, the
testbench cases that fail before it, and a trial layout of the new RTL.
The layout is not a release run: it started from a clean clone of main at
6c439d6 with the new RTL as a trial commit (609b18a, the RTL of b164872
and 302dbe3 byte for byte), and it had not reached sign-off when the
session ended.

1 Defects and cases
===================

Each defect has a case in the testbench that fails on the RTL of 6c439d6
and passes on the repaired RTL (b164872, 302dbe3). The failure lines are
those of the bench on 6c439d6.

.. code-block:: text

   apb_reset    pslverr_write_at_release  register 01c reads 00000015 after a write that ended with pslverr
   reset_sweep  apb_reset_behind_core     9 cycles from apb_clk edge 1, APB reset 12.0 ns behind:
                                          the replay does not have the rotation of the reset configuration
   transmit     retx_cut_by_abort         beat 1 of A's RV1 on tx_* 22 cycles after A was aborted
   verdict      release_removes_queued    11 beats of process 6 on dec_* after its release
   transmit     late_ack_after_abort      A, B and C on processes 0, 0 and 0; the NACK for C sent no RV1
   transmit     abort_with_none_idle      the hold of process 7 ended 1 cycles after the abort

The transmit failures were seen with each case run alone, because the whole
test=transmit run on 6c439d6 fails earlier, where an abort hands its own
process the next codeword. The order check of one process's queued
replays was seen to fail on a copy of replay_feed that grants the newer of
two queued replays first ("replay 4 of process 6 (tag 0) sent before its
older replay 3 (tag 3)").

The following table gives the function checks of main after the change.

===========================================  ======================================================
Check                                        Result
===========================================  ======================================================
`signoff run --only lock,design,bench,       bench 12 of 12 runs, 99.69% of lines, 99.59% of
coverage,mutants`, clean clone of 6499dc4    branches, mutants 28 of 30 and 20 of 20 (survivors 8
                                             and 24, as before)
.ci/run, clean clone of 6499dc4              CI EXIT 0 in 16.5 min, beside the trial layout
Bench with the RTL's assertions              12 of 12 runs, no assertion fired (separate Verilator
                                             build with --assert, outside the repository)
`make model`                                 protocol 6,427,472 states in 133 s, pipeline 4,089,592
                                             states in 267 s, no error
`make equiv-retx_state` (mutant 24)          proved by k-induction in 159 s
`make equiv-weighted_gate` (mutant 8)        proved by k-induction in 4,163 s after the miter
                                             correction below; its selftest fails, as it must
Reference model --check                      76 of 76 cases (19 fail on the model of 6c439d6)
===========================================  ======================================================

The miter of mutant 8 failed at its first step on main before two
corrections: it did not connect rx_datapath's new process_released input,
and its common start state left out replay_feed's head tags, which came
with the replay queue of 3169dce and have no reset.

2 Layout
========

The trial ran `make final views` at the pinned thread counts. Its first
make stopped in 4_3_shift:

.. code-block:: text

   cts: slew pass 2, 27 nets over 25.0 ps, 1 drivers upsized, 1 drivers cloned, 0 trunks repeated
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts_shift.tcl, 44 EST-0104

A clone in the last slew pass changes the netlist after the last
estimate, and repair_timing -hold then refuses the stale parasitics.
cts_shift.tcl now estimates them again before its report and repair
(550511b), and make went on from 4_3_shift in the same clone. Every later
stage ran once. The following table gives the flow's own timing reports
(setup at SS, hold at FF, func mode).

===================  =========  ========  ===============================
Stage                Setup ps   Hold ps   Note
===================  =========  ========  ===============================
4_2_repair           +12.9      +13.9     after the post-tree repair
5_1_grt              +14.4      +15.0     after the global-route repair
5_2_route            +26.7      +11.9     0 router violations
5_3_eco              +26.2      +11.9     first ECO round
5_4_eco              -10.5      +11.9     second ECO round, 2 paths fail
5_5_eco              -10.5      +11.9     test-control repair
===================  =========  ========  ===============================

The setup miss after 5_4_eco is one path, from the receive timer of
process 7 through the release and the replay grant to the read enable of
soft-buffer macro 3 (macro 0 is the second failing endpoint). Read from
the RTL, it runs through the other-NDI release (beat_release), which sees
the state that a timer expiry leaves in the same cycle, and so it existed
before the change. The new process_released input of replay_feed only
feeds the pending register. After 5_3_eco the same path had +26.2 ps with a
transition of 70.1 ps at the flop's D pin, over the 60 ps limit. The second
round repaired that transition with two BUFx2 on the wire, and the arrival
grew from 1,140.5 to 1,182.0 ps. The round's repair_design and
repair_timing ran on wire-load estimates (EST-0027, "no estimated
parasitics"), so its repair_timing found no setup violation. Timing reports
of 5_3_eco and 5_4_eco by flow/timing_report.tcl with the long-life set-up
(outside make, two threads) gave the same figures as the flow.

.. code-block:: text

   5_3_eco   arrival 1140.5 ps, slew 70.1 ps at D   slack  +26.2 ps
   5_4_eco   ... wire32075/Y (BUFx2) 1144.7, wire32074/Y (BUFx2) 1177.1
             arrival 1182.0 ps, slew 37.2 ps at D   slack  -10.5 ps

The trunk pass left 24 of 331 trunk nets over the layer report's
allowance, with 134 trunk cells under strap pairs and 175 close pairs of
trunk cells, close to release 1.2's 25 of 328 (CLOCK_PLACE is off).

3 Not run
=========

The session ended in 5_6_keepout, so 5_6_repair, 6_finish, the views,
the sign-off run, the project's own checks on the final layout, the layer
report and the power and IR figures of the new RTL were not run. No
release was made. The setup miss of 5_4_eco is the next work: a repair of
that transition that keeps the path's slack (a larger driver in place of
the two BUFx2, or a repair on the extracted parasitics) has to be found
before a clean `make signoff` can pass.
