"""Codeword-level reference model of Balonne-LLR.

It frames, numbers and checks whole codewords and keeps no notion of cycles.
Choices that depend on timing are left to the caller: where control codewords
fall (control_allowed() says where one may), when the MAC has been silent long
enough for fillers, when the replay timer expires, when the restart quiet time
ends (see RestartEpoch), how late control codewords reach the peer, and how
many arrivals a rebuild and the reader take (see Receiver). Receive disable,
the repeat timer and the sender's part of a peer restart are not modelled.
"""

from collections import deque, namedtuple

SEQ_MOD = 7344
HALF_RANGE = 3671
SLOTS = 51
BEATS = 10
BEAT_BYTES = 64
BEAT_MASK = (1 << 512) - 1
CRC_MASK = 0xFFFFFFFF

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

FILLER_BASE = 8
PARITY_CODE = 16
CONTROL_CODE = 17

DATA = "data"
FILLER = "filler"
PARITY = "parity"


# sequence arithmetic

def seq_add(seq, count):
    return (seq + count) % SEQ_MOD


def seq_distance(later, earlier):
    return (later - earlier) % SEQ_MOD


def is_after(later, earlier):
    return 1 <= seq_distance(later, earlier) <= HALF_RANGE


# tag

def make_tag(seq, group, code):
    return (code << 15) | (group << 13) | seq


def tag_fields(tag):
    return tag & 0x1FFF, (tag >> 13) & 0x3, (tag >> 15) & 0x1F


CONTROL_TAG = make_tag(0, 0, CONTROL_CODE)


# CRC-32, MSB first, no reflection, no final XOR

def _crc_table():
    table = []
    for byte in range(256):
        register = byte << 24
        for _ in range(8):
            if register & 0x80000000:
                register = ((register << 1) ^ CRC_POLY) & CRC_MASK
            else:
                register = (register << 1) & CRC_MASK
        table.append(register)
    return table


_CRC_TABLE = _crc_table()


def crc32_bytes(message, register=CRC_INIT):
    for byte in message:
        register = ((register << 8) & CRC_MASK) ^ _CRC_TABLE[(register >> 24) ^ byte]
    return register


def codeword_message(beats, tag):
    message = bytearray()
    for index, beat in enumerate(beats):
        if index == BEATS - 1:
            beat = ((beat >> 32) << 32) | tag
        message += beat.to_bytes(BEAT_BYTES, "big")
    return bytes(message)


def codeword_crc(beats, tag):
    return crc32_bytes(codeword_message(beats, tag))


class Codeword:
    __slots__ = ("tag", "beats", "uncorrectable")

    def __init__(self, tag, beats, uncorrectable=False):
        if len(beats) != BEATS:
            raise ValueError("a codeword has exactly %d beats" % BEATS)
        self.tag = tag
        self.beats = list(beats)
        self.uncorrectable = uncorrectable

    @property
    def seq(self):
        return tag_fields(self.tag)[0]

    @property
    def group(self):
        return tag_fields(self.tag)[1]

    @property
    def code(self):
        return tag_fields(self.tag)[2]

    @property
    def crc(self):
        return self.beats[BEATS - 1] & CRC_MASK

    def crc_good(self):
        return codeword_crc(self.beats, self.tag) == self.crc

    def copy(self):
        return Codeword(self.tag, self.beats, self.uncorrectable)

    def __eq__(self, other):
        return (isinstance(other, Codeword) and self.tag == other.tag
                and self.beats == other.beats
                and self.uncorrectable == other.uncorrectable)

    def __repr__(self):
        seq, group, code = tag_fields(self.tag)
        return "Codeword(seq=%d, group=%d, code=%d)" % (seq, group, code)


def frame(beats, tag):
    framed = list(beats)
    framed[BEATS - 1] = ((framed[BEATS - 1] >> 32) << 32) | codeword_crc(beats, tag)
    return Codeword(tag, framed)


