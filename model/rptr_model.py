# ==============================================================================
# rptr_model.py -- datapath, line format and ring node model
# ==============================================================================

import random
from collections import deque, namedtuple

import bch

# ------------------------------------------------------------------------------
# Line format
# ------------------------------------------------------------------------------

LINE_BITS        = 40
LINE_MASK        = (1 << LINE_BITS) - 1
WORD_MASK        = bch.WORD_MASK
FRAME_WORDS      = bch.FRAME_WORDS

SYNC_PAYLOAD     = 0b01
SYNC_CONTROL     = 0b10

HEADER_FRAME_START = 0b10001101
HEADER_WINDOW      = 0b10010110
HEADER_IDLE        = 0b10100011
DATA_FRAME_START   = 0x3C3C3C3C
DATA_IDLE          = 0x5A5A5A5A

FLAG_BIT_OWN       = 37
FLAG_BIT_PREVIOUS  = 36
FLAG_BIT_BEFORE    = 35
WINDOW_BIT_254     = 30
WINDOW_BITS_255    = (31, 0)

RX_WINDOW          = 24
TX_WINDOWS         = (23, 24, 25)
FRAME_PERIOD       = FRAME_WORDS + RX_WINDOW

FILL_TARGETS       = (80, 96, 128, 160)


def control_word(header, data=0):
    return (header << 32) | (data & WORD_MASK)


FRAME_START_WORD = control_word(HEADER_FRAME_START, DATA_FRAME_START)
IDLE_WORD        = control_word(HEADER_IDLE, DATA_IDLE)


def window_word(flag_254, flag_255):
    data = (flag_254 << WINDOW_BIT_254)
    for bit in WINDOW_BITS_255:
        data |= flag_255 << bit
    return control_word(HEADER_WINDOW, data)


def sync_of(line):
    return (line >> 38) & 0b11


def header_of(line):
    return (line >> 32) & 0xFF


def header_near(line, header):
    return bin(header_of(line) ^ header).count("1") <= 1


def popcount(value):
    return bin(value).count("1")


# ------------------------------------------------------------------------------
# Transmit framing of one lane
# ------------------------------------------------------------------------------

FrameLine = namedtuple("FrameLine", "words window flags")


def frame_line(payload):
    if len(payload) != FRAME_WORDS:
        raise ValueError("a frame holds %d payload words" % FRAME_WORDS)
    disparity = 0
    flags = []
    words = []
    for m, value in enumerate(payload):
        scrambled = value ^ bch.FRAME_KEYSTREAM[m]
        balance = popcount(scrambled) - 16
        invert = (disparity > 0 and balance > 0) or (disparity < 0 and balance < 0)
        if invert:
            scrambled ^= WORD_MASK
            disparity -= balance
        else:
            disparity += balance
        flags.append(int(invert))

        previous = flags[m - 1] if m >= 1 else 0
        before = flags[m - 2] if m >= 2 else 0
        header = ((SYNC_PAYLOAD << 6) | (flags[m] << 5) | (previous << 4) | (before << 3))
        words.append((header << 32) | scrambled)
    return FrameLine(words, window_word(flags[254], flags[255]), flags)


def window_words(length, window, fill=None):
    if fill is None:
        fill = [IDLE_WORD] * (length - 2)
    if len(fill) != length - 2:
        raise ValueError("window fill must be %d words" % (length - 2))
    return [window] + list(fill) + [FRAME_START_WORD]


def transmit_line(frames, window_lengths, lead=0):
    """Line words of one lane: lead IDLE words, then FRAME_START, frame,
    window, FRAME_START, frame, and so on, ending with the last window."""
    if len(window_lengths) != len(frames):
        raise ValueError("one window length per frame")
    line = [IDLE_WORD] * lead + [FRAME_START_WORD]
    for payload, length in zip(frames, window_lengths):
        framed = frame_line(payload)
        line += framed.words
        line += window_words(length, framed.window)[:-1]
        line.append(FRAME_START_WORD)
    return line[:-1]


def window_length(fill, target):
    if fill + RX_WINDOW < target:
        return 25
    if fill + RX_WINDOW == target:
        return 24
    return 23


# ------------------------------------------------------------------------------
# Receive line of one lane, as an upstream transmitter sends it
# ------------------------------------------------------------------------------

