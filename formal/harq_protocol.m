-- ============================================================================
-- harq_protocol.m : HARQ process, replay and feedback protocol
-- ============================================================================
--
-- One link direction is modelled. The far-end transmitter runs the transmit
-- table, our receiver runs the receive table, and our decoder verdicts return
-- to it as feedback. Our transmitter and the far-end receiver run the same
-- two tables in the other direction.
--
-- Abstractions and limits of this model:
--   Every RV has two beats. Beat 1 of RV0 stands for RV0 beats 1 to 9.
--   The parity store is written in two steps, the two beats of RV1 and
--   then the rest, so RV1 can go out before the encoder has finished.
--   The forward link and the feedback link each hold one message in flight.
--   A replay holds the number of later transmissions of its process, modulo
--   4, in place of its 2-bit tag, so a verdict matches when that number is
--   0. Only this difference to the process's tag decides a verdict, so the
--   tag values themselves are not kept.
--   Every completed transmission queues its own replay, and a process
--   queues four at most (RV0 to RV3). Queued replays start oldest first,
--   so the queue is a count, and the oldest one's number of later
--   transmissions is the count less one.
--   The decoder holds two replays and answers them in any order. It answers
--   each replay before the fourth later transmission of its process
--   completes, and a path on which it does not is discarded. It never
--   answers a replay that ended with an abort.
--   An empty replay takes its failed verdict as it starts, one cycle early.
--   Faults (a lost beat or feedback, an early timer) are limited to
--   process 0, and encoder aborts may hit either process. Both share the
--   budget FAULTS. Process 1 has no other fault and exists to contend for
--   the link, the replay sequencer, the decoder and the retransmission
--   slot. A timer that expires with nothing of its process in flight is not
--   a fault. A timer that expires while the decoder holds a replay of its
--   process is a fault too, so process 1 never has more than one replay
--   awaiting a verdict.
--   TX_TIMEOUT is taken to exceed the link's round trip. A HELD process
--   therefore goes IDLE once nothing of the process is left on the links,
--   in the receiver's feedback register or in the replay path, and an
--   earlier expiry is a fault. A pending second beat does not hold it.
--   A codeword identity is a ghost age per process: the number of codewords
--   started on the process since, saturating at 3. A check against the
--   current codeword (age 0) is exact, and two ages of 3 compare equal.
--   The far end starts a codeword only while our receiver holds nothing of
--   the codeword before the last one, unless it has seen a beat of the last
--   one. That is the receive side's limit of a one-bit NDI. Its queued
--   replays and the replay in progress count, and a replay held by the
--   decoder does not, because its own count of later transmissions tells a
--   verdict for an earlier replay. Nothing else holds back a new codeword,
--   so late feedback and pending second beats are left to the block.
--   CANCEL_RETX, HOLD_ABORTED and RELEASE_CLEARS_QUEUE select the block's
--   behaviour. Each set to false gives the earlier behaviour: a pending
--   second beat waits for a free slot whatever happened to its codeword, an
--   aborted process is free at once, and only a beat of another codeword
--   removes the queued replays of a released process.

const
  PROCS                : 2;
  FAULTS               : 2;
  DECODER_DEPTH        : 2;
  QUEUE_DEPTH          : 4;
  AGES                 : 4;

  CANCEL_RETX          : true;
  HOLD_ABORTED         : true;
  RELEASE_CLEARS_QUEUE : true;

type
  Pid     : 0 .. PROCS - 1;
  Rv      : 0 .. 3;
  BeatIdx : 0 .. 1;
  Later   : 0 .. 3;
  Age     : 0 .. AGES - 1;
  Parity  : 0 .. 2;
  Queued  : 0 .. QUEUE_DEPTH;

  TxState : enum { TX_IDLE, TX_SENDING, TX_ACTIVE, TX_HELD };
  RxState : enum { RX_IDLE, RX_RECEIVING, RX_AWAIT_VERDICT, RX_AWAIT_RETX };

  -- parity 1 holds RV1's two beats, parity 2 all six
  TxProcess : record
    state  : TxState;
    rv     : Rv;
    queued : boolean;
    parity : Parity;
    next   : BeatIdx;
    ndi    : boolean;
  end;

  RxProcess : record
    state : RxState;
    rv    : Rv;
    beat  : BeatIdx;
    ndi   : boolean;
    acked : boolean;
    valid : boolean;
    age   : Age;
  end;

  LinkBeat : record
    pid  : Pid;
    rv   : Rv;
    beat : BeatIdx;
    ndi  : boolean;
    age  : Age;
  end;

  Feedback : record
    pid  : Pid;
    rv   : Rv;
    nack : boolean;
    ndi  : boolean;
    age  : Age;
  end;

  -- late is a ghost flag, set at the fourth later transmission
  Replay : record
    pid   : Pid;
    later : Later;
    late  : boolean;
    age   : Age;
  end;