def xor_beats(codewords):
    result = [0] * BEATS
    for codeword in codewords:
        for index in range(BEATS):
            result[index] ^= codeword.beats[index]
    return result


# set order

class SetLayout:
    def __init__(self, depth):
        if depth not in (2, 3):
            raise ValueError("interleave depth %r is not supported" % (depth,))
        self.depth = depth
        self.data_count = 8 * depth
        self.set_len = 9 * depth

    def index(self, seq):
        return seq % self.set_len

    def set_start(self, seq):
        return seq - self.index(seq)

    def is_parity(self, seq):
        return self.index(seq) >= self.data_count

    def group(self, seq):
        index = self.index(seq)
        if index >= self.data_count:
            return index - self.data_count
        return index % self.depth

    def position(self, seq):
        index = self.index(seq)
        if index >= self.data_count:
            return None
        return index // self.depth

    def data_tag(self, seq):
        return make_tag(seq, self.group(seq), self.position(seq))

    def filler_tag(self, seq):
        return make_tag(seq, self.group(seq), FILLER_BASE + self.position(seq))

    def parity_tag(self, seq):
        return make_tag(seq, self.group(seq), PARITY_CODE)

    def parity_seq(self, seq):
        return self.set_start(seq) + self.data_count + self.group(seq)

    def group_members(self, parity_seq):
        start = self.set_start(parity_seq)
        group = self.group(parity_seq)
        return [start + position * self.depth + group for position in range(8)]

    def parity_seqs(self, set_start):
        return [set_start + self.data_count + group for group in range(self.depth)]

    def consistent(self, tag):
        seq, group, code = tag_fields(tag)
        if seq >= SEQ_MOD or group != self.group(seq):
            return False
        if self.is_parity(seq):
            return code == PARITY_CODE
        position = self.position(seq)
        return code == position or code == FILLER_BASE + position

    def first_sequence(self, first_set):
        first_set &= 0x1FF
        if first_set >= SEQ_MOD // self.set_len:
            first_set = 0
        return first_set * self.set_len


def data_codeword(layout, seq, payload):
    return frame(payload, layout.data_tag(seq))


def filler_codeword(layout, seq):
    return frame([0] * BEATS, layout.filler_tag(seq))


def parity_codeword(layout, parity_seq, members):
    return Codeword(layout.parity_tag(parity_seq), xor_beats(members))


# control codeword

ControlFields = namedtuple(
    "ControlFields", "ack nak_count restart_req restart_ack base epoch peer_epoch", defaults=(0, 0))


def control_codeword(fields):
    beat = (fields.ack & 0x1FFF)
    beat |= (fields.nak_count & 0xF) << 13
    beat |= (1 if fields.restart_req else 0) << 17
    beat |= (1 if fields.restart_ack else 0) << 18
    beat |= (fields.epoch & 1) << 19
    beat |= (fields.peer_epoch & 1) << 20
    beat |= (fields.base & 0x1FFF) << 32
    return frame([beat] + [0] * (BEATS - 1), CONTROL_TAG)


def control_fields(codeword):
    beat = codeword.beats[0]
    return ControlFields(
        ack=beat & 0x1FFF,
        nak_count=(beat >> 13) & 0xF,
        restart_req=(beat >> 17) & 1,
        restart_ack=(beat >> 18) & 1,
        base=(beat >> 32) & 0x1FFF,
        epoch=(beat >> 19) & 1,
        peer_epoch=(beat >> 20) & 1)


# transmit

