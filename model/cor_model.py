from collections import deque
from dataclasses import dataclass, field, replace

import numpy as np

# SIZES
EPOCH_WORDS = 4092
EPOCH_SAMPLES = 4 * EPOCH_WORDS
GPS_CHIPS = 1023
E1_CHIPS = 4092
GPS_PHASES = 2046
E1_PHASES = 16368
CARRIER_STEP = 16400
CODE_RATE_NOMINAL = 1 << 28
CODE_RATE_STEP = 11
FRACTION = 1 << 32
MASK32 = FRACTION - 1

GPS = 0
E1 = 1

COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# G2 phase selector taps of PRN 1 to 32
GPS_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


# REQUEST WORD

@dataclass(frozen=True)
class Request:
    system: int
    dwell: int
    prn: int
    doppler: int
    phase: int

    @classmethod
    def decode(cls, word):
        doppler = (word >> 14) & 0x1FF
        if doppler >= 256:
            doppler -= 512
        return cls(system=(word >> 31) & 1, dwell=((word >> 28) & 7) + 1,
                   prn=((word >> 23) & 31) + 1, doppler=doppler, phase=word & 0x3FFF)

    def encode(self):
        assert self.system in (GPS, E1)
        assert 1 <= self.dwell <= 8 and 1 <= self.prn <= 32
        assert -256 <= self.doppler <= 255
        assert 0 <= self.phase < (E1_PHASES if self.system == E1 else GPS_PHASES)
        return ((self.system << 31) | ((self.dwell - 1) << 28) | ((self.prn - 1) << 23)
                | ((self.doppler & 0x1FF) << 14) | self.phase)

    @property
    def chips(self):
        return E1_CHIPS if self.system == E1 else GPS_CHIPS

    @property
    def carrier_step(self):
        return (CARRIER_STEP * self.doppler) & MASK32

    @property
    def code_rate(self):
        return CODE_RATE_NOMINAL + CODE_RATE_STEP * self.doppler

    @property
    def tap_spacing(self):
        return 1 << 30 if self.system == E1 else 1 << 31


def phase_in_range(word):
    request = Request.decode(word)
    limit = E1_PHASES if request.system == E1 else GPS_PHASES
    return request.phase < limit


# GPS C/A GENERATORS
# Stage k of a register is bit k - 1; chip 0 uses the all-ones state.