var
  tx              : array [Pid] of TxProcess;
  rx              : array [Pid] of RxProcess;

  link_valid      : boolean;
  link            : LinkBeat;
  feedback_valid  : boolean;
  feedback        : Feedback;
  waiting_valid   : array [Pid] of boolean;
  waiting         : array [Pid] of Feedback;

  replay_queued   : array [Pid] of Queued;
  sequencer_busy  : boolean;
  sequencer       : Replay;
  decoder         : array [0 .. DECODER_DEPTH - 1] of Replay;
  decoder_count   : 0 .. DECODER_DEPTH;

  retx_busy       : boolean;
  retx_pid        : Pid;
  retx_rv         : Rv;
  retx_ndi        : boolean;
  retx_age        : Age;

  rx_unexpected   : boolean;
  fb_unexpected   : boolean;

  passed          : array [Pid] of Age;
  seen            : array [Pid] of boolean;
  faults          : 0 .. FAULTS;

-- ============================================================================
-- Fault budget and environment
-- ============================================================================

function Spare(p : Pid) : boolean;
begin
  return p = 0 & faults < FAULTS;
end;

procedure Fault(p : Pid);
begin
  assert p = 0 & faults < FAULTS "fault outside the budget";
  faults := faults + 1;
end;

-- Something of the process is on a link, in the feedback register or in
-- the replay path.
function InFlight(p : Pid) : boolean;
begin
  if link_valid & link.pid = p then return true; endif;
  if feedback_valid & feedback.pid = p then return true; endif;
  for i : 0 .. DECODER_DEPTH - 1 do
    if i < decoder_count then
      if decoder[i].pid = p then return true; endif;
    endif;
  endfor;
  return waiting_valid[p] | replay_queued[p] > 0 |
         (sequencer_busy & sequencer.pid = p);
end;

function Quiet(p : Pid) : boolean;
begin
  return !InFlight(p) & !(retx_busy & retx_pid = p);
end;

function Held(p : Pid) : boolean;
begin
  for i : 0 .. DECODER_DEPTH - 1 do
    if i < decoder_count then
      if decoder[i].pid = p then return true; endif;
    endif;
  endfor;
  return false;
end;

function Overdue() : boolean;
begin
  for i : 0 .. DECODER_DEPTH - 1 do
    if i < decoder_count then
      if decoder[i].late then return true; endif;
    endif;
  endfor;
  return false;
end;

function GivenUp(p : Pid) : boolean;
begin
  return Quiet(p) &
         (tx[p].state = TX_IDLE | tx[p].state = TX_HELD | rx[p].age != 0);
end;

-- The receiver holds something of the codeword before the last one
function Stale(p : Pid) : boolean;
begin
  if (rx[p].state != RX_IDLE | rx[p].acked) & rx[p].age != 0 & !seen[p] then
    return true;
  endif;
  if replay_queued[p] > 0 & rx[p].age != 0 then return true; endif;
  return sequencer_busy & sequencer.pid = p & sequencer.age != 0;
end;

procedure Older(var age : Age);
begin
  if age < AGES - 1 then
    age := age + 1;
  endif;
end;

-- A new codeword makes every ghost of the process one codeword older.
procedure AgeProcess(p : Pid);
begin
  if link_valid & link.pid = p then Older(link.age); endif;
  if feedback_valid & feedback.pid = p then Older(feedback.age); endif;
  if waiting_valid[p] then Older(waiting[p].age); endif;
  if !isundefined(rx[p].age) then Older(rx[p].age); endif;
  if sequencer_busy & sequencer.pid = p then Older(sequencer.age); endif;
  for i : 0 .. DECODER_DEPTH - 1 do
    if i < decoder_count then
      if decoder[i].pid = p then Older(decoder[i].age); endif;
    endif;
  endfor;
  if retx_busy & retx_pid = p then Older(retx_age); endif;
