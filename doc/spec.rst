.. ======================================================================
.. spec.rst : harq_engine specification
.. ======================================================================

==============================
harq_engine specification
==============================

1 Design
========

harq_engine is the hybrid-ARQ type-II soft-combining engine of the
free-space optical link bridge. It receives soft bits from the demodulator
on the west edge, combines every transmission of a HARQ process into that
process's mother codeword in an SRAM soft buffer, and replays the combined
codeword to the decoder on the east edge. In the other direction it takes
mother codewords from the encoder (east), sends their first ten beats to the
modulator (west), keeps the last six parity beats, and sends two more for
every NACK from the far end. An eight-entry process table turns decoder
verdicts into ACK/NACK and far-end NACKs into retransmissions. Software
reaches the block over APB3 on its own clock.

The block is closed on ASAP7 at 1.0 GHz with a long-life grade. It is one
flat level, harq_engine, with seven SRAM macros. Ports, registers and the
cycle behaviour seen at them are given in the interface document, which
this specification does not repeat.

2 Mother codeword and soft buffer
=================================

2.1 Rows and lanes
------------------

The mother codeword holds 1,024 LLRs in 16 rows of 64 lanes. A combined LLR
is 6 bits, two's complement, saturating at -31 and +31, so a row is 384
bits. Row r of process p is soft-buffer address 16p + r, which gives 128
rows for eight processes. RV0 fills rows 0 to 9, and RV1, RV2 and RV3 fill
rows 10 and 11, 12 and 13, and 14 and 15.

2.2 Macros
----------

The soft buffer is six fakeregfile_128x64 two-port macros side by side in
the row. Macro m holds row bits 64m+63 to 64m, so it holds lanes
in the range 32m/3 to (32m+31)/3, with lanes 10, 21, 32, 42 and 53 split
across two macros. Each macro has its own copy of the read and write address
registers, so an address fans out to one macro only.

The parity store is one fakeregfile_64x64 at address 8p + k, where k = 0
to 5 holds encoder beats 10 to 15. Addresses with k = 6 and 7 are unused.

Both macro types stand behind the wrapper sram_2p, with the project's own
simulation model of the macro. A read and a write of one address at one
edge return the old data in that model, and the design never uses the new
data of such a read.

2.3 Row-valid map
-----------------

A 128-bit map in flip-flops, 16 bits for each process, marks the rows that
have been received since the process's last RV0 beat 0. It is read and
updated in one stage, the row-map stage, when a beat is decoded. An RV0
beat 0 clears the process's 16 bits there, and an accepted beat that is not
erased sets its own bit. The old bit travels down the pipeline with the beat
as its stale flag, so a stale row reads as zero in the combine. The replay
sequencer reads the map from the register, so it sees the last beat's row
one cycle after the row-map stage.

3 Units
=======

The following table lists the units with their place in the floorplan.

==============  =============================================================  ================
Unit            Function                                                       Placed
==============  =============================================================  ================
rx_ingress      Ingress register, header check, row-valid map                  west band
llr_weight      64 multiplies of a 4-bit LLR by the weight, scaled to 6 bits   west band
lane_rotator    64-lane, 6-bit rotator                                         west band
combine_lanes   64 saturating read-add-write lanes with stale zeroing          central channel
soft_buffer     Six macro wrappers with per-macro address registers            two columns
replay_feed     Replay sequencer, forwarding merge, output FIFO, dec register  channel, east
tx_path         Encoder input, parity store, retransmission, tx register       south band
tx_table        Transmit process table, timers, fbi register                   south band
proc_ctrl       Receive process table, timers, feedback queue, fbo register    north of channel
event_counters  Six saturating event counters                                  north edge
apb_regs        APB3 slave, configuration, counter copies, interrupt           north edge
cdc_bridge      Request and acknowledge loop between the clocks                north edge
cdc_sync        Synchronizer wrapper (2 or 3 stages)                           with its user
rst_sync        Reset synchronizer wrapper                                     with its user
clk_gate        ICG wrapper                                                    with its bank
sram_2p         Macro wrapper                                                  with its macro
==============  =============================================================  ================

The combine width LANES is 64, as planned. The 32-lane variant, in which a
beat takes two read-add-write passes of half a row, is not built.

4 Receive pipeline
==================

4.1 Cycle table
---------------

The following table gives the receive pipeline, counted from the cycle in
which the last beat of a transmission is on the rx_* ports.