def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7) ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def gps_chip_bit(prn, g1, g2):
    first, second = GPS_TAPS[prn - 1]
    return ((g1 >> 9) ^ (g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1


_G1_STATES = []
_G2_STATES = []
_state1 = _state2 = 0x3FF
for _chip in range(GPS_CHIPS):
    _G1_STATES.append(_state1)
    _G2_STATES.append(_state2)
    _state1 = g1_step(_state1)
    _state2 = g2_step(_state2)
assert _state1 == 0x3FF and _state2 == 0x3FF


def gps_states(chip):
    """G1 and G2 states whose outputs give chip `chip` (mod 1,023)."""
    chip %= GPS_CHIPS
    return _G1_STATES[chip], _G2_STATES[chip]


def gps_code_bits(prn):
    return np.array([gps_chip_bit(prn, _G1_STATES[c], _G2_STATES[c]) for c in range(GPS_CHIPS)],
                    dtype=np.int64)


_GPS_CODES = {}


def gps_code_values(prn):
    if prn not in _GPS_CODES:
        _GPS_CODES[prn] = 1 - 2 * gps_code_bits(prn)
    return _GPS_CODES[prn]


def octal_prefix(bits):
    value = 0
    for bit in bits[:10]:
        value = (value << 1) | int(bit)
    return format(value, "o")


# CODE MEMORY

def code_memory_rows(codes):
    """Rows 0 to 1,023 (128-bit integers) from 32 E1 codes of 4,092 chip bits."""
    rows = [0] * 1024
    for number, bits in enumerate(codes):
        if bits is None:
            continue
        bits = np.asarray(bits, dtype=np.int64)
        assert bits.shape == (E1_CHIPS,)
        words = [0] * 64
        for chip in np.nonzero(bits)[0]:
            words[int(chip) // 64] |= 1 << (int(chip) % 64)
        for word in range(0, 64, 2):
            rows[32 * number + word // 2] = words[word] | (words[word + 1] << 64)
    return rows


def codes_from_rows(rows):
    """32 arrays of 4,092 chip values (+1 or -1) from code memory rows."""
    codes = []
    for number in range(32):
        bits = np.zeros(E1_CHIPS, dtype=np.int64)
        for chip in range(E1_CHIPS):
            word = chip // 64
            row = rows[32 * number + word // 2]
            bits[chip] = (row >> (64 * (word & 1) + chip % 64)) & 1
        codes.append(1 - 2 * bits)
    return codes


# SAMPLES

def unpack_samples(words):
    """I and Q components (values +-1, +-3) of an array of sample words."""
    words = np.asarray(words, dtype=np.int64)
    shifts = 4 * np.arange(4, dtype=np.int64)
    fields_i = (words[:, None] >> shifts) & 3
    fields_q = (words[:, None] >> (shifts + 2)) & 3

    def value(bits):
        magnitude = 1 + 2 * (bits & 1)
        return np.where(bits & 2, -magnitude, magnitude)

    return value(fields_i).reshape(-1), value(fields_q).reshape(-1)


def pack_component(values):
    values = np.asarray(values, dtype=np.int64)
    assert np.all(np.isin(values, (-3, -1, 1, 3)))
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) == 3).astype(np.int64)


def pack_samples(i_values, q_values):
    i_bits = pack_component(i_values).reshape(-1, 4)
    q_bits = pack_component(q_values).reshape(-1, 4)
    words = np.zeros(i_bits.shape[0], dtype=np.int64)
    for k in range(4):
        words |= i_bits[:, k] << (4 * k)
        words |= q_bits[:, k] << (4 * k + 2)
    return words


# CONTEXT

@dataclass
class Context:
    word: int
    phi: int = 0
    position: int = 0            # chip count times 2^32 plus fraction
    g1: int = 0
    g2: int = 0
    early: int = 0
    prompt: int = 0
    late: int = 0
    first_epoch: int = 0
    passes: int = 0

    @property
    def request(self):
        return Request.decode(self.word)

    @property
    def chip(self):
        return self.position >> 32

    @property
    def fraction(self):
        return self.position & MASK32

    def words(self):
        return [
            (self.phi << 32) | self.fraction,
            (self.chip << 52) | (self.g1 << 42) | (self.g2 << 32) | self.word,
            (self.early << 32) | self.prompt,
            (self.late << 32) | ((self.first_epoch & 0xFFFF) << 16) | ((self.passes & 7) << 13),
        ]


def late_chip_states(request, position):
    if request.system != GPS:
        return 0, 0
    span = GPS_CHIPS * FRACTION
    return gps_states(((position - (1 << 31)) % span) >> 32)


def first_context(word):
    request = Request.decode(word)
    if request.system == GPS:
        half = (GPS_PHASES - request.phase) % GPS_PHASES
        position = ((half // 2) << 32) | ((half % 2) << 31)
    else:
        quarter = (E1_PHASES - request.phase) % E1_PHASES
        position = ((quarter // 4) << 32) | ((quarter % 4) << 30)
    g1, g2 = late_chip_states(request, position)
    return Context(word=word, position=position, g1=g1, g2=g2)


def code_values(request, e1_codes):
    if request.system == GPS:
        return gps_code_values(request.prn)
    return e1_codes[request.prn - 1]


# CORRELATION

_SAMPLE_INDEX = np.arange(EPOCH_SAMPLES, dtype=np.int64)


@dataclass
class PassResult:
    context: Context             # after the pass: the written-back context
    sums: np.ndarray             # [early, prompt, late] x [I, Q]


def start_position(context, epoch):
    request = context.request
    if request.system == E1 and context.passes == 0:
        return (context.position + ((1023 * (epoch % 4)) << 32)) % (E1_CHIPS * FRACTION)
    return context.position


def correlate(context, epoch, samples, values):
    """One pass of a context over one epoch. samples is (I, Q) of 16,368 samples."""
    request = context.request
    span = request.chips * FRACTION
    position = start_position(context, epoch)

    carrier = ((context.phi + _SAMPLE_INDEX * request.carrier_step) & MASK32) >> 29
    sample_i, sample_q = samples
    wiped_i = sample_i * COS[carrier] + sample_q * SIN[carrier]
    wiped_q = sample_q * COS[carrier] - sample_i * SIN[carrier]

    base = position + _SAMPLE_INDEX * request.code_rate
    sums = np.zeros((3, 2), dtype=np.int64)
    for tap, offset in enumerate((request.tap_spacing, 0, -request.tap_spacing)):
        tap_position = (base + offset) % span
        replica = values[tap_position >> 32]
        if request.system == E1:
            replica = np.where((tap_position >> 31) & 1, -replica, replica)
        sums[tap, 0] = int(np.dot(replica, wiped_i))
        sums[tap, 1] = int(np.dot(replica, wiped_q))
    assert np.all(np.abs(sums) < (1 << 18))

    energies = [(int(sums[t, 0]) >> 4) ** 2 + (int(sums[t, 1]) >> 4) ** 2 for t in range(3)]
    end_position = (position + EPOCH_SAMPLES * request.code_rate) % span
    g1, g2 = late_chip_states(request, end_position)
    after = replace(
        context,
        phi=(context.phi + EPOCH_SAMPLES * request.carrier_step) & MASK32,
        position=end_position, g1=g1, g2=g2,
        early=(context.early + energies[0]) & MASK32,
        prompt=(context.prompt + energies[1]) & MASK32,
        late=(context.late + energies[2]) & MASK32,
        first_epoch=epoch if context.passes == 0 else context.first_epoch,
        passes=context.passes + 1,
    )
    return PassResult(context=after, sums=sums)


# RESULTS

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def result_beats(context, request_id, sums=None, missed=False):
    """The three 64-bit beats of a result. sums is that of the last pass."""
    prompt_i = prompt_q = 0
    if sums is not None and not missed:
        prompt_i = to_unsigned(int(sums[1, 0]) >> 3, 16)
        prompt_q = to_unsigned(int(sums[1, 1]) >> 3, 16)
    beat0 = ((context.word << 32) | ((context.first_epoch & 0xFFFF) << 16) | (int(missed) << 15)
             | (((context.passes - 1) & 7) << 12) | (request_id & 0x3FF))
    beat1 = (context.early << 32) | context.prompt
    beat2 = (context.late << 32) | (prompt_i << 16) | prompt_q
    return beat0, beat1, beat2


class Epochs:
    """Unpacked samples of consecutive epochs and the code values in use."""

    def __init__(self, sample_words, code_rows=None):
        words = np.asarray(sample_words, dtype=np.int64)
        assert words.size % EPOCH_WORDS == 0
        self.count = words.size // EPOCH_WORDS
        self.samples = [unpack_samples(words[n * EPOCH_WORDS:(n + 1) * EPOCH_WORDS])
                        for n in range(self.count)]
        self.e1_codes = codes_from_rows(code_rows) if code_rows is not None else None

    def run(self, word, first_epoch, passes):
        """Pass results of a request whose first pass is on first_epoch."""
        context = first_context(word)
        values = code_values(context.request, self.e1_codes)
        results = []
        for k in range(passes):
            result = correlate(context, first_epoch + k, self.samples[first_epoch + k], values)
            results.append(result)
            context = result.context
        return results


# ISSUE ORDER

NEW, SERVED, DUE, MISSED = "NEW", "SERVED", "DUE", "MISSED"


@dataclass
class Entry:
    word: int
    granted: bool = False
    phase: str = NEW
    passes: int = 0
    first_epoch: int = 0
    picked_at: int = -10         # latch number of the last pick
    final_at: int = None         # latch number of the final pick


@dataclass
class Pick:
    request_id: int
    cluster: int
    engine: int
    missed: bool
    final: bool
    passes: int                  # passes made after this one (missed: passes made)
    first_epoch: int
    word: int


@dataclass
class Scheduler:
    """Issue order at pass granularity.

    post() takes a request word and places it as soon as an entry is free;
    latch() is one epoch latch followed by the picks of the next pass.
    With auto_grant, every first context is written before the next latch.
    Room tokens are spent in strobe order, engine 0 of clusters 0 to 3 first.
    """

    entries: int = 1024
    clusters: int = 4
    banks: int = 4
    engines: int = 3
    fifo_depth: int = 8
    auto_grant: bool = True
    table: list = field(default=None)
    lapped: list = field(default=None)
    pointer: int = 0
    fifo: deque = field(default_factory=deque)
    latches: int = 0
    latched_epoch: int = None
    placed: list = field(default_factory=list)

    def __post_init__(self):
        self.table = [None] * self.entries
        self.lapped = [False] * self.entries

    # POSTS

    def post(self, word):
        """True when the post is taken into the FIFO (not refused)."""
        if not phase_in_range(word) or len(self.fifo) >= self.fifo_depth:
            return False
        self.fifo.append(word)
        self._place()
        return True

    def _place(self):
        while self.fifo and self.in_use() < self.entries:
            index = self.pointer
            while self.table[index] is not None:
                self.lapped[index] = True
                index = (index + 1) % self.entries
            self.table[index] = Entry(word=self.fifo.popleft())
            self.lapped[index] = False
            self.pointer = (index + 1) % self.entries
            self.placed.append(index)

    def grant(self, request_id):
        self.table[request_id].granted = True

    def in_use(self):
        return sum(entry is not None for entry in self.table)

    def cluster(self, request_id):
        return request_id % self.clusters

    def bank(self, request_id):
        return (request_id // self.clusters) % self.banks

    # Started requests rank first, because a full table can lap every entry within one pass.
    def age(self, request_id):
        entry = self.table[request_id]
        waiting = entry is None or entry.phase == NEW
        return (waiting, not self.lapped[request_id], (request_id - self.pointer) % self.entries)

    # LATCH AND PICKS

    def _eligible(self, entry):
        return (entry is not None and entry.granted and entry.final_at is None
                and entry.picked_at != self.latches - 1 and entry.phase != SERVED)

    def latch(self, epoch_valid, epoch, room):
        """One epoch latch. Returns picks[cluster][engine] (Pick or None) and the reserved count."""
        if self.auto_grant:
            for entry in self.table:
                if entry is not None:
                    entry.granted = True
        self.latches += 1
        for index, entry in enumerate(self.table):
            if entry is not None and entry.final_at is not None and entry.final_at <= self.latches - 2:
                self.table[index] = None
        self._place()

        picks = [[None] * self.engines for _ in range(self.clusters)]
        if not epoch_valid:
            return picks, 0

        # EPOCH PHASES
        if self.latched_epoch is not None and epoch != self.latched_epoch:
            step = (epoch - self.latched_epoch) & 0xFFFF
            for entry in self.table:
                if entry is None or entry.final_at is not None:
                    continue
                if entry.phase == SERVED:
                    entry.phase = DUE if step == 1 else MISSED
                elif entry.phase == DUE:
                    entry.phase = MISSED
        self.latched_epoch = epoch

        # PICKS
        order = [sorted((i for i in range(self.entries) if self.cluster(i) == c and self._eligible(self.table[i])),
                        key=self.age) for c in range(self.clusters)]
        marks = [set() for _ in range(self.clusters)]
        tokens = room
        reserved = 0
        for engine in range(self.engines):
            for cluster in range(self.clusters):
                for request_id in order[cluster]:
                    entry = self.table[request_id]
                    if self.bank(request_id) in marks[cluster] or entry.picked_at == self.latches:
                        continue
                    request = Request.decode(entry.word)
                    ends = entry.phase == MISSED or entry.passes + 1 == request.dwell
                    if ends and tokens == 0:
                        continue
                    picks[cluster][engine] = self._issue(request_id, cluster, engine, epoch, request)
                    marks[cluster].add(self.bank(request_id))
                    if ends:
                        tokens -= 1
                        reserved += 1
                    break
        return picks, reserved

    def _issue(self, request_id, cluster, engine, epoch, request):
        entry = self.table[request_id]
        entry.picked_at = self.latches
        missed = entry.phase == MISSED
        if not missed:
            if entry.phase == NEW:
                entry.first_epoch = epoch
            entry.passes += 1
            entry.phase = SERVED
        final = missed or entry.passes == request.dwell
        if final:
            entry.final_at = self.latches
        return Pick(request_id=request_id, cluster=cluster, engine=engine, missed=missed, final=final,
                    passes=entry.passes, first_epoch=entry.first_epoch, word=entry.word)
