"""Self-tests of the reference model (python3 -m unittest in model/)."""

import os
import random
import sys
import unittest

from llr_model import (
    BEATS, CONTROL_TAG, FILLER_BASE, PARITY_CODE,
    Codeword, ControlFields, Receiver, SetLayout, Transmitter,
    codeword_crc, control_codeword, control_fields, crc32_bytes, frame,
    is_after, make_tag, restart_preamble, RestartEpoch, seq_add, seq_distance, tag_fields, xor_beats)


def random_payload(rng):
    beats = [rng.getrandbits(512) for _ in range(BEATS)]
    beats[BEATS - 1] &= ~0xFFFFFFFF
    return beats


def bitwise_crc(beats, tag):
    register = 0xFFFFFFFF
    for index, beat in enumerate(beats):
        if index == BEATS - 1:
            beat = ((beat >> 32) << 32) | tag
        for bit in range(511, -1, -1):
            feedback = ((register >> 31) & 1) ^ ((beat >> bit) & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= 0x04C11DB7
    return register


def linked_pair(depth, first_set=0):
    transmitter = Transmitter(depth, first_set)
    receiver = Receiver(depth)
    receiver.epoch.end_quiet()
    for codeword in restart_preamble(transmitter.base()):
        receiver.receive(codeword)
    transmitter.take_control(receiver.fields(0))
    return transmitter, receiver


def send_set(transmitter, payloads):
    for payload in payloads:
        transmitter.offer(payload)
    stream = []
    while True:
        codeword = transmitter.next_codeword(mac_silent=True)
        if codeword is None:
            return stream
        stream.append(codeword)


def flagged(codeword):
    damaged = codeword.copy()
    damaged.uncorrectable = True
    damaged.beats = [beat ^ ((1 << 512) - 1) for beat in damaged.beats]
    return damaged


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        # CRC-32/MPEG-2 has the same polynomial, start value and bit order
        self.assertEqual(crc32_bytes(b"123456789"), 0x0376E6E7)

    def test_against_bitwise(self):
        rng = random.Random(1)
        for _ in range(4):
            beats = random_payload(rng)
            tag = rng.getrandbits(20)
            self.assertEqual(codeword_crc(beats, tag), bitwise_crc(beats, tag))

    def test_frame_inserts_crc(self):
        rng = random.Random(2)
        beats = random_payload(rng)
        codeword = frame(beats, 0x12345)
        self.assertEqual(codeword.crc, bitwise_crc(beats, 0x12345))
        self.assertEqual(codeword.beats[:9], beats[:9])
        self.assertTrue(codeword.crc_good())
        codeword.beats[3] ^= 1 << 77
        self.assertFalse(codeword.crc_good())

    def test_filler_difference_is_constant(self):
        rng = random.Random(3)
        for depth in (2, 3):
            layout = SetLayout(depth)
            differences = set()
            for seq in range(layout.data_count):
                beats = random_payload(rng)
                data = codeword_crc(beats, layout.data_tag(seq))
                filler = codeword_crc(beats, layout.filler_tag(seq))
                differences.add(data ^ filler)
            self.assertEqual(differences, {bitwise_crc([0] * 10, 1 << 18) ^ bitwise_crc([0] * 10, 0)})


class LayoutTest(unittest.TestCase):

    def test_set_order_d3(self):
        layout = SetLayout(3)
        self.assertEqual(tag_fields(layout.data_tag(0)), (0, 0, 0))
        self.assertEqual(tag_fields(layout.data_tag(14)), (14, 2, 4))
        self.assertEqual(tag_fields(layout.filler_tag(23)), (23, 2, FILLER_BASE + 7))
        self.assertEqual(tag_fields(layout.parity_tag(25)), (25, 1, PARITY_CODE))
        self.assertEqual(layout.group_members(25), [1, 4, 7, 10, 13, 16, 19, 22])
        self.assertEqual(layout.parity_seq(7343), 7343)
        self.assertEqual(layout.set_start(7343), 7317)

    def test_set_order_d2(self):
        layout = SetLayout(2)
        self.assertEqual(layout.set_len, 18)
        self.assertEqual(tag_fields(layout.data_tag(15)), (15, 1, 7))
        self.assertEqual(tag_fields(layout.parity_tag(17)), (17, 1, PARITY_CODE))
        self.assertEqual(layout.index(7343), 17)

    def test_burst_hits_each_group_once(self):
        for depth in (2, 3):
            layout = SetLayout(depth)
            for start in range(layout.data_count - depth + 1):
                groups = {layout.group(seq) for seq in range(start, start + depth)}
                self.assertEqual(len(groups), depth)

    def test_consistency(self):
        layout = SetLayout(3)
        self.assertTrue(layout.consistent(layout.data_tag(14)))
        self.assertTrue(layout.consistent(layout.filler_tag(14)))
        self.assertFalse(layout.consistent(layout.data_tag(14) ^ 4))
        self.assertFalse(layout.consistent(make_tag(24, 0, 8)))
        self.assertFalse(layout.consistent(make_tag(5, 2, 18)))
        self.assertFalse(layout.consistent(CONTROL_TAG))

    def test_first_sequence(self):
        self.assertEqual(SetLayout(3).first_sequence(271), 7317)
        self.assertEqual(SetLayout(3).first_sequence(272), 0)
        self.assertEqual(SetLayout(2).first_sequence(407), 7326)

    def test_modular_after(self):
        self.assertTrue(is_after(0, 7343))
        self.assertFalse(is_after(7343, 0))
        self.assertFalse(is_after(5, 5))


class TransmitTest(unittest.TestCase):

    def test_parity_closes_each_group(self):
        rng = random.Random(4)
        for depth in (2, 3):
            transmitter = Transmitter(depth)
            layout = transmitter.layout
            stream = send_set(transmitter, [random_payload(rng) for _ in range(layout.data_count)])
            self.assertEqual(len(stream), layout.set_len)
            for parity in stream[layout.data_count:]:
                members = [stream[seq] for seq in layout.group_members(parity.seq)]
                self.assertEqual(xor_beats(members + [parity]), [0] * BEATS)
                self.assertEqual(parity.code, PARITY_CODE)

    def test_filler_rule(self):
        rng = random.Random(5)
        transmitter = Transmitter(3)
        stream = send_set(transmitter, [random_payload(rng) for _ in range(5)])
        codes = [codeword.code for codeword in stream]
        self.assertEqual(len(stream), 27)
        self.assertEqual(codes[:5], [0, 0, 0, 1, 1])
        self.assertEqual(codes[5:24], [FILLER_BASE + seq // 3 for seq in range(5, 24)])
        self.assertEqual(codes[24:], [PARITY_CODE] * 3)
        for codeword in stream[5:24]:
            self.assertEqual(codeword.beats[:9], [0] * 9)
            self.assertTrue(codeword.crc_good())

    def test_silence_between_sets_sends_nothing(self):
        rng = random.Random(6)
        transmitter = Transmitter(2)
        send_set(transmitter, [random_payload(rng) for _ in range(16)])
        self.assertIsNone(transmitter.next_codeword(mac_silent=True))

    def test_wrap(self):
        rng = random.Random(7)
        transmitter = Transmitter(3, first_set=271)
        stream = send_set(transmitter, [random_payload(rng) for _ in range(45)])
        self.assertEqual([codeword.seq for codeword in stream],
                         list(range(7317, 7344)) + list(range(0, 21)))
        self.assertEqual(transmitter.base(), 7317)

    def test_slot_limit_and_free(self):
        rng = random.Random(8)
        transmitter = Transmitter(3)
        stream = send_set(transmitter, [random_payload(rng) for _ in range(60)])
        self.assertEqual(stream[-1].seq, 47)
        self.assertEqual(len(transmitter.mac_queue), 60 - 45)
        transmitter.take_control(ControlFields(26, 0, 0, 0, 0))
        self.assertIsNone(transmitter.next_codeword())
        transmitter.take_control(ControlFields(27, 0, 0, 0, 0))
        self.assertEqual(transmitter.next_codeword().seq, 48)
        self.assertEqual(transmitter.base(), 27)

    def test_window_never_stops_inside_span(self):
        # Without acknowledges the sender must stop just before set index 7D, where
        # a control codeword can still go, and never hold more than 51 codewords.
        rng = random.Random(13)
        for depth, held in ((3, 48), (2, 50)):
            transmitter = Transmitter(depth)
            layout = transmitter.layout
            stream = send_set(transmitter, [random_payload(rng) for _ in range(80)])
            for codeword in stream:
                self.assertLess(codeword.seq - transmitter.base(), 51, codeword)
            self.assertEqual(transmitter.outstanding(), held)
            self.assertEqual(layout.index(stream[-1].seq), 7 * depth - 1)
            self.assertTrue(transmitter.control_allowed())

    def test_span_admission_with_acks(self):
        # Acks at random points: whenever the sender waits with MAC data queued it can
        # still send a control codeword, and every numbered codeword has its slot.
        rng = random.Random(14)
        for depth in (2, 3):
            transmitter = Transmitter(depth)
            layout = transmitter.layout
            sent = []
            stalls = 0
            for _ in range(600):
                if len(transmitter.mac_queue) < 2:
                    transmitter.offer(random_payload(rng))
                if rng.random() < 0.04 and sent:
                    ack = seq_add(transmitter.ack_point, rng.randrange(
                        (sent[-1].seq - transmitter.ack_point) % 7344 + 2))
                    transmitter.take_control(ControlFields(ack, 0, 0, 0, 0))
                codeword = transmitter.next_codeword()
                if codeword is None:
                    stalls += 1
                    self.assertTrue(transmitter.control_allowed())
                    self.assertEqual(layout.index(transmitter.next_seq), 7 * depth)
                    continue
                self.assertLess((codeword.seq - transmitter.base()) % 7344, 51)
                self.assertLessEqual(transmitter.outstanding(), 51 - 3 + depth)
                sent.append(codeword)
            self.assertGreater(stalls, 0)
            self.assertGreater(len(sent), 200)

    def test_stale_ack_ignored(self):
        rng = random.Random(9)
        transmitter = Transmitter(3)
        send_set(transmitter, [random_payload(rng) for _ in range(24)])
        transmitter.take_control(ControlFields(20, 0, 0, 0, 0))
        transmitter.take_control(ControlFields(10, 0, 0, 0, 0))
        self.assertEqual(transmitter.ack_point, 20)
        transmitter.take_control(ControlFields(40, 0, 0, 0, 0))
        self.assertEqual(transmitter.ack_point, 20)

    def test_control_placement(self):
        rng = random.Random(10)
        transmitter = Transmitter(3)
        for _ in range(24):
            transmitter.offer(random_payload(rng))
        allowed = []
        self.assertTrue(transmitter.control_allowed())
        for _ in range(27):
            codeword = transmitter.next_codeword()
            allowed.append(transmitter.control_allowed())
        self.assertEqual(allowed, [True] * 21 + [False] * 5 + [True])
        transmitter.control(ControlFields(0, 0, 0, 0, 0))
        self.assertFalse(transmitter.control_allowed())

    def test_replay_on_new_nak_count(self):
        rng = random.Random(11)
        transmitter = Transmitter(3)
        sent = send_set(transmitter, [random_payload(rng) for _ in range(24)])
        transmitter.take_control(ControlFields(0, 5, 0, 0, 0))
        self.assertEqual(transmitter.replays, 0)
        transmitter.take_control(ControlFields(7, 6, 0, 0, 0))
        replayed = send_set(transmitter, [])
        self.assertEqual(replayed, sent[7:])
        transmitter.take_control(ControlFields(7, 6, 0, 0, 0))
        self.assertEqual(transmitter.replays, 1)


    def test_replay_moves_on_to_later_ack(self):
        rng = random.Random(15)
        transmitter = Transmitter(3)
        send_set(transmitter, [random_payload(rng) for _ in range(24)])
        transmitter.take_control(ControlFields(0, 5, 0, 0, 0))
        transmitter.take_control(ControlFields(4, 6, 0, 0, 0))
        self.assertEqual(transmitter.next_codeword().seq, 4)
        transmitter.take_control(ControlFields(3, 6, 0, 0, 0))
        self.assertEqual(transmitter.next_codeword().seq, 5)
        transmitter.take_control(ControlFields(10, 6, 0, 0, 0))
        self.assertEqual([transmitter.next_codeword().seq for _ in range(2)], [10, 11])
        transmitter.take_control(ControlFields(27, 6, 0, 0, 0))
        self.assertIsNone(transmitter.next_codeword(mac_silent=True))
        self.assertEqual(transmitter.replays, 1)


class ControlTest(unittest.TestCase):

    def test_field_layout(self):
        fields = ControlFields(ack=0x1ABC, nak_count=9, restart_req=1, restart_ack=0, base=0x0F3C, epoch=1,
                               peer_epoch=0)
        codeword = control_codeword(fields)
        self.assertEqual(codeword.tag, make_tag(0, 0, 17))
        self.assertEqual(codeword.beats[0], 0x1ABC | 9 << 13 | 1 << 17 | 1 << 19 | 0x0F3C << 32)
        self.assertEqual(codeword.beats[1:9], [0] * 8)
        self.assertEqual(codeword.beats[9] >> 32, 0)
        self.assertTrue(codeword.crc_good())
        self.assertEqual(control_fields(codeword), fields)
        fields = fields._replace(restart_req=0, restart_ack=1, epoch=0, peer_epoch=1)
        self.assertEqual(control_codeword(fields).beats[0] >> 19 & 3, 2)
        self.assertEqual(control_fields(control_codeword(fields)), fields)


class ReceiveTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(12)

    def stream(self, depth, count, first_set=0):
        transmitter, receiver = linked_pair(depth, first_set)
        payloads = [random_payload(self.rng) for _ in range(count)]
        return send_set(transmitter, payloads), receiver

    def run_stream(self, receiver, stream):
        delivered = []
        for codeword in stream:
            delivered += receiver.receive(codeword)
        return delivered

    def data_of(self, stream):
        return [codeword for codeword in stream if codeword.code < FILLER_BASE]

    def test_clean_delivery(self):
        stream, receiver = self.stream(3, 45)
        self.assertEqual(self.run_stream(receiver, stream), self.data_of(stream))
        self.assertEqual(receiver.resolve, 48)

    def test_burst_repaired(self):
        for depth in (2, 3):
            stream, receiver = self.stream(depth, 16 * depth)
            sent = self.data_of(stream)
            for seq in range(depth):
                stream[seq] = flagged(stream[seq])
            self.assertEqual(self.run_stream(receiver, stream), sent)
            self.assertEqual((receiver.repairs, receiver.naks), (depth, 0))

    def test_two_in_group_naks(self):
        stream, receiver = self.stream(3, 24)
        stream[4] = flagged(stream[4])
        stream[10] = flagged(stream[10])
        delivered = self.run_stream(receiver, stream)
        self.assertEqual(delivered, stream[:4])
        self.assertEqual(receiver.naks, 1)
        self.assertTrue(receiver.waiting)
        self.assertEqual(receiver.fields(0).ack, 4)

    def test_waiting_ends_at_awaited(self):
        stream, receiver = self.stream(3, 24)
        clean = [codeword.copy() for codeword in stream]
        stream[4] = flagged(stream[4])
        stream[10] = flagged(stream[10])
        self.run_stream(receiver, stream)
        delivered = self.run_stream(receiver, clean[5:8])
        self.assertEqual(delivered, [])
        delivered = self.run_stream(receiver, clean[4:])
        self.assertEqual(delivered, self.data_of(clean)[4:])
        self.assertEqual(receiver.naks, 1)

    def test_crc_miss_repaired(self):
        stream, receiver = self.stream(3, 24)
        sent = self.data_of(stream)
        stream[10] = stream[10].copy()
        stream[10].beats[4] ^= 1 << 100
        self.assertEqual(self.run_stream(receiver, stream), sent)
        self.assertEqual((receiver.erasures, receiver.repairs), (1, 1))

    def test_damaged_tag_not_written(self):
        stream, receiver = self.stream(3, 24)
        sent = self.data_of(stream)
        stream[3] = flagged(stream[3])
        stream[14] = stream[14].copy()
        stream[14].tag ^= 1 << 2
        self.assertEqual(self.run_stream(receiver, stream), sent)
        self.assertEqual((receiver.erasures, receiver.repairs, receiver.naks), (2, 2, 0))

    def test_rebuilt_filler_dropped(self):
        stream, receiver = self.stream(3, 5)
        sent = self.data_of(stream)
        stream[4] = flagged(stream[4])
        stream[11] = flagged(stream[11])
        self.assertEqual(self.run_stream(receiver, stream), sent)
        self.assertEqual((receiver.repairs, receiver.naks), (2, 0))

    def test_parity_span_burst_placed_exactly(self):
        stream, receiver = self.stream(3, 24)
        for seq in range(23, 27):
            stream[seq] = flagged(stream[seq])
        self.run_stream(receiver, stream)
        self.assertEqual(receiver.closed, {24, 25})
        self.assertEqual(receiver.naks, 1)
        self.assertIn("2 erasures", receiver.nak_reasons[0])

    def test_run_into_span_is_ambiguous(self):
        stream, receiver = self.stream(3, 24)
        for seq in range(20, 25):
            stream[seq] = flagged(stream[seq])
        self.run_stream(receiver, stream)
        self.assertEqual(receiver.naks, 1)
        self.assertIn("ambiguous", receiver.nak_reasons[0])

    def test_sequence_error(self):
        stream, receiver = self.stream(3, 24)
        del stream[6]
        self.run_stream(receiver, stream)
        self.assertIn("sequence error at 7", receiver.nak_reasons[0])

    def test_repair_disabled_naks(self):
        stream, receiver = self.stream(3, 24)
        receiver.repair_enable = False
        stream[0] = flagged(stream[0])
        self.run_stream(receiver, stream)
        self.assertEqual((receiver.repairs, receiver.naks), (0, 1))

    def line_rate_receiver(self, depth, first_set=0):
        # At 0.70 beats per cycle an arrival takes about 14.3 cycles: a rebuild of
        # about 70 cycles spans 5 arrivals and the reader delivers 10/7 per arrival.
        transmitter, _ = linked_pair(depth, first_set)
        receiver = Receiver(depth, repair_arrivals=5, reader_rate=10 / 7)
        receiver.epoch.end_quiet()
        for codeword in restart_preamble(transmitter.base()):
            receiver.receive(codeword)
        return transmitter, receiver

    def acknowledged_stream(self, depth, count):
        # The peer's sender as the testbench drives it: each closed set is
        # acknowledged at once, so the stream runs at line rate without a stall.
        transmitter = Transmitter(depth)
        for _ in range(count):
            transmitter.offer(random_payload(self.rng))
        stream = []
        while True:
            codeword = transmitter.next_codeword(mac_silent=True)
            if codeword is None:
                return stream
            stream.append(codeword)
            if transmitter.layout.index(codeword.seq) == transmitter.layout.set_len - 1:
                transmitter.take_control(ControlFields(seq_add(codeword.seq, 1), 0, 0, 0, 0))

    def test_burst_at_set_start_line_rate(self):
        # Freeing a set at a time holds set 0 until its slow drain ends and overflows.
        for depth in (2, 3):
            _, receiver = self.line_rate_receiver(depth)
            stream = self.acknowledged_stream(depth, 32 * depth)
            self.assertEqual(len(stream), 36 * depth)
            sent = self.data_of(stream)
            for seq in range(depth):
                stream[seq] = flagged(stream[seq])
            delivered = self.run_stream(receiver, stream) + receiver.idle()
            self.assertEqual(receiver.nak_reasons, [])
            self.assertEqual(receiver.repairs, depth)
            self.assertEqual(delivered, sent)
            self.assertLessEqual(receiver.peak_slots, 45)

    def test_window_held_while_repairs_run(self):
        transmitter, receiver = self.line_rate_receiver(3)
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        for seq in (0, 1, 2):
            stream[seq] = flagged(stream[seq])
        for codeword in stream[:27]:
            receiver.receive(codeword)
        self.assertEqual(len(receiver.repair_queue), 3)
        self.assertEqual(receiver.window_start, 0)
        self.assertIn(3, receiver.slots)
        for codeword in stream[27:41]:
            receiver.receive(codeword)
        self.assertEqual(len(receiver.repair_queue), 0)
        self.assertGreater(receiver.window_start, 0)
        self.assertLessEqual(receiver.window_start, 27)

    def test_slots_freed_codeword_by_codeword(self):
        transmitter, receiver = self.line_rate_receiver(3)
        receiver.reader_rate = 0.5
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        for codeword in stream[:30]:
            receiver.receive(codeword)
        self.assertEqual(receiver.window_start, receiver.resolve)
        self.assertEqual(receiver.resolve, 15)
        self.assertNotIn(14, receiver.slots)
        for codeword in stream[30:]:
            receiver.receive(codeword)
        self.assertEqual(receiver.window_start, 27)

    def test_overflow_naks(self):
        # The reader stands still, so F stays at 0. At D = 2 sequence 51 is data.
        transmitter, receiver = self.line_rate_receiver(2)
        receiver.reader_rate = 0.0
        stream = self.acknowledged_stream(2, 48)
        self.assertEqual(stream[-1].seq, 53)
        self.run_stream(receiver, stream[:51])
        self.assertEqual((receiver.naks, receiver.not_good, receiver.erasures), (0, 0, 0))
        self.run_stream(receiver, stream[51:])
        self.assertEqual(receiver.nak_reasons, ["overflow at 51"])

    def test_overflow_wins_over_sequence_error(self):
        # At D = 2 sequence 51 is data. With 50 lost without a trace, 51 lies beyond
        # g + e + 1, and with the reader stopped it also lies beyond F + 50.
        for reader_rate, reason in ((None, "sequence error at 51"), (0.0, "overflow at 51")):
            _, receiver = self.line_rate_receiver(2)
            receiver.reader_rate = reader_rate
            stream = self.acknowledged_stream(2, 48)
            del stream[50]
            self.run_stream(receiver, stream[:50])
            self.assertEqual((receiver.naks, receiver.good, receiver.not_good), (0, 49, 0))
            self.run_stream(receiver, stream[50:51])
            self.assertEqual(receiver.nak_reasons, [reason])

    def test_parity_overflow_naks(self):
        # At D = 3 the first claim beyond F + 50 is parity 51. It raises the NAK at
        # once, and the replay from X then brings every codeword in order.
        transmitter, receiver = self.line_rate_receiver(3)
        receiver.reader_rate = 0.0
        stream = self.acknowledged_stream(3, 49)
        clean = [codeword.copy() for codeword in stream]
        self.run_stream(receiver, stream[:51])
        self.assertEqual(receiver.naks, 0)
        self.run_stream(receiver, stream[51:52])
        self.assertEqual(receiver.nak_reasons, ["overflow at 51"])
        self.assertEqual((receiver.not_good, receiver.awaited), (0, 0))
        receiver.reader_rate = None
        delivered = self.run_stream(receiver, stream[52:] + clean)
        self.assertEqual(delivered, self.data_of(clean))
        self.assertEqual(receiver.naks, 1)

    def test_counted_parity_beyond_window_naks(self):
        # Three rebuilds still pending hold F at 0 while set 1 arrives. Erased
        # parity 51 is placed by counting one beyond F + 50, so it raises the NAK at
        # once with X in set 0, and the rebuilds are abandoned.
        _, receiver = self.line_rate_receiver(3)
        receiver.repair_arrivals = 30
        stream = self.acknowledged_stream(3, 49)
        clean = [codeword.copy() for codeword in stream]
        for seq in (0, 1, 2, 51):
            stream[seq] = flagged(stream[seq])
        self.run_stream(receiver, stream[:51])
        self.assertEqual((receiver.naks, len(receiver.repair_queue), receiver.window_start), (0, 3, 0))
        self.run_stream(receiver, stream[51:52])
        self.assertEqual(receiver.nak_reasons, ["overflow counted at parity 51"])
        self.assertEqual((receiver.awaited, len(receiver.repair_queue)), (0, 0))
        receiver.reader_rate = None
        delivered = self.run_stream(receiver, clean)
        self.assertEqual(delivered, self.data_of(clean))
        self.assertEqual(receiver.naks, 1)

    def test_counted_run_reaches_parity_beyond_window(self):
        # At D = 2 sequence 51 is data and 52 the next parity. With F held at 0 by a
        # rebuild, erased 51 only adds to e, and the NAK comes when the count
        # reaches parity 52.
        _, receiver = self.line_rate_receiver(2)
        receiver.repair_arrivals = 60
        stream = self.acknowledged_stream(2, 48)
        for seq in (0, 51, 52):
            stream[seq] = flagged(stream[seq])
        self.run_stream(receiver, stream[:52])
        self.assertEqual((receiver.naks, receiver.not_good, receiver.window_start), (0, 1, 0))
        self.run_stream(receiver, stream[52:53])
        self.assertEqual(receiver.nak_reasons, ["overflow counted at parity 52"])
        self.assertEqual(receiver.awaited, 0)

    def test_nak_while_resolve_on_free_slot(self):
        # A peer that admits set index 21 while its base is still 0 sends 0 to 53.
        # Lost 0 is rebuilt slowly, parity 51 overflows and the replay brings 0, so
        # R runs to 51 on the slot that F still holds at 0. A replayed codeword then
        # goes missing and the NAK names X = 51, one beyond the window. F must move
        # on to 27, or the copy of 51 is never claimed and the receiver waits for ever.
        class EagerTransmitter(Transmitter):
            def slot_free(self, seq):
                return seq_distance(seq, self.oldest_unfreed) < 51

        transmitter = EagerTransmitter(3)
        receiver = Receiver(3, repair_arrivals=30)
        receiver.epoch.end_quiet()
        for codeword in restart_preamble(transmitter.base()):
            receiver.receive(codeword)
        transmitter.take_control(receiver.fields(0))
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(48)])
        self.assertEqual(sent[-1].seq, 53)
        stream = list(sent)
        stream[0] = flagged(stream[0])
        delivered = self.run_stream(receiver, stream[:52])
        self.assertEqual((receiver.nak_reasons, receiver.awaited), (["overflow at 51"], 0))

        transmitter.take_control(receiver.fields(0))
        replay = [transmitter.next_codeword() for _ in range(6)]
        delivered += self.run_stream(receiver, replay[:4])
        self.assertEqual((receiver.good, receiver.resolve, receiver.window_start), (3, 51, 0))
        delivered += self.run_stream(receiver, replay[5:])
        self.assertEqual(receiver.nak_reasons[1:], ["sequence error at 5"])
        self.assertEqual(receiver.awaited, 51)

        transmitter.take_control(receiver.fields(0))
        for payload in [random_payload(self.rng) for _ in range(24)]:
            transmitter.offer(payload)
        later = []
        while True:
            codeword = transmitter.next_codeword(mac_silent=True)
            if codeword is None:
                break
            later.append(codeword)
            delivered += receiver.receive(codeword)
            transmitter.take_control(receiver.fields(0))
        self.assertEqual([codeword.seq for codeword in later], list(range(51, 81)))
        self.assertFalse(receiver.waiting)
        self.assertEqual((receiver.naks, receiver.resolve), (2, 81))
        self.assertEqual(delivered, self.data_of(sent + later[3:]))
        self.assertLessEqual(receiver.peak_slots, 51)

    def test_duplicate_parity_dropped(self):
        # A timer replay after a lost acknowledge resends set 0 after it was
        # resolved. Its parity copies are dropped like the data copies and leave e
        # alone, so a codeword of set 1 that never arrives still shows as a gap.
        transmitter, receiver = linked_pair(3)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        self.run_stream(receiver, sent)
        self.assertEqual((receiver.good, receiver.resolve), (26, 27))
        transmitter.replay_timeout()
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        self.assertEqual([codeword.seq for codeword in stream[:27]], list(range(27)))
        self.run_stream(receiver, stream[:27])
        self.assertEqual((receiver.not_good, receiver.erasures, receiver.naks), (0, 0, 0))
        self.assertEqual(receiver.dropped_below_resolve, 27)
        del stream[27]
        self.run_stream(receiver, stream[27:])
        self.assertEqual(receiver.nak_reasons, ["sequence error at 28"])

    def test_closed_parities_held_until_acknowledged(self):
        # Parities 25 and 26 are lost and closed by counting, so R moves on to 27
        # while g stays at 24. The acknowledge stays at 25 and F with it, so the
        # sender frees nothing and passing set 0 asks for no control codeword.
        # The sender's timer replays set 0: the copies up to 24 are duplicates,
        # and 25 and 26 count as good arrivals, after which the acknowledge is R.
        transmitter, receiver = linked_pair(3)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        for seq in (25, 26):
            sent[seq] = flagged(sent[seq])
        self.run_stream(receiver, sent[:25])
        receiver.control_request = False
        self.run_stream(receiver, sent[25:])
        self.assertEqual((receiver.good, receiver.not_good, receiver.resolve, receiver.window_start),
                         (24, 2, 27, 25))
        self.assertEqual(receiver.fields(0).ack, 25)
        self.assertFalse(receiver.control_request)
        transmitter.take_control(receiver.fields(0))
        self.assertEqual(transmitter.base(), 0)
        transmitter.replay_timeout()
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        self.assertEqual([codeword.seq for codeword in stream[:2]], [25, 26])
        self.run_stream(receiver, stream[:2])
        self.assertEqual((receiver.good, receiver.not_good, receiver.window_start), (26, 0, 27))
        self.assertEqual(receiver.fields(0).ack, 27)
        self.assertTrue(receiver.control_request)
        delivered = self.run_stream(receiver, stream[2:])
        self.assertEqual(delivered, self.data_of(stream[2:]))
        self.assertEqual(receiver.naks, 0)

    def test_next_set_releases_held_acknowledge(self):
        # As above, but the next set arrives before any replay. Its first codeword
        # moves g past R, and the acknowledge then passes set 0.
        transmitter, receiver = linked_pair(3)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(48)])
        for seq in (25, 26):
            sent[seq] = flagged(sent[seq])
        self.run_stream(receiver, sent[:27])
        receiver.control_request = False
        self.assertEqual(receiver.fields(0).ack, 25)
        self.run_stream(receiver, sent[27:28])
        self.assertEqual(receiver.fields(0).ack, 28)
        self.assertTrue(receiver.control_request)
        self.assertEqual(receiver.naks, 0)

    def test_lossy_replay_tail_recovered_by_timer(self):
        # Group 1 of set 0 loses 10 and 13, and the replay from X = 10 then loses its
        # copies from 22 on. Counting closes set 0 with the held slots, so R moves to
        # 27 while g stays at 21. The acknowledge and F stay at 22, so the timer
        # replay brings 22 to 26 inside the window and they count as good.
        transmitter, receiver = linked_pair(3)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        stream = list(sent)
        for seq in (10, 13):
            stream[seq] = flagged(stream[seq])
        delivered = self.run_stream(receiver, stream)
        self.assertEqual((receiver.nak_reasons, receiver.awaited), (["2 erasures in group of parity 25"], 10))
        transmitter.take_control(receiver.fields(0))
        replay = send_set(transmitter, [])
        self.assertEqual([codeword.seq for codeword in replay], list(range(10, 27)))
        lossy = [flagged(codeword) if codeword.seq >= 22 else codeword for codeword in replay]
        delivered += self.run_stream(receiver, lossy)
        self.assertEqual((receiver.good, receiver.not_good, receiver.resolve, receiver.window_start),
                         (21, 5, 27, 22))
        self.assertEqual(delivered, self.data_of(sent))
        self.assertEqual(receiver.fields(0).ack, 22)
        transmitter.take_control(receiver.fields(0))
        transmitter.replay_timeout()
        again = send_set(transmitter, [])
        self.assertEqual([codeword.seq for codeword in again], list(range(22, 27)))
        self.run_stream(receiver, again)
        self.assertEqual((receiver.good, receiver.not_good, receiver.window_start), (26, 0, 27))
        self.assertEqual((receiver.naks, receiver.fields(0).ack), (1, 27))

    def test_acknowledge_held_after_wait(self):
        # Group 1 of set 0 loses 4 and 10 and the NAK waits for X = 4. Once the
        # copy of 4 is back, R runs over the held slots 5 to 9, but the acknowledge
        # stays at g + 1 and follows the replay until g reaches R.
        stream, receiver = self.stream(3, 24)
        clean = [codeword.copy() for codeword in stream]
        for seq in (4, 10):
            stream[seq] = flagged(stream[seq])
        self.run_stream(receiver, stream)
        self.assertEqual(receiver.fields(0).ack, 4)
        acks = []
        for codeword in clean[4:12]:
            receiver.receive(codeword)
            acks.append((receiver.resolve, receiver.fields(0).ack))
        self.assertEqual(acks, [(10, 5), (10, 6), (10, 7), (10, 8), (10, 9), (10, 10), (26, 11), (26, 12)])
        self.assertLessEqual(receiver.window_start, 12)

    def test_moved_replay_needs_one_nak(self):
        # The sender moves a running replay on to a later acknowledge. With the
        # acknowledge at R it would jump from 5 to 10 and the receiver would see a
        # sequence error at 10, a second NAK for one loss.
        transmitter, receiver = linked_pair(3)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        stream = list(sent)
        for seq in (4, 10):
            stream[seq] = flagged(stream[seq])
        delivered = self.run_stream(receiver, stream[:27])
        self.assertEqual(receiver.awaited, 4)
        transmitter.take_control(receiver.fields(0))
        replayed = []
        for _ in range(60):
            codeword = transmitter.next_codeword(mac_silent=True)
            if codeword is None:
                break
            replayed.append(codeword.seq)
            delivered += receiver.receive(codeword)
            transmitter.take_control(receiver.fields(0))
        self.assertEqual(receiver.nak_reasons, ["2 erasures in group of parity 25"])
        self.assertEqual(replayed[:6], [4, 5, 6, 7, 8, 9])
        self.assertEqual(delivered, self.data_of(sent))

    def test_moved_replay_across_wrap(self):
        # The same loss with set 0 at 7317, so that the replay and the held
        # acknowledge cross the wrap of the sequence.
        transmitter, receiver = linked_pair(3, first_set=271)
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        stream = list(sent)
        for offset in (19, 22):
            stream[offset] = flagged(stream[offset])
        delivered = self.run_stream(receiver, stream[:27])
        self.assertEqual(receiver.nak_reasons, ["2 erasures in group of parity 7342"])
        self.assertEqual(receiver.awaited, 7336)
        transmitter.take_control(receiver.fields(0))
        for _ in range(60):
            codeword = transmitter.next_codeword(mac_silent=True)
            if codeword is None:
                break
            delivered += receiver.receive(codeword)
            self.assertFalse(is_after(receiver.fields(0).ack, seq_add(receiver.good, 1)))
            transmitter.take_control(receiver.fields(0))
        self.assertEqual(receiver.naks, 1)
        self.assertEqual(delivered, self.data_of(sent))

    def test_nak_after_window_passed_members(self):
        # A slow reader lets the window pass members of set 0 before a NAK in set 1
        # sends the sender back to R in set 0; the replay must finish without a NAK.
        transmitter, receiver = self.line_rate_receiver(3)
        receiver.reader_rate = 0.5
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        clean = [codeword.copy() for codeword in stream]
        del stream[33]
        self.run_stream(receiver, stream[:34])
        self.assertEqual(receiver.nak_reasons, ["sequence error at 34"])
        self.assertGreater(receiver.window_start, 0)
        self.assertLess(receiver.awaited, 27)
        receiver.reader_rate = None
        delivered = self.run_stream(receiver, clean[receiver.awaited:])
        self.assertEqual(receiver.naks, 1)
        self.assertEqual(receiver.resolve, 48)
        self.assertEqual(receiver.delivered, 45)

    def test_replay_loses_rebuilt_member(self):
        # 22 is lost and rebuilt, and the slow reader lets F pass the start of set 0
        # before a sequence error at 34 sends the sender back to X = 16. The replay
        # loses 22 again. Its slot is still good, so group 1 is not rebuilt a second
        # time, which could not work because its members 1 to 13 are already freed.
        transmitter, receiver = self.line_rate_receiver(3)
        receiver.reader_rate = 0.5
        sent = send_set(transmitter, [random_payload(self.rng) for _ in range(45)])
        stream = list(sent)
        stream[22] = flagged(stream[22])
        del stream[33]
        delivered = self.run_stream(receiver, stream[:34])
        self.assertEqual(receiver.nak_reasons, ["sequence error at 34"])
        self.assertEqual((receiver.repairs, receiver.awaited, receiver.window_start), (1, 16, 16))
        self.assertEqual(receiver.slots[22].codeword, sent[22])
        self.assertEqual([seq in receiver.slots for seq in receiver.layout.group_members(25)],
                         [False] * 5 + [True] * 3)

        receiver.reader_rate = None
        trace = []
        for codeword in sent[16:]:
            if codeword.seq == 22:
                codeword = flagged(codeword)
            delivered += receiver.receive(codeword)
            if codeword.seq == 22:
                self.assertEqual(receiver.slots[22].codeword, sent[22])
            if 21 <= codeword.seq <= 27:
                trace.append((receiver.good, receiver.not_good, receiver.window_start))
        self.assertEqual(trace, [(21, 0, 16), (21, 1, 16), (23, 0, 16), (24, 0, 16), (25, 0, 16),
                                 (26, 0, 27), (27, 0, 27)])
        self.assertEqual((receiver.naks, receiver.repairs, receiver.resolve), (1, 1, 48))
        self.assertEqual(delivered, self.data_of(sent))

    def test_window_waits_after_nak(self):
        # The burst in set 0 is rebuilt while the reader trails, and group 0 of
        # set 1 then loses two members. The NAK takes X = 19 and moves the next
        # parity to judge back to 24, whose set starts behind F at 19. F must wait
        # there, so the replayed copies of set 0 stay in the window and count as good.
        _, receiver = self.line_rate_receiver(3)
        stream = self.acknowledged_stream(3, 72)
        clean = [codeword.copy() for codeword in stream]
        for seq in (0, 1, 2, 27, 30):
            stream[seq] = flagged(stream[seq])
        delivered = self.run_stream(receiver, stream[:54])
        self.assertEqual(receiver.nak_reasons, ["2 erasures in group of parity 51"])
        self.assertEqual((receiver.repairs, receiver.awaited, receiver.window_start), (3, 19, 19))
        trace = []
        for codeword in clean[19:27]:
            delivered += receiver.receive(codeword)
            trace.append((receiver.good, receiver.not_good, receiver.window_start))
        self.assertEqual(trace, [(seq, 0, 19) for seq in range(19, 26)] + [(26, 0, 27)])
        delivered += self.run_stream(receiver, clean[27:]) + receiver.idle()
        self.assertEqual(delivered, self.data_of(clean))
        self.assertEqual(receiver.nak_reasons, ["2 erasures in group of parity 51"])

    def test_replayed_copy_is_good(self):
        stream, receiver = self.stream(3, 24)
        clean = [codeword.copy() for codeword in stream]
        stream[4] = flagged(stream[4])
        stream[10] = flagged(stream[10])
        self.run_stream(receiver, stream)
        self.run_stream(receiver, clean[4:6])
        self.assertEqual((receiver.good, receiver.not_good), (5, 0))
        erasures = receiver.erasures
        self.run_stream(receiver, clean[6:])
        self.assertEqual(receiver.erasures, erasures)
        self.assertEqual(receiver.resolve, 27)

    def test_parity_trusted_through_claim(self):
        stream, receiver = self.stream(3, 24)
        parity = stream[24]
        self.run_stream(receiver, stream[:20])
        self.run_stream(receiver, [parity])
        self.assertEqual((receiver.naks, receiver.not_good, receiver.erasures), (0, 1, 0))
        self.assertNotIn(24, receiver.slots)
        self.run_stream(receiver, [stream[20]])
        self.assertEqual(receiver.nak_reasons, [])

    def test_nothing_before_link_up(self):
        transmitter = Transmitter(3)
        receiver = Receiver(3)
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        self.assertEqual(self.run_stream(receiver, stream), [])
        self.assertEqual(receiver.resolve, 0)