=====  ===========================================================  ================================
Cycle  Combine path                                                 Replay path
=====  ===========================================================  ================================
0      Beat captured by the ingress register
1      Row-map stage, acceptance, read address registered,
       weighting registered                                         Last beat seen, replay queued
2      Macro samples the address, rotation registered               First replay address registered
3      Read data, stale zeroing, saturating add, result registered  Macro samples the replay address
4      Row written from the result register                         Read data, merge, dec register
5                                                                   dec_valid at the east edge
=====  ===========================================================  ================================

The replay latency is 5 cycles, within the limit of 6. Both paths take the
macro's read data through their logic in the cycle in which it appears,
with no read-data register.

4.2 Read port
-------------

The read address register of each macro loads one address per cycle. A beat
in the row-map stage loads it for its combine read, and the replay sequencer
uses every other cycle. Because beats are at least three cycles apart, the
combine takes at most one cycle in three.

4.3 Forwarding
--------------

A beat in cycle 0 writes its row at the edge that ends cycle 4, and the next
beat, in cycle 3 or later, samples its read address at the edge that ends
cycle 5 or later. A combine read therefore always sees every earlier write,
and the combine path needs no forwarding. This was confirmed by the pipeline
model (section 10).

A replay read can meet a combine write of its own row. When the first row
of a replay is the last beat's row, the read is sampled at the end of cycle
3 while the write lands at the end of cycle 4, so the row is still in the
result register. When it is the second row, the read is sampled on the edge
that writes it, and the macro returns the old row. The result register
loads only for a combined beat and holds its row until the next one, which
comes three cycles later at the earliest, so in both cases it still holds
the new row when the read data appears. The replay merge therefore selects
the result register when its address equals the read's, and the macro data
otherwise. The select is computed in the cycle before the data from the
registered read address and the registered addresses of the add and write
stages. A separate last-write register, as first planned, would never be
selected and is not built.

4.4 Output FIFO
---------------

The replay sequencer registers a read address only when the output FIFO and
the dec register together have space for every read in flight. The FIFO has
four entries and is bypassed when empty, so an uncontended replay sends one
row per cycle. With dec_ready low the reads stop after the space is taken,
and no beat is lost.

4.5 Replay queue
----------------

Every completed transmission queues its own replay, which is sent with the
replay tag that its completion set. A process holds at most four queued
replays, because RV0 to RV3 each complete once between two RV0 beat 0s and
an RV0 beat 0 empties the queue. The queued tags of a process therefore
run without a gap up to the process's replay tag, and replay_feed holds the
queue in the two registers of each process that the following table gives.

===========  ====  ==========================================================
Register     Bits  Function
===========  ====  ==========================================================
pending      1     At least one replay of the process is queued
head tag     2     Tag of the oldest queued replay
===========  ====  ==========================================================

The head tag loads the replay tag plus 1 in every cycle in which nothing is
queued, so it needs no reset, and it steps by 1 when the sequencer takes a
replay. Taking the replay whose tag equals the replay tag clears the
pending bit, unless the same cycle completes another transmission. With
four replays queued the head tag is one above the replay tag, and only the
pending bit tells that queue from an empty one. An RV0 beat 0 or a release
clears the pending bit, which removes every queued replay of the process
unsent. The head tags add 16 flip-flops. The grant selects the head tag
with the same one-hot select as the process number, so the queue adds no
logic to the grant path.

The sequencer takes the oldest replay of a process first, and serves the
processes round-robin. Each replay reads the row-valid map and the rows
when it reads them, so replays of one process that wait together send the
same rows unless a beat is combined between them. A replay is empty when
its process has no valid row as it starts. The failed verdict of an empty
replay is taken only while its tag is the process's replay tag, so an empty
replay with a later transmission queued behind it is dropped and counts in
RX_UNEXPECTED.

5 Process control
=================

5.1 Receive side
----------------

Each receive process has a state, the RV last taken, the last beat index
taken in that RV, the codeword's new-data indicator (NDI), an acknowledged
flag, a 2-bit replay tag and a 16-bit timer. Receive states are IDLE,
RECEIVING, AWAIT_VERDICT and AWAIT_RETX. Reset leaves every process IDLE
and unacknowledged.

The following table gives the receive side's response to a beat that has
passed the header check. A new beat is an RV0 beat 0. "Higher" means an RV
above the RV last taken, "same" means the RV last taken with a beat index
above the last one taken, and "NDI ok" means the beat's NDI equals the
process's. A beat whose row is the last of its RV completes the
transmission.

