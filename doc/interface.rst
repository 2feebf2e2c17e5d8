.. ======================================================================
.. interface.rst : ports, registers and cycle behaviour
.. ======================================================================

=========================
harq_engine interface
=========================

1 Conventions
=============

Every port is synchronous to core_clk except the APB3 group, which is
synchronous to apb_clk, and the two reset inputs, which are asserted
asynchronously. Cycle n is the core_clk cycle in which a value is on the
ports. A signal "registered in cycle n" is loaded at the rising edge that
ends cycle n and is seen in cycle n+1. Every output is driven straight from
a flip-flop. All multi-bit fields are unsigned unless stated. An LLR is a
two's complement number.

A value that this document leaves free (for example, the order of two
events in one cycle) is marked "order free". The testbench must accept any
outcome that is allowed there.

2 Ports
=======

The following table lists every port of harq_engine.

===========  =====  ===  =====  ==============================================
Port         Width  Dir  Edge   Function
===========  =====  ===  =====  ==============================================
core_clk     1      in   south  Core clock, 1.0 GHz
core_rst_n   1      in   south  Core reset, active low, asynchronous assertion
scan_en      1      in   south  Scan shift enable
scan_mode    1      in   south  Scan mode (holds the resets inactive)
scan_in      16     in   south  Scan chain inputs
scan_out     16     out  south  Scan chain outputs
rx_valid     1      in   west   Ingress beat valid
rx_llr       256    in   west   64 LLRs of 4 bits, lane j in bits 4j+3:4j
rx_pid       3      in   west   HARQ process
rx_rv        2      in   west   Redundancy version
rx_beat      4      in   west   Beat index within the transmission
rx_ndi       1      in   west   New-data indicator of the codeword
rx_erased    1      in   west   Fade erasure: the beat carries no information
rx_weight    4      in   west   Link-quality weight, 0 to 15
tx_valid     1      out  west   Modulator beat valid
tx_data      64     out  west   Mother-codeword beat
tx_pid       3      out  west   HARQ process
tx_rv        2      out  west   Redundancy version
tx_beat      4      out  west   Beat index within the transmission
tx_ndi       1      out  west   New-data indicator of the codeword
fbi_valid    1      in   west   Far-end feedback valid
fbi_pid      3      in   west   Process that the feedback answers
fbi_rv       2      in   west   RV that the feedback answers
fbi_nack     1      in   west   1 for NACK, 0 for ACK
fbi_ndi      1      in   west   NDI of the codeword that the feedback answers
fbo_valid    1      out  west   Feedback to the far end valid
fbo_pid      3      out  west   Process that the feedback answers
fbo_rv       2      out  west   RV that the feedback answers
fbo_nack     1      out  west   1 for NACK, 0 for ACK
fbo_ndi      1      out  west   NDI of the codeword that the feedback answers
dec_valid    1      out  east   Replay beat valid
dec_ready    1      in   east   Decoder accepts the replay beat
dec_data     384    out  east   Combined row, lane i in bits 6i+5:6i
dec_pid      3      out  east   Process of the replay
dec_row      4      out  east   Mother row of the beat
dec_tag      2      out  east   Replay tag, returned on vrd_tag
dec_last     1      out  east   Last beat of the replay
dec_abort    1      out  east   With dec_last: the replay was cut short
vrd_valid    1      in   east   Decoder verdict valid
vrd_pid      3      in   east   Process of the verdict
vrd_tag      2      in   east   Replay tag that the verdict answers
vrd_pass     1      in   east   1 when the codeword decoded
enc_valid    1      in   east   Encoder beat valid
enc_ready    1      out  east   harq_engine accepts the encoder beat
enc_data     64     in   east   Mother-codeword beat
enc_beat     4      in   east   Beat index 0 to 15
apb_clk      1      in   north  APB clock, 100 MHz
apb_rst_n    1      in   north  APB reset, active low, asynchronous assertion
apb_paddr    12     in   north  Byte address
apb_psel     1      in   north  Select
apb_penable  1      in   north  Access phase
apb_pwrite   1      in   north  Write
apb_pwdata   32     in   north  Write data
apb_prdata   32     out  north  Read data
apb_pready   1      out  north  Ready, always 1
apb_pslverr  1      out  north  Error response
apb_irq      1      out  north  Interrupt, active high, level
===========  =====  ===  =====  ==============================================

A transfer on a valid/ready pair happens in every cycle in which both are 1.
The rx, fbi and vrd inputs have no ready. A beat that the block cannot take
is dropped and counted as section 7 gives.

3 Receive ingress (rx)
======================

3.1 Beats
---------