def receive_line(frames, lead=4, window_fill="idle", seed=0):
    """Line words with 24-cycle windows. window_fill is 'idle' or 'random'
    (lane 0 carries back-channel bits there)."""
    rng = random.Random(seed)
    line = [IDLE_WORD] * lead + [FRAME_START_WORD]
    for payload in frames:
        framed = frame_line(payload)
        if window_fill == "random":
            fill = [rng.getrandbits(LINE_BITS) for _ in range(RX_WINDOW - 2)]
        else:
            fill = [IDLE_WORD] * (RX_WINDOW - 2)
        line += framed.words + window_words(RX_WINDOW, framed.window, fill)
    return line[:-1]


def line_bits(line):
    bits = []
    for word in line:
        for b in range(LINE_BITS - 1, -1, -1):
            bits.append((word >> b) & 1)
    return bits


def flip_bits(line, positions):
    """Invert line bits, counted from bit 39 of line word 0 in sending order."""
    line = list(line)
    for position in positions:
        word, rest = divmod(position, LINE_BITS)
        line[word] ^= 1 << (LINE_BITS - 1 - rest)
    return line


def line_bit_index(word, bit):
    return word * LINE_BITS + (LINE_BITS - 1 - bit)


def port_words(line, offset=0, skew=0, seed=0, tail=0):
    """Port words of one lane: skew IDLE words and offset filler bits ahead
    of the line, tail zero words behind it, cut into 40-bit words."""
    rng = random.Random(seed)
    bits = [rng.getrandbits(1) for _ in range(offset)]
    bits += line_bits([IDLE_WORD] * skew + list(line) + [0] * tail)
    bits += [0] * ((-len(bits)) % LINE_BITS)
    words = []
    for start in range(0, len(bits), LINE_BITS):
        value = 0
        for bit in bits[start:start + LINE_BITS]:
            value = (value << 1) | bit
        words.append(value)
    return words


# ------------------------------------------------------------------------------
# Frame aligner of one lane
# ------------------------------------------------------------------------------

HUNT, FRAME_LOCK = "HUNT", "FRAME_LOCK"

FRAME_INVALID      = 16
FRAME_START_MISSES = 2
POSITION_WINDOW    = FRAME_WORDS
POSITION_START     = FRAME_PERIOD - 1
WINDOW_TO_START    = POSITION_START - POSITION_WINDOW

Lock = namedtuple("Lock", "cycle offset")

RxFrame = namedtuple(
    "RxFrame",
    "lane start words raw window broken lost window_port")


def vote_flags(raw, window):
    flags = []
    for m in range(len(raw)):
        copies = [(raw[m] >> FLAG_BIT_OWN) & 1]
        if m + 1 < FRAME_WORDS:
            copies.append((raw[m + 1] >> FLAG_BIT_PREVIOUS) & 1 if m + 1 < len(raw) else None)
        else:
            copies.append((window >> WINDOW_BITS_255[0]) & 1 if window is not None else None)
        if m + 2 < FRAME_WORDS:
            copies.append((raw[m + 2] >> FLAG_BIT_BEFORE) & 1 if m + 2 < len(raw) else None)
        elif m == FRAME_WORDS - 2:
            copies.append((window >> WINDOW_BIT_254) & 1 if window is not None else None)
        else:
            copies.append((window >> WINDOW_BITS_255[1]) & 1 if window is not None else None)
        if None in copies:
            break
        flags.append(int(sum(copies) >= 2))
    return flags


def recover_payload(raw, window):
    words = []
    for m, flag in enumerate(vote_flags(raw, window)):
        value = raw[m] & WORD_MASK
        if flag:
            value ^= WORD_MASK
        words.append(value ^ bch.FRAME_KEYSTREAM[m])
    return words


