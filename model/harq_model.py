#!/usr/bin/env python3
# ============================================================================
# harq_model.py : harq_engine transaction-level reference model
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

LANES = 64
ROWS = 16
PROCESSES = 8
LLR_LIMIT = 31
COUNTER_MAX = 0xFFFF
PARITY_BEATS = 6

# first mother row and beat count of each RV
RV_LAYOUT = {0: (0, 10), 1: (10, 2), 2: (12, 2), 3: (14, 2)}

RX_IDLE = "IDLE"
RX_RECEIVING = "RECEIVING"
RX_AWAIT_VERDICT = "AWAIT_VERDICT"
RX_AWAIT_RETX = "AWAIT_RETX"

TX_IDLE = "IDLE"
TX_SENDING = "SENDING"
TX_ACTIVE = "ACTIVE"
TX_HELD = "HELD"


# ============================================================================
# Soft values
# ============================================================================

def mother_row(rv, beat):
    """Mother row of a beat, or None when the header is outside the table."""
    if rv not in RV_LAYOUT:
        return None
    first, count = RV_LAYOUT[rv]
    if not 0 <= beat < count:
        return None
    return first + beat


def last_beat(rv):
    return RV_LAYOUT[rv][1] - 1


def weight_llr(llr, weight):
    return (llr * weight) // 4


def rotation(rot_base, rot_step, rv, beat):
    return (rot_base[rv] + rot_step * beat) % LANES


def place_beat(llrs, weight, shift):
    """Weight a beat and move lane j to mother lane (j + shift) mod 64."""
    mother = [0] * LANES
    for lane, llr in enumerate(llrs):
        mother[(lane + shift) % LANES] = weight_llr(llr, weight)
    return mother


def sat31(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def unpack_llrs(word):
    """Split rx_llr (256 bits) into 64 signed 4-bit LLRs, lane 0 first."""
    llrs = []
    for lane in range(LANES):
        nibble = (word >> (4 * lane)) & 0xF
        llrs.append(nibble - 16 if nibble & 0x8 else nibble)
    return llrs


def pack_row(lanes):
    """Pack 64 combined LLRs into dec_data (384 bits), lane i in 6i+5:6i."""
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0x3F) << (6 * lane)
    return word


# ============================================================================
# Configuration and counters
# ============================================================================

@dataclass
class Config:
    rot_base: list = field(default_factory=lambda: [0, 0, 0, 0])
    rot_step: int = 0
    rx_timeout: int = 0x400
    tx_timeout: int = 0x400


class Counters:
    NAMES = ("rx_dropped", "rx_unexpected", "rx_released",
             "tx_dropped", "tx_aborted", "fb_unexpected")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def count(self, name):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))

    def snapshot(self):
        return {name: getattr(self, name) for name in self.NAMES}


@dataclass
class Feedback:
    pid: int
    rv: int
    nack: bool
    ndi: int


class Replay:
    """One replay on dec_*. The row-valid map and the rows are read at each read."""

    def __init__(self, pid, tag, buffer):
        self.pid = pid
        self.tag = tag
        self.buffer = buffer
        self.position = -1
        self.aborted = False
        self.finished = False

    def read(self):
        """Next dec_* beat as (row, data, last, abort), data packed as on dec_data, or None."""
        if self.finished:
            return None
        if self.aborted:
            self.finished = True
            return (0, 0, True, True)
        rows = [row for row in range(self.position + 1, ROWS) if self.buffer.valid[self.pid][row]]
        if not rows:
            self.finished = True
            return None
        self.position = rows[0]
        self.finished = len(rows) == 1
        return (rows[0], pack_row(self.buffer.rows[self.pid][rows[0]]), self.finished, False)

    def beats(self):
        """Every beat still to be read, read now."""
        beats = []
        while True:
            beat = self.read()
            if beat is None:
                return beats
            beats.append(beat)


# ============================================================================
# Soft buffer and row-valid map
# ============================================================================