class Block:
    """One end of a link in the restart tests, with the epoch that outlives its resets."""

    def __init__(self, depth=3, first_set=0):
        self.depth = depth
        self.epoch = RestartEpoch()
        self.start(first_set)

    def start(self, first_set):
        self.transmitter = Transmitter(self.depth, first_set)
        self.receiver = Receiver(self.depth, epoch=self.epoch)

    def reset(self, first_set, hclk_reset=False):
        self.epoch.port_reset(hclk_reset)
        self.start(first_set)

    def control(self):
        fields = self.receiver.fields(self.transmitter.base())
        if fields.restart_req:
            self.epoch.announce()
        self.receiver.control_request = False
        return control_codeword(fields)

    def receive(self, codeword):
        return self.receiver.receive(codeword)


def exchange(block, peer, rounds=4):
    for _ in range(rounds):
        if block.receiver.link_up and peer.receiver.link_up:
            return
        peer.receive(block.control())
        block.receive(peer.control())


def linked_blocks(depth=3, first_set=0):
    block, peer = Block(depth, first_set), Block(depth, 40)
    block.epoch.end_quiet()
    peer.epoch.end_quiet()
    exchange(block, peer)
    if not (block.receiver.link_up and peer.receiver.link_up):
        raise AssertionError("the power-up handshake did not complete")
    return block, peer


