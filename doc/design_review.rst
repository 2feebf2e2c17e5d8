.. ======================================================================
.. design_review.rst : review findings and their covers
.. ======================================================================

==========================
harq_engine design review
==========================

1 Findings
==========

The plan was read against the requirements before any design work, and
again for the cases below marked R2. Each finding gives the failing case,
its severity, the change made and the test or run that covers it. Bench
runs are named by their plusargs (for example test=receive), and cases by
their file in tests/cases. make model runs both Murphi models.

1.1 First review
----------------

The following table lists the findings of the first review.

=====  ========  ==================================================  ==================================================  ========================================================
ID     Severity  Failing case                                        Fix                                                 Cover
=====  ========  ==================================================  ==================================================  ========================================================
DR-1   serious   The per-macro address register delays every read,   No read-data register. Both paths take the macro    FIGURE replay_latency_cycles of every bench run, 5
                 so with a read-data register the first decoder      data through the merge in the cycle it appears,     cycles in run 07 (limit 6). test=receive, cases
                 beat left in cycle 6 (bound 6, and 7 at 32 lanes).  with selects from registered addresses. 5 cycles.   model_replay_result_register and
                                                                                                                         model_replay_last_write: a forwarded first row 5 cycles
                                                                                                                         after beat 9. make model (pipeline).
DR-2   serious   Row-valid map updated with the write: RV0 beats 0   The map is read, cleared and set in the row-map     test=receive: RV0 beats 0 to 8 erased, RV1 beat 0
                 to 8 erased and beat 9 clean gave a NACK with no    stage, and the old bit travels with the beat as     erased, a reused process, case model_stale_row. make
                 replay, or row 0 with dec_last and never row 9.     its stale flag.                                     model (pipeline).
DR-3   serious   A clock-gated bank saw no edge during reset and     clk_gate enables its clock while the domain's       make four-state four-state-netlist: both resets at
                 left reset as X or in a live state.                 reset is asserted.                                  minimum length, 0 of 9 control outputs unknown on the
                                                                                                                         RTL and on the netlist of run 07. test=reset_sweep: both
                                                                                                                         resets at minimum length from a random start state.
DR-4   serious   After a fail on RV3 the receiver waited for a       A fail on RV3 releases the process with its NACK,   test=receive: process 5 fails on RV3 and takes a new
                 retransmission that never came, and the next        and an RV0 beat 0 starts a new codeword in every    codeword at once, and process 6 drops an RV1 sent after
                 codeword on that process was dropped.               receive state.                                      its RV3 failed. make model (protocol).
DR-5   serious   A late verdict against the far end's timer lost an  Every ACK/NACK carries its RV. Feedback for an      test=verdict: RV1 taken while RV0 awaits its late
                 RV and rows 10 and 11 were never received.          older RV is ignored, and the receiver takes any     verdict, then RV2. test=transmit: repeated and older
                                                                     higher RV of the open codeword, also while it       feedback dropped. make model (protocol).
                                                                     awaits a verdict.
DR-6   serious   A ninth codeword was accepted with every transmit   A process is assigned at beat 0, and enc_ready is   test=transmit: eight processes busy, and the ninth
                 process busy and overwrote a busy process's         0 at a codeword boundary while none is idle.        codeword waits for a release. Every bench run checks
                 parity.                                                                                                 enc_ready at each codeword boundary. make model
                                                                                                                         (protocol).
DR-7   serious   Retransmissions stalled the encoder for six cycles  Retransmissions use every tx slot without an        FIGURE tx_beats_per_kcycle of test=workload, with every
                 of each codeword.                                   encoder beat 0 to 9, and never lower enc_ready.     RV0 to RV2 NACKed, 1,000 in run 07. Every bench run
                                                                                                                         fails on a tx slot left empty while a retransmission
                                                                                                                         waits.
DR-8   serious   A 20 um central channel held cells at 71% to 89%.   Channel of about 32 um, side bands of about 31 um.  make check-floorplan on the placement of run 07: channel
                                                                                                                         32.00 um, its rows 60.2% full against 53.9% over the
                                                                                                                         block (limit a quarter above). Run 01 gave 59.2% in the
                                                                                                                         channel.
DR-9   minor     A lost ACK made the far end resend to an idle       An idle process that acknowledged the codeword      test=receive: process 7 repeats its ACK for RV1 and RV3,
                 process, which dropped the beats, so a delivered    answers beat 1 of RV1 to RV3 with the ACK again.    and process 6, released after RV3, does not.
                 codeword was counted as dropped.                                                                        test=verdict: a late RV1 after a timer release gets no
                                                                                                                         answer. make model (protocol).
DR-10  minor     A core reset alone restored the configuration       Configuration lives in the APB domain, and the      test=core_reset: core resets in traffic with a random
                 defaults.                                           shadow is reloaded over the handshake before any    configuration, and every replayed row is checked against
                                                                     beat is taken.                                      it. test=reset_sweep: a replay is checked after a core
                                                                                                                         reset in each core_clk cycle of the first transfer loop
                                                                                                                         after a release, and of the loop after it.
DR-11  minor     A core reset in mid-codeword misaligned the         enc_beat on the encoder interface. A beat out of    test=core_reset: a reset at minimum length in
                 encoder stream.                                     sequence aborts the codeword and is counted.        mid-codeword while the encoder goes on. test=transmit:
                                                                                                                         skipped, repeated and early beat 0.
