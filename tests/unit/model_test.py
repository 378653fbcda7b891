#!/usr/bin/env python3
# ------------------------------------------------------------------
# model_test.py   Reference model checked against worked examples
# ------------------------------------------------------------------
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import secded_code as code            # noqa: E402
import link_model as link             # noqa: E402
import queue_model as queue           # noqa: E402
import ring_model as ring             # noqa: E402
import tile_model as tile             # noqa: E402


class LinkCode(unittest.TestCase):

    def test_columns(self):
        self.assertEqual(code.COLUMNS[:7], [0x07, 0x0B, 0x13, 0x23, 0x43, 0x83, 0x0D])
        self.assertEqual(code.COLUMNS[-1], 0xB9)
        self.assertEqual(len(set(code.COLUMNS)), 88)

    def test_fixed_words(self):
        self.assertEqual(link.IDLE_A, 0x06A5A5A5A5A5A5A5A5A5A5A5)
        self.assertEqual(link.IDLE_B, 0xF95A5A5A5A5A5A5A5A5A5A5A)
        self.assertEqual(link.DOWN, 0x1BCCCCCC33333333CCCCCCCC)

    def test_check_inversion(self):
        self.assertEqual(code.encode(0) >> 88, 0x3E)

    def test_fixed_word_errors(self):
        # Every word that a transmitter or a dead link layer sends, with
        # the valid and down bits it is sent with: one- and two-bit errors
        # on it end in its own class or are uncorrectable, never a flit.
        mask = (1 << 96) - 1
        sent = {
            "IDLE_A": (link.IDLE_A, 0, 0, "idle"),
            "IDLE_B": (link.IDLE_B, 0, 0, "idle"),
            "DOWN": (link.DOWN, 0, 1, "down"),
            "all-zero": (0, 0, 0, "none"),
            "all-one": (mask, 0, 0, "none"),
        }
        for name, (word, valid, down, own) in sent.items():
            for i in range(96):
                outcome, count, _, _ = link.classify(word ^ 1 << i, valid, down)
                self.assertIn(outcome, (own, "none"), (name, i))
                self.assertEqual(count, "CE" if outcome == own != "none" else "UE", (name, i))
                for j in range(i + 1, 96):
                    result = link.classify(word ^ 1 << i ^ 1 << j, valid, down)
                    self.assertEqual(result[:2], ("none", "UE"), (name, i, j))


class Classification(unittest.TestCase):

    def setUp(self):
        self.word = code.encode(0x123456789ABCDEF0123456)

    def outcome(self, word, valid, down):
        result = link.classify(word, valid, down)
        return result[0], result[1], result[3]

    def test_rows(self):
        w = self.word
        cases = [
            ((link.DOWN, 0, 1), ("down", None, 1)),
            ((link.DOWN ^ 1 << 50, 1, 1), ("down", "CE", 1)),
            ((link.DOWN, 1, 0), ("none", "CE", 2)),
            ((w, 1, 0), ("flit", None, 3)),
            ((w ^ 1 << 17, 1, 0), ("flit", "CE", 3)),
            ((w ^ 1 << 90, 1, 0), ("flit", "CE", 3)),
            ((w, 1, 1), ("flit", "CE", 3)),
            ((link.IDLE_B, 1, 0), ("none", "CE", 4)),
            ((w ^ 0b11, 1, 0), ("none", "UE", 5)),
            ((link.IDLE_A, 0, 0), ("idle", None, 6)),
            ((link.IDLE_A ^ 1 << 95, 0, 0), ("idle", "CE", 6)),
            ((link.IDLE_B, 0, 1), ("idle", "CE", 6)),
            ((w, 0, 0), ("flit", "CE", 7)),
            ((w ^ 1 << 3, 0, 0), ("none", "UE", 8)),
            ((0, 0, 0), ("none", "UE", 8)),
        ]
        for inputs, expected in cases:
            self.assertEqual(self.outcome(*inputs), expected, inputs)

    def test_corrected_flit(self):
        flit = link.classify(self.word ^ 1 << 40, 1, 0)[2]
        self.assertEqual(flit, 0x123456789ABCDEF0123456)