class Aligner:
    """Cycle n takes the line word from port words n-1 and n. Offset o picks
    bits 79-o..40-o of the two joined words, earlier word high. Port word 0
    is the first one accepted out of reset. Every line word of cycle 0 takes
    bits from before it, so cycle 0 judges no word, and from cycle 1 on every
    word at every offset is judged.

    The specification counts offsets from bit 0 of the current port word
    instead. Model offset o (1 to 39) of cycle n is specification offset
    40 - o at port word n, and model offset 0 of cycle n is specification
    offset 0 at port word n - 1. The word at model offset 0 thus ends in port
    word n - 1 and the other words of cycle n end in port word n. Within a
    cycle, rising model offsets follow the line order, so the specification's
    higher offset first is the lower model offset first."""

    def __init__(self, lane=0):
        self.lane = lane
        self.offset = 0
        self.state = HUNT
        self.frame_lock = False
        self.invalid = 0
        self.missed = 0
        self.position = 0
        self.next_position = 0
        self.previous = 0
        self.cycle = -1
        self.hunt_after = -1
        self.raw = []
        self.start = None
        self.frames = []
        self.lock_loss = 0
        self.losses = []
        self.locks = []
        self.window_seen = deque([0] * WINDOW_TO_START, maxlen=WINDOW_TO_START)

    def extract(self, current, offset=None):
        offset = self.offset if offset is None else offset
        joined = (self.previous << LINE_BITS) | current
        return (joined >> (LINE_BITS - offset)) & LINE_MASK

    def end_port(self, offset):
        return self.cycle - 1 if offset == 0 else self.cycle

    def lose_lock(self):
        if self.position < FRAME_WORDS and self.start is not None:
            self.frames.append(RxFrame(self.lane, self.start, recover_payload(self.raw, None),
                                       list(self.raw), None, True, self.cycle, None))
        self.state = HUNT
        self.start = None
        self.raw = []
        self.lock_loss += 1
        self.losses.append(self.cycle)
        self.hunt_after = self.end_port(self.offset)

    def markers(self, words):
        """Offsets of this cycle at which a frame marker ends, first on the
        line first. No WINDOW word of cycle 0 is recorded, so every marker
        found is made of judged words."""
        windows = self.window_seen[0]
        return [o for o in range(LINE_BITS)
                if words[o] == FRAME_START_WORD and (windows >> o) & 1]

    def step(self, port_word):
        self.cycle += 1
        words = [self.extract(port_word, o) for o in range(LINE_BITS)]
        line = words[self.offset]
        self.previous = port_word

        # frame markers and WINDOW history at every offset
        found = self.markers(words)
        windows = 0
        if self.cycle >= 1:
            windows = sum(1 << o for o in range(LINE_BITS) if header_near(words[o], HEADER_WINDOW))
        self.window_seen.append(windows)

        # lock rules
        if self.state == FRAME_LOCK:
            self.frame_step(line)

        # After a loss the hunt takes only a marker whose FRAME_START word ends
        # in a later port word than the lost word, which can be in this cycle.
        if self.state == HUNT:
            for offset in found:
                if self.end_port(offset) > self.hunt_after:
                    self.acquire(offset)
                    break

        # A loss that takes a marker at once leaves the state in FRAME_LOCK, but
        # the lane is still out of lock in the cycle of the loss.
        self.frame_lock = self.state == FRAME_LOCK and self.losses[-1:] != [self.cycle]
        return line

    def acquire(self, offset):
        # the marker's FRAME_START holds position 279 and is not judged again
        self.state = FRAME_LOCK
        self.offset = offset
        self.position = POSITION_START
        self.next_position = 0
        self.missed = 0
        self.locks.append(Lock(self.cycle, offset))

    def frame_step(self, line):
        p = self.next_position
        self.position = p
        self.next_position = (p + 1) % FRAME_PERIOD

        if p == 0:
            self.invalid = 0
            self.raw = []
            self.start = self.cycle
        if p < FRAME_WORDS:
            self.raw.append(line)
            if sync_of(line) != SYNC_PAYLOAD:
                self.invalid += 1
                if self.invalid == FRAME_INVALID:
                    self.lose_lock()
            return

        if p == POSITION_WINDOW:
            port = self.end_port(self.offset)
            self.frames.append(RxFrame(self.lane, self.start, recover_payload(self.raw, line),
                                       list(self.raw), line, False, None, port))
            self.start = None
            return

        if p == POSITION_START:
            if header_near(line, HEADER_FRAME_START):
                self.missed = 0
            else:
                self.missed += 1
                if self.missed == FRAME_START_MISSES:
                    self.lose_lock()

    def run(self, words):
        in_lock = []
        for word in words:
            self.step(word)
            in_lock.append(self.frame_lock)
        return in_lock


# ------------------------------------------------------------------------------
# Lane deskew
# ------------------------------------------------------------------------------

PAIR_SPAN = 80

Pair = namedtuple("Pair", "start frames broken")