class Transmitter:
    """Framer, scheduler and replay buffer of one block."""

    def __init__(self, depth, first_set=0):
        self.layout = SetLayout(depth)
        self.next_seq = self.layout.first_sequence(first_set)
        self.ack_point = self.next_seq
        self.oldest_unfreed = self.next_seq
        self.held = {}
        self.mac_queue = deque()
        self.replay_queue = deque()
        self.filling = False
        self.last_index = self.layout.set_len - 1
        self.control_since_numbered = False
        self.nak_reference = None
        self.tx_codewords = 0
        self.replays = 0
        self.naks_received = 0

    def offer(self, payload):
        self.mac_queue.append(list(payload))

    def slot_free(self, seq):
        # The codeword at set index 7D opens the span where no control codeword may
        # go, so it is admitted only when the set's last parity fits as well. The
        # rest of the span then needs no check and the sender never waits inside it.
        depth = self.layout.depth
        index = self.layout.index(seq)
        if index > 7 * depth:
            return True
        limit = SLOTS if index < 7 * depth else SLOTS + 1 - 2 * depth
        return seq_distance(seq, self.oldest_unfreed) < limit

    def outstanding(self):
        return seq_distance(self.next_seq, self.oldest_unfreed)

    def unacknowledged(self):
        return self.ack_point != self.next_seq

    def base(self):
        return self.oldest_unfreed

    def control_allowed(self):
        if self.control_since_numbered:
            return False
        layout = self.layout
        return (self.last_index <= 7 * layout.depth - 1
                or self.last_index == layout.set_len - 1)

    def control(self, fields):
        if not self.control_allowed():
            raise RuntimeError("control codeword placed inside a parity span")
        self.control_since_numbered = True
        return control_codeword(fields)

    def next_codeword(self, mac_silent=False):
        if self.replay_queue:
            return self._sent(self.replay_queue.popleft())

        layout = self.layout
        index = layout.index(self.next_seq)

        if index >= layout.data_count:
            group = index - layout.data_count
            members = [self.held[seq_add(self.next_seq, position * layout.depth + group - index)]
                       for position in range(8)]
            return self._numbered(parity_codeword(layout, self.next_seq, members))

        if not self.slot_free(self.next_seq):
            return None

        if index > 0 and (self.filling or (mac_silent and not self.mac_queue)):
            self.filling = True
            return self._numbered(filler_codeword(layout, self.next_seq))

        if self.mac_queue:
            return self._numbered(data_codeword(layout, self.next_seq, self.mac_queue.popleft()))

        return None

    def _numbered(self, codeword):
        self.held[self.next_seq] = codeword
        self.next_seq = seq_add(self.next_seq, 1)
        if self.layout.index(self.next_seq) == 0:
            self.filling = False
        return self._sent(codeword)

    def _sent(self, codeword):
        self.last_index = self.layout.index(codeword.seq)
        self.control_since_numbered = False
        self.tx_codewords += 1
        return codeword.copy()

    def take_control(self, fields):
        if seq_distance(fields.ack, self.ack_point) <= seq_distance(self.next_seq, self.ack_point):
            self.ack_point = fields.ack
            self._free()
            self._move_replay()

        if fields.restart_req or fields.restart_ack or self.nak_reference is None:
            self.nak_reference = fields.nak_count
        elif fields.nak_count != self.nak_reference:
            self.nak_reference = fields.nak_count
            self.naks_received += 1
            self.start_replay()

    def replay_timeout(self):
        if self.unacknowledged():
            self.start_replay()

    def _move_replay(self):
        # A running replay never resends what lies below the acknowledge, because
        # those slots may already be freed.
        moved = False
        while self.replay_queue and is_after(self.ack_point, self.replay_queue[0].seq):
            self.replay_queue.popleft()
            moved = True
        if moved:
            self.last_index = self.layout.index(seq_add(self.ack_point, -1))

    def start_replay(self):
        self.replay_queue = deque()
        seq = self.ack_point
        while seq != self.next_seq:
            self.replay_queue.append(self.held[seq])
            seq = seq_add(seq, 1)
        self.last_index = self.layout.index(seq_add(self.ack_point, -1))
        self.replays += 1

    def _free(self):
        set_len = self.layout.set_len
        while (seq_distance(self.ack_point, self.oldest_unfreed) >= set_len
               and seq_distance(self.next_seq, self.oldest_unfreed) >= set_len):
            for offset in range(set_len):
                self.held.pop(seq_add(self.oldest_unfreed, offset), None)
            self.oldest_unfreed = seq_add(self.oldest_unfreed, set_len)


