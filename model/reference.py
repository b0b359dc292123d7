"""Alyssum-DLI reference model"""

from dataclasses import dataclass, field

WORD_BITS = 7
WORD_MASK = 0x7F
CLOCK_LANE_WORD = 0b1100011
FRAMER_LOCK_WORDS = 4
FRAMER_MISS_WORDS = 4
TRAINING_START_WORDS = 8
TRAINING_END_WORDS = 4
RING_ENTRIES = 1024
BEAT_BYTES = 8


class ProtocolError(Exception):
    pass


# PRBS7

def prbs7_bits(seed, count):
    """Bits of b[n] = b[n-6] xor b[n-7], starting with the seven bits of seed, bit 6 first."""
    bits = [(seed >> (WORD_BITS - 1 - i)) & 1 for i in range(WORD_BITS)]
    if not any(bits):
        raise ValueError("a PRBS7 seed must not be zero")
    while len(bits) < count:
        n = len(bits)
        bits.append(bits[n - 6] ^ bits[n - 7])
    return bits[:count]


def bits_to_words(bits):
    words = []
    for start in range(0, len(bits) - WORD_BITS + 1, WORD_BITS):
        word = 0
        for bit in bits[start:start + WORD_BITS]:
            word = (word << 1) | bit
        words.append(word)
    return words


def prbs7_words(seed, count):
    return bits_to_words(prbs7_bits(seed, count * WORD_BITS))


def prbs7_next_word(word):
    """The word that follows word in the sequence, since seven bits are the whole state."""
    return prbs7_words(word, 2)[1]


def follows_prbs7(previous, word):
    return previous != 0 and prbs7_next_word(previous) == word


# Framing

def frame_word(previous, current, shift):
    """Window that takes the last shift bits of previous and the first 7 - shift bits of current."""
    if not 0 <= shift < WORD_BITS:
        raise ValueError("shift is 0 to 6")
    return ((previous << WORD_BITS | current) >> shift) & WORD_MASK


def clock_lane_shift(previous, current):
    """Window position at which the clock lane reads 1100011, or None."""
    for shift in range(WORD_BITS):
        if frame_word(previous, current, shift) == CLOCK_LANE_WORD:
            return shift
    return None


class Framer:
    """Locks after four matches at one position in a row, unlocks after four misses in a row."""

    def __init__(self):
        self.previous = 0
        self.locked = False
        self.shift = None
        self.count = 0

    def step(self, clock_word):
        position = clock_lane_shift(self.previous, clock_word)
        self.previous = clock_word
        if not self.locked:
            if position is None:
                self.shift = None
                self.count = 0
            elif position == self.shift:
                self.count += 1
            else:
                self.shift = position
                self.count = 1
            if self.count == FRAMER_LOCK_WORDS:
                self.locked = True
                self.count = 0
        else:
            if position == self.shift:
                self.count = 0
            else:
                self.count += 1
                if self.count == FRAMER_MISS_WORDS:
                    self.locked = False
                    self.shift = None
                    self.count = 0
        return self.locked


def lane_slice(bus, link, lane):
    """Lane k of link n is bus[(4n+k)*7 +: 7]."""
    return (bus >> ((4 * link + lane) * WORD_BITS)) & WORD_MASK


def clock_lane_slice(bus, link):
    return (bus >> (link * WORD_BITS)) & WORD_MASK


# Pixel mapping, bit 6 first

VESA_LANES = (
    (("g", 0), ("r", 5), ("r", 4), ("r", 3), ("r", 2), ("r", 1), ("r", 0)),
    (("b", 1), ("b", 0), ("g", 5), ("g", 4), ("g", 3), ("g", 2), ("g", 1)),
    (("de", 0), ("vs", 0), ("hs", 0), ("b", 5), ("b", 4), ("b", 3), ("b", 2)),
    (None, ("b", 7), ("b", 6), ("g", 7), ("g", 6), ("r", 7), ("r", 6)),
)

JEIDA_LANES = (
    (("g", 2), ("r", 7), ("r", 6), ("r", 5), ("r", 4), ("r", 3), ("r", 2)),
    (("b", 3), ("b", 2), ("g", 7), ("g", 6), ("g", 5), ("g", 4), ("g", 3)),
    (("de", 0), ("vs", 0), ("hs", 0), ("b", 7), ("b", 6), ("b", 5), ("b", 4)),
    (None, ("b", 1), ("b", 0), ("g", 1), ("g", 0), ("r", 1), ("r", 0)),
)