def pair_frames(frames0, frames1, locked0, locked1, losses0=(), losses1=()):
    """Pairs of frames whose word 0 lie within 80 cycles, and the SKEW_FAULT
    count of frame starts dropped with both lanes in frame lock."""
    events = sorted([(f.start, 0, f) for f in frames0] + [(f.start, 1, f) for f in frames1],
                    key=lambda e: (e[0], e[1]))
    locked = (locked0, locked1)
    losses = (list(losses0), list(losses1))
    opened = [None, None]
    pairs = []
    faults = 0

    def expire(lane, now):
        nonlocal faults
        window = opened[lane]
        if window is None or now <= window[0] + PAIR_SPAN:
            return
        end = window[0] + PAIR_SPAN
        own_loss = any(window[0] <= c <= end for c in losses[lane])
        both = all(end < len(l) and l[end] for l in locked)
        if both and not own_loss:
            faults += 1
        opened[lane] = None

    for start, lane, frame in events:
        expire(0, start)
        expire(1, start)
        other = opened[1 - lane]
        if other is not None and any(other[0] <= c <= start for c in losses[1 - lane]):
            opened[1 - lane] = None
            other = None
        if other is not None:
            ordered = (other[1], frame) if lane == 1 else (frame, other[1])
            pairs.append(Pair(start, ordered, ordered[0].broken or ordered[1].broken))
            opened[1 - lane] = None
        else:
            opened[lane] = (start, frame)
    horizon = min(len(locked0), len(locked1))
    expire(0, horizon)
    expire(1, horizon)
    return pairs, faults


# ------------------------------------------------------------------------------
# Decode and re-encode of a frame
# ------------------------------------------------------------------------------

LaneResult = namedtuple("LaneResult", "corrected transmit status corrected_bits uncorrectable")


def decode_frame(words, depth=4, correct_en=True):
    """Decoder output, transmit payload (re-encoded with marking) and counts
    of the whole groups in words."""
    size = bch.group_words(depth)
    corrected = []
    transmit = []
    status = []
    corrected_bits = 0
    uncorrectable = 0
    for start in range(0, len(words) - size + 1, size):
        group = bch.decode_group(words[start:start + size], depth, correct_en)
        corrected += group.words
        transmit += bch.reencode_group(group.words, depth, group.uncorrectable)
        status.append(group.uncorrectable)
        for decoded in group.decoded:
            if decoded.uncorrectable:
                uncorrectable += 1
            else:
                corrected_bits += len(decoded.positions)
    return LaneResult(corrected, transmit, status, corrected_bits, uncorrectable)


def decode_latency(depth):
    return 20 * depth + 6


# ------------------------------------------------------------------------------
# Receive path of both lanes
# ------------------------------------------------------------------------------

TxFrame = namedtuple("TxFrame", "start lanes broken may_cut")

# Cycles after the later word 0 of a pair within which a restart can still
# cut the frame on the transmit line: the frame, the largest fill target,
# the decode latency and a margin for the deskew read and synchronizers.
CUT_MARGIN = 64


def cut_horizon(depth):
    return FRAME_WORDS + FILL_TARGETS[-1] + decode_latency(depth) + CUT_MARGIN

COUNTER_LIMIT_16 = 0xFFFF
COUNTER_LIMIT_8  = 0xFF


class Counters:

    def __init__(self):
        self.corrected = [0, 0]
        self.uncorrectable = [0, 0]
        self.lock_loss = [0, 0]
        self.skew_fault = 0
        self.decode_latency = 0

    def registers(self):
        return {
            "DECODE_LATENCY": self.decode_latency & 0xFF,
            "CORRECTED0":     min(self.corrected[0], COUNTER_LIMIT_16),
            "CORRECTED1":     min(self.corrected[1], COUNTER_LIMIT_16),
            "UNCORRECTABLE0": min(self.uncorrectable[0], COUNTER_LIMIT_16),
            "UNCORRECTABLE1": min(self.uncorrectable[1], COUNTER_LIMIT_16),
            "LOCK_LOSS":      (min(self.lock_loss[0], COUNTER_LIMIT_8)
                               | min(self.lock_loss[1], COUNTER_LIMIT_8) << 8),
            "SKEW_FAULT":     min(self.skew_fault, COUNTER_LIMIT_16),
        }