===============  ================================  ==========================================
State            Beat                              Action
===============  ================================  ==========================================
any              new                               Accept. Clear the map bits, take its NDI,
                                                   abort the process's replay, RECEIVING
IDLE             acknowledged, NDI ok, RV 1 to 3,  Not combined. On beat 1 send the ACK again
                 beat 0 or 1                       for its RV
IDLE             acknowledged, other NDI           Drop, RX_UNEXPECTED, clear acknowledged
IDLE             other                             Drop, RX_UNEXPECTED
RECEIVING        NDI ok, same or higher            Accept
AWAIT_VERDICT    NDI ok, higher                    Accept, RECEIVING (the pending verdict
                                                   is no longer taken)
AWAIT_RETX       NDI ok, higher                    Accept, RECEIVING, timer loaded
other than IDLE  other NDI                         Drop, RX_UNEXPECTED, abort the process's
                                                   replay, IDLE, not acknowledged,
                                                   RX_RELEASED
other than IDLE  other                             Drop, RX_UNEXPECTED
===============  ================================  ==========================================

An accepted beat that completes its transmission queues a replay,
increments the replay tag and moves the process to AWAIT_VERDICT.

The following table gives the response to a verdict with a matching tag in
AWAIT_VERDICT. An empty replay (section 4.1 of the interface) acts as a
failed verdict with the tag of the replay. A verdict in any other state or
with another tag is dropped and counts in RX_UNEXPECTED.

=======  ========  =========================================================
Verdict  RV taken  Action
=======  ========  =========================================================
pass     any       ACK for the RV, IDLE, acknowledged, timer loaded
fail     0 to 2    NACK for the RV, AWAIT_RETX, timer loaded with RX_TIMEOUT
fail     3         NACK for the RV, IDLE, not acknowledged, RX_RELEASED
=======  ========  =========================================================

The timer counts down once a cycle in RECEIVING, in AWAIT_RETX and in IDLE
while acknowledged. Every accepted beat, the new beat included, and every
taken verdict or empty replay load it with RX_TIMEOUT. A repeated ACK does
not. When it reaches zero in RECEIVING or AWAIT_RETX the process goes
IDLE, not acknowledged, and RX_RELEASED counts. This release removes the
process's queued replays (section 4.5). When it reaches zero in IDLE the
acknowledged flag is cleared, which ends the window in which a lost ACK is
repeated. RX_TIMEOUT must exceed the far end's TX_TIMEOUT plus the link's
round trip.

Counted at the ports, a receive timer loaded by a beat or verdict on the
ports in cycle n releases the process (or ends the acknowledged window) for
every event on the ports from cycle n + RX_TIMEOUT on. An empty replay of a
transmission whose last beat is on rx_* in cycle n, taken with no other
replay waiting, acts as a failed verdict on vrd_* in cycle n + 2, and its
NACK is on fbo_* in cycle n + 5.

Several events for one process in one cycle act in this order: timer
expiry, verdict, empty replay, beat. An event after the first sees the state
that the earlier ones left.

5.2 Transmit side
-----------------

Each transmit process has a state (IDLE, SENDING, ACTIVE, HELD), the RV last
queued, a retransmission-queued flag, a count of parity beats written (0 to
6), its NDI and a 16-bit timer. Reset leaves every process IDLE with NDI 0.

The following table gives the transmit side's response to its events.
Feedback is an fbi message for the process, and "ACTIVE, idle" means ACTIVE
with no retransmission queued.

===============  ====================================  ========================================
State            Event                                 Action
===============  ====================================  ========================================
IDLE             encoder beat 0 given to it            SENDING, toggle NDI, RV 0, parity 0
SENDING          its RV0 beat 9 is on tx_*             ACTIVE, timer loaded with TX_TIMEOUT
SENDING, ACTIVE  encoder beat 10 to 15 written         Parity count plus 1
SENDING, ACTIVE  codeword aborted                      HELD, retransmission cancelled,
                                                       TX_ABORTED, timer loaded with
                                                       TX_TIMEOUT
HELD             timer reaches zero                    IDLE
ACTIVE           ACK for an RV not above the last      IDLE, retransmission cancelled
ACTIVE, idle     NACK for the last RV, RV 0 to 2       RV plus 1, queued, timer stopped
ACTIVE, idle     NACK for the last RV, RV 3            IDLE, TX_DROPPED
ACTIVE, idle     timer reaches zero                    As a NACK for the last RV
ACTIVE           last beat of its retransmission sent  Not queued, timer loaded with TX_TIMEOUT
any              other feedback, or other NDI          Drop, FB_UNEXPECTED
===============  ====================================  ========================================