@dataclass(frozen=True)
class Pixel:
    r: int = 0
    g: int = 0
    b: int = 0
    de: int = 0
    hs: int = 0
    vs: int = 0


BLANK_PIXEL = Pixel()


def _lanes(jeida):
    return JEIDA_LANES if jeida else VESA_LANES


def pack_pixel(pixel, jeida=False):
    """Four lane words of one pixel, with bit 6 of lane 3 sent as 0."""
    words = []
    for lane in _lanes(jeida):
        word = 0
        for place in lane:
            word <<= 1
            if place is not None:
                name, bit = place
                word |= (getattr(pixel, name) >> bit) & 1
        words.append(word)
    return tuple(words)


def unpack_pixel(words, jeida=False):
    """Pixel from four lane words. Bit 6 of lane 3 is ignored."""
    values = {"r": 0, "g": 0, "b": 0, "de": 0, "hs": 0, "vs": 0}
    for lane, word in zip(_lanes(jeida), words):
        for position, place in enumerate(lane):
            if place is not None:
                name, bit = place
                values[name] |= ((word >> (WORD_BITS - 1 - position)) & 1) << bit
    return Pixel(**values)


def pack_pair(pixel0, pixel1, jeida=False):
    """phy_tx_data for one pixel clock: link 0 carries pixel 0, link 1 pixel 1."""
    bus = 0
    for link, pixel in enumerate((pixel0, pixel1)):
        for lane, word in enumerate(pack_pixel(pixel, jeida)):
            bus |= word << ((4 * link + lane) * WORD_BITS)
    return bus


def unpack_pair(bus, jeida=False):
    return tuple(
        unpack_pixel([lane_slice(bus, link, lane) for lane in range(4)], jeida)
        for link in range(2)
    )


def clock_lane_bus():
    return CLOCK_LANE_WORD | CLOCK_LANE_WORD << WORD_BITS


def live_vsyncs(vs_of_pixel0, locked=None, training=None):
    """Pixel clocks at which VS of pixel 0 rises while locked and not training."""
    count = len(vs_of_pixel0)
    locked = locked or [True] * count
    training = training or [False] * count
    edges = []
    previous = 0
    for clock, vs in enumerate(vs_of_pixel0):
        if vs and not previous and locked[clock] and not training[clock]:
            edges.append(clock)
        previous = vs
    return edges


# Ring entry

def pack_entry(pixel0, pixel1):
    entry = 0
    for half, pixel in enumerate((pixel0, pixel1)):
        value = (pixel.b & 0xFF) | (pixel.g & 0xFF) << 8 | (pixel.r & 0xFF) << 16
        value |= (pixel.de & 1) << 24 | (pixel.hs & 1) << 25 | (pixel.vs & 1) << 26
        entry |= value << (32 * half)
    return entry


def unpack_entry(entry):
    """Pixel pair from a 64-bit entry. Bits [31:27] and [63:59] are ignored."""
    pixels = []
    for half in range(2):
        value = (entry >> (32 * half)) & 0xFFFFFFFF
        pixels.append(Pixel(
            r=(value >> 16) & 0xFF, g=(value >> 8) & 0xFF, b=value & 0xFF,
            de=(value >> 24) & 1, hs=(value >> 25) & 1, vs=(value >> 26) & 1,
        ))
    return tuple(pixels)


BLANK_ENTRY = 0


# Training

def match_limit(words):
    """Most differing bits for a matching offset: one bit in eight."""
    return (words * WORD_BITS) // 8


def train_words(field_value):
    return 256 if field_value == 0 else field_value


def minimum_burst_words(window, words):
    return TRAINING_START_WORDS + window + words + TRAINING_END_WORDS


@dataclass
class TrainingResult:
    locked: bool
    failed: bool
    ambiguous: bool
    offsets: list
    delays: list
    differing: list = field(repr=False)

    def deskew_register(self, link):
        value = 0
        if self.locked:
            for lane in range(4):
                value |= (self.delays[4 * link + lane] & 0x1F) << (8 * lane)
        return value


def correlate(lane_streams, reference, window, words, start):
    """Differing bits of each lane at each offset k against the reference over words words."""
    differing = []
    for stream in lane_streams:
        counts = []
        for offset in range(window):
            total = 0
            for clock in range(start, start + words):
                total += bin(stream[clock - offset] ^ reference[clock]).count("1")
            counts.append(total)
        differing.append(counts)
    return differing