class LinkStates(unittest.TestCase):

    def run_words(self, receiver, words, **control):
        for word, valid, down in words:
            receiver.step(True, word, valid, down, **control)

    def test_bring_up_and_remote(self):
        receiver = link.LinkReceive()
        idle = [(link.IDLE_A, 0, 0)]
        self.run_words(receiver, idle * 3, config_valid=False)
        self.assertEqual(receiver.state, link.WAIT)
        self.run_words(receiver, idle * 12, config_valid=True)
        self.assertEqual(receiver.state, link.WAIT)
        self.run_words(receiver, idle, config_valid=True, idle_sent=True)
        self.assertEqual(receiver.state, link.RETURNING)
        self.run_words(receiver, idle * 3, idle_sent=True)
        self.assertEqual(receiver.state, link.RETURNING)
        self.run_words(receiver, idle, idle_sent=True)
        self.assertEqual(receiver.state, link.ACTIVE)
        self.run_words(receiver, [(link.DOWN, 0, 1)] * 4)
        self.assertEqual(receiver.state, link.ACTIVE)
        self.run_words(receiver, idle)
        self.assertEqual(receiver.state, link.REMOTE)
        self.run_words(receiver, idle * 15)
        self.assertEqual(receiver.state, link.REMOTE)
        self.run_words(receiver, idle)
        self.assertEqual(receiver.state, link.RETURNING)

    def test_error_level(self):
        receiver = link.LinkReceive()
        receiver.state = link.ACTIVE
        self.run_words(receiver, [(0, 1, 0)] * 4, threshold=3)
        self.assertEqual(receiver.level, 3)
        self.assertEqual(receiver.state, link.ACTIVE)
        self.run_words(receiver, [(link.IDLE_A, 0, 0)], threshold=3)
        self.assertEqual(receiver.state, link.LOCAL)

    def test_idle_alternation(self):
        transmitter = link.LinkTransmit()
        words = []
        for flit_valid in (0, 0, 1, 0, 0):
            transmitter.step(True, flit_valid, 5, False)
            words.append(transmitter.word)
        self.assertEqual(words[:2], [link.IDLE_A, link.IDLE_B])
        self.assertEqual(words[3:], [link.IDLE_A, link.IDLE_B])


class LinkHold(unittest.TestCase):

    def test_apply_remembered_in_local(self):
        receiver = link.LinkReceive()
        receiver.state = link.ACTIVE
        idle = (link.IDLE_A, 0, 0)
        receiver.step(True, *idle, enable=False)
        self.assertEqual(receiver.state, link.LOCAL)
        receiver.step(True, *idle, enable_applied=True)
        for _ in range(14):
            receiver.step(True, *idle)
            self.assertEqual(receiver.state, link.LOCAL)
        receiver.step(True, *idle)
        self.assertEqual(receiver.state, link.RETURNING)

    def test_rx_sampled_in_reset(self):
        receiver = link.LinkReceive()
        word = code.encode(5) ^ 1 << 9
        receiver.step(False, word, 1, 0)
        receiver.step(True, link.IDLE_A, 0, 0, config_valid=False)
        self.assertEqual((receiver.row, receiver.count_ce, receiver.count_discard), (3, True, True))


class RingNode(unittest.TestCase):

    def test_pass_through(self):
        node = ring.RingNode()
        out = node.access(0, 1, 4, ring.COORD, 0x123, lambda address: None)
        self.assertEqual((out["hop"], out["data"]), (3, 0x123))
        self.assertEqual(node.shadow[ring.COORD], 0)
        out = node.access(1, 0, 0, ring.COORD, 0x55, lambda address: None)
        self.assertEqual((out["hop"], out["data"]), (15, 0))

    def test_write_during_apply_dropped(self):
        node = ring.RingNode()
        node.access(0, 1, 0, ring.COORD, 0x321, lambda address: None)
        node.access(1, 1, 0, ring.CONTROL, ring.APPLY, lambda address: None)
        node.access(2, 1, 0, ring.COORD, 0x999, lambda address: None)
        self.assertTrue(node.dropped)
        values, written = node.copy(3)
        self.assertEqual((values[ring.COORD], written[ring.COORD]), (0x321, True))
        self.assertEqual(node.check_control(5, ring.APPLY | ring.DROPPED, None), [])
        self.assertEqual(node.check_control(6, ring.DROPPED, None), [])
        self.assertFalse(node.written[ring.COORD])
        node.access(7, 1, 0, ring.CONTROL, ring.APPLY, lambda address: None)
        self.assertFalse(node.dropped)

    def test_snapshot_read_while_busy(self):
        node = ring.RingNode()
        node.access(0, 1, 0, ring.CONTROL, ring.SNAPSHOT | ring.CLEAR, lambda address: None)
        self.assertTrue(node.snapshot.clear)
        out = node.access(1, 0, 0, 0x08, 0, lambda address: 7)
        self.assertEqual(out["data"], 0)
        self.assertEqual(node.access(2, 0, 0, 0x05, 0, lambda address: 7)["data"], 0)