end;

-- ============================================================================
-- Links
-- ============================================================================

procedure SendBeat(p : Pid; rv : Rv; beat : BeatIdx; ndi : boolean; age : Age; lost : boolean);
begin
  if lost then
    Fault(p);
  else
    link_valid := true;
    link.pid   := p;
    link.rv    := rv;
    link.beat  := beat;
    link.ndi   := ndi;
    link.age   := age;
  endif;
end;

procedure RemoveDecoder(n : 0 .. DECODER_DEPTH - 1);
begin
  for i : 0 .. DECODER_DEPTH - 1 do
    if i >= n & i < DECODER_DEPTH - 1 then
      decoder[i] := decoder[i + 1];
    endif;
  endfor;
  undefine decoder[DECODER_DEPTH - 1];
  decoder_count := decoder_count - 1;
end;

-- ============================================================================
-- Receive side
-- ============================================================================

procedure QueueFeedback(p : Pid; rv : Rv; nack : boolean);
begin
  -- FB_REPLACED shares RX_UNEXPECTED
  if waiting_valid[p] then
    rx_unexpected := true;
  endif;
  waiting_valid[p] := true;
  waiting[p].pid   := p;
  waiting[p].rv    := rv;
  waiting[p].nack  := nack;
  waiting[p].ndi   := rx[p].ndi;
  waiting[p].age   := rx[p].age;
end;

procedure ReleaseRx(p : Pid; acked : boolean);
begin
  rx[p].state := RX_IDLE;
  undefine rx[p].rv;
  undefine rx[p].beat;
  rx[p].acked := acked;
  if !acked then
    undefine rx[p].ndi;
    if RELEASE_CLEARS_QUEUE then
      cover "queued replay removed by a release" replay_queued[p] > 0;
      replay_queued[p] := 0;
    endif;

    -- A queued replay reads the codeword's age as it starts.
    if replay_queued[p] = 0 then
      undefine rx[p].age;
    endif;
  endif;
end;

procedure AbortReplay(p : Pid);
begin
  replay_queued[p] := 0;
  if sequencer_busy & sequencer.pid = p then
    cover "replay in progress aborted" true;
    sequencer_busy := false;
    undefine sequencer;
  endif;
end;

procedure AgeReplay(var r : Replay);
begin
  if r.later = 3 then
    r.late := true;
  endif;
  r.later := (r.later + 1) % 4;
end;

-- The tag steps at every completed transmission, so every replay of the
-- process in flight is one transmission older.
procedure Complete(p : Pid);
begin
  if sequencer_busy & sequencer.pid = p then
    AgeReplay(sequencer);
  endif;
  for i : 0 .. DECODER_DEPTH - 1 do
    if i < decoder_count then
      if decoder[i].pid = p then
        AgeReplay(decoder[i]);
        cover "verdict held through three later transmissions" decoder[i].later = 3;
      endif;
    endif;
  endfor;
  assert replay_queued[p] < QUEUE_DEPTH "replay queue overflow";
  replay_queued[p] := replay_queued[p] + 1;
  cover "three replays of a process queued" replay_queued[p] = 3;
end;

procedure Verdict(p : Pid; r : Replay; pass : boolean);
begin
  if rx[p].state = RX_AWAIT_VERDICT & r.later = 0 then
    assert !r.late "verdict taken for an earlier replay";
    assert r.age = rx[p].age "verdict taken for another codeword";
    QueueFeedback(p, rx[p].rv, !pass);
    if pass then
      passed[p] := rx[p].age;
      ReleaseRx(p, true);
    elsif rx[p].rv < 3 then
      rx[p].state := RX_AWAIT_RETX;
    else
      ReleaseRx(p, false);
    endif;
  else
    if rx[p].state = RX_AWAIT_VERDICT then
      cover "verdict dropped while a replay is queued" replay_queued[p] > 0;
      cover "verdict of an earlier replay dropped on its tag" replay_queued[p] = 0;
    endif;
    rx_unexpected := true;
  endif;
end;