Several events for one transmit process in one cycle act in this order:
encoder beat, timer expiry, feedback. An encoder beat and an fbi message
are in one cycle when they are on the ports in the same cycle. A transmit
timer loaded when the last beat of a transmission is on tx_* in cycle k
acts for feedback on fbi_* from cycle k + TX_TIMEOUT - 2 on, and feedback
on fbi_* in cycle k - 1 already finds the process ACTIVE. A process
whose codeword is aborted by a beat on enc_* in cycle e stays HELD for
feedback on fbi_* up to cycle e + TX_TIMEOUT, and a beat 0 on enc_* from
cycle e + 1 + TX_TIMEOUT on can be given to it. TX_TIMEOUT 0 acts as 1.
An abort of a codeword that an ACK has already released counts in
TX_ABORTED and leaves the process IDLE.

Feedback carries the NDI of the codeword that it answers (fbi_ndi), and
feedback whose NDI differs from the process's is dropped. A queued
retransmission of RV k waits until the parity count is at least 2k, so it
never sends parity that the encoder has not delivered. An abort, an ACK or
a drop cancels a retransmission, and once it has acted the transmit path
sends no further beat of it, the second beat of one already begun
included. A released or restarted process therefore never sends a beat of
the old codeword, whatever the NDI of the new one.

An aborted codeword is the one way that a process leaves a codeword without
feedback, and the far end's answer to it can still arrive. The process is
therefore HELD for TX_TIMEOUT cycles before it takes a new codeword, and
feedback for it is dropped while it is HELD. An answer that arrives within
TX_TIMEOUT of the abort can then never release a later codeword of the
process. TX_TIMEOUT is set at least as long as the far end takes from a
beat on tx_* to its answer on fbi_*, which the transmit timer assumes
anyway. A core reset returns every process to IDLE with NDI 0 at once and
gives no such guarantee for codewords sent before it (integration notes,
section 8).

enc_ready is 0 at a codeword boundary while no transmit process is IDLE, so
a ninth codeword never overwrites the parity of a busy process. A HELD
process is not IDLE.

5.3 Decisions taken
-------------------

The following table lists the points that the plan left open and what was
decided, with the reason.

=================================  =======================================================
Point                              Decision
=================================  =======================================================
Missed RV0 and a stale ACK         rx_ndi and tx_ndi carry a new-data indicator that
                                   toggles per codeword of a process. An ACK is repeated
                                   only for the acknowledged codeword's NDI.
Late verdict of an old codeword    dec_tag and vrd_tag carry a replay tag, and a verdict
                                   with another tag is dropped. A new codeword aborts the
                                   process's replay with a dec_abort beat.
Missed or erased retransmission    Any higher RV of the open codeword is taken, so one
                                   lost RV does not block the next.
Retransmission before its parity   A queued RV waits for its parity beats.
Order of queued replays, feedback  Round-robin in process order.
and retransmissions
Replays of one process             One queued for each completed transmission, four at
                                   most, and sent oldest first with its own tag.
Reset assertion                    Synchronous through one stage after the synchronizer.
Feedback for an aborted codeword   fbo_ndi and fbi_ndi carry the NDI of the codeword
                                   that the feedback answers, so a late ACK cannot release
                                   the next codeword of the process. An aborted process
                                   is HELD for TX_TIMEOUT cycles, so two aborts cannot
                                   bring the aborted codeword's NDI back while its
                                   answer can still arrive.
Beat of another codeword           A beat with the other NDI (not an RV0 beat 0) releases
                                   the process, so a repeated ACK cannot answer a codeword
                                   two NDI toggles later.
Lost codeword                      The receive timer also runs in RECEIVING and after an
                                   ACK, so no process holds a lost codeword for ever.
=================================  =======================================================

5.4 Model results
-----------------

The protocol model (formal/harq_protocol.m) found five faults in the first
version of this section, each now fixed above, and each kept as a test case
in tests/cases/model_*.txt: a retransmission's second beat sent after its
process restarted, an ACK without an NDI releasing the next codeword, a
repeated ACK answering a codeword two NDI toggles later, a stale verdict
taken after the 2-bit tag wrapped, and a process held for ever in
RECEIVING. The pipeline model (formal/harq_pipeline.m) found no fault and
confirmed that a combine read needs no forwarding at three-cycle spacing.
Both models first kept one queued replay for each process, as the replay
sequencer then did, so neither showed that a transmission completed behind
an unstarted replay of its process was merged into that replay. The
testbench found it (test=verdict, tests/cases/replay_two_queued.txt), and
the queue of section 4.5 replaced the single pending bit.