A beat is taken in every cycle with rx_valid at 1. Beats arrive at most one
cycle in three: after a beat in cycle n, rx_valid is 0 in cycles n+1 and
n+2. A beat that breaks this rule gives an undefined result.

The beats of one transmission arrive in ascending rx_beat order. The
following table gives the beats of each RV and the mother row of beat b.

==  =======  ==========
RV  Beats b  Mother row
==  =======  ==========
0   0 to 9   b
1   0, 1     10 + b
2   0, 1     12 + b
3   0, 1     14 + b
==  =======  ==========

3.2 Weighting and rotation
--------------------------

The soft value of lane j is w_j = floor(llr_j * rx_weight / 4), with llr_j
in -8 to 7, so w_j lies in -30 to 26. An erased beat writes nothing, and a
beat with rx_weight 0 writes its rows with zero added.

Lane j of the beat belongs to mother lane (j + s) mod 64, with

    s = (ROT_BASE[rv] + ROT_STEP * b) mod 64

from the configuration shadow (section 9).

3.3 Acceptance
--------------

Each beat is checked in the cycle after it is on the ports (the row-map
stage). A beat is dropped and counts in RX_DROPPED when its header is
outside the table of 3.1 (RV0 with rx_beat above 9, RV1 to RV3 with rx_beat
above 1). The rest of the acceptance follows the receive state of rx_pid,
given in the specification, section 5. An accepted beat that is not erased
sets its row's bit in the row-valid map and is combined:

    row[lane] = sat31(old + w)

where sat31 clamps to -31 and +31, and old is 0 for a row whose bit was
clear before the beat. An RV0 beat 0 clears the process's 16 bits first, so
its row starts from zero. An accepted erased beat changes no row and sets no bit, but an erased RV0
beat 0 still clears the process's bits.

3.4 Latency
-----------

The last beat of a transmission (RV0 beat 9, or beat 1 of RV1 to RV3) in
cycle 0 gives the first replay beat on dec_* in cycle 5 when no other replay
is pending and dec_ready is 1. The limit is 6 cycles.

4 Decoder feed (dec) and verdict (vrd)
======================================

4.1 Replay
----------

When the last beat of a transmission is accepted, a replay of the process
is queued and the process's replay tag is incremented (modulo 4). A replay
sends each row of the process whose row-valid bit is set, in ascending row
order, one beat per transfer, with dec_pid, dec_row, dec_tag (the new tag),
and dec_last on the final row. dec_abort is 0. The row-valid map and the
row contents are read at the time of each read, so a beat of the same
process that is combined later changes what a later row read returns.

When a queued replay starts and its process has no valid row, no beat is
sent, and the process takes a failed verdict (section 5.2 of the
specification) one cycle after the replay would have started.

Queued replays are served one at a time. A process holds up to four, one
for each transmission completed since its last RV0 beat 0, and sends its
own oldest first. When several processes have replays queued, the next is
taken round-robin in process order after the last one served (order free
for the testbench: it must accept any order in which each queued replay
is sent whole). Within one uncontended replay a beat is sent in
every cycle with dec_ready at 1.

dec_valid stays 1 and the dec_* fields stay unchanged until the beat is
taken. dec_valid is 0 while the core is in reset.

4.2 Abort and release
---------------------

An RV0 beat 0 starts a new codeword on its process, and a beat with the
other NDI releases the process (specification, section 5.1). Either
removes every queued replay of the process with no beat sent and aborts
its replay in progress. A replay is in progress from its first row read,
which the sequencer issues in the cycle that it takes the replay, so a
dec_abort beat always follows at least one row of its replay. An aborted
replay issues no further row read. The beats already read are sent, and
then one more beat with dec_last and dec_abort at 1, dec_row 0, dec_data 0
and the replay's dec_pid and dec_tag ends it. A replay whose last row had
been read before the abort ends normally. The decoder must discard every
beat of a replay that ends with dec_abort.

A release by the receive timer or by a failed verdict at RV3 also removes
every queued replay of the process unsent, but a replay in progress is
sent whole, and its verdict is then dropped (section 4.3). A replay that
the sequencer takes in the cycle in which such a release acts is in
progress. Its first beat reaches dec_* three cycles after the take at the
earliest.

4.3 Verdict
-----------

A verdict in a cycle with vrd_valid at 1 is taken when the process awaits a
verdict and vrd_tag equals its replay tag. Any other verdict is dropped and
counts in RX_UNEXPECTED. A taken verdict in cycle 0 gives fbo_* in cycle 3
when no other feedback is waiting (limit 4 cycles).