procedure ReceiveBeat(m : LinkBeat; erased : boolean);
var p : Pid;
begin
  p := m.pid;
  if m.age = 0 then
    seen[p] := true;
  endif;

  -- new codeword
  if m.rv = 0 & m.beat = 0 then
    rx[p].state := RX_RECEIVING;
    rx[p].rv    := 0;
    rx[p].beat  := 0;
    rx[p].ndi   := m.ndi;
    rx[p].age   := m.age;
    rx[p].valid := !erased;
    undefine rx[p].acked;
    AbortReplay(p);

  -- acknowledged codeword
  elsif rx[p].state = RX_IDLE & rx[p].acked & m.ndi = rx[p].ndi & m.rv >= 1 then
    if m.beat = 1 then
      cover "ACK sent again" true;
      QueueFeedback(p, m.rv, false);
    endif;

  elsif rx[p].state = RX_IDLE & !rx[p].acked then
    rx_unexpected := true;

  -- The far end has moved to the next codeword, so this one is given up.
  elsif m.ndi != rx[p].ndi then
    assert m.age = 0 "receiver released by a beat of an earlier codeword";
    cover "receiver released by a beat of the next codeword" rx[p].state != RX_IDLE;
    AbortReplay(p);
    ReleaseRx(p, false);
    rx_unexpected := true;

  elsif rx[p].state = RX_IDLE then
    rx_unexpected := true;

  elsif m.rv > rx[p].rv |
        (rx[p].state = RX_RECEIVING & m.rv = rx[p].rv & m.beat > rx[p].beat) then
    assert m.age = rx[p].age "beat combined into another codeword";
    assert m.rv > rx[p].rv | m.beat > rx[p].beat "beats combined out of order";
    rx[p].rv   := m.rv;
    rx[p].beat := m.beat;
    if !erased then
      rx[p].valid := true;
    endif;
    if m.beat = 1 then
      Complete(p);
      rx[p].state := RX_AWAIT_VERDICT;
    else
      rx[p].state := RX_RECEIVING;
    endif;

  else
    rx_unexpected := true;
  endif;
end;

-- ============================================================================
-- Transmit side
-- ============================================================================

procedure ClearRetx();
begin
  retx_busy := false;
  undefine retx_pid;
  undefine retx_rv;
  undefine retx_ndi;
  undefine retx_age;
end;

procedure CancelRetx(p : Pid);
begin
  if CANCEL_RETX & retx_busy & retx_pid = p then
    cover "pending second beat cancelled" tx[p].state = TX_ACTIVE;
    ClearRetx();
  endif;
end;

procedure ReleaseTx(p : Pid);
begin
  CancelRetx(p);
  tx[p].state := TX_IDLE;
  undefine tx[p].rv;
  undefine tx[p].queued;
  undefine tx[p].parity;
  undefine tx[p].next;
end;

procedure NackLast(p : Pid);
begin
  if tx[p].rv < 3 then
    tx[p].rv     := tx[p].rv + 1;
    tx[p].queued := true;
  else
    ReleaseTx(p);
  endif;
end;

procedure ReceiveFeedback(m : Feedback);
var p : Pid;
begin
  p := m.pid;
  if m.ndi != tx[p].ndi then
    cover "feedback of the previous codeword dropped" tx[p].state = TX_ACTIVE;
    fb_unexpected := true;
  elsif tx[p].state = TX_ACTIVE & !m.nack & m.rv <= tx[p].rv then
    assert m.age = 0 "ACK taken for another codeword";
    assert !isundefined(passed[p]) & passed[p] = 0 "codeword delivered without a pass";
    ReleaseTx(p);
  elsif tx[p].state = TX_ACTIVE & !tx[p].queued & m.nack & m.rv = tx[p].rv then
    assert m.age = 0 "NACK taken for another codeword";
    NackLast(p);
  else
    cover "feedback for a held process dropped" tx[p].state = TX_HELD;
    fb_unexpected := true;
  endif;
end;

function RetxLive() : boolean;
begin
  return tx[retx_pid].state = TX_ACTIVE & tx[retx_pid].queued &
         tx[retx_pid].ndi = retx_ndi & tx[retx_pid].rv = retx_rv;
end;

function ParityReady(p : Pid) : boolean;
begin
  return tx[p].parity = 2 | tx[p].parity >= tx[p].rv;
end;

function EncoderOpen() : boolean;
begin
  return exists q : Pid do
           tx[q].state = TX_SENDING | (tx[q].state = TX_ACTIVE & tx[q].parity < 2)
         endexists;
end;