The protocol model gives each codeword of a process an age, so that it
tells a codeword from the one two NDI toggles later, and writes parity in
two steps, so that an abort can meet a retransmission under way. Its far
end may start a codeword while anything of an earlier one is in flight. It
checks that no second beat is sent with a later codeword, that no ACK or
NACK is taken for another codeword and that a released receive process
keeps no queued replay. Three constants give the earlier behaviour of the
cancelled second beat, of the HELD state and of the release, and `make
model-selftest` requires each to fail its own check. With the present
behaviour the protocol model explores 6,427,472 states in 133 s and the
pipeline model 4,089,592 states in 267 s (`make model`, four threads),
with no error.

Two limits remain and are stated here rather than removed. First, a one-bit
NDI can still alias when a codeword vanishes entirely (every beat lost, or
aborted with its beat 0 lost) and the next one also loses its beat 0.
Second, the 2-bit replay tag steps at every transmission of a process,
empty and removed replays included, so the decoder must answer each replay
before the fourth later transmission of the same process completes
(interface document, section 4.3). The model checks two processes, two
faults (losses and early timers on one process, encoder aborts on either),
one message in flight on each link and the 2-bit tag. A HELD process
becomes idle once nothing of its codeword is in flight, so an earlier end of
the hold counts as a fault, which stands for TX_TIMEOUT covering the round
trip. Its decoder answers replays in any order within that bound, and a
replay of a process can start while an earlier one awaits its verdict, as
in the block. Every completed transmission queues its own replay. With two
faults a process reaches three queued replays, and the fourth, which needs
a third fault, is not reached. The model leaves out resets, the clock
crossing and the cycle between an empty replay and its failed verdict.

The pipeline model holds the pending bit and head tag of section 4.5 and
checks them against a count of queued replays, so every replay starts with
the tag of its own completion. It queues two replays of a process at most
and uses a one-bit tag, which keeps the full queue whose head tag is one
above the replay tag. To stay within five minutes, a second replay is
queued only behind a replay of the other process, and while two are queued
the decoder is ready and only RV0 beat 0s arrive. Stalls and combined beats
with a full queue are therefore left out. With the pending bit cleared at
every take, as in the earlier sequencer, the model fails its queue
invariant. It models no release, so the clearing of the queue at a release
is checked only by the protocol model and the testbench.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The following table lists the clocks in each mode.

========  ========  ======  =====
Clock     Port      func    shift
========  ========  ======  =====
core_clk  core_clk  1.0 ns  10 ns
apb_clk   apb_clk   10 ns   10 ns
========  ========  ======  =====

The two clocks are asynchronous. Every signal between them passes the
request and acknowledge loop of cdc_bridge. A signal into core_clk passes a
three-stage synchronizer, because of the 15-year life, and a signal into
apb_clk passes two stages. The configuration and the counter snapshot are
held stable while their request or acknowledge is in flight.

6.2 Resets
----------

Each domain has its own reset input. rst_sync asserts its output
asynchronously and releases it through the synchronizer stages (three in
the core domain, two in the APB domain). A further flip-flop without
asynchronous clear follows the synchronizer and drives every synchronous
reset and clock-gate enable of the domain, so reset assertion is timed like
its release, and no register sees it at a different edge from another.

Each reset also has a copy in the other domain. core_rst_n in the APB
domain (two stages) clears CORE_READY, gives counter accesses PSLVERR and
clears the APB half of the transfer loop (the request synchronizer and the
acknowledge). A request raised before the core reset is therefore never
captured, and the core's first loop after its reset is answered by a
capture of its own request. apb_rst_n in the core domain (three stages)
holds the core's half of the transfer loop, so that the core's first loop
after a core reset never closes on an APB half that its own reset has not
yet cleared.

All flip-flops except those in rst_sync use synchronous reset, because
ASAP7's scan flop has no asynchronous reset. The clock-gate wrapper enables
its clock while its domain's reset is asserted, so a gated bank takes its
reset. The minimum reset lengths of the interface document (16 core_clk
cycles, 8 apb_clk cycles) cover the synchronizer, the extra stage and two
reset edges on every register.

6.3 Scan
--------