# receive

Slot = namedtuple("Slot", "kind codeword")


class Receiver:
    """Checker, group buffer, repair engine and receive half of the retry controller.

    Timing at line rate is set by the caller: repair_arrivals is the number of
    arrivals that come in while one rebuild runs (0 rebuilds at the judging
    arrival), and reader_rate is the number of data codewords the reader can
    deliver per arrival (None delivers at once). idle() stands for a silent line.
    A Receiver is the state just after a port reset. epoch is the block's
    RestartEpoch, which outlives it and holds the restarting state. By default
    it is a new one, as after power-up, so no answer counts until the caller
    ends its quiet time.
    """

    def __init__(self, depth, repair_enable=True, repair_arrivals=0, reader_rate=None, epoch=None):
        self.layout = SetLayout(depth)
        self.epoch = RestartEpoch() if epoch is None else epoch
        self.peer_epoch = 0
        self.repair_enable = repair_enable
        self.repair_arrivals = repair_arrivals
        self.reader_rate = reader_rate
        self.peer_restarting = False
        self.nak_count = 0
        self.control_request = False
        self.controls = []
        self.nak_reasons = []
        self.rx_codewords = 0
        self.erasures = 0
        self.repairs = 0
        self.repair_fails = 0
        self.naks = 0
        self.delivered = 0
        self.dropped_below_resolve = 0
        self.peak_slots = 0
        self._clear(0)

    def _clear(self, base):
        self.resolve = base
        self.window_start = base
        self.good = seq_add(base, -1)
        self.not_good = 0
        self.reached = seq_add(base, -1)
        self.claim = None
        self.slots = {}
        self.closed = set()
        self.judged = set()
        self.repair_queue = deque()
        self.repair_progress = 0
        self.credit = 0.0
        self.waiting = False
        self.wait_lapped = False
        self.awaited = None
        self.acked_set = base

    @property
    def restarting(self):
        return self.epoch.restarting

    @property
    def link_up(self):
        return not self.restarting and not self.peer_restarting

    def acknowledge(self):
        if self.waiting:
            return self.awaited
        # After a NAK, R runs over the slots held from before it while g trails. A
        # sender that moved its replay on to R would skip codewords that we still
        # count from g, so the acknowledge stays at g + 1 until g catches up.
        expected = seq_add(self.good, 1)
        if is_after(self.resolve, expected):
            return expected
        return self.resolve

    def fields(self, base):
        return ControlFields(self.acknowledge(), self.nak_count, int(self.restarting),
                             int(self.peer_restarting), base, self.epoch.value, self.peer_epoch)

    def receive(self, codeword):
        self.rx_codewords += 1
        self._step_repairs()
        if self.reader_rate is not None:
            self.credit += self.reader_rate
        self._check(codeword)
        out = self._resolve()
        self._note_acknowledge()
        return out

    def idle(self):
        while self.repair_queue and not self.waiting:
            self.repair_progress = self.repair_arrivals
            self._run_repairs()
        rate = self.reader_rate
        self.reader_rate = None
        out = self._resolve()
        self.reader_rate = rate
        self._note_acknowledge()
        return out

    # checker

    def _check(self, codeword):
        seq, _, code = tag_fields(codeword.tag)
        flagged = codeword.uncorrectable

        if code == CONTROL_CODE and codeword.tag == CONTROL_TAG:
            if not flagged and codeword.crc_good():
                self._control(control_fields(codeword))
                return
            self.erasures += 1
            if self.link_up and not self.waiting:
                self._erasure(None)
            return

        consistent = self.layout.consistent(codeword.tag)

        # A parity has no CRC, so one that is not flagged and has a consistent tag
        # takes the place of a CRC match here.
        if code == PARITY_CODE:
            good = not flagged and consistent
        else:
            good = not flagged and consistent and codeword.crc_good()

        if not good:
            self.erasures += 1

        if not self.link_up:
            return

        # X is claimed only inside the window, as any other arrival
        if self.waiting:
            inside = seq_distance(seq, self.window_start) < SLOTS
            if good and seq == self.awaited and inside:
                self.waiting = False
                self.wait_lapped = False
                self._accept(seq, codeword)
            return

        if not good:
            trusted = not flagged and self._claim_ok(seq, codeword.tag)
            self._erasure(seq if trusted else None)
            return

        if not is_after(seq, self.good):
            if is_after(self.resolve, seq):
                self.dropped_below_resolve += 1
                self.control_request = True
            return

        # An overflow wins over a sequence error. An arrival after g but behind F
        # is an overflow as well, because counting it would place the next
        # arrivals one sequence too far.
        beyond = is_after(seq, seq_add(self.window_start, SLOTS - 1))
        if beyond or is_after(self.window_start, seq):
            self._nak("overflow at %d" % seq)
            return

        # A parity proves its sequence only through the claim, so a parity beyond
        # g + e + 1 is refused below like any other claim and is no sequence error.
        if code != PARITY_CODE and seq_distance(seq, self.good) - 1 > self.not_good:
            self._nak("sequence error at %d" % seq)
            return

        # A slot that is already good (kept across a NAK) takes no write, but the
        # arrival still counts as good so that a replay is placed exactly.
        if code == PARITY_CODE:
            claimed = self._claim_ok(seq, codeword.tag, check_slot=False)
        else:
            claimed = seq in self.slots or self._claim_ok(seq, codeword.tag)
        if not claimed:
            self._erasure(None)
            return

        self._accept(seq, codeword)

    def _claim_ok(self, seq, tag, check_slot=True):
        after = self.claim if self.claim is not None else self.good
        return (self.layout.consistent(tag)
                and is_after(seq, after)
                and seq_distance(seq, self.good) <= self.not_good + 1
                and seq_distance(seq, self.window_start) < SLOTS
                and not (check_slot and seq in self.slots))

    def _accept(self, seq, codeword):
        if seq not in self.slots:
            layout = self.layout
            if layout.is_parity(seq):
                kind = PARITY
            elif tag_fields(codeword.tag)[2] >= FILLER_BASE:
                kind = FILLER
            else:
                kind = DATA
            self.slots[seq] = Slot(kind, codeword.copy())
            self.peak_slots = max(self.peak_slots, seq_distance(seq, self.window_start) + 1)
        self.good = seq
        self.not_good = 0
        self.claim = None
        self._judge(seq, True)

    def _erasure(self, claim):
        if claim is not None:
            self.claim = claim
        self.not_good += 1
        self._judge(seq_add(self.good, self.not_good), False)

    # group judging

    def _judge(self, reach, good_arrival):
        layout = self.layout
        if is_after(reach, self.reached):
            self.reached = reach
        first = layout.set_start(self.window_start)
        span = seq_distance(reach, first)
        if span > HALF_RANGE:
            return
        start = first
        while seq_distance(start, first) <= span:
            for parity in layout.parity_seqs(start):
                if seq_distance(parity, first) > span:
                    break
                if parity in self.closed or parity in self.judged:
                    continue
                if is_after(self.resolve, parity):
                    continue
                self.judged.add(parity)
                # Outside the window the group's slots may hold other codewords, so
                # a parity reached there is an overflow and its group is not counted.
                if seq_distance(parity, self.window_start) >= SLOTS:
                    self._nak("overflow counted at parity %d" % parity)
                else:
                    self._judge_group(parity, good_arrival or self._exact(parity))
                if self.waiting:
                    return
            start = seq_add(start, layout.set_len)

    def _exact(self, parity):
        layout = self.layout
        index = layout.index(self.good)
        return (layout.set_start(self.good) == layout.set_start(parity)
                and 7 * layout.depth <= index <= layout.set_len - 2)

    def _judge_group(self, parity, exact):
        if not exact:
            self._nak("ambiguous placement at parity %d" % parity)
            return
        # Members behind R may already be freed after a NAK; they were resolved.
        members = self.layout.group_members(parity) + [parity]
        missing = [seq for seq in members
                   if seq not in self.slots and not is_after(self.resolve, seq)]
        if not missing or missing == [parity]:
            self.closed.add(parity)
        elif len(missing) == 1 and self.repair_enable:
            if not self.repair_queue:
                self.repair_progress = 0
            self.repair_queue.append((missing[0], parity))
            self._run_repairs()
        else:
            self._nak("%d erasures in group of parity %d" % (len(missing), parity))

    # repair engine

    def _step_repairs(self):
        if self.repair_queue and not self.waiting:
            self.repair_progress += 1
            self._run_repairs()

    def _run_repairs(self):
        while self.repair_queue and self.repair_progress >= self.repair_arrivals:
            lost, parity = self.repair_queue.popleft()
            self.repair_progress = 0
            self._rebuild(lost, parity)

    def _rebuild(self, lost, parity):
        layout = self.layout
        others = [seq for seq in layout.group_members(parity) + [parity] if seq != lost]
        if any(seq not in self.slots for seq in others):
            raise RuntimeError("members of the group of parity %d were freed before its rebuild" % parity)
        beats = xor_beats([self.slots[seq].codeword for seq in others])
        crc = beats[BEATS - 1] & CRC_MASK
        if codeword_crc(beats, layout.data_tag(lost)) == crc:
            kind, tag = DATA, layout.data_tag(lost)
        elif codeword_crc(beats, layout.filler_tag(lost)) == crc:
            kind, tag = FILLER, layout.filler_tag(lost)
        else:
            self.repair_fails += 1
            self._nak("failed rebuild of %d" % lost)
            return
        self.slots[lost] = Slot(kind, Codeword(tag, beats))
        self.closed.add(parity)
        self.repairs += 1

    # resolve point, delivery and window start

    def _resolve(self):
        layout = self.layout
        out = []
        while self.link_up:
            slot = self.slots.get(self.resolve)
            if slot is not None:
                if slot.kind == DATA:
                    if self.reader_rate is not None:
                        if self.credit < 1:
                            break
                        self.credit -= 1
                    out.append(slot.codeword.copy())
                    self.delivered += 1
            elif not (layout.is_parity(self.resolve) and self.resolve in self.closed):
                # the reader idles on a hole and banks no time
                self.credit = min(self.credit, 0.0)
                break
            self.resolve = seq_add(self.resolve, 1)
        self._advance_window()
        return out

    def _note_acknowledge(self):
        # The acknowledge jumps at a NAK and at a restart, which ask for a control
        # codeword of their own. Otherwise passing a set start asks for one.
        acked_set = self.layout.set_start(self.acknowledge())
        if acked_set != self.acked_set and not self.waiting and self.link_up:
            self.control_request = True
        self.acked_set = acked_set

    def _advance_window(self):
        # Slots stay held while a rebuild may still read them or a replay may refill them.
        if self.repair_queue or not self.link_up:
            return

        # R on the slot that F holds can't go on until F frees it, and X then lies
        # beyond the window. From then on the wait lets F move on to its limit, or
        # no copy of X could ever be claimed.
        if self.waiting:
            if seq_distance(self.resolve, self.window_start) == SLOTS:
                self.wait_lapped = True
            if not self.wait_lapped:
                return

        # Nothing is freed beyond the acknowledge, since the sender may still resend
        # it. The next parity to judge is the first one after the count, so its set
        # is the set of the count's next sequence. A NAK moves the count back to
        # X - 1, which can put this limit behind F, and F then waits until it is
        # ahead again.
        limit = self.acknowledge()
        judge_set = self.layout.set_start(seq_add(self.reached, 1))
        if is_after(limit, judge_set):
            limit = judge_set
        if not is_after(limit, self.window_start):
            return
        self.window_start = limit
        self.slots = {seq: slot for seq, slot in self.slots.items() if not is_after(limit, seq)}
        self.closed = {seq for seq in self.closed if not is_after(limit, seq)}
        self.judged = {seq for seq in self.judged if not is_after(limit, seq)}

    # retry

    def _nak(self, reason):
        if self.waiting:
            return
        self.nak_count = (self.nak_count + 1) % 16
        self.naks += 1
        self.nak_reasons.append(reason)
        self.waiting = True
        self.wait_lapped = False
        self.awaited = self.resolve
        self.reached = seq_add(self.awaited, -1)
        self.judged = set()
        self.repair_queue = deque()
        self.control_request = True

    def _control(self, fields):
        self.controls.append(fields)
        if fields.restart_req:
            self._clear(fields.base)
            if not self.peer_restarting or fields.epoch != self.peer_epoch:
                self.control_request = True
            self.peer_epoch = fields.epoch
            self.peer_restarting = True

        # An answer that returns an unconfirmed epoch only flips it, and the
        # new value goes out at once in an announcement of its own.
        if fields.restart_ack and self.restarting:
            value = self.epoch.value
            if self.epoch.answer(fields.peer_epoch):
                self._clear(fields.base)
                self.control_request = True
            elif self.epoch.value != value:
                self.control_request = True

        if not fields.restart_req and self.peer_restarting:
            self.peer_restarting = False
            self.control_request = True