class SoftBuffer:
    def __init__(self):
        self.rows = [[[0] * LANES for _ in range(ROWS)] for _ in range(PROCESSES)]
        self.valid = [[False] * ROWS for _ in range(PROCESSES)]

    def clear(self, pid):
        self.valid[pid] = [False] * ROWS

    def combine(self, pid, row, mother):
        old = self.rows[pid][row] if self.valid[pid][row] else [0] * LANES
        self.rows[pid][row] = [sat31(a + b) for a, b in zip(old, mother)]
        self.valid[pid][row] = True

    def valid_rows(self, pid):
        return [(row, list(self.rows[pid][row]))
                for row in range(ROWS) if self.valid[pid][row]]


# ============================================================================
# Receive side
# ============================================================================

class RxProcess:
    def __init__(self):
        self.state = RX_IDLE
        self.rv = None
        self.beat = None
        self.ndi = None
        self.acked = False
        self.tag = 0
        self.timer = 0
        self.queued = []


class Receiver:
    def __init__(self, config, counters):
        self.config = config
        self.counters = counters
        self.buffer = SoftBuffer()
        self.processes = [RxProcess() for _ in range(PROCESSES)]
        self.waiting = {}
        self.active = None
        self.last_served = PROCESSES - 1
        self.last_sent = PROCESSES - 1

    # feedback out, one waiting message per process
    def _feedback(self, pid, rv, nack):
        if pid in self.waiting:
            self.counters.count("rx_unexpected")
        self.waiting[pid] = Feedback(pid, rv, nack, self.processes[pid].ndi)

    def feedback_out(self):
        """Waiting fbo messages, round-robin from the last one served."""
        order = [(self.last_sent + 1 + k) % PROCESSES for k in range(PROCESSES)]
        messages = [self.waiting.pop(pid) for pid in order if pid in self.waiting]
        if messages:
            self.last_sent = messages[-1].pid
        return messages

    def _release(self, pid, acked):
        process = self.processes[pid]
        process.state = RX_IDLE
        process.acked = acked
        process.timer = self.config.rx_timeout if acked else 0
        if not acked:
            process.ndi = None

    def _give_up(self, pid):
        """Release unacknowledged. Queued replays go unsent, a running one is left alone."""
        self._release(pid, False)
        self.processes[pid].queued = []
        self.counters.count("rx_released")

    def _abort_replay(self, pid):
        self.processes[pid].queued = []
        if self.active is not None and self.active.pid == pid:
            # A replay whose last row was already read ends normally.
            if not self.active.finished:
                self.active.aborted = True
            self.active = None

    # beats on rx_*
    def beat(self, pid, rv, beat, ndi, erased, weight, llrs):
        row = mother_row(rv, beat)
        if row is None:
            self.counters.count("rx_dropped")
            return
        process = self.processes[pid]

        # new codeword in every state
        if rv == 0 and beat == 0:
            self._abort_replay(pid)
            self.buffer.clear(pid)
            process.state = RX_RECEIVING
            process.rv, process.beat, process.ndi = 0, 0, ndi
            process.acked = False
            self._accept(pid, row, rv, beat, erased, weight, llrs)
            return

        if process.state == RX_IDLE:
            if process.acked and ndi == process.ndi and rv >= 1:
                if beat == last_beat(rv):
                    self._feedback(pid, rv, False)
                return
            if process.acked and ndi != process.ndi:
                self._release(pid, False)
            self.counters.count("rx_unexpected")
            return

        # a beat of the next codeword gives this one up
        if ndi != process.ndi:
            self._give_up(pid)
            self._abort_replay(pid)
            self.counters.count("rx_unexpected")
            return

        higher = rv > process.rv
        same = rv == process.rv and beat > process.beat
        if higher or (same and process.state == RX_RECEIVING):
            process.rv, process.beat = rv, beat
            process.state = RX_RECEIVING
            self._accept(pid, row, rv, beat, erased, weight, llrs)
        else:
            self.counters.count("rx_unexpected")

    def _accept(self, pid, row, rv, beat, erased, weight, llrs):
        process = self.processes[pid]
        if not erased:
            shift = rotation(self.config.rot_base, self.config.rot_step, rv, beat)
            self.buffer.combine(pid, row, place_beat(llrs, weight, shift))
        if beat == last_beat(rv):
            process.tag = (process.tag + 1) % 4
            process.queued.append(process.tag)
            process.state = RX_AWAIT_VERDICT
            process.timer = 0
        else:
            process.timer = self.config.rx_timeout

    # replay sequencer
    def start_replay(self):
        """Start the next queued replay, or None. Each completed transmission queued one,
        with its own tag, and a replay that finds no valid row fails at once."""
        if self.active is not None and not self.active.finished:
            return None
        self.active = None
        for step in range(1, PROCESSES + 1):
            pid = (self.last_served + step) % PROCESSES
            process = self.processes[pid]
            if not process.queued:
                continue
            self.last_served = pid
            tag = process.queued.pop(0)
            if not self.buffer.valid_rows(pid):
                self.verdict(pid, tag, False)
                return Replay(pid, tag, self.buffer)
            self.active = Replay(pid, tag, self.buffer)
            return self.active
        return None

    def replay_sent(self):
        """The active replay has read its last row."""
        self.active = None

    def verdict(self, pid, tag, passed):
        """Verdict on vrd_*, taken when the process awaits one and the tag matches."""
        process = self.processes[pid]
        if process.state != RX_AWAIT_VERDICT or tag != process.tag:
            self.counters.count("rx_unexpected")
            return
        self._feedback(pid, process.rv, not passed)
        if passed:
            self._release(pid, True)
        elif process.rv < 3:
            process.state = RX_AWAIT_RETX
            process.timer = self.config.rx_timeout
        else:
            self._give_up(pid)

    def tick(self, cycles=1):
        for pid, process in enumerate(self.processes):
            if process.timer == 0:
                continue
            process.timer = max(0, process.timer - cycles)
            if process.timer:
                continue
            # The verdict of a running replay then finds the process IDLE and is dropped.
            if process.state in (RX_AWAIT_RETX, RX_RECEIVING):
                self._give_up(pid)
            elif process.state == RX_IDLE:
                process.acked = False
                process.ndi = None


