# ==============================================================================
# test_model.py -- self-test of the reference model
# ==============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bch
import rptr_model as rm


def flip(value, positions):
    for position in positions:
        value ^= 1 << position
    return value


def flip_group(words, depth, errors):
    words = list(words)
    for j, positions in enumerate(errors):
        for i in positions:
            w, b = bch.word_place(depth, j, i)
            words[w] ^= 1 << b
    return words


# ------------------------------------------------------------------------------
# Code and field
# ------------------------------------------------------------------------------

class CodeTest(unittest.TestCase):

    def test_polynomials(self):
        self.assertEqual(bch.MINIMAL[1], 0x409)
        self.assertEqual(bch.MINIMAL[3], 0x40F)
        self.assertEqual(bch.MINIMAL[5], 0x50D)
        self.assertEqual(bch.GENERATOR, 0x50A91113)
        self.assertEqual(bch.GENERATOR.bit_length() - 1, bch.PARITY_BITS)

    def test_field(self):
        self.assertEqual(bch.alpha_power(10), 0x009)
        self.assertEqual(len(set(bch.ALPHA_EXP[:bch.FIELD_ORDER])), bch.FIELD_ORDER)
        rng = random.Random(3)
        for _ in range(200):
            a = rng.randrange(1, 1024)
            self.assertEqual(bch.gf_mul(a, bch.gf_inv(a)), 1)

    def test_encode(self):
        rng = random.Random(5)
        for _ in range(50):
            message = rng.getrandbits(bch.MESSAGE_BITS)
            codeword = bch.encode(message)
            self.assertEqual(bch.message_of(codeword), message)
            self.assertEqual(bch.poly_mod(codeword, bch.GENERATOR), 0)
            self.assertEqual(bch.syndromes(codeword), (0, 0, 0))
        self.assertEqual(bch.encode(1), (1 << 30) | bch.poly_mod(1 << 30, bch.GENERATOR))


# ------------------------------------------------------------------------------
# Decode round trips through a group
# ------------------------------------------------------------------------------

class RoundTripTest(unittest.TestCase):

    def run_depth(self, depth, groups):
        rng = random.Random(depth)
        for g in range(groups):
            messages = [rng.getrandbits(bch.MESSAGE_BITS) for _ in range(depth)]
            clean = bch.encode_group(messages, depth)

            errors = []
            for j in range(depth):
                count = (g + j) % 4
                positions = rng.sample(range(bch.CODE_BITS), count)
                if count and j % 2:
                    positions[0] = rng.randrange(bch.PARITY_BITS)
                    positions = list(set(positions))
                errors.append(sorted(positions))
            received = flip_group(clean, depth, errors)

            result = bch.decode_group(received, depth)
            self.assertEqual(result.words, clean)
            self.assertEqual(result.uncorrectable, [False] * depth)
            for j in range(depth):
                self.assertEqual(sorted(result.decoded[j].positions), errors[j])
                self.assertEqual(result.decoded[j].degree, len(errors[j]))

            self.assertEqual(bch.reencode_group(result.words, depth), clean)

    def test_depth_2(self):
        self.run_depth(2, 12)

    def test_depth_4(self):
        self.run_depth(4, 8)

    def test_depth_8(self):
        self.run_depth(8, 4)

    def test_parity_positions(self):
        codeword = bch.encode(0x2AAAA)
        for positions in ([0], [29], [0, 1, 29], [29, 30, 511]):
            result = bch.decode(flip(codeword, positions))
            self.assertEqual(result.codeword, codeword)
            self.assertEqual(sorted(result.positions), positions)
            self.assertFalse(result.uncorrectable)


# ------------------------------------------------------------------------------
# Uncorrectable codewords
# ------------------------------------------------------------------------------