Full scan has 16 chains, 15 on core_clk flip-flops and one on apb_clk
flip-flops, with scan_en and scan_mode. In shift mode scan_mode holds the
resets inactive and scan_en drives the test enable of every clock gate.
Chains are stitched by location after placement, and no chain ends on the
first stage of a synchronizer.

7 Constraints
=============

7.1 Port budgets
----------------

The following table gives the external delay of each port group in the
functional mode, counted from the mean clock arrival at the registers.

======  =====  =========  ==================
Prefix  Edge   Direction  External delay
======  =====  =========  ==================
rx\_    west   in         450 ps
fbi\_   west   in         500 ps
tx\_    west   out        400 ps
fbo\_   west   out        400 ps
dec\_   east   out        500 ps
dec\_   east   in         550 ps (dec_ready)
vrd\_   east   in         550 ps
enc\_   east   in         400 ps
enc\_   east   out        500 ps (enc_ready)
apb\_   north  both       5 ns
======  =====  =========  ==================

Every input is driven by BUFx4_ASAP7_75t_L and every output drives 5 fF. The
setup uncertainty is 30 ps and the hold uncertainty 8 ps in both modes. In
shift mode every port has 2 ns.

7.2 Long-life set-up
--------------------

A build-time script over the installed kit writes the long-life set-up and
only tightens it: a 1.05 late derate on every cell delay, data and clock,
on top of the 5% OCV (10% on the macros, which have a typical view only);
a maximum transition of 60 ps on data nets and 35 ps on clock nets at SS;
and clock nets above the leaf buffers on M6 and M7.

Shift mode holds scan_en at 1, which opens every clock gate through its SE
pin. In the kit's sequential Liberty the CLK-to-GCLK fall arcs of each ICGx
cell carry a 'when' condition and the arc that also carries the rise has
none. With SE or ENA cased to 1, OpenSTA 3.1.0 disables that unconditional
arc (report_disabled_edges gives "constant SE=1"), so no rising edge leaves
the gate and every register behind it is unclocked. A second build-time
script therefore writes a copy of the kit's sequential Liberty in which
those timing groups have no 'when' or 'sdf_cond'. All three arcs then
stand in every state, as they do with ENA and SE free in the functional
mode, whose timing the copy leaves unchanged. The timing report and the
clock-tree check read the copy and time shift with both test controls
cased, as sign-off does.

7.3 Derived budgets
-------------------

At SS with the aging derate a register-to-register path has 1000 - 30 = 970
ps less clock-to-output and setup, so about 850 ps of logic. The macro read
data appears 218 ps after the clock at typical, about 252 ps with the 10%
derate and the aging derate, which leaves about 650 ps from the macro pins
through the replay merge and across the right macro column to the dec
register. An input with 450 ps of external delay leaves about 470 ps for the
input buffer and wire to its first register, so every rx, fbi, vrd and enc
input is registered at its edge before any logic. The one exception is
enc_ready: enc_valid and enc_beat pass a few gates into the enc_ready
register, so that enc_ready drops only at a codeword boundary even when the
encoder pauses before beat 15. That path has about 100 ps of logic after the
400 ps budget.

8 Floorplan
===========

8.1 Outline
-----------

The core was sized from the synthesized area (cells and macros) of the
frozen RTL (section 11) at 52% starting utilization, 1.3 times as tall as
wide, in whole sites and row pairs. That synthesis gave 4,253.4 um2 of
cells and 1,919.5 um2 of macros, and so a core of 1,770 sites by 460 rows,
95.580 by 124.200 um (height over width 1.2994), at (2.700, 3.510). The
die adds ten rows east and west and the whole number of rows north and
south that keeps it 1.3 times as tall as wide, 100.980 by 131.220 um
(1.2995). These two outlines are the figures offered for the limits, and
the floorplan keeps them for every later netlist, whose starting
utilization must stay within 52 +-2%. The block is smaller than the plan's
111 by 145 um estimate.

8.2 Placement
-------------

The soft buffer sits in two columns of three macros, centred in the core's
height. The west column (macros 0 to 2, lanes 0 to 31) is mirrored so that
its pins face east, the east column (macros 3 to 5, lanes 32 to 63) faces
west, and a central channel of 32 um lies between them. Each column is
stacked south to north in macro order. The channel holds the combine lanes,
the per-macro address registers, the replay merge and the hold buffers on
the macro inputs. The rotator and the weighting lie in the west band
between the rx pins and the channel. The output FIFO and the dec register
lie at the east edge, and the 384-bit read data crosses the east column.
The parity macro sits on the south edge of the core west of the west column,
with its pins facing west toward the tx pins, and the transmit path runs
along the south band from the enc pins. The process tables sit north of the
channel, and the APB logic along the north edge. Every macro keeps a 2 um
halo for its pin escape and hold buffers, and the columns move east as far
as needed to leave at least 14 um of tapped rows west of the parity macro.