class RestartEpoch:
    """Restart epoch of one block across its resets, with its confirmed flag.

    A new one is the state after power-up: epoch 0, unconfirmed, restarting and
    in the quiet time. The caller ends the quiet time with end_quiet(), 4,095
    cycles after the clear of both domains ends. announce() stands for an
    announcement that starts on pcs_tx, and answer() for a restart_ack = 1 that
    arrives while the block is restarting.
    """

    def __init__(self):
        self.value = 0
        self.confirmed = False
        self.quiet = True
        self.restarting = True
        self.announced = False

    def announce(self):
        self.announced = True

    def port_reset(self, hclk_reset=False):
        if hclk_reset:
            self.value = 0
            self.confirmed = False
            self.quiet = True
        elif not self.restarting:
            self.value ^= 1
            self.confirmed = True
        elif self.announced:
            self.confirmed = False
        self.restarting = True
        self.announced = False
        return self.value

    def end_quiet(self):
        self.quiet = False

    def answer(self, peer_epoch):
        """Returns True when the answer ends the restart."""
        if not self.restarting or self.quiet or peer_epoch != self.value:
            return False
        if not self.confirmed:
            self.value ^= 1
            self.confirmed = True
            return False
        self.restarting = False
        return True


def restart_preamble(peer_base=0, own_base=0):
    """Control codewords of a peer that comes up from power-up with this block.

    They are sent after the quiet time. The peer announces epoch 0, and its
    first answer returns our epoch 0, which flips ours to 1. That answer also
    announces the peer's own epoch 1, because our answer to its announcement
    has flipped it in the same way. The second answer returns 1 and ends the
    restart at both ends, so it clears restart_req. Both answers carry our base
    as ack, as every fresh answer does.
    """
    return [control_codeword(ControlFields(0, 0, 1, 0, peer_base, 0, 0)),
            control_codeword(ControlFields(own_base, 0, 1, 1, peer_base, 1, 0)),
            control_codeword(ControlFields(own_base, 0, 0, 1, peer_base, 1, 1))]
