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
runs are named by their plusargs (for example test=receive).

1.1 First review
----------------

The following table lists the findings of the first review.

=====  ========  =======================================================  ==================================================  ==========================================
ID     Severity  Failing case                                             Fix                                                 Cover
=====  ========  =======================================================  ==================================================  ==========================================
DR-1   serious   The per-macro address register delays every read, so     No read-data register. Both paths take the macro    FIGURE replay_latency_cycles in
                 with a read-data register the first decoder beat left    data through the merge in the cycle it appears,     run, including the forwarded cases of
                 in cycle 6 (bound 6, and 7 at 32 lanes).                 with selects from registered addresses. 5 cycles.   test=receive; pipeline model
DR-2   serious   Row-valid map updated with the write: RV0 beats 0 to 8   The map is read, cleared and set in the row-map     test=receive (all but last erased,
                 erased and beat 9 clean gave a NACK with no replay, or   stage, and the old bit travels with the beat as     RV1 beat 0 erased, reused process);
                 row 0 with dec_last and never row 9.                     its stale flag.                                     pipeline model
DR-3   serious   A clock-gated bank saw no edge during reset and left     clk_gate enables its clock while the domain's       four-state simulation; test=reset_sweep
                 reset as X or in a live state.                           reset is asserted.
DR-4   serious   After a fail on RV3 the receiver waited for a            A fail on RV3 releases the process with its NACK,   test=receive, test=verdict; protocol model
                 retransmission that never came, and the next codeword    and an RV0 beat 0 starts a new codeword in every
                 on that process was dropped.                             receive state.
DR-5   serious   A late verdict against the far end's timer lost an RV    Every ACK/NACK carries its RV. Feedback for an      test=receive, test=verdict; protocol model
                 and rows 10 and 11 were never received.                  older RV is ignored, and the receiver takes any
                                                                          higher RV of the open codeword, also while it
                                                                          awaits a verdict.
DR-6   serious   A ninth codeword was accepted with every transmit        A process is assigned at beat 0, and enc_ready is   test=transmit; protocol model
                 process busy and overwrote a busy process's parity.      0 at a codeword boundary while none is idle.
DR-7   serious   Retransmissions stalled the encoder for six cycles of    Retransmissions use every tx slot without an        FIGURE tx_beats_per_kcycle in
                 each codeword.                                           encoder beat 0 to 9, and never lower enc_ready.     test=workload
DR-8   serious   A 20 um central channel held cells at 71% to 89%.        Channel of about 32 um, side bands of about 31 um.  First placed run: density map and the
                                                                                                                              project's utilization script
DR-9   minor     A lost ACK made the far end resend to an idle process,   An idle process that acknowledged the codeword      test=receive, test=verdict; protocol model
                 which dropped the beats, so a delivered codeword was     answers beat 1 of RV1 to RV3 with the ACK again.
                 counted as dropped.
DR-10  minor     A core reset alone restored the configuration defaults.  Configuration lives in the APB domain, and the      test=core_reset
                                                                          shadow is reloaded over the handshake before any
                                                                          beat is taken.
DR-11  minor     A core reset in mid-codeword misaligned the encoder      enc_beat on the encoder interface; a beat out of    test=core_reset; test=transmit
                 stream.                                                  sequence aborts the codeword and is counted.
DR-12  minor     An ICGx1 meets 35 ps only up to about six clock pins,    Banks above about 30 flops use the strong ICG, and  The project's clock check on the final
                 and a gate with a buffer behind it leaves the            every macro clock pin gets its own leaf buffer.     layout (run 07): skew 68 ps, insertion
                 insertion delay near 335 ps.                                                                                 299 ps; 5 pins over 35 ps, listed
DR-13  minor     replay_feed was under-counted at 2,000 flops.            The read-data register is gone (DR-1).              Cell count per unit of the first synthesis
=====  ========  =======================================================  ==================================================  ==========================================

The first review did not recompute the IR drop or the SLVT share, because
the plan gave no strap pitch and no Vt mix. Both are measured by the first
full pass: run 07 gave a static drop of 1.69% on VDD and 2.93% on VSS
(limit 3%), and an SLVT share of 11.61% (limit 32%).

1.2 Second review
-----------------

The following table lists the cases of the second review (R2). Each was
settled in the specification before the RTL was written.

====  ========  ======================================================  =================================================  ===========================================
ID    Severity  Failing case                                            Fix                                                Cover
====  ========  ======================================================  =================================================  ===========================================
R2-1  serious   RV0 of a new codeword is lost, and its RV1 reaches an   rx_ndi and tx_ndi carry a new-data indicator. An   test=receive, test=verdict; protocol model
                idle process that acknowledged the previous codeword,   ACK is repeated only for the acknowledged
                which answers with an ACK. The new codeword is never    codeword's NDI, and other beats are dropped and
                decoded.                                                counted.
R2-2  serious   A late verdict for the old codeword acknowledges a new  dec_tag and vrd_tag carry a replay tag, and a      test=receive, test=verdict; protocol model;
                codeword on the same process.                           verdict with another tag is dropped. A new         pipeline model
                                                                        codeword aborts the replay with a dec_abort beat.
R2-3  serious   The reset synchronizer's asynchronous assertion         A further flip-flop after the synchronizer drives  test=core_reset; test=reset_sweep
                reaches registers at different edges, so fbo_valid can  every synchronous reset, so assertion is timed
                show a valid ACK for a failed codeword.                 like release.
R2-4  serious   One lost retransmission makes the receiver refuse all   The receiver takes any higher RV of the open       test=receive, test=verdict; protocol model
                later parity of the codeword.                           codeword.
R2-5  serious   A retransmission reads parity that the encoder has not  A queued RV waits until both parity beats are      test=transmit
                yet delivered.                                          written, and is cancelled when the codeword is
                                                                        aborted.
====  ========  ======================================================  =================================================  ===========================================

1.3 Protocol model
------------------

The protocol model was run on the process tables of the first
specification, before their RTL was final. The following table lists what
it found. Each case is kept in tests/cases and is checked by the bench runs
named.

===  ========  =====================================================  ==================================================  ===================================
ID   Severity  Failing case                                           Fix                                                 Cover
===  ========  =====================================================  ==================================================  ===================================
M-1  serious   A retransmission's second beat went out after its      The second beat is sent only while the process is   test=transmit; protocol model
               process restarted, with the new NDI.                   ACTIVE with that RV queued.
M-2  serious   An ACK for an aborted codeword released the next       fbo_ndi and fbi_ndi carry the codeword's NDI.       test=transmit; protocol model
               codeword of the process.
M-3  serious   After two lost beat 0s a repeated ACK answered a       A beat with the other NDI releases the process or   test=receive; protocol model
               codeword two NDI toggles later.                        clears its acknowledged flag.
M-4  serious   The 2-bit replay tag wrapped while the decoder held a  Not fixed in the design. The decoder must answer    Not tested; stated in the interface
               verdict, and the old verdict was taken.                each replay before the fourth later replay of the   document, section 4.3
                                                                      process starts.
M-5  minor     A process held a lost codeword in RECEIVING for ever.  The receive timer also runs in RECEIVING and after  test=verdict; protocol model
                                                                      an ACK.
===  ========  =====================================================  ==================================================  ===================================