class Routing(unittest.TestCase):

    def test_lfsr_first_step(self):
        self.assertEqual(tile.lfsr_step(0xA5A55A5AC3C3), 0x4B4AB4B58787)

    def test_age(self):
        self.assertEqual(tile.outgoing_age(0, 5), 1)
        self.assertEqual(tile.outgoing_age(510, 5), 511)
        self.assertEqual(tile.outgoing_age(511, 5), 511)
        self.assertEqual(tile.outgoing_age(511, 0), 512)
        self.assertEqual(tile.outgoing_age(1023, 0), 1023)

    def test_directions(self):
        geometry = tile.Geometry((0, 1, 0))
        self.assertEqual(geometry.raw_productive((3, 1, 0)), {0})
        self.assertEqual(geometry.raw_productive((13, 1, 0)), {1})
        self.assertEqual(geometry.raw_productive((8, 1, 0)), {0, 1})
        self.assertEqual(geometry.raw_productive((0, 2, 0)), {3})
        self.assertEqual(geometry.raw_productive((0, 1, 15)), {5})

    def test_choices(self):
        geometry = tile.Geometry((0, 0, 0))
        active = [True] * 6
        flit = tile.make_flit(0, (8, 2, 0), 0)
        self.assertEqual(geometry.route(flit, 0, active)[1], {1, 2})
        flit = tile.make_flit(0, (1, 0, 0), 0)
        self.assertEqual(geometry.route(flit, 0, active)[1], {0})
        retired = [False, True, True, True, True, True]
        self.assertEqual(geometry.route(flit, 1, retired)[1:], (set(), {2, 3, 4, 5}))
        self.assertTrue(geometry.route(tile.make_flit(0, (0, 0, 0), 0), 3, active)[0])

    def test_older_flit_wins(self):
        geometry = tile.Geometry((0, 0, 0))
        active = [True] * 6
        entries = [None] * 6
        for lane, age in ((2, 7), (4, 9)):
            flit = tile.make_flit(lane, (1, 0, 0), age)
            entries[lane] = tile.Entry(flit, lane, *geometry.route(flit, lane, active))
        outputs = tile.place(entries, active, geometry)
        self.assertIs(outputs[0], entries[4])
        self.assertIsNot(outputs[0], entries[2])


class Conservation(unittest.TestCase):

    def test_flits_leave_the_tile(self):
        r = random.Random(3)
        model = tile.Tile((3, 6, 9), 0x37, 0, 0xF)
        model.start_at(100, [link.ACTIVE if 0x37 >> i & 1 else link.LOCAL for i in range(6)])
        entered = 0
        left = 0
        for cycle in range(2000):
            inputs = []
            for lane in range(6):
                if r.random() < 0.9:
                    dest = (r.randrange(16), r.randrange(16), r.randrange(16))
                    if r.random() < 0.3:
                        dest = (3, 6, 9)
                    word = code.encode(tile.make_flit(r.getrandbits(64), dest, r.randrange(1024)))
                    inputs.append((word, 1, 0))
                    entered += 0x37 >> lane & 1
                else:
                    inputs.append((link.IDLE_A, 0, 0))
            inject = cycle < 1950 and r.random() < 0.5
            if inject and model.inject_ready:
                entered += 1
            model.step(inputs, inject, tile.make_flit(cycle, (1, 2, 3), 0), r.random() < 0.7)
            left += sum(1 for lane in range(6) if model.link_output(lane)[1])
        for _ in range(60):
            model.step([(link.IDLE_A, 0, 0)] * 6, False, 0, True)
            left += sum(1 for lane in range(6) if model.link_output(lane)[1])
        self.assertGreater(model.eject_flits, 0)
        self.assertEqual(entered, left + model.eject_flits)


class Queue(unittest.TestCase):

    def test_capacity_and_order(self):
        model = queue.OverflowQueue()
        model.step(True, False, 0, False, 0, True)
        taken = []
        for number in range(200):
            if model.in_ready:
                taken.append(number)
            self.assertEqual(model.step(True, True, number, False, 0, False), [])
        self.assertEqual(len(taken), 131)
        self.assertFalse(model.in_ready)
        self.assertEqual(model.step(True, False, 0, True, 0, True), [])
        self.assertNotEqual(model.step(True, False, 0, True, 5, True), [])


if __name__ == "__main__":
    unittest.main(verbosity=1)