# ============================================================================
# Transmit side
# ============================================================================

class TxProcess:
    def __init__(self):
        self.state = TX_IDLE
        self.rv = 0
        self.queued = False
        self.parity = 0
        self.ndi = 0
        self.timer = 0


@dataclass
class Retransmission:
    pid: int
    beats: list


class Transmitter:
    def __init__(self, config, counters):
        self.config = config
        self.counters = counters
        self.processes = [TxProcess() for _ in range(PROCESSES)]
        self.parity = [[0] * PARITY_BEATS for _ in range(PROCESSES)]
        self.current = None
        self.expected_beat = 0
        self.last_served = PROCESSES - 1
        self.retransmission = None

    def ready(self):
        """enc_ready at this point of the encoder stream."""
        if self.expected_beat != 0:
            return True
        return any(p.state == TX_IDLE for p in self.processes)

    def _start(self):
        for pid, process in enumerate(self.processes):
            if process.state == TX_IDLE:
                process.state = TX_SENDING
                process.ndi ^= 1
                process.rv = 0
                process.queued = False
                process.parity = 0
                self.current = pid
                return pid
        return None

    def _cancel(self, pid):
        """Drop the queued retransmission, and its second beat if the first is out."""
        self.processes[pid].queued = False
        if self.retransmission is not None and self.retransmission.pid == pid:
            self.retransmission = None

    def _abort(self, pid):
        # A SENDING or ACTIVE process is held for TX_TIMEOUT, so a late ACK of the
        # aborted codeword is dropped rather than taken for a later codeword with its NDI.
        process = self.processes[pid]
        if process.state in (TX_SENDING, TX_ACTIVE):
            process.state = TX_HELD
            process.timer = self.config.tx_timeout
        self._cancel(pid)
        self.counters.count("tx_aborted")

    def encoder_beat(self, beat, data):
        """Take one encoder beat. Returns the tx_* beat (pid, rv, beat, ndi, data) or None."""
        if beat != self.expected_beat:
            if self.current is not None:
                self._abort(self.current)
                self.current = None
            self.expected_beat = 0
            if beat != 0:
                return None
        if beat == 0:
            if self._start() is None:
                return None
        pid = self.current
        process = self.processes[pid]
        self.expected_beat = (beat + 1) % ROWS
        if beat == ROWS - 1:
            self.current = None
        if beat < RV_LAYOUT[1][0]:
            if beat == last_beat(0):
                process.state = TX_ACTIVE
                process.timer = self.config.tx_timeout
            return (pid, 0, beat, process.ndi, data)
        self.parity[pid][beat - RV_LAYOUT[1][0]] = data
        process.parity += 1
        return None

    def feedback(self, pid, rv, nack, ndi):
        process = self.processes[pid]
        if ndi != process.ndi:
            self.counters.count("fb_unexpected")
        elif process.state == TX_ACTIVE and not nack and rv <= process.rv:
            process.state = TX_IDLE
            self._cancel(pid)
        elif process.state == TX_ACTIVE and not process.queued and nack and rv == process.rv:
            self._nack_last(pid)
        else:
            self.counters.count("fb_unexpected")

    def _nack_last(self, pid):
        process = self.processes[pid]
        if process.rv < 3:
            process.rv += 1
            process.queued = True
            process.timer = 0
        else:
            process.state = TX_IDLE
            self.counters.count("tx_dropped")

    def next_retransmission(self):
        """Start the next retransmission whose parity is written, or None."""
        if self.retransmission is not None:
            return None
        for step in range(1, PROCESSES + 1):
            pid = (self.last_served + step) % PROCESSES
            process = self.processes[pid]
            if process.state == TX_ACTIVE and process.queued and process.parity >= 2 * process.rv:
                self.last_served = pid
                first = 2 * process.rv - 2
                beats = [(pid, process.rv, b, process.ndi, self.parity[pid][first + b]) for b in (0, 1)]
                self.retransmission = Retransmission(pid, beats)
                return self.retransmission
        return None

    def retransmission_second_beat(self):
        """Second beat of the running retransmission, or None once it was cancelled."""
        retx = self.retransmission
        if retx is None:
            return None
        self.retransmission = None
        process = self.processes[retx.pid]
        process.queued = False
        process.timer = self.config.tx_timeout
        return retx.beats[1]

    def tick(self, cycles=1):
        for pid, process in enumerate(self.processes):
            if process.state == TX_HELD:
                process.timer = max(0, process.timer - cycles)
                if process.timer == 0:
                    process.state = TX_IDLE
                continue
            if process.state != TX_ACTIVE or process.queued or process.timer == 0:
                continue
            process.timer = max(0, process.timer - cycles)
            if process.timer == 0:
                self._nack_last(pid)


