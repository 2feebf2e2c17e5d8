.. ======================================================================
.. 11_test_items.rst : mutant survivors and the replay tag wrap
.. ======================================================================

==========================================
Run 11: mutant survivors and tag wrap test
==========================================

The mutants check of the frozen RTL left two survivors, and design review
finding M-4 (the 2-bit replay tag wrap) had no test. This run answers the
two survivors with proofs that they change no port, adds the bench run
test=tag_wrap, and repeats the bench, coverage and mutants checks. The RTL
is unchanged.

1 Survivors
===========

`signoff run signoff/harq_engine.toml --only mutants` reported the two
survivors as follows:

.. code-block:: text

   note: survivor 8 (all): rtl/clk_gate.sv:19: u_core_rst_sync.reset stuck at 0 in 'enable | reset',
         in the logic of u_rx_datapath.u_llr_weight.u_weighted_gate.gate_enable
   note: survivor 24 (all): rtl/proc_ctrl.sv:171: bit 1 of a constant inverted in 'state_mid = AWAIT_RETX;',
         in the logic of u_proc_ctrl.g_process[7].state_mid (Yosys's $mux, pin B, bit 1 of 2)

Survivor 8 stops the weighted-beat bank from clocking during reset. That
bank has no reset of its own, and every stage that reads it (the rotate
stage, and after it the add stage, the result register, the macro write and
the replay merge) takes a beat only after a weighted load, so its value
from before the first beat after a reset reaches no port. Survivor 24 moves
process 7 to RECEIVING instead of AWAIT_RETX after a failed verdict. The two
states differ only in accepting a later beat of the same RV, and a process
that awaits a retransmission already holds the last beat of its RV (beat 9
of RV0, beat 1 of RV1 to RV3), so no such beat exists after the header
check. No test can catch either one, so each has a proof instead.

1.1 Proofs
----------

`make equiv` builds a miter of the original and the mutated module for
each survivor and proves by k-induction (SBY, smtbmc z3) that their ports
agree in every cycle. The mutant is made by a sed script from the RTL, and
the make target checks that it changes exactly the module name and the
mutated line. Clock gates use the formal cell models of formal/icg_model.v,
and every input changes just after a rising edge of core_clk.

The following table gives each miter as run.

==============  ==========================================  ==============================================
Proof           Miter                                       Start and environment
==============  ==========================================  ==============================================
retx_state      proc_ctrl against its mutant, fed by one    Any two states, reset in the first two cycles,
                rx_ingress for the header                   then every input free, resets included
weighted_gate   rx_datapath against its mutant, fed by one  One common state, any, then every input free,
                proc_ctrl, macro contents cut out           resets included
==============  ==========================================  ==============================================

Both miters compare every port of the mutated module, so equal ports there
give equal ports at the top, where the rest of the design is the same. In
weighted_gate the six soft-buffer macros are cut: both copies of a macro
read one free value in every read, and the miter checks that they see the
same read enables and addresses, the same write enables and addresses,
and the same write data whenever a write is enabled. The invariants that
make the induction close are assertions of the miter, proved with the
ports.

1.2 Results
-----------

The following table gives the proof runs of the committed files (`make
equiv` and `make equiv-selftest`, one solver thread each, nice 10).

==============================  ====================================  ===============
Run                             Outcome                               Time
==============================  ====================================  ===============
equiv-retx_state                PASS, k-induction at depth 6          50 s
equiv-weighted_gate             PASS, k-induction at depth 4          3,360 s
equiv-retx_state-selftest       FAIL at the port assertion, step 11   124 s
equiv-weighted_gate-selftest    FAIL on an invariant, step 3          14 s
==============================  ====================================  ===============

Each selftest runs its miter on a mutant that does change the ports. For
retx_state it is AWAIT_VERDICT in place of AWAIT_RETX on process 7,
searched without the invariants to depth 30, and the search found a trace
in which fbo_* differ. For weighted_gate it is a weighted-beat bank that
never loads, run as the proof itself, whose base case failed.

Four tries on weighted_gate failed before the run above, and are kept here
because they shaped the miter:

- With the latch model of the clock gates that the four-state simulation
  uses, smtbmc gave no answer on the base case in 25 minutes, and the AIG
  back end of abc pdr refused the model for a false loop through GCLK.
  The formal cell model now holds the enable in a register on the falling
  edge, which is the same at every rising edge because enables change only
  just after one.
- The base case failed at step 1, because the common start state left out
  the enable register of the weighted gate itself.
- Induction at depth 3 failed twice, on traces whose first clock edge used
  an enable register value from before the trace, first with the
  mutant's gate open and the original's closed. The miter now asserts that
  the original's weighted gate is open whenever the mutant's is, and the
  proof runs at depth 4 (two core_clk cycles), where induction closes.
- Two runs of abc pdr on the miter were stopped after about 30 minutes
  each, without an answer.

Registers that both copies share in full are merged before the solver
(the keep attributes of the register copies are cleared for that), and the
free read value of each macro is one signal that drives both copies.

2 Replay tag wrap
=================

test=tag_wrap is a new bench run (tests/cases/model_tag_wrap.txt). It
holds back every verdict of codeword A on process 6 through RV0 to RV3,
then sends A's RV0 verdict, which is dropped (RX_UNEXPECTED plus 1). A new
codeword B then takes the fourth later replay, which carries A's RV0 tag
again. A's late verdict, sent now, is taken for B: fbo_* gives ACK for
process 6, RV0 with B's NDI although B was never decoded, and B's own
failing verdict that follows is dropped. This is the outcome that the
interface document states for a verdict given after the fourth later
replay (section 4.3).

The run also shows a case that the stated rule does not cover. The tag
steps for every transmission that completes, so also for an empty replay,
which sends nothing on dec_*. On process 5, A's RV0 replay is held back,
B's RV0 arrives with every beat erased (empty replay, NACK), and B's RV1,
RV2 and RV3 are replayed. A's verdict after B's RV3 replay, the third
later replay seen on dec_*, is taken for it: fbo_* gives ACK for process
5, RV3. A decoder that keeps the rule as written, counting the replays it
sees, can still have a verdict taken for the wrong replay. The same holds
for a queued replay removed unsent by a new codeword (section 4.2), whose
tag step is also never seen. The interface document needs to state the
rule in tag steps; the RTL is unchanged.

The new run passed in 2,424 cycles. It was seen to fail on two broken
copies built outside the repository:

.. code-block:: text

   expected value flipped (wrapped verdict expected to be dropped):
   BENCH FAIL at cycle 1616 (1616000): tag wrap, A's RV0 verdict after the wrap: process 6 sent RV0  ACK
   verdict matched on bit 1 of the tag only (rtl/proc_ctrl.sv copy):
   BENCH FAIL at cycle 849 (849000): tag wrap, A's RV0 verdict after three later replays: process 6 sent RV3  ACK

3 Bench, coverage and mutants
=============================

`signoff run signoff/harq_engine.toml --only bench,coverage,mutants -j 4`
(nice 10) passed all three checks. The following table compares it with
the mutants run on the bench before this change.

====================================  ================  ====================
Figure                                Before            After
====================================  ================  ====================
Bench runs passed                     11 of 11          12 of 12
RTL simulation, all runs              not run           1.6 s
Line coverage                         99.7% (run 07)    99.68%, 625 of 627
Branch coverage                       99.6% (run 07)    99.57%, 231 of 232
Mutants caught, all modules           28 of 30          28 of 30
Mutants caught, control logic         20 of 20          20 of 20
Survivors                             8 and 24          8 and 24, both proved
====================================  ================  ====================

The mutants check draws the same mutants as before, and the signoff
command still lists 8 and 24 as survivors. Its own proof cuts the macros
out, so survivor 8 shows there as write data that changes while no write
is enabled, and on survivor 24 it stops at eight frames. The bench now
holds twelve runs, the most that the sign-off command accepts.

4 Not run
=========

Neither proof is part of `make test`, because weighted_gate takes about
an hour (2,678 s in an earlier run with the same invariants on a quieter
machine, 3,360 s in the run above), and `make equiv` allows it two hours. Gate-level simulation and the layout checks were not run,
since nothing outside the testbench and formal/ changed.