The following table gives the pin sides.

=====  ===========================================================
Edge   Ports
=====  ===========================================================
west   rx\_*, tx\_*, fbi\_*, fbo\_*
east   dec\_*, vrd\_*, enc\_*
north  apb\_*
south  core_clk, core_rst_n, scan_en, scan_mode, scan_in, scan_out
=====  ===========================================================

9 Clock tree, routing and power
===============================

core_clk enters at the middle of the south edge. Its trunk runs on M6 and
M7 to the middle of the die and branches there, and only the leaf nets use
lower layers. The macros' clock pins hang on the register tree. Each macro
clock pin is 25 fF, so rclk and wclk each get their own strong leaf buffer.
An ICGx1 meets 35 ps only up to about six clock pins, so banks above about
30 flip-flops use the strongest ICG with a strong leaf buffer behind it.
The targets are an insertion delay of 350 ps or less and a skew of 80 ps or
less at every corner.

The tree is built in four steps (flow/cts.tcl and flow/clock_slew.tcl).
The macros' clock pins are taken off the clock nets, so that the builder
does not give them a tree of their own. The builder then makes an H-tree of
SLVT buffers for each clock and for each gated clock, and balances the
gated branches against the free ones with delay buffers. A strong buffer goes
in at each clock port, and each macro clock pin gets a BUFx24 of its own beside
the register leaf buffer nearest to it, fed from that leaf buffer's input.
Fed from its output, the BUFx24 stage put the macro pins behind every
register and set 90 ps of skew at SS (run 20). Last, every clock net over a
25 ps slew target at SS first gets a BUFx24 driver, and if that is not
enough its driver is copied: the loads are cut into two or four groups by
place, each with a BUFx16f fed from the driver's own input, so that no
branch gains a level and the skew between branches holds. The net from a
clock port's buffer gets one repeater instead, which every register of the
clock passes. The repair runs again at the start of each of the two stages
after the tree, in a session of its own.

9.1 Routing
-----------

Signals route on M2 to M7 and the clock trunks on M6 and M7 alone. The
global router keeps a quarter of M2 to M5 in reserve and a tenth of M6 and
M7. M6 and M7 are the only layers over the macros, which block M1 to M4,
and their straps already take about a third of them. With a quarter in
reserve there as well, nets between the channel and the east edge went
round the east macro column, up to five times their pin spread, which left
data transitions of up to 264 ps and a clock-pin transition of 75 ps at SS
(run 07).

The detailed router takes global-route guides as a hint and has no layer
range for a single net, so with every net routed at once it put short
trunk nets and trunks beside the straps on M2 to M5, however the guides
were lifted (107 of 328 trunk nets in run 10). The trunk nets are
therefore routed in a pass of their own before any other net
(flow/trunk_route.tcl, stage 5_2_trunks in flow/route_trunks.tcl):

- Every other net is taken out of the router's sight for that pass.
- M2 to M5 are blocked by routing obstructions everywhere except in one
  window around each trunk pin, the pin's box grown by 0.45 um on each
  side. That is enough for a pin under the M6 strap pair (0.67 um across)
  to step clear of it on M5. The obstructions count as wire of each
  layer's minimum width, so that the router keeps the plain spacing from
  them and not that of wide metal.
- With CLOCK_PLACE=1, each trunk cell is placed before routing so that no
  trunk pin lies under an M6 strap pair, with 0.1 um of margin, and no two
  cells on one trunk net have trunk pins within 1.2 um of each other
  (flow/clock_place.tcl, after the tree, the post-tree repair and the
  shift repair). Closer pins have windows that meet, and the router then
  joins them below M6. A pin under a strap pair cannot stack its vias up
  to M6 in place. The trunk cells are held while the other cells legalize
  round them. This leaves 6 of 328 trunk nets over after the trunk pass
  against 25, but on that placement the keep-out stage below stopped with
  DRT-1231 (a pin without an access point) twice, so the setting is off
  by default (run 17).
- The routed trunks are then held as fixed wire while every other net is
  routed, and again in each ECO round.