function LowestIdle(p : Pid) : boolean;
begin
  return tx[p].state = TX_IDLE &
         forall q : Pid do q >= p | tx[q].state != TX_IDLE endforall;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for p : Pid do
    tx[p].state := TX_IDLE;
    tx[p].ndi   := false;
    undefine tx[p].rv;
    undefine tx[p].queued;
    undefine tx[p].parity;
    undefine tx[p].next;

    rx[p].state := RX_IDLE;
    rx[p].acked := false;
    rx[p].valid := false;
    undefine rx[p].rv;
    undefine rx[p].beat;
    undefine rx[p].ndi;
    undefine rx[p].age;

    waiting_valid[p] := false;
    undefine waiting[p];
    replay_queued[p] := 0;
    undefine passed[p];
    seen[p] := true;
  endfor;

  link_valid := false;
  undefine link;
  feedback_valid := false;
  undefine feedback;
  sequencer_busy := false;
  undefine sequencer;
  undefine decoder;
  decoder_count := 0;
  ClearRetx();
  rx_unexpected := false;
  fb_unexpected := false;
  faults := 0;
end;

-- ============================================================================
-- Far-end transmitter
-- ============================================================================

ruleset p : Pid do

  rule "encoder starts a codeword"
    !EncoderOpen() & LowestIdle(p) & !Stale(p)
  ==>
  begin
    cover "codeword started while a process is held"
      exists q : Pid do tx[q].state = TX_HELD endexists;
    AgeProcess(p);
    tx[p].state  := TX_SENDING;
    tx[p].ndi    := !tx[p].ndi;
    tx[p].rv     := 0;
    tx[p].queued := false;
    tx[p].parity := 0;
    tx[p].next   := 0;
    undefine passed[p];
    seen[p] := false;
  end;

  ruleset lost : boolean do
    rule "RV0 beat sent"
      tx[p].state = TX_SENDING & !link_valid & (!lost | Spare(p))
    ==>
    begin
      SendBeat(p, 0, tx[p].next, tx[p].ndi, 0, lost);
      if tx[p].next = 1 then
        tx[p].state := TX_ACTIVE;
        undefine tx[p].next;
      else
        tx[p].next := 1;
      endif;
    end;

    rule "retransmission beat 0 sent"
      !retx_busy & tx[p].state = TX_ACTIVE & tx[p].queued & ParityReady(p) &
      !link_valid & (!lost | Spare(p))
    ==>
    begin
      cover "retransmission before the last parity beat" tx[p].parity < 2;
      SendBeat(p, tx[p].rv, 0, tx[p].ndi, 0, lost);
      retx_busy := true;
      retx_pid  := p;
      retx_rv   := tx[p].rv;
      retx_ndi  := tx[p].ndi;
      retx_age  := 0;
    end;

    rule "retransmission beat 1 sent"
      retx_busy & retx_pid = p & RetxLive() & !link_valid & (!lost | Spare(p))
    ==>
    begin
      assert retx_age = 0 "second beat sent with a later codeword";
      SendBeat(p, retx_rv, 1, retx_ndi, retx_age, lost);
      tx[p].queued := false;
      ClearRetx();
    end;
  endruleset;

  -- The second beat of a retransmission that is no longer queued reaches
  -- the table in a free slot and is dropped there.
  rule "retransmission withheld"
    retx_busy & retx_pid = p & !RetxLive()
  ==>
  begin
    ClearRetx();
  end;

  rule "parity beats written"
    tx[p].state = TX_ACTIVE & tx[p].parity < 2
  ==>
  begin
    tx[p].parity := tx[p].parity + 1;
  end;

  rule "encoder codeword aborted"
    faults < FAULTS &
    ((tx[p].state = TX_SENDING & tx[p].next = 1) |
     (tx[p].state = TX_ACTIVE & tx[p].parity < 2))
  ==>
  begin
    faults := faults + 1;
    cover "codeword aborted with its second beat pending"
      retx_busy & retx_pid = p;
    if HOLD_ABORTED then
      CancelRetx(p);
      tx[p].state := TX_HELD;
      undefine tx[p].rv;
      undefine tx[p].queued;
      undefine tx[p].parity;
      undefine tx[p].next;
    else
      ReleaseTx(p);
    endif;
  end;

  rule "hold timer expires"
    tx[p].state = TX_HELD & (!InFlight(p) | Spare(p))
  ==>
  begin
    if InFlight(p) then
      Fault(p);
    endif;
    tx[p].state := TX_IDLE;
  end;

  rule "transmit timer expires"
    tx[p].state = TX_ACTIVE & !tx[p].queued & (Quiet(p) | Spare(p))
  ==>
  begin
    if !Quiet(p) then
      Fault(p);
    endif;
    NackLast(p);
  end;