class RestartTest(unittest.TestCase):
    """Restart handshake: which answer a restarting block takes, and what a peer answers."""

    def setUp(self):
        self.rng = random.Random(14)

    def assert_stream_delivered(self, block, peer, base):
        self.assertTrue(block.receiver.link_up and peer.receiver.link_up)
        self.assertEqual(peer.receiver.resolve, base)
        stream = send_set(block.transmitter, [random_payload(self.rng) for _ in range(24)])
        delivered = []
        for codeword in stream:
            delivered += peer.receive(codeword)
        self.assertEqual(delivered, [codeword for codeword in stream if codeword.code < FILLER_BASE])
        self.assertEqual(delivered[0].seq, base)

    def test_power_up_needs_quiet_time_and_two_answers(self):
        receiver = Receiver(3)
        preamble = restart_preamble(1080, 0)
        for codeword in preamble:
            receiver.receive(codeword)
        self.assertTrue(receiver.restarting)
        self.assertEqual((receiver.epoch.value, receiver.epoch.confirmed), (0, False))

        receiver.epoch.end_quiet()
        receiver.control_request = False
        receiver.receive(preamble[1])
        self.assertTrue(receiver.restarting)
        self.assertEqual((receiver.epoch.value, receiver.epoch.confirmed), (1, True))
        self.assertTrue(receiver.control_request)
        fields = receiver.fields(0)
        self.assertEqual((fields.restart_req, fields.restart_ack, fields.epoch, fields.peer_epoch), (1, 1, 1, 1))
        receiver.receive(preamble[2])
        self.assertTrue(receiver.link_up)
        self.assertEqual(receiver.resolve, 1080)

    def test_power_up_pair_links(self):
        block, peer = linked_blocks(3, 5)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (1, True))
        self.assertEqual((peer.epoch.value, peer.epoch.confirmed), (1, True))
        self.assert_stream_delivered(block, peer, 135)

    def test_both_resets_clear_and_start_quiet_time(self):
        block, peer = linked_blocks()
        block.reset(17, hclk_reset=True)
        peer.receive(block.control())
        answer = peer.control()
        self.assertEqual(control_fields(answer).peer_epoch, 0)

        # In the quiet time even an answer to our own announcement is ignored
        block.receive(answer)
        self.assertTrue(block.receiver.restarting)
        self.assertEqual((block.epoch.value, block.epoch.confirmed, block.epoch.quiet), (0, False, True))

        block.epoch.end_quiet()
        block.receive(answer)
        self.assertTrue(block.receiver.restarting)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (1, True))
        exchange(block, peer)
        self.assert_stream_delivered(block, peer, 459)

    def test_reset_after_handshake_flips_and_confirms(self):
        block, peer = linked_blocks()
        block.reset(5)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (0, True))
        # A second reset before any announcement changes neither
        block.reset(5)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (0, True))

        # The answer to the earlier announcement returns 1 and is ignored
        block.receive(control_codeword(ControlFields(0, 0, 0, 1, 1080, 1, 1)))
        self.assertTrue(block.receiver.restarting)
        self.assertEqual(block.epoch.value, 0)

        # A confirmed epoch needs one answer
        peer.receive(block.control())
        block.receive(peer.control())
        self.assertFalse(block.receiver.restarting)
        self.assertEqual(block.epoch.value, 0)
        exchange(block, peer)
        self.assert_stream_delivered(block, peer, 135)

    def test_reset_while_restarting_keeps_epoch_unconfirmed(self):
        block, peer = linked_blocks()
        block.reset(10)
        value = block.epoch.value
        peer.receive(block.control())
        block.reset(20)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (value, False))

        # The peer's answer to 270 returns the kept epoch
        block.receive(peer.control())
        self.assertTrue(block.receiver.restarting)
        self.assertEqual((block.epoch.value, block.epoch.confirmed), (1 - value, True))
        exchange(block, peer)
        self.assert_stream_delivered(block, peer, 540)

    def test_answer_flips_and_confirms_unconfirmed_epoch(self):
        receiver = Receiver(3)
        receiver.epoch.end_quiet()
        receiver.receive(control_codeword(ControlFields(0, 0, 1, 0, 1080, 1, 0)))
        receiver.control_request = False
        receiver.receive(control_codeword(ControlFields(2349, 0, 0, 1, 1080, 1, 0)))
        self.assertTrue(receiver.restarting)
        self.assertTrue(receiver.control_request)
        self.assertEqual((receiver.epoch.value, receiver.epoch.confirmed), (1, True))
        # The answer had restart_req = 0, so only restarting is left
        self.assertEqual(receiver.fields(2349), ControlFields(1080, 0, 1, 0, 2349, 1, 1))

        # Repeats of that answer now return the other value
        for _ in range(3):
            receiver.receive(control_codeword(ControlFields(2349, 0, 0, 1, 1080, 1, 0)))
        self.assertTrue(receiver.restarting)
        self.assertEqual(receiver.epoch.value, 1)
        receiver.receive(control_codeword(ControlFields(2349, 0, 0, 1, 1080, 1, 1)))
        self.assertFalse(receiver.restarting)

    def test_both_resets_within_one_handshake(self):
        # Both resets within one handshake that began at a reset of both domains or
        # of the port alone, with the announcement after them lost. The peer repeats
        # its answer to the earlier one, which returns epoch 0 like every answer to
        # the later, and the block must wait for an answer to the later.
        for port_reset_first in (False, True):
            with self.subTest(port_reset_first=port_reset_first):
                block, peer = linked_blocks()
                if port_reset_first:
                    if block.epoch.value != 1:
                        block.reset(1)
                        exchange(block, peer)
                    block.reset(229)
                    self.assertEqual(block.epoch.value, 0)
                else:
                    block.reset(263, hclk_reset=True)
                peer.receive(block.control())
                self.assertTrue(peer.receiver.peer_restarting)
                block.reset(46 if port_reset_first else 162, hclk_reset=True)
                base = block.transmitter.base()
                block.control()

                stale = peer.control()
                fields = control_fields(stale)
                self.assertEqual((fields.restart_ack, fields.ack, fields.peer_epoch),
                                 (1, 6183 if port_reset_first else 7101, 0))
                block.receive(stale)
                self.assertTrue(block.receiver.restarting)
                block.epoch.end_quiet()
                for _ in range(3):
                    block.receive(stale)
                self.assertTrue(block.receiver.restarting)

                exchange(block, peer)
                self.assert_stream_delivered(block, peer, base)

    def test_third_reset_within_one_handshake(self):
        # Three port resets within one handshake. The peer took only the first
        # announcement and repeats its answer, which returns the epoch that the
        # third reset left.
        for third_sent in (True, False):
            with self.subTest(third_announcement_sent=third_sent):
                block, peer = linked_blocks()
                if block.epoch.value != 0:
                    block.reset(3)
                    exchange(block, peer)
                self.assertEqual(block.epoch.value, 0)

                block.reset(257)
                self.assertEqual(block.epoch.value, 1)
                peer.receive(block.control())
                block.reset(99)
                block.control()
                block.reset(34)
                if third_sent:
                    block.control()
                self.assertEqual(block.epoch.value, 1)

                stale = peer.control()
                self.assertEqual((control_fields(stale).ack, control_fields(stale).peer_epoch), (6939, 1))
                for _ in range(3):
                    block.receive(stale)
                self.assertTrue(block.receiver.restarting)
                self.assertEqual((block.epoch.value, block.epoch.confirmed), (0, True))

                exchange(block, peer)
                self.assert_stream_delivered(block, peer, 918)

    def test_stale_answer_ignored_until_repeat_answered(self):
        # Reset twice with bases 2349 and 459 and the second announcement lost: the
        # peer still repeats its answer to 2349, and only its answer to the repeated
        # announcement of 459 ends the restart.
        block, peer = linked_blocks()
        block.reset(87)
        peer.receive(block.control())
        block.reset(17)
        block.control()
        stale = peer.control()
        self.assertEqual(control_fields(stale).ack, 2349)
        for _ in range(3):
            block.receive(stale)
        self.assertTrue(block.receiver.restarting)
        peer.receive(block.control())
        answer = peer.control()
        self.assertEqual(control_fields(answer).ack, 459)
        block.receive(answer)
        self.assertFalse(block.receiver.restarting)
        exchange(block, peer)
        self.assert_stream_delivered(block, peer, 459)

    def test_same_base_stale_answer_ignored(self):
        # Reset twice with the same base: the stale answer carries that base as ack
        # too, and only its peer_epoch tells it apart.
        block, peer = linked_blocks()
        block.reset(17)
        peer.receive(block.control())
        block.reset(17)
        block.control()
        stale = peer.control()
        self.assertEqual(control_fields(stale).ack, 459)
        for _ in range(3):
            block.receive(stale)
        self.assertTrue(block.receiver.restarting)
        exchange(block, peer)
        self.assert_stream_delivered(block, peer, 459)

    def test_peer_answers_latest_announcement(self):
        transmitter, receiver = linked_pair(3)
        receiver.receive(control_codeword(ControlFields(0, 0, 1, 0, 2349, 0, 0)))
        self.assertTrue(receiver.peer_restarting)
        self.assertTrue(receiver.control_request)
        self.assertEqual(receiver.fields(0).ack, 2349)
        self.assertEqual(receiver.fields(0).peer_epoch, 0)

        # A repeat of the same epoch is answered at the peer's own next repeat
        receiver.control_request = False
        receiver.receive(control_codeword(ControlFields(0, 0, 1, 0, 2349, 0, 0)))
        self.assertFalse(receiver.control_request)

        # A new epoch is answered at once, with the new base
        receiver.receive(control_codeword(ControlFields(0, 0, 1, 0, 459, 1, 0)))
        self.assertTrue(receiver.control_request)
        self.assertEqual(receiver.fields(0).ack, 459)
        self.assertEqual(receiver.fields(0).peer_epoch, 1)
        self.assertEqual(receiver.resolve, 459)
        receiver.receive(control_codeword(ControlFields(0, 0, 0, 0, 459)))
        self.assertTrue(receiver.link_up)
        transmitter = Transmitter(3, first_set=17)
        transmitter.take_control(receiver.fields(0))
        stream = send_set(transmitter, [random_payload(self.rng) for _ in range(24)])
        delivered = []
        for codeword in stream:
            delivered += receiver.receive(codeword)
        self.assertEqual([codeword.seq for codeword in delivered],
                         [codeword.seq for codeword in stream if codeword.code < FILLER_BASE])
        self.assertEqual(delivered[0].seq, 459)