def decide(differing, words):
    limit = match_limit(words)
    offsets = []
    failed = ambiguous = False
    for counts in differing:
        matches = [offset for offset, total in enumerate(counts) if total <= limit]
        if not matches:
            failed = True
            offsets.append(None)
        elif len(matches) > 1:
            ambiguous = True
            offsets.append(None)
        else:
            offsets.append(matches[0])
    locked = not failed and not ambiguous
    delays = [offset - min(offsets) for offset in offsets] if locked else [None] * len(offsets)
    return TrainingResult(locked, failed, ambiguous, offsets, delays, differing)


def training_result(lane_delays, window=16, words=64, seed=0x7F, lane_streams=None):
    """Training outcome when the rig sends one PRBS7 word sequence with a delay in words per lane.

    A lane that lags link 0 lane 0 by d words matches at offset window/2 - d. lane_streams
    replaces the generated words of chosen lanes (a dict of lane index to word list).
    """
    length = 2 * window + words + max(lane_delays) + 8
    source = prbs7_words(seed, length + window)
    streams = []
    for lane, delay in enumerate(lane_delays):
        stream = [0] * delay + source[:length - delay]
        if lane_streams and lane in lane_streams:
            stream = list(lane_streams[lane])
        streams.append(stream)
    # Reference is link 0 lane 0 as it was window/2 words earlier
    half = window // 2
    lane0 = streams[0]
    reference = [0] * half + lane0[:length - half]
    start = max(lane_delays) + window + half
    differing = correlate(streams, reference, window, words, start)
    return decide(differing, words)


# Capture

def effective_slots(field_value):
    value = field_value & 0x3FF
    return 1 if value == 0 else min(value, 512)


def capture_address(base, stride, slot, entry):
    return ((base & ~0x7) + slot * (stride & ~0x7) + entry * BEAT_BYTES) & 0xFFFFFFFF


class Capture:
    """Frame slots, counters and the overflow rule of capture."""

    def __init__(self, base=0, stride=0, slots=0):
        self.base = base
        self.stride = stride
        self.slots = slots
        self.enabled = False
        self.active = False
        self.slot = None
        self.next_slot = 0
        self.entry = 0
        self.discarding = False
        self.frames = 0
        self.lines = 0
        self.incomplete = 0
        self.last_incomplete = 0

    def enable(self, on):
        if on and not self.enabled:
            self.frames = 0
            self.lines = 0
            self.next_slot = 0
        self.enabled = on

    def vsync(self):
        """Live VSYNC: start the next frame, or stop after a cleared enable."""
        self.active = self.enabled
        if not self.active:
            self.slot = None
            return
        self.slot = self.next_slot
        self.next_slot = (self.slot + 1) % effective_slots(self.slots)
        self.entry = 0
        self.discarding = False
        self.lines = 0
        self.frames = min(self.frames + 1, 0xFFFFFFFF)

    def hs_rise(self):
        if self.active:
            self.lines = min(self.lines + 1, 0xFFFF)

    def pair(self, entry_value, ring_full=False):
        """Address written for one pixel pair, or None when it is discarded."""
        if not self.active or self.discarding:
            return None
        too_long = (self.entry + 1) * BEAT_BYTES > (self.stride & ~0x7)
        if ring_full or too_long:
            self.discarding = True
            self.incomplete = min(self.incomplete + 1, 0xFFFFFFFF)
            self.last_incomplete = self.slot
            return None
        address = capture_address(self.base, self.stride, self.slot, self.entry)
        self.entry += 1
        return address


# Replay release on the pixel side

def replay_frames(field_value):
    value = field_value & 0x3FF
    return 1 if value == 0 else min(value, 512)


def replay_entries(field_value):
    value = field_value & 0xFFFFFF
    return 1 if value == 0 else value


@dataclass
class ReleaseResult:
    slots: list
    underruns: int
    slips: int