The replay tag is 2 bits and steps at the last beat of every transmission
of the process, also when its replay is empty (section 4.1) or is removed
unsent (section 4.2). A verdict is taken for the process's latest replay
whenever its tag matches, so the decoder must answer each replay that does
not end with dec_abort before the fourth later transmission of the same
process completes. Empty and removed replays send nothing on dec_*, so that
point can come with fewer than four later replays seen, and dec_tag of the
next replay sent skips their values. A verdict that comes later can be
taken for the wrong replay (test=tag_wrap).

4.4 Soft-buffer read port
-------------------------

The soft buffer's read port serves one row per cycle. A combined beat
(accepted and not erased) takes the port in its row-map stage, and a
replay read then waits one cycle. Other beats leave the port to the
replay.

A replay row read and a combine write of that row can meet on one edge, or
the write can still be in flight when the row is read. In both cases the
replay returns the row as written by the combine (newest data wins). A
combine read never meets a write of its own row, because beats are at
least three cycles apart (specification, section 4).

5 Feedback out (fbo) and feedback in (fbi)
==========================================

5.1 Feedback out
----------------

fbo_valid is 1 for exactly one cycle for each feedback message, with
fbo_pid, fbo_rv, fbo_nack and fbo_ndi (the NDI of the codeword answered).
Messages come from taken verdicts, from empty
replays (a NACK), and from repeated ACKs (specification, section 5.1). Each
process holds at most one waiting message. A newer message for a process
replaces a waiting one, and the replaced message is counted in
FB_REPLACED. Waiting messages of different processes are sent one per cycle,
round-robin in process order (order free).

5.2 Feedback in
---------------

A message in a cycle with fbi_valid at 1 answers transmission fbi_rv of the
codeword with NDI fbi_ndi on transmit process fbi_pid. Its effect is given
by the transmit state table
(specification, section 5.2). Feedback for a process that does not await
it, for an older RV or with another NDI, is dropped and counts in
FB_UNEXPECTED.

6 Encoder (enc) and modulator (tx)
==================================

6.1 Encoder beats
-----------------

A codeword is 16 beats, enc_beat 0 to 15 in order. Beat 0 of a new codeword
is given the lowest-numbered idle transmit process and toggles that
process's new-data indicator. enc_ready is 0 at a codeword boundary (the
next beat expected is beat 0) while no transmit process is idle, and while
the core is in reset or its configuration shadow is not yet loaded. It is 1
in every other cycle, so a retransmission never stops the encoder.

A beat with enc_beat other than the one expected aborts the codeword:
TX_ABORTED counts, any queued retransmission of the process is cancelled,
and the process is held for TX_TIMEOUT cycles before it is idle again
(specification, section 5.2). An out-of-sequence beat 0 then starts a new
codeword on the lowest-numbered idle process, never the one that it
aborted, and is dropped when no process is idle. Any other out-of-sequence
beat is dropped, and so are the beats after it until the next beat 0. At
a codeword boundary a beat other than beat 0 is dropped and does not
count.

6.2 Modulator beats
-------------------

An encoder beat taken in cycle 0 with enc_beat 0 to 9 appears on tx_* in
cycle 4, with tx_rv 0, tx_beat equal to enc_beat, and the process's tx_pid
and tx_ndi. Beats 10 to 15 are written to the parity store at address
{pid, enc_beat - 10} and are not sent.

A retransmission of RV k (1 to 3) sends parity beats 2k-2 and 2k-1 of the
process with tx_rv k and tx_beat 0 and 1. Its beats go in the tx_* slots
that no encoder beat 0 to 9 uses. One retransmission is sent at a time, and
the next is taken round-robin in process order after the last one served
(order free). Its two beats need not be in adjacent cycles.

A retransmission waits until both of its parity beats have been written by
the encoder. It is cancelled when the codeword is aborted, acknowledged or
dropped, and from then on no beat of it is sent. A beat of the
retransmission chosen before the cancel acts is still sent, with the old
NDI, a first beat at most four cycles and a second beat at most one cycle
after the event on the ports.

6.3 Parity store ports
----------------------

A parity write and a retransmission read of one address in one cycle cannot
happen, because a retransmission is queued only after its beats are
written and read no earlier than the cycle after. A write of one address
while an earlier read of it is in flight belongs to a new codeword, whose
process cannot have that read queued (its retransmissions were released
with the old codeword).

7 APB3 slave
============

The slave has no wait states: apb_pready is always 1, and each access takes
the usual setup and access cycles. apb_pslverr is 1 in the access cycle of
a read or write to an address that is not in the register map, of a read or
write of a core register (marked "core" below) while CORE_READY is 0, and of
any access whose response is registered from the second apb_clk edge after
apb_rst_n falls to the third apb_clk edge after it rises. A core register
access gives PSLVERR from the second apb_clk edge after core_rst_n falls
until the core's first loop after the release has completed. The response
is registered in the setup phase, and a write with an error changes
nothing. Read data of an unused bit is 0. Writes to a
read-only register are ignored without error.