class LinkTest(unittest.TestCase):
    """One direction of a link with losses, checked for exact in-order delivery."""

    def run_link(self, depth, first_set, count, seed, loss, corrupt, control_rate, latency):
        rng = random.Random(seed)
        transmitter, receiver = linked_pair(depth, first_set)
        payloads = [random_payload(rng) for _ in range(count)]
        delivered = []
        reverse = []
        offered = 0
        idle = 0
        step = 0

        while len(delivered) < count:
            step += 1
            self.assertLess(step, 40 * count, "link made no progress")

            if offered < count and not transmitter.mac_queue:
                transmitter.offer(payloads[offered])
                offered += 1

            if transmitter.control_allowed() and rng.random() < control_rate:
                codeword = transmitter.control(ControlFields(0, 0, 0, 0, transmitter.base()))
            else:
                codeword = transmitter.next_codeword(mac_silent=offered == count)

            if codeword is None:
                # idle line: the repeat timer sends the receiver's state, then the replay timer runs
                idle += 1
                reverse.append((step + latency, receiver.fields(0)))
                if idle > latency + 2:
                    transmitter.replay_timeout()
                    idle = 0
            else:
                idle = 0
                chance = rng.random()
                if chance < loss:
                    codeword = flagged(codeword)
                elif chance < loss + corrupt:
                    beat = rng.randrange(BEATS)
                    codeword.beats[beat] ^= 1 << rng.randrange(512)
                delivered += receiver.receive(codeword)

            if receiver.control_request:
                receiver.control_request = False
                reverse.append((step + latency, receiver.fields(0)))
            while reverse and reverse[0][0] <= step:
                transmitter.take_control(reverse.pop(0)[1])

        self.assertEqual([codeword.beats[:9] for codeword in delivered],
                         [payload[:9] for payload in payloads])
        layout = SetLayout(depth)
        first = layout.first_sequence(first_set)
        self.assertEqual([codeword.seq for codeword in delivered],
                         [seq_add(first, seq) for seq in range(4 * count) if not layout.is_parity(seq)][:count])
        return receiver

    def test_clean_full_rate(self):
        receiver = self.run_link(3, 0, 200, 20, 0.0, 0.0, 0.2, 3)
        self.assertEqual(receiver.naks, 0)

    def test_losses_d3(self):
        receiver = self.run_link(3, 0, 300, 21, 0.05, 0.02, 0.2, 4)
        self.assertGreater(receiver.repairs, 0)
        self.assertGreater(receiver.naks, 0)

    def test_losses_d2_across_wrap(self):
        receiver = self.run_link(2, 400, 300, 22, 0.06, 0.02, 0.3, 2)
        self.assertGreater(receiver.repairs, 0)

    def test_heavy_losses_and_late_acks(self):
        self.run_link(3, 268, 200, 23, 0.15, 0.05, 0.5, 15)