def release_schedule(vsyncs, samples, offset, entries, clocks, available=None):
    """Source of every pixel clock slot on the transmit side.

    vsyncs are the clocks of the live VSYNCs and samples the REPLAY_SELECT sample taken at
    each. entries is REPLAY_ENTRIES, and available(clock) tells whether the replay FIFO holds
    an entry in that slot. A slot is ("live",), ("blank",) or ("replay", frame, entry), with
    frames counted from 0 in release order.
    """
    entries = replay_entries(entries)
    available = available or (lambda clock: True)
    sample_at = dict(zip(vsyncs, samples))
    previous_sample = False
    live_output = True
    pending = []
    playing = None
    next_frame = 0
    underruns = slips = 0
    slots = []

    for clock in range(clocks):
        # Each sample chooses the source of the frame that starts at the next VSYNC
        if clock in sample_at:
            if previous_sample:
                pending.append({"frame": next_frame, "due": clock + offset, "late": False})
                next_frame += 1
            live_output = not previous_sample and playing is None and not pending
            previous_sample = sample_at[clock]

        # Release when due, or right after a frame that is still playing
        if pending and clock >= pending[0]["due"]:
            if playing is None:
                playing = {"frame": pending.pop(0)["frame"], "entry": 0}
            elif not pending[0]["late"]:
                pending[0]["late"] = True
                slips += 1

        if playing is not None:
            if available(clock):
                slots.append(("replay", playing["frame"], playing["entry"]))
                playing["entry"] += 1
                if playing["entry"] == entries:
                    playing = None
            else:
                slots.append(("blank",))
                underruns += 1
        elif live_output:
            slots.append(("live",))
        else:
            slots.append(("blank",))
    return ReleaseResult(slots, min(underruns, 0xFFFFFFFF), min(slips, 0xFFFFFFFF))


# Replay refill, message level

def replay_address(base, stride, frame, entry):
    return ((base & ~0x7) + frame * (stride & ~0x7) + entry * BEAT_BYTES) & 0xFFFFFFFF


def ring_distance(behind, ahead, size):
    """Entries between two pointers one bit wider than the slot index."""
    return (ahead - behind) % (2 * size)


def read_credit(fifo_count, in_flight, depth):
    """Bank read enable is allowed while FIFO occupancy plus reads in flight is below the depth."""
    return fifo_count + in_flight < depth


class RefillEngine:
    """Replay refill rules as settled by the Murphi models, one message at a time."""

    def __init__(self, ring_size=RING_ENTRIES, frame_entries=1, recorded_frames=1):
        self.ring_size = ring_size
        self.frame_entries = frame_entries
        self.recorded_frames = recorded_frames
        self.core_reset()

    def core_reset(self):
        self.grants = []
        self.session = False
        self.request_grant = 0
        self.request_entry = 0
        self.request_frame = None
        self.held = None
        self.outstanding = 0
        self.discard = 0
        self.write_pointer = 0
        self.read_pointer = 0
        self.ring = {}
        self.read_entry = 0

    @property
    def entries(self):
        return ring_distance(self.read_pointer, self.write_pointer, self.ring_size)

    # Pixel domain samples
    def replay_sample(self):
        self.grants.append({"restart": not self.session})
        self.session = True

    def live_sample(self):
        self.session = False

    # Request side
    def can_issue(self):
        return (self.held is None
                and self.request_grant < len(self.grants)
                and self.discard == 0
                and self.outstanding + self.entries < self.ring_size)

    def issue(self):
        if not self.can_issue():
            raise ProtocolError("no request may be issued")
        if self.request_entry == 0:
            if self.grants[self.request_grant]["restart"]:
                self.request_frame = 0
            else:
                self.request_frame = (self.request_frame + 1) % self.recorded_frames
        self.held = (self.request_frame, self.request_entry)
        self.outstanding += 1
        self.request_entry += 1
        if self.request_entry == self.frame_entries:
            self.request_entry = 0
            self.request_grant += 1
        return self.held

    def accept(self):
        """Partner takes the held beat."""
        if self.held is None:
            raise ProtocolError("no request held")
        beat, self.held = self.held, None
        return beat

    # Response side
    def response(self, data):
        if self.discard > 0:
            self.discard -= 1
            return False
        if self.outstanding == 0:
            raise ProtocolError("response with no request outstanding")
        slot = self.write_pointer % self.ring_size
        if slot in self.ring:
            raise ProtocolError("ring entry overwritten before it was read")
        self.ring[slot] = data
        self.write_pointer = (self.write_pointer + 1) % (2 * self.ring_size)
        self.outstanding -= 1
        return True

    # Read side
    def read(self):
        """Entry for the replay FIFO with its first and last flags."""
        if self.entries == 0:
            raise ProtocolError("ring entry read before it was written")
        slot = self.read_pointer % self.ring_size
        data = self.ring.pop(slot)
        first = self.read_entry == 0
        last = self.read_entry == self.frame_entries - 1
        self.read_pointer = (self.read_pointer + 1) % (2 * self.ring_size)
        self.read_entry += 1
        if last:
            self.read_entry = 0
            self.grants.pop(0)
            self.request_grant -= 1
        return data, first, last

    # Session cut short, with the held beat kept on the link
    def abort(self):
        self.discard += self.outstanding
        self.outstanding = 0
        self.grants = []
        self.session = False
        self.request_grant = 0
        self.request_entry = 0
        self.ring = {}
        self.read_pointer = self.write_pointer
        self.read_entry = 0

    def idle(self):
        return not self.grants and self.discard == 0 and self.outstanding == 0