# ============================================================================
# Self-check
# ============================================================================

def sent_rows(beats):
    return [row for row, _, _, abort in beats if not abort]


def lane_value(data, lane):
    value = (data >> (6 * lane)) & 0x3F
    return value - 64 if value & 0x20 else value


def _check_cases():
    cases = []

    def expect(name, got, want):
        cases.append((name, got, want))

    # weighting, rotation and saturation
    expect("weight -8 x 15", weight_llr(-8, 15), -30)
    expect("weight 7 x 15", weight_llr(7, 15), 26)
    expect("weight -1 x 1", weight_llr(-1, 1), -1)
    expect("weight 3 x 2", weight_llr(3, 2), 1)
    expect("rotation RV1 beat 1", rotation([0, 5, 0, 0], 3, 1, 1), 8)
    expect("lane 60 at shift 8", place_beat([0] * 60 + [7, 0, 0, 0], 4, 8)[4], 7)
    expect("sat31 high", sat31(26 + 26), 31)
    expect("sat31 low", sat31(-30 - 30), -31)
    expect("unpack lane 1", unpack_llrs(0x80)[1], -8)
    expect("pack lane 1", pack_row([0, -1] + [0] * 62), 0x3F << 6)

    # row-valid map: all but the last RV0 beat erased
    config = Config()
    counters = Counters()
    rx = Receiver(config, counters)
    ones = [1] * LANES
    for b in range(10):
        rx.beat(0, 0, b, 1, b != 9, 8, ones)
    replay = rx.start_replay()
    beats = replay.beats()
    expect("erased RV0 replays row 9 only", sent_rows(beats), [9])
    expect("row 9 value", lane_value(beats[0][1], 0), 2)

    # fail, then RV1 combined and the replay grows
    rx.replay_sent()
    rx.verdict(0, replay.tag, False)
    expect("NACK for RV0", rx.feedback_out(), [Feedback(0, 0, True, 1)])
    rx.beat(0, 1, 0, 1, False, 4, ones)
    rx.beat(0, 1, 1, 1, False, 4, ones)
    replay = rx.start_replay()
    expect("RV1 replay rows", sent_rows(replay.beats()), [9, 10, 11])
    expect("replay tag", replay.tag, 2)

    # pass, lost ACK and the repeated ACK
    rx.replay_sent()
    rx.verdict(0, 2, True)
    expect("ACK for RV1", rx.feedback_out(), [Feedback(0, 1, False, 1)])
    rx.beat(0, 2, 0, 1, False, 4, ones)
    rx.beat(0, 2, 1, 1, False, 4, ones)
    expect("ACK sent again", rx.feedback_out(), [Feedback(0, 2, False, 1)])

    # reused process starts from zero
    rx.beat(0, 0, 0, 0, False, 4, [5] * LANES)
    expect("new codeword row 0", rx.buffer.valid_rows(0)[0][1][0], 5)
    expect("new codeword clears rows", len(rx.buffer.valid_rows(0)), 1)

    # header check and a beat of the next codeword
    rx.beat(1, 1, 2, 0, False, 4, ones)
    expect("RX_DROPPED", counters.rx_dropped, 1)
    rx.beat(0, 0, 5, 1, False, 4, ones)
    expect("released by the next NDI", (rx.processes[0].state, counters.rx_released), (RX_IDLE, 1))

    # empty replay gives a NACK without dec beats
    for b in range(10):
        rx.beat(2, 0, b, 1, True, 4, ones)
    replay = rx.start_replay()
    expect("empty replay", (replay.beats(), rx.feedback_out()), ([], [Feedback(2, 0, True, 1)]))

    # transmit: ten beats out, NACK, RV1 from the parity store
    tx = Transmitter(config, counters)
    sent = [tx.encoder_beat(b, 100 + b) for b in range(16)]
    expect("tx beats 0 to 9", [s[4] for s in sent if s], list(range(100, 110)))
    tx.feedback(0, 0, True, 1)
    retx = tx.next_retransmission()
    expect("RV1 first beat", retx.beats[0], (0, 1, 0, 1, 110))
    expect("RV1 second beat", tx.retransmission_second_beat(), (0, 1, 1, 1, 111))
    tx.feedback(0, 1, False, 0)
    expect("feedback of another NDI", counters.fb_unexpected, 1)
    tx.feedback(0, 1, False, 1)
    expect("ACK releases", tx.processes[0].state, TX_IDLE)

    # encoder abort holds the process
    tx.encoder_beat(0, 0)
    tx.encoder_beat(3, 0)
    expect("TX_ABORTED", (counters.tx_aborted, tx.processes[0].state), (1, TX_HELD))

    # an ACK between the two beats of a retransmission
    counters = Counters()
    short = Config(tx_timeout=1)
    tx = Transmitter(short, counters)

    def codeword(first, last, base):
        return [tx.encoder_beat(b, base + b) for b in range(first, last + 1)]

    codeword(0, 15, 100)
    tx.tick()
    tx.next_retransmission()
    tx.feedback(0, 0, False, 1)
    codeword(0, 15, 200)
    tx.feedback(0, 0, False, 0)
    codeword(0, 15, 300)
    tx.tick()
    expect("second beat dropped at the ACK", tx.retransmission_second_beat(), None)
    retx = tx.next_retransmission()
    expect("codeword two NDI toggles later sends its own RV1",
           retx.beats if retx else None, [(0, 1, 0, 1, 310), (0, 1, 1, 1, 311)])

    # two aborts between the beats of a retransmission
    tx = Transmitter(short, counters)
    codeword(0, 13, 100)
    tx.tick()
    tx.next_retransmission()
    second = tx.encoder_beat(0, 200)
    tx.tick()
    codeword(1, 7, 200)
    third = tx.encoder_beat(0, 300)
    codeword(1, 15, 300)
    tx.tick()
    expect("aborted codeword sends nothing more", tx.retransmission_second_beat(), None)
    expect("second codeword on 1, third on 0 after its hold", (second[0], third[0]), (1, 0))
    retx = tx.next_retransmission()
    expect("third codeword sends its own RV1",
           retx.beats if retx else None, [(0, 1, 0, 0, 310), (0, 1, 1, 0, 311)])

    # late ACK of an aborted codeword
    counters = Counters()
    tx = Transmitter(Config(tx_timeout=0xFFFF), counters)
    codeword(0, 12, 100)
    tx.tick(40)
    second = tx.encoder_beat(0, 200)
    codeword(1, 3, 200)
    third = tx.encoder_beat(0, 300)
    codeword(1, 15, 300)
    expect("aborted codewords held",
           ([p.state for p in tx.processes[:3]], counters.tx_aborted), ([TX_HELD, TX_HELD, TX_ACTIVE], 2))
    expect("new codewords on the lowest idle processes", (second, third), ((1, 0, 0, 1, 200), (2, 0, 0, 1, 300)))
    tx.feedback(0, 0, False, 1)
    expect("ACK for a held process dropped", (counters.fb_unexpected, tx.processes[0].state), (1, TX_HELD))
    tx.feedback(2, 0, True, 1)
    expect("NACK queues the third codeword's RV1", (tx.processes[2].queued, tx.processes[2].rv), (True, 1))
    tx.tick(0xFFFE)
    held = tx.processes[0].state
    tx.tick()
    expect("held for TX_TIMEOUT", (held, tx.processes[0].state), (TX_HELD, TX_IDLE))
    codeword(0, 9, 400)
    tx.feedback(0, 0, False, 1)
    expect("ACK of the aborted codeword dropped on its NDI",
           (counters.fb_unexpected, tx.processes[0].state, tx.processes[0].ndi), (2, TX_ACTIVE, 0))

    # TX_TIMEOUT 0 holds for one cycle
    tx = Transmitter(Config(tx_timeout=0), counters)
    codeword(0, 4, 100)
    codeword(2, 2, 100)
    held = tx.processes[0].state
    tx.tick()
    expect("TX_TIMEOUT 0 acts as 1", (held, tx.processes[0].state), (TX_HELD, TX_IDLE))

    # no idle process for the beat 0 of an abort
    counters = Counters()
    tx = Transmitter(Config(tx_timeout=5), counters)
    for k in range(7):
        codeword(0, 15, 100 * k)
    codeword(0, 4, 700)
    dropped = codeword(0, 2, 800)
    expect("beat 0 and the beats after it dropped",
           (dropped, counters.tx_aborted, tx.processes[7].state), ([None] * 3, 1, TX_HELD))
    expect("enc_ready 0 while no process is idle", tx.ready(), False)
    tx.tick(5)
    expect("next codeword once the held process is idle",
           (tx.ready(), tx.encoder_beat(0, 900)), (True, (7, 0, 0, 0, 900)))

    # replays behind a held verdict
    counters = Counters()
    rx = Receiver(config, counters)

    def transmission(pid, rv, ndi):
        for b in range(RV_LAYOUT[rv][1]):
            rx.beat(pid, rv, b, ndi, False, 4, ones)

    def held_verdict(pid):
        """A's RV0 replayed with its verdict held, then B's RV0 to RV3, all but RV3 replayed."""
        transmission(pid, 0, 1)
        first = rx.start_replay()
        rx.replay_sent()
        transmission(pid, 0, 0)
        tags = []
        for rv in range(1, 4):
            replay = rx.start_replay()
            tags.append(replay.tag if replay else None)
            rx.replay_sent()
            transmission(pid, rv, 0)
        return first.tag, tags

    first_tag, tags = held_verdict(0)
    expect("B's RV0 to RV2 replays with A's verdict held", tags, [2, 3, 0])
    expect("B's RV3 queued with A's tag", (bool(rx.processes[0].queued), rx.processes[0].tag), (True, first_tag))

    # A's verdict after the wrap
    rx.verdict(0, first_tag, True)
    expect("A's verdict taken for B's RV3", rx.feedback_out(), [Feedback(0, 3, False, 0)])
    replay = rx.start_replay()
    rx.replay_sent()
    rx.verdict(0, replay.tag, False)
    expect("B's RV3 replay sent, its verdict dropped",
           (len(replay.beats()), counters.rx_unexpected, rx.feedback_out()), (16, 1, []))

    # two transmissions before the first replay starts: a replay for each, in tag order
    transmission(1, 0, 1)
    transmission(1, 1, 1)
    older = rx.start_replay()
    older_rows = sent_rows(older.beats())
    rx.replay_sent()
    newer = rx.start_replay()
    expect("queued RV0 replay reads RV1's rows too", (older.tag, older_rows), (1, list(range(12))))
    expect("RV1 replay sent after it", (newer.tag, sent_rows(newer.beats())) if newer else None, (2, list(range(12))))
    rx.replay_sent()
    unexpected = counters.rx_unexpected
    rx.verdict(1, older.tag, False)
    expect("verdict on the older tag dropped", (counters.rx_unexpected - unexpected, rx.feedback_out()), (1, []))
    rx.verdict(1, 2, True)
    expect("verdict on the newer tag taken", rx.feedback_out(), [Feedback(1, 1, False, 1)])

    # removed replay steps the tag
    transmission(2, 0, 1)
    transmission(2, 0, 0)
    replay = rx.start_replay()
    expect("tag after a removed replay", replay.tag, 2)
    rx.replay_sent()
    expect("removed replay not sent", rx.start_replay(), None)

    # timer leaves the replay running
    transmission(3, 0, 1)
    replay = rx.start_replay()
    rx.beat(3, 1, 0, 1, False, 4, ones)
    released = counters.rx_released
    rx.tick(config.rx_timeout)
    expect("timer release", (rx.processes[3].state, counters.rx_released - released), (RX_IDLE, 1))
    expect("replay not aborted", (rx.active is replay, replay.beats()[-1][3]), (True, False))

    # a timer release in RECEIVING removes the queued replays
    counters = Counters()
    rx = Receiver(config, counters)
    transmission(1, 0, 1)
    other = rx.start_replay()
    transmission(2, 0, 1)
    rx.beat(2, 1, 0, 1, False, 4, ones)
    rx.tick(config.rx_timeout)
    expect("release with a replay queued", (rx.processes[2].state, counters.rx_released), (RX_IDLE, 1))
    expect("other process's replay whole", sent_rows(other.beats()), list(range(10)))
    rx.replay_sent()
    expect("queued replay removed unsent", rx.start_replay(), None)

    # timer release: running replay kept, the one behind it removed
    counters = Counters()
    rx = Receiver(config, counters)
    transmission(3, 0, 1)
    running = rx.start_replay()
    transmission(3, 1, 1)
    rx.beat(3, 2, 0, 1, False, 4, ones)
    rx.tick(config.rx_timeout)
    beats = running.beats()
    expect("running replay sent whole", (sent_rows(beats), beats[-1][2:]), (list(range(13)), (True, False)))
    rx.replay_sent()
    unexpected = counters.rx_unexpected
    rx.verdict(3, running.tag, False)
    expect("its verdict dropped", (counters.rx_unexpected - unexpected, rx.feedback_out()), (1, []))
    expect("replay queued behind it removed", rx.start_replay(), None)

    # a beat of the next codeword aborts the running replay and removes the queued one
    counters = Counters()
    rx = Receiver(config, counters)
    transmission(3, 0, 1)
    running = rx.start_replay()
    head = running.read()[0]
    transmission(3, 1, 1)
    rx.beat(3, 2, 0, 0, False, 4, ones)
    expect("other NDI: abort beat after row 0", (head, running.beats()), (0, [(0, 0, True, True)]))
    rx.replay_sent()
    expect("other NDI: queued replay removed", (rx.start_replay(), counters.rx_released), (None, 1))

    # a timer release in AWAIT_RETX after a late verdict
    counters = Counters()
    rx = Receiver(config, counters)
    transmission(4, 0, 1)
    late = rx.start_replay()
    rx.replay_sent()
    transmission(4, 0, 0)
    rx.start_replay()
    rx.replay_sent()
    transmission(1, 0, 1)
    other = rx.start_replay()
    for rv in range(3):
        transmission(4, rv, 1)
    rx.verdict(4, late.tag, False)
    expect("late fail taken for RV2",
           (rx.feedback_out(), rx.processes[4].state), ([Feedback(4, 2, True, 1)], RX_AWAIT_RETX))
    rx.tick(config.rx_timeout)
    expect("release in AWAIT_RETX", (rx.processes[4].state, counters.rx_released), (RX_IDLE, 1))
    other.beats()
    rx.replay_sent()
    expect("three queued replays removed", rx.start_replay(), None)

    # a failed verdict at RV3 removes the queued replays, and a running one is sent whole
    counters = Counters()
    rx = Receiver(config, counters)
    first_tag, _ = held_verdict(5)
    rx.verdict(5, first_tag, False)
    expect("A's fail taken for B's RV3",
           (rx.feedback_out(), rx.processes[5].state, counters.rx_released), ([Feedback(5, 3, True, 0)], RX_IDLE, 1))
    expect("B's RV3 replay removed unsent", rx.start_replay(), None)

    counters = Counters()
    rx = Receiver(config, counters)
    first_tag, _ = held_verdict(6)
    running = rx.start_replay()
    rx.verdict(6, first_tag, False)
    expect("A's fail taken while B's RV3 replay runs", rx.feedback_out(), [Feedback(6, 3, True, 0)])
    beats = running.beats()
    expect("RV3 replay sent whole after the release",
           (sent_rows(beats), beats[-1][2:]), (list(range(16)), (True, False)))
    rx.replay_sent()
    unexpected = counters.rx_unexpected
    rx.verdict(6, running.tag, False)
    expect("RV3 verdict dropped", (counters.rx_unexpected - unexpected, rx.feedback_out()), (1, []))

    # rows combined while a replay is under way are read with it
    counters = Counters()
    rx = Receiver(config, counters)
    transmission(4, 0, 1)
    replay = rx.start_replay()
    transmission(4, 1, 1)
    expect("RV1 rows read by the RV0 replay", sent_rows(replay.beats()), list(range(12)))
    rx.replay_sent()
    expect("RV1 replay after it", sent_rows(rx.start_replay().beats()), list(range(12)))
    rx.replay_sent()

    transmission(5, 0, 1)
    replay = rx.start_replay()
    head = [replay.read()[0] for _ in range(4)]
    transmission(5, 1, 1)
    expect("RV1 rows join after four reads", head + sent_rows(replay.beats()), list(range(12)))
    rx.replay_sent()
    rx.start_replay()
    rx.replay_sent()

    # a new codeword stops a replay after the rows already read
    transmission(6, 0, 1)
    replay = rx.start_replay()
    head = [replay.read()[0] for _ in range(3)]
    rx.beat(6, 0, 0, 0, False, 4, ones)
    expect("abort after three reads", (head, replay.beats()), ([0, 1, 2], [(0, 0, True, True)]))

    # a replay queued with no valid row reads rows combined before it starts
    for b in range(10):
        rx.beat(7, 0, b, 1, True, 4, ones)
    transmission(7, 1, 1)
    expect("queued empty replay finds RV1's rows", sent_rows(rx.start_replay().beats()), [10, 11])
    rx.replay_sent()
    return cases


def self_check():
    failures = 0
    cases = _check_cases()
    for name, got, want in cases:
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got!r}, expected {want!r}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="harq_engine reference model")
    parser.add_argument("--check", action="store_true", help="run the built-in cases")
    args = parser.parse_args()
    if not args.check:
        parser.print_help()
        return 2
    return self_check()


if __name__ == "__main__":
    sys.exit(main())