class UncorrectableTest(unittest.TestCase):

    def setUp(self):
        self.codeword = bch.encode(random.Random(11).getrandbits(bch.MESSAGE_BITS))

    def test_degree_above_limit(self):
        # the second locator has a root at 12, which must not be inverted
        for positions in ([38, 88, 444, 160], [141, 190, 6, 488]):
            received = flip(self.codeword, positions)
            result = bch.decode(received)
            self.assertEqual(result.degree, 4)
            self.assertTrue(result.uncorrectable)
            self.assertEqual(result.positions, [])
            self.assertEqual(result.codeword, received)
        self.assertEqual(bch.chien(result.locator), [12])

    def test_degree_five(self):
        locator, degree = bch.berlekamp_massey(0, 0, 5)
        self.assertEqual(degree, 5)
        self.assertEqual(locator, [1, 0, 0, 0, 0, 5])

    def test_roots_out_of_range(self):
        received = flip(self.codeword, [370, 306, 254, 184])
        result = bch.decode(received)
        self.assertEqual(result.degree, 3)
        self.assertEqual(result.positions, [140])
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.codeword, flip(received, [140]))

        received = flip(self.codeword, [249, 83, 307, 506])
        result = bch.decode(received)
        self.assertEqual(result.degree, 3)
        self.assertEqual(result.positions, [])
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.codeword, received)

    def test_correction_disabled(self):
        result = bch.decode(flip(self.codeword, [100]), correct_en=False)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.positions, [])
        self.assertEqual(result.codeword, flip(self.codeword, [100]))

        result = bch.decode(self.codeword, correct_en=False)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.codeword, self.codeword)

    def test_marking(self):
        marked = bch.reencode(self.codeword, uncorrectable=True)
        self.assertEqual(marked ^ self.codeword, bch.PARITY_MASK)
        self.assertEqual(bch.syndromes(marked), bch.MARK_SYNDROMES)
        result = bch.decode(marked)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.degree, 3)
        self.assertLess(len(result.positions), 3)


# ------------------------------------------------------------------------------
# Interleave and scrambler
# ------------------------------------------------------------------------------