# Registers

@dataclass(frozen=True)
class Register:
    name: str
    writable: int
    readable: int
    reset: int = 0


ID_VALUE = 0x444C4931

REGISTERS = {
    0x000: Register("ID", 0, 0xFFFFFFFF, ID_VALUE),
    0x004: Register("CONTROL", 0x7, 0x7),
    0x008: Register("TRAIN", 0x800000FF, 0xFF, 64),
    0x00C: Register("STATUS", 0, 0x1FF),
    0x010: Register("DESKEW_LINK0", 0, 0x1F1F1F1F),
    0x014: Register("DESKEW_LINK1", 0, 0x1F1F1F1F),
    0x018: Register("REPLAY_OFFSET", 0xFFFFFF, 0xFFFFFF),
    0x020: Register("CAPTURE_BASE", 0xFFFFFFF8, 0xFFFFFFF8),
    0x024: Register("CAPTURE_STRIDE", 0xFFFFFFF8, 0xFFFFFFF8),
    0x028: Register("CAPTURE_SLOTS", 0x3FF, 0x3FF),
    0x02C: Register("CAPTURE_FRAMES", 0, 0xFFFFFFFF),
    0x030: Register("CAPTURE_LINES", 0, 0xFFFF),
    0x034: Register("CAPTURE_INCOMPLETE", 0, 0xFFFFFFFF),
    0x038: Register("CAPTURE_LAST_INCOMPLETE", 0, 0x1FF),
    0x040: Register("REPLAY_BASE", 0xFFFFFFF8, 0xFFFFFFF8),
    0x044: Register("REPLAY_STRIDE", 0xFFFFFFF8, 0xFFFFFFF8),
    0x048: Register("REPLAY_FRAMES", 0x3FF, 0x3FF),
    0x04C: Register("REPLAY_ENTRIES", 0xFFFFFF, 0xFFFFFF),
    0x050: Register("REPLAY_UNDERRUNS", 0, 0xFFFFFFFF),
    0x054: Register("REPLAY_PLAYED", 0, 0xFFFFFFFF),
    0x058: Register("REPLAY_SLIPS", 0, 0xFFFFFFFF),
}

OFFSETS = {register.name: offset for offset, register in REGISTERS.items()}

CONTROL_FIELDS = {"CAPTURE_ENABLE": 0, "JEIDA": 1, "REPLAY_SELECT": 2}
STATUS_FIELDS = {
    "FRAMER0_LOCKED": 0, "FRAMER1_LOCKED": 1, "DESKEW_LOCKED": 2, "TRAINING": 3,
    "TRAIN_FAILED": 4, "TRAIN_AMBIGUOUS": 5, "CAPTURE_ACTIVE": 6, "REPLAY_ACTIVE": 7,
    "PIXEL_IN_RESET": 8,
}
TRAIN_START = 1 << 31
COUNTERS = {
    "CAPTURE_FRAMES", "CAPTURE_LINES", "CAPTURE_INCOMPLETE",
    "REPLAY_UNDERRUNS", "REPLAY_PLAYED", "REPLAY_SLIPS",
}

OKAY = 0
SLVERR = 2


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class RegisterFile:
    """AXI4-Lite view of the registers. Read-only values are set by the design side."""

    def __init__(self):
        self.values = {offset: register.reset for offset, register in REGISTERS.items()}
        self.train_starts = 0

    def read(self, address):
        register = REGISTERS.get(address)
        if register is None:
            return 0, SLVERR
        return self.values[address] & register.readable, OKAY

    def write(self, address, data, strobe=0xF):
        register = REGISTERS.get(address)
        if register is None:
            return SLVERR
        mask = strobe_mask(strobe)
        if register.name == "TRAIN" and data & mask & TRAIN_START:
            self.train_starts += 1
        writable = register.writable & mask
        if register.name == "TRAIN":
            writable &= ~TRAIN_START
        self.values[address] = (self.values[address] & ~writable) | (data & writable)
        return OKAY

    def set(self, name, value):
        """Design-side update of a read-only register. Counters saturate."""
        offset = OFFSETS[name]
        readable = REGISTERS[offset].readable
        if name in COUNTERS:
            value = min(value, readable)
        self.values[offset] = value & readable

    def field(self, name):
        return self.values[OFFSETS[name]]