DR-12  minor     An ICGx1 meets 35 ps only up to about six clock     Banks above about 30 flops use the strong ICG, and  make clock-check on run 07: insertion 299 ps and skew 68
                 pins, and a gate with a buffer behind it leaves     every macro clock pin gets its own leaf buffer.     ps at SS. 5 of 6,392 tree pins are over 35 ps (worst
                 the insertion delay near 335 ps.                                                                        75.5 ps), so the check fails and stands in
                                                                                                                         signoff/pending.
DR-13  minor     replay_feed was under-counted at 2,000 flops.       The read-data register is gone (DR-1).              Cells per unit of the synthesis of run 07 (make synth):
                                                                                                                         replay_feed has 2,074 flops.
=====  ========  ==================================================  ==================================================  ========================================================

The first review did not recompute the IR drop or the SLVT share, because
the plan gave no strap pitch and no Vt mix. Both are measured by the first
full pass: run 07 gave a static drop of 1.69% on VDD and 2.93% on VSS
(limit 3%), and an SLVT share of 11.61% (limit 32%).

1.2 Second review
-----------------

The following table lists the cases of the second review (R2). Each was
settled in the specification before the RTL was written.

=====  ========  ==================================================  ==================================================  ========================================================
ID     Severity  Failing case                                        Fix                                                 Cover
=====  ========  ==================================================  ==================================================  ========================================================
R2-1   serious   RV0 of a new codeword is lost, and its RV1 reaches  rx_ndi and tx_ndi carry a new-data indicator. An    test=receive: process 7 drops RV1 and RV2 with the other
                 an idle process that acknowledged the previous      ACK is repeated only for the acknowledged           NDI, case model_ack_alias. make model (protocol).
                 codeword, which answers with an ACK. The new        codeword's NDI, and other beats are dropped and
                 codeword is never decoded.                          counted.
R2-2   serious   A late verdict for the old codeword acknowledges a  dec_tag and vrd_tag carry a replay tag, and a       test=verdict: the old tag after a new codeword, the
                 new codeword on the same process.                   verdict with another tag is dropped. A new          abort of a stalled replay, the removal of a queued one,
                                                                     codeword aborts the replay with a dec_abort beat.   wrong tags. test=receive: cases model_verdict_queued and
                                                                                                                         model_replay_abort. make model (protocol and pipeline).
R2-3   serious   The reset synchronizer's asynchronous assertion     A further flip-flop after the synchronizer drives   Sign-off of run 07: setup and hold in both modes at SS,
                 reaches registers at different edges, so fbo_valid  every synchronous reset, so assertion is timed      TT and FF time the reset from the last rst_sync flop to
                 can show a valid ACK for a failed codeword.         like release.                                       every register, and none of those paths failed.
                                                                                                                         test=core_reset asserts resets just before a feedback
                                                                                                                         message and checks the ports, but a zero-delay
                                                                                                                         simulation cannot show the original fault.
R2-4   serious   One lost retransmission makes the receiver refuse   The receiver takes any higher RV of the open        test=receive: lost RV1, RV1 beat 1 lost, erased RV1, RV2
                 all later parity of the codeword.                   codeword.                                           before RV1. test=verdict: RV1 during a late verdict.
                                                                                                                         make model (protocol).
R2-5   serious   A retransmission reads parity that the encoder has  A queued RV waits until both parity beats are       test=transmit: the encoder pauses after beats 9 and 11,
                 not yet delivered.                                  written, and is cancelled when the codeword is      and RV2 waits for parity beat 13. A codeword is aborted
                                                                     aborted.                                            while its RV2 waits for parity, and RV2 is cancelled.
=====  ========  ==================================================  ==================================================  ========================================================

1.3 Protocol model
------------------

The protocol model was run on the process tables of the first
specification, before their RTL was final. The following table lists what
it found. Each case is kept in tests/cases, and the bench runs named check
every one.

=====  ========  ==================================================  ==================================================  ========================================================
ID     Severity  Failing case                                        Fix                                                 Cover
=====  ========  ==================================================  ==================================================  ========================================================
M-1    serious   A retransmission's second beat went out after its   The second beat is sent only while the process is   test=transmit: second beats held back with an ACK in
                 process restarted, with the new NDI.                ACTIVE with that RV queued.                         between on every process, case model_retx_second_beat,
                                                                                                                         aborts as RV1 starts. make model (protocol).
M-2    serious   An ACK for an aborted codeword released the next    fbo_ndi and fbi_ndi carry the codeword's NDI.       test=transmit: case model_feedback_ndi. Every bench run
                 codeword of the process.                                                                                checks fbo_ndi on each fbo message. make model
                                                                                                                         (protocol).
M-3    serious   After two lost beat 0s a repeated ACK answered a    A beat with the other NDI releases the process or   test=receive: case model_ack_alias, in IDLE, RECEIVING,
                 codeword two NDI toggles later.                     clears its acknowledged flag.                       AWAIT_VERDICT and AWAIT_RETX. make model (protocol).
M-4    serious   The 2-bit replay tag wrapped while the decoder      Not fixed in the design. The decoder must answer    test=tag_wrap: case model_tag_wrap. A verdict after the
                 held a verdict, and the old verdict was taken.      each replay before the fourth later transmission    fourth later replay is taken for it, and so is one after
                                                                     of the process completes (interface document,       an empty replay and three more, which the first wording
                                                                     section 4.3).                                       of the rule did not cover.
M-5    minor     A process held a lost codeword in RECEIVING for     The receive timer also runs in RECEIVING and after  test=receive: case model_receive_timer, in which
                 ever.                                               an ACK.                                             RECEIVING and the acknowledged state both end after
                                                                                                                         RX_TIMEOUT. make model (protocol).
=====  ========  ==================================================  ==================================================  ========================================================