class InterleaveTest(unittest.TestCase):

    def test_depth_4_map(self):
        self.assertEqual(bch.bit_place(4, 0, 31), (3, 511))
        self.assertEqual(bch.bit_place(4, 0, 0), (0, 504))
        self.assertEqual(bch.bit_place(4, 63, 0), (0, 0))
        self.assertEqual(bch.bit_place(4, 63, 31), (3, 7))
        for w in range(64):
            for b in range(32):
                self.assertEqual(bch.bit_place(4, w, b), (b % 4, 504 - 8 * w + b // 4))

    def test_group_round_trip(self):
        rng = random.Random(13)
        for depth in bch.DEPTHS:
            words = [rng.getrandbits(32) for _ in range(16 * depth)]
            codewords = bch.group_to_codewords(words, depth)
            self.assertEqual(bch.codewords_to_group(codewords, depth), words)
            self.assertEqual(bch.bit_place(depth, 0, 31), (31 % depth, 511))
            parity_words = {bch.word_place(depth, j, i)[0]
                            for j in range(depth) for i in range(bch.PARITY_BITS)}
            self.assertEqual(max(parity_words), 16 * depth - 1)

    def test_keystream(self):
        # k_0..k_22 are ones, k_23..k_40 zeros, k_41..k_45 ones, k_46..k_58
        # zeros, k_59..k_63 ones
        expected = [1] * 23 + [0] * 18 + [1] * 5 + [0] * 13 + [1] * 5
        self.assertEqual(bch.keystream_bits(64), expected)
        self.assertEqual(bch.FRAME_KEYSTREAM[0], 0xFFFFFE00)
        self.assertEqual(bch.FRAME_KEYSTREAM[1], 0x007C001F)
        self.assertEqual(len(set(bch.FRAME_KEYSTREAM)), bch.FRAME_WORDS)


# ------------------------------------------------------------------------------
# Line format
# ------------------------------------------------------------------------------

def random_frames(seed, count):
    rng = random.Random(seed)
    return [[rng.getrandbits(32) for _ in range(bch.FRAME_WORDS)] for _ in range(count)]


def balanced_frames(seed, count, top_bit=False):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        if top_bit:
            scrambled = [(1 << 31) | sum(1 << b for b in rng.sample(range(31), 15))
                         for _ in range(bch.FRAME_WORDS)]
        else:
            scrambled = [sum(1 << b for b in rng.sample(range(32), 16))
                         for _ in range(bch.FRAME_WORDS)]
        frames.append([s ^ k for s, k in zip(scrambled, bch.FRAME_KEYSTREAM)])
    return frames


def coded_frames(seed, count, depth=4):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        words = []
        for _ in range(bch.FRAME_WORDS // bch.group_words(depth)):
            words += bch.encode_group([rng.getrandbits(bch.MESSAGE_BITS) for _ in range(depth)],
                                      depth)
        frames.append(words)
    return frames


def align(line, offset=0, tail=8):
    aligner = rm.Aligner()
    aligner.run(rm.port_words(line, offset, tail=tail))
    return aligner


def frame_base(frame, lead=4):
    return lead + 1 + frame * rm.FRAME_PERIOD


def put_bits(bits, start, value, width):
    for n in range(width):
        bits[start + n] = (value >> (width - 1 - n)) & 1


def bits_to_ports(bits):
    return [int("".join(map(str, bits[i:i + 40])), 2) for i in range(0, len(bits) - 39, 40)]


def marker_after_loss(line, lost, end):
    # 16 bad sync fields up to line word lost, and a marker whose FRAME_START
    # word ends at line bit end
    bad = [rm.line_bit_index(lost - n, 39) for n in range(16)]
    bits = rm.line_bits(rm.flip_bits(line, bad))
    put_bits(bits, end - 39 - 23 * 40, rm.HEADER_WINDOW, 8)
    put_bits(bits, end - 39, rm.FRAME_START_WORD, 40)
    return bits_to_ports(bits) + [0] * 8


class LineTest(unittest.TestCase):

    def test_control_words(self):
        self.assertEqual(rm.FRAME_START_WORD, 0x8D3C3C3C3C)
        self.assertEqual(rm.IDLE_WORD, 0xA35A5A5A5A)
        self.assertEqual(rm.window_word(1, 1), 0x96C0000001)
        headers = (rm.HEADER_FRAME_START, rm.HEADER_WINDOW, rm.HEADER_IDLE)
        for a in headers:
            for b in headers:
                if a != b:
                    self.assertEqual(rm.popcount(a ^ b), 4)

    def test_disparity(self):
        frames = random_frames(21, 2) + [[0] * 256, bch.FRAME_KEYSTREAM[:]]
        for payload in frames:
            framed = rm.frame_line(payload)
            disparity = 0
            for m, word in enumerate(framed.words):
                scrambled = (payload[m] ^ bch.FRAME_KEYSTREAM[m])
                balance = rm.popcount(scrambled) - 16
                invert = (disparity > 0 and balance > 0) or (disparity < 0 and balance < 0)
                self.assertEqual(framed.flags[m], int(invert))
                self.assertEqual(word & rm.WORD_MASK,
                                 scrambled ^ (rm.WORD_MASK if invert else 0))
                disparity += rm.popcount(word & rm.WORD_MASK) - 16
                self.assertLessEqual(abs(disparity), 16)
                self.assertEqual(rm.sync_of(word), rm.SYNC_PAYLOAD)
                self.assertEqual((word >> 32) & 0b111, 0)
                if m >= 2:
                    self.assertEqual((word >> 36) & 1, framed.flags[m - 1])
                    self.assertEqual((word >> 35) & 1, framed.flags[m - 2])

    def test_transmit_round_trip(self):
        frames = random_frames(23, 3)
        line = rm.transmit_line(frames, [23, 25, 24], lead=3)
        self.assertEqual(line[:4], [rm.IDLE_WORD] * 3 + [rm.FRAME_START_WORD])
        parsed = rm.parse_transmit(line)
        self.assertEqual([p.payload for p in parsed], frames)
        self.assertEqual([p.length for p in parsed], [23, 25, None])

    def test_window_length(self):
        self.assertEqual(rm.window_length(60, 96), 25)
        self.assertEqual(rm.window_length(72, 96), 24)
        self.assertEqual(rm.window_length(73, 96), 23)


# ------------------------------------------------------------------------------
# Frame aligner
# ------------------------------------------------------------------------------

class AlignerTest(unittest.TestCase):

    def setUp(self):
        self.frames = random_frames(31, 4)
        self.line = rm.receive_line(self.frames, window_fill="random", seed=5)

    def delivered(self, aligner):
        return [(f.words, f.broken) for f in aligner.frames]

    def test_offsets(self):
        for offset in (0, 1, 17, 39):
            aligner = align(self.line, offset)
            self.assertEqual(self.delivered(aligner), [(f, False) for f in self.frames[1:]])
            self.assertEqual(aligner.lock_loss, 0)

    def test_header_vote(self):
        # frame 1 gets header bit 39 - k flipped for k = 0..7 in turn, in
        # every payload word for flag and reserved bits and in 15 words for
        # sync bits, so each vote sees at most one bad copy
        for k in range(8):
            bit = 39 - k
            words = range(0, 256, 18) if bit >= 38 else range(256)
            positions = [rm.line_bit_index(frame_base(1) + m, bit) for m in words]
            aligner = align(rm.flip_bits(self.line, positions), 7)
            self.assertEqual(self.delivered(aligner), [(f, False) for f in self.frames[1:]],
                             "header bit %d" % bit)
            self.assertEqual(aligner.lock_loss, 0)

        window = frame_base(1) + 256
        for bit in (30, 31, 0):
            aligner = align(rm.flip_bits(self.line, [rm.line_bit_index(window, bit)]), 7)
            self.assertEqual(self.delivered(aligner), [(f, False) for f in self.frames[1:]])

    def test_header_burst(self):
        frames = coded_frames(33, 4)
        line = rm.receive_line(frames, seed=6)
        for m in (0, 1, 2, 100, 254, 255, 256):
            start = rm.line_bit_index(frame_base(2) + m, 39) - 2
            received = rm.flip_bits(line, range(start, start + 12))
            receiver = rm.Receiver()
            port = rm.port_words(received, 11, tail=8)
            receiver.run(port, rm.port_words(line, 11, tail=8))
            self.assertEqual([f.lanes[0].transmit for f in receiver.complete_frames()],
                             frames[1:], "burst at word %d" % m)
            self.assertEqual(receiver.counters.corrected[0], 2 if m in (0, 256) else 4)

    def test_window_burst(self):
        # bursts over the WINDOW data field, each reaching one flag copy of
        # word 255 and at most one of word 254
        flags = [rm.frame_line(f).flags[255] for f in self.frames[1:]]
        self.assertEqual(set(flags), {0, 1})
        for frame in range(1, 4):
            window = frame_base(frame) + 256
            for top, length in ((15, 16), (31, 31), (30, 31)):
                start = rm.line_bit_index(window, top)
                aligner = align(rm.flip_bits(self.line, range(start, start + length)), 7)
                self.assertEqual(self.delivered(aligner), [(f, False) for f in self.frames[1:]],
                                 "frame %d, bits %d down to %d" % (frame, top, top - length + 1))

    def test_hunt_with_flags_zero(self):
        # with every flag 0 a payload word reads 10 at the offset one below
        # its own, which no marker can match
        frames = balanced_frames(35, 4)
        self.assertEqual({flag for f in frames for flag in rm.frame_line(f).flags}, {0})
        line = rm.receive_line(frames)
        for offset in range(0, 40, 3):
            aligner = align(line, offset)
            self.assertEqual(self.delivered(aligner), [(f, False) for f in frames[1:]],
                             "offset %d" % offset)

    def test_balanced_resets(self):
        # every scrambled word has 16 ones and bit 31 set, so the sync field
        # reads 01 at the offset 7 bits after the true one in every payload
        # word, and a reset at any point must still lock within two frames.
        # 28 bits ahead of the line is specification offset 12, 12 bits is 28.
        frames = balanced_frames(36, 8, top_bit=True)
        self.assertEqual({flag for f in frames for flag in rm.frame_line(f).flags}, {0})
        line = rm.receive_line(frames)
        self.assertEqual({w >> 31 for w in line[frame_base(0):frame_base(0) + 256]},
                         {0b010000001})
        for offset in (28, 12):
            ports = rm.port_words(line, offset, tail=8)
            for first in range(0, 5 * rm.FRAME_PERIOD, 17):
                aligner = rm.Aligner()
                aligner.run(ports[first:])
                label = "offset %d, reset before port word %d" % (offset, first)
                self.assertTrue(aligner.locks, label)
                self.assertLess(aligner.locks[0].cycle, 2 * rm.FRAME_PERIOD, label)
                self.assertEqual(aligner.lock_loss, 0, label)
                self.assertEqual(aligner.offset, offset, label)
                delivered = [f.words for f in aligner.frames]
                self.assertEqual(delivered, frames[len(frames) - len(delivered):], label)

    def test_frame_start_in_window(self):
        # window cycles with payload sync fields and an exact FRAME_START in
        # cycle 6, whose word 23 before is a payload word
        rng = random.Random(37)
        line = rm.receive_line(self.frames)
        for frame in range(len(self.frames)):
            for cycle in range(1, 23):
                line[frame_base(frame) + 256 + cycle] = (rm.SYNC_PAYLOAD << 38) | rng.getrandbits(38)
            line[frame_base(frame) + 262] = rm.FRAME_START_WORD
        for offset in (0, 9, 33):
            aligner = align(line[frame_base(0) + 222:], offset)
            self.assertEqual(self.delivered(aligner), [(f, False) for f in self.frames[1:]])
            self.assertEqual(aligner.lock_loss, 0)

    def test_first_port_word(self):
        # a WINDOW word in the first accepted port words is judged, one that
        # takes bits from the port word sampled in reset is not
        line = rm.receive_line(self.frames)
        window = frame_base(0) + 256
        for offset in (0, 1, 17, 39):
            ports = rm.port_words(line, offset, tail=8)
            first = (offset + rm.LINE_BITS * window) // rm.LINE_BITS
            for start, expected in ((first, 1), (first + 1, 2)):
                aligner = rm.Aligner()
                aligner.previous = ports[start - 1]
                aligner.run(ports[start:])
                self.assertEqual(self.delivered(aligner),
                                 [(f, False) for f in self.frames[expected:]],
                                 "offset %d, first port word %d" % (offset, start))

    def test_marker_after_loss(self):
        # payload word 215 of frame 2 loses lock. A WINDOW header in word 193
        # and an exact FRAME_START in word 216 form a marker that is taken at
        # once, the frame that follows fails in its window, and the hunt then
        # takes frame 3's own marker
        line = rm.receive_line(self.frames)
        base = frame_base(2)
        line[base + 193] = rm.control_word(rm.HEADER_WINDOW, line[base + 193])
        line[base + 216] = rm.FRAME_START_WORD
        bad = [rm.line_bit_index(base + m, 39) for m in range(201, 216)]
        received = rm.flip_bits(line, bad)
        for offset in (0, 5, 39):
            aligner = align(received, offset)
            self.assertEqual(aligner.lock_loss, 2)
            self.assertEqual(aligner.locks[1], (aligner.losses[0] + 1, offset))
            self.assertEqual([f.broken for f in aligner.frames], [False, True, True, False])
            self.assertEqual(aligner.frames[1].raw, received[base:base + 216])
            self.assertEqual(aligner.frames[1].words[:190], self.frames[2][:190])
            self.assertEqual(aligner.frames[2].raw[:39], line[base + 217:base + 256])
            self.assertEqual(aligner.frames[3].words, self.frames[3])

    def test_marker_port_word(self):
        # line word 485 is lost at offset 0, so it ends in port word 485. A
        # marker at another offset is taken at once when its FRAME_START word
        # ends in port word 486, and not when it ends in port word 485
        line = rm.receive_line(self.frames)
        lost = frame_base(1) + 200
        for end, taken in ((lost * 40 + 31, False), (lost * 40 + 44, True),
                           (lost * 40 + 71, True)):
            aligner = rm.Aligner()
            aligner.run(marker_after_loss(line, lost, end))
            self.assertEqual(aligner.losses[0], lost + 1, "marker ending at bit %d" % end)
            if taken:
                self.assertEqual(aligner.locks[1], (lost + 1, (end + 1) % 40))
            else:
                self.assertEqual(aligner.locks[1], (frame_base(2), 0))

    def test_lock_flag_at_relock(self):
        # a marker taken at once, in the cycle of the loss or in the next,
        # still leaves the lane out of lock for the cycle of the loss
        line = rm.receive_line(self.frames)
        lost = frame_base(1) + 200
        cases = [(marker_after_loss(line, lost, lost * 40 + 44), 0)]
        base = frame_base(2)
        line[base + 193] = rm.control_word(rm.HEADER_WINDOW, line[base + 193])
        line[base + 216] = rm.FRAME_START_WORD
        bad = [rm.line_bit_index(base + m, 39) for m in range(201, 216)]
        received = rm.flip_bits(line, bad)
        cases += [(rm.port_words(received, offset, tail=8), 1) for offset in (0, 5, 39)]
        for ports, delay in cases:
            aligner = rm.Aligner()
            in_lock = aligner.run(ports)
            first = aligner.locks[0].cycle
            loss = aligner.losses[0]
            self.assertEqual(aligner.locks[1].cycle, loss + delay)
            locked = [False] + [True] * (loss - first) + [False, True]
            self.assertEqual(in_lock[first - 1:loss + 2], locked)

    def test_marker_tie(self):
        # FRAME_START words 37 bits apart share 3 bits, so two markers can end
        # in one port word, and the earlier one on the line is taken
        line = [rm.IDLE_WORD] * 40
        for r in range(3):
            bits = rm.line_bits(line)
            first = 30 * 40 + r - 39
            for start in (first, first + 37):
                put_bits(bits, start - 23 * 40, rm.HEADER_WINDOW, 8)
                put_bits(bits, start, rm.FRAME_START_WORD, 40)
            aligner = rm.Aligner()
            aligner.run(bits_to_ports(bits))
            self.assertEqual(aligner.locks, [(30, r + 1)], "bit %d" % r)

    def test_invalid_sync_limit(self):
        for count, lost in ((15, False), (16, True)):
            positions = [rm.line_bit_index(frame_base(2) + 10 * n, 39) for n in range(count)]
            aligner = align(rm.flip_bits(self.line, positions), 3)
            self.assertEqual(aligner.lock_loss, int(lost))
            self.assertEqual([f.broken for f in aligner.frames], [False, lost, False])

    def test_frame_start_misses(self):
        first = frame_base(2) - 1
        second = frame_base(3) - 1
        one = [rm.line_bit_index(first, b) for b in (39, 36)]
        two = one + [rm.line_bit_index(second, b) for b in (35, 34)]
        near = [rm.line_bit_index(first, 33), rm.line_bit_index(second, 32)]

        aligner = align(rm.flip_bits(self.line, one))
        self.assertEqual(aligner.lock_loss, 0)
        self.assertEqual(len(aligner.frames), 3)
        aligner = align(rm.flip_bits(self.line, near))
        self.assertEqual(aligner.lock_loss, 0)
        aligner = align(rm.flip_bits(self.line, two))
        self.assertEqual(aligner.lock_loss, 1)
        self.assertEqual(len(aligner.frames), 2)


# ------------------------------------------------------------------------------
# Whole receive path
# ------------------------------------------------------------------------------

class PathTest(unittest.TestCase):

    def test_framed_run(self):
        depth = 4
        rng = random.Random(41)
        frames = [coded_frames(42, 5, depth), coded_frames(43, 5, depth)]
        lines = []
        errors = [0, 0]
        for lane in range(2):
            line = rm.receive_line(frames[lane], window_fill="random" if lane == 0 else "idle",
                                   seed=44)
            positions = []
            for f in range(1, 5):
                for g in range(4):
                    for j in range(depth):
                        for i in rng.sample(range(bch.CODE_BITS), (f + g + j + lane) % 4):
                            w, b = bch.word_place(depth, j, i)
                            word = frame_base(f) + 64 * g + w
                            positions.append(rm.line_bit_index(word, b))
                            errors[lane] += 1
            lines.append(rm.flip_bits(line, positions))

        # group 2 of frame 3 on lane 1 gets four errors in codeword 0
        bad = [rm.line_bit_index(frame_base(3) + 128 + bch.word_place(depth, 0, i)[0],
                                 bch.word_place(depth, 0, i)[1]) for i in (38, 88, 444, 160)]
        lines[1] = rm.flip_bits(lines[1], bad)

        port0 = rm.port_words(lines[0], 5, 0, tail=40)
        port1 = rm.port_words(lines[1], 33, 61, tail=40)
        length = max(len(port0), len(port1))
        port0 += [0] * (length - len(port0))
        port1 += [0] * (length - len(port1))

        receiver = rm.Receiver(depth)
        receiver.run(port0, port1)
        complete = receiver.complete_frames()
        self.assertEqual(len(complete), 4)
        self.assertEqual([f.lanes[0].transmit for f in complete], frames[0][1:])
        self.assertEqual([f.lanes[1].transmit for f in complete[:2] + complete[3:]],
                         [frames[1][n] for n in (1, 2, 4)])

        marked = complete[2].lanes[1]
        self.assertEqual(marked.status[2], [True, False, False, False])
        self.assertEqual(marked.transmit[:128] + marked.transmit[192:],
                         frames[1][3][:128] + frames[1][3][192:])
        group = bch.group_to_codewords(marked.transmit[128:192], depth)
        self.assertEqual(bch.syndromes(group[0]), bch.MARK_SYNDROMES)

        registers = receiver.counters.registers()
        self.assertEqual(registers["CORRECTED0"], errors[0])
        self.assertEqual(registers["CORRECTED1"], errors[1] - (3 + 1 + 2) % 4)
        self.assertEqual(registers["UNCORRECTABLE1"], 1)
        self.assertEqual(registers["UNCORRECTABLE0"], 0)
        self.assertEqual(registers["DECODE_LATENCY"], 86)
        self.assertEqual(registers["SKEW_FAULT"], 0)
        self.assertEqual(registers["LOCK_LOSS"], 0x0101)

        line = rm.transmit_line([f.lanes[1].transmit for f in complete], [24, 23, 25, 24])
        parsed = rm.parse_transmit(line)
        self.assertEqual([p.payload for p in parsed], [f.lanes[1].transmit for f in complete])
        decoded = rm.decode_frame(parsed[2].payload, depth)
        self.assertEqual(decoded.status[2], [True, False, False, False])

    def test_skew_limit(self):
        frames = random_frames(51, 4)
        line = rm.receive_line(frames)
        for skew, paired in ((80, 3), (81, 0)):
            port0 = rm.port_words(line, 0, 0, tail=200)
            port1 = rm.port_words(line, 9, skew, tail=200 - skew)
            receiver = rm.Receiver()
            receiver.run(port0, port1)
            self.assertEqual(len(receiver.complete_frames()), paired)
            self.assertEqual(receiver.counters.skew_fault, 0 if paired else 2 * 3)

    def test_loss_in_pairing_window(self):
        frames = coded_frames(55, 4)
        line = rm.receive_line(frames)
        positions = [rm.line_bit_index(frame_base(2) + m, 38) for m in range(16)]
        port0 = rm.port_words(rm.flip_bits(line, positions), 0, 0, tail=48)
        port1 = rm.port_words(line, 0, 40, tail=8)
        receiver = rm.Receiver()
        receiver.run(port0, port1)
        self.assertEqual([f.broken for f in receiver.frames], [False, False])
        self.assertEqual([f.lanes[0].transmit for f in receiver.frames],
                         [frames[1], frames[3]])
        self.assertEqual(receiver.counters.skew_fault, 0)
        self.assertEqual([f.may_cut for f in receiver.frames], [True, True])

    def test_relock_at_once(self):
        # lane 0 loses lock in frame 1 and takes a marker in the same cycle.
        # The deskew sees the lane out of lock for that cycle, the frame in
        # flight is broken off, and lane 0's next marker restores the pairs.
        frames = coded_frames(57, 4)
        line = rm.receive_line(frames)
        lost = frame_base(1) + 200
        port0 = marker_after_loss(line, lost, lost * 40 + 44)
        port1 = rm.port_words(line, 0, tail=8)
        self.assertEqual(len(port0), len(port1))
        receiver = rm.Receiver()
        receiver.run(port0, port1)
        aligner = receiver.aligners[0]
        loss = aligner.losses[0]
        self.assertEqual(aligner.locks[1].cycle, loss)
        self.assertEqual(receiver.locked[0][loss - 1:loss + 2], [True, False, True])
        self.assertEqual(receiver.locked[1][loss - 1:loss + 2], [True, True, True])
        self.assertEqual([f.broken for f in receiver.frames], [True, False, False])
        self.assertEqual([f.lanes[0].transmit for f in receiver.complete_frames()], frames[2:])
        self.assertEqual(receiver.counters.lock_loss, [2, 0])
        self.assertEqual(receiver.counters.skew_fault, 0)

    def test_correction_disabled(self):
        frames = coded_frames(61, 3)
        line = rm.receive_line(frames)
        position = rm.line_bit_index(frame_base(1) + 5, 7)
        port = rm.port_words(rm.flip_bits(line, [position]), 0, tail=8)
        receiver = rm.Receiver(correct_en=False)
        receiver.run(port, rm.port_words(line, 0, tail=8))
        result = receiver.complete_frames()[0].lanes[0]
        self.assertEqual(result.status[0], [False, False, False, True])
        self.assertEqual(receiver.counters.uncorrectable, [1, 0])
        self.assertEqual(receiver.counters.corrected, [0, 0])
        self.assertEqual(result.corrected[5], frames[1][5] ^ (1 << 7))


# ------------------------------------------------------------------------------
# Back channel and register ring
# ------------------------------------------------------------------------------

class BackChannelTest(unittest.TestCase):

    def test_order_and_space(self):
        channel = rm.BackChannel()
        offered = list(range(40))
        self.assertEqual(channel.downstream_window(offered), 16)
        self.assertEqual(channel.downstream_window(offered[16:]), 16)
        self.assertEqual(channel.downstream_window(offered[32:]), 0)
        self.assertEqual(channel.upstream_window(), offered[:16])
        self.assertEqual(channel.downstream_window(offered[32:]), 8)
        self.assertEqual(channel.upstream_window(), offered[16:32])
        self.assertEqual(channel.upstream_window(), offered[32:40])
        self.assertEqual(channel.sent, offered)
        self.assertEqual(rm.turn_cycles(100, rm.BCD_TURN_EDGES), list(range(103, 119)))


class RingTest(unittest.TestCase):

    def test_frames(self):
        node = rm.RingNode({"CORRECTED1": 0x1234, "STATUS": 0x3})
        frames = [
            rm.ring_frame(0, False, 0x00),
            rm.ring_frame(0, True, 0x01, 0xFFFFFE00),
            rm.ring_frame(0, False, 0x01),
            rm.ring_frame(0, False, 0x05),
            rm.ring_frame(0, False, 0x0A),
            rm.ring_frame(0, True, 0x00, 0x11223344),
            rm.ring_frame(3, False, 0x00, 0xCAFEF00D, 0x80),
        ]
        cycles = node.run(frames)
        self.assertEqual(cycles[:2], [(0, 0), (0, 0)])
        self.assertEqual(cycles[2], (1, 0xFF))
        out = rm.ring_output_frames(cycles)
        self.assertEqual(out, [
            [0xFF, 0x00, 0x52, 0x50, 0x54, 0x52, 0x01],
            [0xFF, 0x81, 0xFF, 0xFF, 0xFE, 0x00, 0x01],
            [0xFF, 0x01, 0x00, 0x00, 0x02, 0x00, 0x01],
            [0xFF, 0x05, 0x00, 0x00, 0x12, 0x34, 0x01],
            [0xFF, 0x0A, 0x00, 0x00, 0x00, 0x00, 0x03],
            [0xFF, 0x80, 0x11, 0x22, 0x33, 0x44, 0x03],
            [0x02, 0x00, 0xCA, 0xFE, 0xF0, 0x0D, 0x80],
        ])
        self.assertEqual(node.config, 0x200)

    def test_cut_short(self):
        node = rm.RingNode()
        cycles = [(1, b) for b in rm.ring_frame(0, True, 0x01, 0)[:6]] + [(0, 0)] * 4
        out = rm.ring_output_frames([node.step(f, d) for f, d in cycles])
        self.assertEqual(out, [[0xFF, 0x81, 0, 0, 0, 0]])
        self.assertEqual(node.config, rm.CONFIG_RESET)


if __name__ == "__main__":
    unittest.main()