endruleset;

-- ============================================================================
-- Links and decoder
-- ============================================================================

ruleset erased : boolean do
  rule "beat delivered"
    link_valid
  ==>
  var m : LinkBeat;
  begin
    m := link;
    link_valid := false;
    undefine link;
    ReceiveBeat(m, erased);
  end;
endruleset;

rule "feedback delivered"
  feedback_valid
==>
var m : Feedback;
begin
  m := feedback;
  feedback_valid := false;
  undefine feedback;
  ReceiveFeedback(m);
end;

rule "replay sent to the decoder"
  sequencer_busy & decoder_count < DECODER_DEPTH
==>
begin
  assert !sequencer.late "replay ended after the fourth later transmission";
  decoder[decoder_count] := sequencer;
  decoder_count := decoder_count + 1;
  sequencer_busy := false;
  undefine sequencer;
end;

ruleset n : 0 .. DECODER_DEPTH - 1; pass : boolean do
  rule "decoder verdict"
    n < decoder_count
  ==>
  var v : Replay;
  begin
    v := decoder[n];
    RemoveDecoder(n);
    Verdict(v.pid, v, pass);
  end;
endruleset;

-- ============================================================================
-- Our receiver
-- ============================================================================

ruleset p : Pid do

  rule "replay starts"
    !sequencer_busy & replay_queued[p] > 0
  ==>
  var r : Replay;
  begin
    cover "replay starts with a later one queued" replay_queued[p] > 1;
    replay_queued[p] := replay_queued[p] - 1;
    r.pid   := p;
    r.later := replay_queued[p];
    r.late  := false;
    r.age   := rx[p].age;
    if rx[p].state = RX_IDLE & !rx[p].acked & replay_queued[p] = 0 then
      undefine rx[p].age;
    endif;
    if rx[p].valid then
      cover "replay starts while an earlier one awaits a verdict" Held(p);
      sequencer_busy := true;
      sequencer      := r;
    else
      cover "empty replay" true;
      Verdict(p, r, false);
    endif;
  end;

  rule "receive timer expires"
    (rx[p].state = RX_AWAIT_RETX | rx[p].state = RX_RECEIVING) &
    (GivenUp(p) | Spare(p))
  ==>
  begin
    if !GivenUp(p) then
      Fault(p);
    endif;
    cover "replay in progress goes on after the receive timer"
      sequencer_busy & sequencer.pid = p;
    ReleaseRx(p, false);
  end;

  rule "acknowledgement window ends"
    rx[p].state = RX_IDLE & rx[p].acked
  ==>
  begin
    ReleaseRx(p, false);
  end;

  ruleset lost : boolean do
    rule "feedback sent"
      waiting_valid[p] & !feedback_valid & (!lost | Spare(p))
    ==>
    begin
      if lost then
        Fault(p);
      else
        feedback_valid := true;
        feedback := waiting[p];
      endif;
      waiting_valid[p] := false;
      undefine waiting[p];
    end;
  endruleset;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no drop counted without a fault"
  faults > 0 | (!rx_unexpected & !fb_unexpected);

invariant "released receive process keeps no queued replay"
  forall p : Pid do
    rx[p].state = RX_IDLE -> replay_queued[p] = 0
  endforall;

assume "decoder answers before the fourth later transmission"
  !Overdue();

cover "both processes await a verdict"
  rx[0].state = RX_AWAIT_VERDICT & rx[1].state = RX_AWAIT_VERDICT;

cover "process 0 fails on RV3"
  tx[0].state = TX_ACTIVE & tx[0].rv = 3 & rx[0].state = RX_AWAIT_VERDICT;

cover "both processes held"
  tx[0].state = TX_HELD & tx[1].state = TX_HELD;

ruleset p : Pid do
  liveness "transmit process returns to idle" tx[p].state = TX_IDLE;
  liveness "receive process returns to idle" rx[p].state = RX_IDLE;
endruleset;