The following table gives the register map. Offsets are byte addresses;
paddr bits 1 and 0 are ignored.

======  ================  ====  ====  ==========  ======================================================
Offset  Name              Type  Core  Reset       Fields
======  ================  ====  ====  ==========  ======================================================
0x000   ID                RO    no    0x48415251  Block identifier
0x004   ROT_BASE          RW    no    0x00000000  [5:0] RV0, [13:8] RV1, [21:16] RV2, [29:24] RV3
0x008   ROT_STEP          RW    no    0x00000000  [5:0] rotation step per beat
0x00C   RX_TIMEOUT        RW    no    0x00000400  [15:0] receive timer, core_clk cycles
0x010   TX_TIMEOUT        RW    no    0x00000400  [15:0] transmit timer, core_clk cycles (0 acts as 1)
0x014   STATUS            RO    no    0x00000000  [0] CORE_READY
0x018   IRQ_STATUS        W1C   no    0x00000000  [5:0] one bit per counter, set when it moves
0x01C   IRQ_ENABLE        RW    no    0x00000000  [5:0] apb_irq enables
0x020   RX_DROPPED        RO    yes   0           [15:0] beats dropped by the header check
0x024   RX_UNEXPECTED     RO    yes   0           [15:0] beats and verdicts that a state does not expect
0x028   RX_RELEASED       RO    yes   0           [15:0] receive processes released unacknowledged
0x02C   TX_DROPPED        RO    yes   0           [15:0] transmit processes released after RV3
0x030   TX_ABORTED        RO    yes   0           [15:0] encoder codewords aborted
0x034   FB_UNEXPECTED     RO    yes   0           [15:0] fbi messages dropped
======  ================  ====  ====  ==========  ======================================================

The six counters are kept in the core, saturate at 0xFFFF and are cleared
by a core reset. The APB domain holds a copy, refreshed by the transfer loop
of section 8. IRQ_STATUS bit i is set when a refresh shows counter i
(in table order, RX_DROPPED is bit 0) different from the previous refresh,
and is cleared by writing 1. A refresh that sets a bit in the cycle of a
write that clears it leaves the bit set. apb_irq is 1 while any bit of
IRQ_STATUS AND IRQ_ENABLE is 1. FB_REPLACED of section 5.1 shares
RX_UNEXPECTED.

A configuration write takes effect in the core at the end of the next
complete transfer loop, within 2 us of the APB write. A configuration
change while beats of an open codeword are arriving gives an undefined
rotation for those beats.

8 Clock-domain transfer
=======================

One four-phase request and acknowledge loop runs continuously between the
domains. The core raises its request with a snapshot of the six counters
held stable. The APB domain, on seeing the request (two stages), copies the
snapshot, holds the configuration and a fresh flag stable and raises its
acknowledge. The core, on seeing the acknowledge (three stages), loads its
shadow from the held configuration when the flag is 1, and lowers its
request. The APB domain lowers its acknowledge, and the core starts the next
loop when it sees the acknowledge low.

The fresh flag is 0 after an APB reset and set by any write to ROT_BASE,
ROT_STEP, RX_TIMEOUT or TX_TIMEOUT. CORE_READY is 1 once the core has
completed its first loop after its reset, as seen in the APB domain through
two stages. The core's half of the loop holds while apb_rst_n is asserted,
so a loop completes only when the APB domain is out of reset. The APB half
is cleared by either reset, so the core's first loop after a core reset
completes only on a capture of a request that the core raised after the
reset, and copies the cleared counters.

9 Resets
========

The following table gives what each reset does.

==========  ====================================================================  ===========
Reset       Effect                                                                Minimum
==========  ====================================================================  ===========
core_rst_n  Clears every core register, the process tables, the row-valid map,    16 core_clk
            the counters and the shadow (to the reset values of section 7).
            enc_ready, dec_valid, tx_valid and fbo_valid are 0 from the second
            core_clk edge after assertion. After release, rx, fbi, vrd and
            encoder beats are ignored until the first transfer loop ends.
apb_rst_n   Clears the APB registers and the fresh flag. The core keeps its       8 apb_clk
            shadow and keeps running. CORE_READY reads 0 until a loop completes.
==========  ====================================================================  ===========

The minimum lengths cover the synchronizer stages, the extra reset stage
and two edges of synchronous reset on every register, clock-gated banks
included. The soft buffer and the parity store hold their contents through
a reset; the cleared row-valid map makes their old rows unreadable.