class Receiver:
    """Both lanes from port words to transmit payload frames. Complete paired
    frames are sent in order. A loss of lock restarts the reframing buffer,
    so a frame marked may_cut can be cut short on the transmit line."""

    def __init__(self, depth=4, correct_en=True):
        self.depth = depth
        self.correct_en = correct_en
        self.aligners = [Aligner(0), Aligner(1)]
        self.counters = Counters()
        self.frames = []
        self.pairs = []

    def run(self, lane0_words, lane1_words):
        locked = [self.aligners[0].run(lane0_words), self.aligners[1].run(lane1_words)]
        self.locked = locked
        self.pairs, faults = pair_frames(self.aligners[0].frames, self.aligners[1].frames,
                                         locked[0], locked[1],
                                         self.aligners[0].losses, self.aligners[1].losses)
        self.counters.skew_fault = faults
        self.counters.lock_loss = [a.lock_loss for a in self.aligners]
        self.restarts = sorted(self.aligners[0].losses + self.aligners[1].losses)
        horizon = cut_horizon(self.depth)

        for pair in self.pairs:
            lanes = []
            for lane, frame in enumerate(pair.frames):
                words = frame.words
                if pair.broken:
                    words = words[:min(len(f.words) for f in pair.frames)]
                result = decode_frame(words, self.depth, self.correct_en)
                lanes.append(result)
                if not pair.broken:
                    self.counters.corrected[lane] += result.corrected_bits
                    self.counters.uncorrectable[lane] += result.uncorrectable
            if not pair.broken and lanes[0].status:
                self.counters.decode_latency = decode_latency(self.depth)
            may_cut = any(pair.start <= c <= pair.start + horizon for c in self.restarts)
            self.frames.append(TxFrame(pair.start, lanes, pair.broken, may_cut))
        return self.frames

    def complete_frames(self):
        return [f for f in self.frames if not f.broken]

    def status(self):
        lock = [a.frame_lock for a in self.aligners]
        aligned = bool(self.pairs) and not self.pairs[-1].broken
        return {"LOCK0": lock[0], "LOCK1": lock[1], "ALIGNED": aligned}


# ------------------------------------------------------------------------------
# Transmit line parser
# ------------------------------------------------------------------------------

ParsedFrame = namedtuple("ParsedFrame", "payload line window length complete")


def parse_transmit(line):
    """Frames found on one transmit lane, with the length of the window that
    follows each. Raises on a word that the framing rules do not allow."""
    frames = []
    i = 0
    while i < len(line) and line[i] == IDLE_WORD:
        i += 1
    while i < len(line):
        if line[i] != FRAME_START_WORD:
            raise ValueError("word %d: expected FRAME_START, got %010x" % (i, line[i]))
        i += 1
        body = []
        while i < len(line) and len(body) < FRAME_WORDS and sync_of(line[i]) == SYNC_PAYLOAD:
            body.append(line[i])
            i += 1
        if len(body) < FRAME_WORDS:
            frames.append(ParsedFrame(recover_payload(body, None), body, None, None, False))
            while i < len(line) and line[i] == IDLE_WORD:
                i += 1
            continue
        if i >= len(line):
            frames.append(ParsedFrame(recover_payload(body, None), body, None, None, False))
            break
        window = line[i]
        if header_of(window) != HEADER_WINDOW:
            raise ValueError("word %d: expected WINDOW, got %010x" % (i, window))
        i += 1
        length = 1
        while i < len(line) and line[i] == IDLE_WORD:
            i += 1
            length += 1
        length = length + 1 if i < len(line) else None
        if length is not None and length not in TX_WINDOWS:
            length = -length
        frames.append(ParsedFrame(recover_payload(body, window), body, window, length, True))
    return frames


# ------------------------------------------------------------------------------
# Back channel
# ------------------------------------------------------------------------------

BACK_CHANNEL_DEPTH  = 32
BACK_CHANNEL_WINDOW = 16
BCD_TURN_EDGES      = (3, 18)
BCU_TURN_EDGES      = (5, 20)


def turn_cycles(edge, span):
    """Cycles, named by the edge that starts them, in which a turn signal is 1."""
    return list(range(edge + span[0], edge + span[1] + 1))


class BackChannel:
    """Byte order and per-window limits, with both sides seeing the buffer
    exactly. Synchronizer delay can only make a side see less."""

    def __init__(self):
        self.buffer = []
        self.sent = []

    def free(self):
        return BACK_CHANNEL_DEPTH - len(self.buffer)

    def downstream_window(self, offered):
        if self.free() < BACK_CHANNEL_WINDOW:
            return 0
        accepted = list(offered[:BACK_CHANNEL_WINDOW])
        self.buffer += accepted
        return len(accepted)

    def upstream_window(self, locked=True):
        if not locked:
            return []
        out = self.buffer[:BACK_CHANNEL_WINDOW]
        self.buffer = self.buffer[BACK_CHANNEL_WINDOW:]
        self.sent += out
        return out

    def reset(self):
        self.buffer = []


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