- The router does not judge corner and end-of-line spacing against held
  wire. After the ECO rounds the trunks therefore become FIXED wire, which
  the router checks but never reroutes, in two stages of their own. The
  first (flow/drc_repair.tcl, stage 5_6_keepout) covers the trunks' M2 to
  M5 shapes with keep-outs grown so that a neighbour at the plain spacing
  also clears the corner rule (8 nm on M2 and M3, 24 nm on M4 and M5),
  routes every net within 0.1 um of them again, and unroutes each net left
  in a fault. The second (flow/drc_repair_fresh.tcl, stage 5_6_repair)
  routes without the keep-outs in a new openroad session, because a second
  pass in the session of the keep-outs still judged them (run 15). Each
  stage stops if a trunk moves, and the second stops on any router
  violation. The first stops after 16 router iterations, since in run 20
  it reached its last 6 violations at iteration 8 and kept them to 64.
- A last ECO round (stage 5_7_eco) on the extraction of the repaired route
  repairs any slew, capacitance, setup or hold miss that the rerouting of
  the two stages left, and stops on any router violation of its
  incremental route.
- The last ECO round routes the nets that it changed with the trunks held
  as special wire, so three stages, each in a new openroad session,
  follow it. The first (flow/corner_check.tcl, stage 5_8_check) runs the
  router's checker, with the trunks as routed wire, over the wire of every
  net that the round changed, grown by 2 um. Each net in a fault against a
  trunk loses its wire, and each trunk shape on M2 to M5 within 1 um of
  the fault gets a keep-out grown as above. The second
  (flow/corner_keepout.tcl, stage 5_8_keepout) routes those nets round the
  keep-outs with the trunks as FIXED wire (16 router iterations at most),
  takes the keep-outs out and unroutes each net left in a fault. The third
  (flow/corner_repair.tcl, stage 5_8_repair) routes what is left without
  keep-outs, turns the trunks back to routed wire, runs the checker again
  over the same nets and those routed again, prints each fault, and stops
  on any router violation, any moved trunk or any fault against a trunk.

A trunk net thus reaches each of its pins by a via stack and a short stub
inside the pin's window. Windows cut back between the pins of one net
did not end clean (run 12 record), so the cells are kept apart instead.
The layer report allows each trunk net 1.0 um of wire off M6 and M7 for
each pin, with no single segment off them longer than 1.0 um. Everything
beyond is counted as off the trunk layers.

9.2 Repair margins
------------------

Setup is repaired with 10 ps in hand and hold with 15 ps, on global-route
parasitics before detailed routing. The hold margin covers the drift from
global-route to extracted parasitics (4.4 ps at FF in run 08) and up to
6 ps that a block can lose in flat timing at the SoC level. The ECO after
detailed routing times the same extraction as sign-off, so it repairs hold
below 6 ps only, and setup below 0 ps. Transition and capacitance are
repaired with 20% in hand, after global routing and in every ECO round,
because the DRC repair stages reroute thousands of nets after the ECO
rounds (in run 20 one enable net grew from 13.1 to 16.1 fF there).

9.3 Power
---------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps for the SoC connection. The macros join it by M5 straps over their
M4 pins. Signals stay on M1 to M7. The block is fed at the SoC's bumps, 50
um apart for each rail with the two rails offset by 25 um, as points on the
M9 straps under each bump. The static drop limit is 3% per rail, with 1.5
mW for each macro at full activity (an estimate).

10 Verification
===============

The reference model (model/harq_model.py) implements sections 2, 4 and 5
and the interface document at transaction level. The testbench is written
from this specification and the interface document, not from the RTL. Two Murphi models (formal/) check the protocol (two
processes, retries up to RV3, lost and late messages) and the combine
pipeline with its forwarding and row-valid map. Their counterexamples
become testbench runs. Scan shift is simulated through every chain, and a
four-state simulation shows no control output unknown after reset.

11 RTL freeze
=============

The RTL was frozen at commit cced4de, which the first full pass of the
layout and every release to 1.2 were built from. From then on a change to
rtl/ needs a reason from a report, a review finding or a failing test, and
the commit that makes it names that reason. Commit 3169dce is the first:
test=verdict (case replay_queue_case) failed, and the replay queue of
section 4.5 replaced the single pending bit of each process. Commits
b164872 and 302dbe3 repair five defects at the ports, each named by the
case that failed before it: test=apb_reset (pslverr_write_at_release),
test=reset_sweep (apb_reset_behind_core), test=transmit (retx_cut_by_abort,
late_ack_after_abort) and test=verdict (release_removes_queued).