def read_hex(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("//"):
                entries.append(int(line, 16))
    return entries


def read_codewords(path):
    entries = read_hex(path)
    if entries[-1] >> 532 != 0xF or entries[-1] & ((1 << 532) - 1):
        raise ValueError("%s lacks its end line" % path)
    codewords = []
    for first in range(0, len(entries) - 1, BEATS):
        beats = entries[first:first + BEATS]
        if [entry >> 535 for entry in beats] != [1] + [0] * (BEATS - 1):
            raise ValueError("%s: start flag out of place at entry %d" % (path, first))
        flags = (beats[0] >> 532) & 1
        codewords.append(Codeword((beats[0] >> 512) & 0xFFFFF,
                                  [entry & ((1 << 512) - 1) for entry in beats], bool(flags)))
    return codewords


class CaseFilesTest(unittest.TestCase):
    """The committed case files, checked against the generator and the bit-serial CRC."""

    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def test_files_current(self):
        sys.path.insert(0, self.folder)
        import gen_cases
        for name, text in gen_cases.build().items():
            with open(os.path.join(self.folder, name)) as handle:
                self.assertEqual(handle.read(), text, name)

    def test_transmit_streams(self):
        for name, depth, first in (("tx_full_d3", 3, 0), ("tx_filler_d3", 3, 0),
                                   ("tx_wrap_d3", 3, 7317), ("tx_full_d2", 2, 0)):
            layout = SetLayout(depth)
            stream = read_codewords(os.path.join(self.folder, name + ".pcs.hex"))
            offered = read_codewords(os.path.join(self.folder, name + ".mac.hex"))
            self.assertEqual([codeword.seq for codeword in stream],
                             [seq_add(first, offset) for offset in range(len(stream))])
            data = [codeword for codeword in stream if codeword.code < FILLER_BASE]
            self.assertEqual([codeword.beats[:9] for codeword in data],
                             [codeword.beats[:9] for codeword in offered[:len(data)]])
            # no acknowledge: the window holds the stream and it stops outside the span
            self.assertLessEqual(len(stream), 51 - 3 + depth, name)
            self.assertIn(layout.index(stream[-1].seq), (7 * depth - 1, layout.set_len - 1), name)
            by_seq = {codeword.seq: codeword for codeword in stream}
            for codeword in stream:
                self.assertTrue(layout.consistent(codeword.tag))
                if codeword.code == PARITY_CODE:
                    members = [by_seq[seq] for seq in layout.group_members(codeword.seq)]
                    self.assertEqual(xor_beats(members), codeword.beats)
                else:
                    self.assertEqual(codeword.crc, bitwise_crc(codeword.beats, codeword.tag))

    def test_link_up_answers_own_epoch_and_base(self):
        for name, depth, first in (("tx_full_d3", 3, 0), ("tx_filler_d3", 3, 0),
                                   ("tx_wrap_d3", 3, 7317), ("tx_full_d2", 2, 0)):
            link = "link_up.pcs.hex" if first == 0 else name + ".link.pcs.hex"
            codewords = read_codewords(os.path.join(self.folder, link))
            answers = [control_fields(codeword) for codeword in codewords[1:]]
            self.assertEqual([(fields.ack, fields.peer_epoch) for fields in answers], [(first, 0), (first, 1)], link)

            # Driven in the quiet time, the same codewords leave the block restarting
            for quiet in (True, False):
                receiver = Receiver(depth)
                if not quiet:
                    receiver.epoch.end_quiet()
                for codeword in codewords:
                    receiver.receive(codeword)
                self.assertEqual(receiver.link_up, not quiet, link)

    def test_receive_outputs(self):
        for name in ("rx_repair_d3", "rx_filler_d3", "rx_damaged_tag_d3", "rx_repair_d2"):
            driven = read_codewords(os.path.join(self.folder, name + ".pcs.hex"))
            delivered = read_codewords(os.path.join(self.folder, name + ".mac.hex"))
            clean = [codeword for codeword in driven
                     if codeword.code < FILLER_BASE and not codeword.uncorrectable
                     and codeword.crc == bitwise_crc(codeword.beats, codeword.tag)]
            for codeword in delivered:
                self.assertEqual(codeword.crc, bitwise_crc(codeword.beats, codeword.tag))
                self.assertLess(codeword.code, FILLER_BASE)
            self.assertTrue(all(codeword in delivered for codeword in clean))
            seqs = [codeword.seq for codeword in delivered]
            self.assertEqual(seqs, sorted(set(seqs)))
            self.assertGreater(len(delivered), len(clean))


if __name__ == "__main__":
    unittest.main()