REGISTER_ADDRESS = {
    "ID":             0x00,
    "CONFIG":         0x01,
    "STATUS":         0x02,
    "DECODE_LATENCY": 0x03,
    "CORRECTED0":     0x04,
    "CORRECTED1":     0x05,
    "UNCORRECTABLE0": 0x06,
    "UNCORRECTABLE1": 0x07,
    "LOCK_LOSS":      0x08,
    "SKEW_FAULT":     0x09,
}
REGISTER_NAME = {address: name for name, address in REGISTER_ADDRESS.items()}

ID_VALUE       = 0x52505452
CONFIG_RESET   = 0x00000101
CONFIG_MASK    = 0x00000301
STATUS_BITS    = ("LOCK0", "LOCK1", "ALIGNED", "TX_FRAMING", "RX_RESET", "TX_RESET")


def config_fields(value):
    return {"CORRECT_EN": value & 1, "FILL_SEL": (value >> 8) & 3,
            "FILL": FILL_TARGETS[(value >> 8) & 3]}


def status_value(flags):
    return sum(int(bool(flags.get(name, 0))) << n for n, name in enumerate(STATUS_BITS))


# ------------------------------------------------------------------------------
# Register ring node
# ------------------------------------------------------------------------------

RING_FRAME_BYTES = 7
RING_LATENCY     = 2
STATUS_EXECUTED  = 0x01
STATUS_ERROR     = 0x03


def ring_frame(hop, write, address, data=0, status=0):
    command = (0x80 if write else 0) | (address & 0x7F)
    return [hop & 0xFF, command] + [(data >> s) & 0xFF for s in (24, 16, 8, 0)] + [status & 0xFF]


class RingNode:
    """Cycle model: step() takes the byte sampled at edge n and returns what
    the node drives after edge n, which is the byte sampled at edge n - 2."""

    def __init__(self, registers=None):
        self.config = CONFIG_RESET
        self.registers = dict(registers or {})
        self.pipe = [(0, 0)] * RING_LATENCY
        self.index = 0
        self.command = 0
        self.pending = 0
        self.execute = False
        self.in_frame = False

    def reset(self):
        self.config = CONFIG_RESET
        self.pipe = [(0, 0)] * RING_LATENCY
        self.index = 0
        self.in_frame = False

    def read(self, address):
        name = REGISTER_NAME.get(address)
        if name is None:
            return None
        if name == "ID":
            return ID_VALUE
        if name == "CONFIG":
            return self.config
        return self.registers.get(name, 0) & WORD_MASK

    def forward(self, data):
        n = self.index
        if n == 0:
            self.execute = data == 0
            return (data - 1) & 0xFF
        if n == 1:
            self.command = data
            self.pending = 0
            return data
        write = bool(self.command & 0x80)
        address = self.command & 0x7F
        value = self.read(address)
        if 2 <= n <= 5:
            if self.execute and not write:
                value = value if value is not None else 0
                return (value >> (8 * (5 - n))) & 0xFF
            if self.execute and write and address == REGISTER_ADDRESS["CONFIG"]:
                self.pending = (self.pending << 8) | data
            return data
        if n == RING_FRAME_BYTES - 1 and self.execute:
            if write and address == REGISTER_ADDRESS["CONFIG"]:
                self.config = self.pending & CONFIG_MASK
                return STATUS_EXECUTED
            if not write and value is not None:
                return STATUS_EXECUTED
            return STATUS_ERROR
        return data

    def step(self, frame, data):
        if frame:
            if not self.in_frame:
                self.index = 0
            out = (1, self.forward(data & 0xFF))
            self.index += 1
            self.in_frame = True
        else:
            out = (0, 0)
            self.in_frame = False
        self.pipe.append(out)
        return self.pipe.pop(0)

    def run(self, frames, gap=1):
        """Drive whole frames with gap idle cycles between them and return
        the output of every cycle, RING_LATENCY cycles drained at the end."""
        cycles = []
        for frame in frames:
            cycles += [(1, byte) for byte in frame] + [(0, 0)] * gap
        cycles += [(0, 0)] * RING_LATENCY
        return [self.step(f, d) for f, d in cycles]


def ring_output_frames(cycles):
    frames = []
    current = None
    for frame, data in cycles:
        if frame:
            if current is None:
                current = []
            current.append(data)
        elif current is not None:
            frames.append(current)
            current = None
    if current is not None:
        frames.append(current)
    return frames
