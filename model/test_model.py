import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cor_model as model  # noqa: E402
from cor_model import E1, GPS, Request, Scheduler  # noqa: E402

# First ten chips of every C/A code in octal, as tabulated in the GPS interface
# specification. PRN 1 is 1100100000 (1440).
FIRST_CHIPS_OCTAL = (
    "1440", "1620", "1710", "1744", "1133", "1455", "1131", "1454",
    "1626", "1504", "1642", "1750", "1764", "1772", "1775", "1776",
    "1156", "1467", "1633", "1715", "1746", "1763", "1063", "1706",
    "1743", "1761", "1770", "1774", "1127", "1453", "1625", "1712",
)


# GPS CODES

def test_prn1_first_chips():
    bits = model.gps_code_bits(1)
    assert "".join(str(b) for b in bits[:10]) == "1100100000"
    assert model.octal_prefix(bits) == "1440"


@pytest.mark.parametrize("prn", range(1, 33))
def test_first_chips_of_every_prn(prn):
    assert model.octal_prefix(model.gps_code_bits(prn)) == FIRST_CHIPS_OCTAL[prn - 1]


def test_codes_are_balanced_gold_codes():
    for prn in range(1, 33):
        ones = int(model.gps_code_bits(prn).sum())
        assert ones in (512, 448, 576)


def test_generator_states_follow_the_code():
    for chip in (0, 1, 511, 1022, 1023, 2046):
        g1, g2 = model.gps_states(chip)
        assert model.gps_chip_bit(5, g1, g2) == model.gps_code_bits(5)[chip % 1023]
    assert model.gps_states(0) == (0x3FF, 0x3FF)
    assert model.gps_states(1023) == model.gps_states(0)


# WORD FORMATS

def test_request_word_round_trip():
    for request in (Request(GPS, 1, 1, -256, 0), Request(E1, 8, 32, 255, 16367), Request(GPS, 3, 17, -1, 2045)):
        assert Request.decode(request.encode()) == request
    assert Request(E1, 8, 32, -1, 0).encode() == 0xFFFFC000


def test_phase_range():
    assert model.phase_in_range(Request(GPS, 1, 1, 0, 2045).encode())
    assert not model.phase_in_range(2046)
    assert model.phase_in_range((1 << 31) | 16367)
    assert not model.phase_in_range((1 << 31) | 16368)


def test_sample_word_fields():
    i_values, q_values = model.unpack_samples([0b11_10_01_00 | (0b0100 << 8)])
    assert i_values.tolist() == [1, -1, 1, 1]
    assert q_values.tolist() == [3, -3, 3, 1]
    rng = np.random.default_rng(3)
    words = rng.integers(0, 1 << 16, 100)
    assert np.array_equal(model.pack_samples(*model.unpack_samples(words)), words)


def test_code_memory_layout():
    rng = np.random.default_rng(5)
    codes = [rng.integers(0, 2, model.E1_CHIPS) for _ in range(32)]
    rows = model.code_memory_rows(codes)
    assert (rows[32 * 7] >> 3) & 1 == codes[7][3]
    assert (rows[32 * 7] >> 64) & 1 == codes[7][64]
    assert (rows[32 * 7 + 31] >> 64 + 59) & 1 == codes[7][4091]
    assert rows[32 * 7 + 31] >> 64 + 60 == 0
    values = model.codes_from_rows(rows)
    assert np.array_equal(values[7], 1 - 2 * codes[7])


# FIRST CONTEXT

def test_first_context_positions():
    context = model.first_context(Request(GPS, 1, 1, 0, 0).encode())
    assert (context.chip, context.fraction) == (0, 0)
    context = model.first_context(Request(GPS, 1, 1, 0, 1).encode())
    assert (context.chip, context.fraction) == (1022, 1 << 31)
    assert (context.g1, context.g2) == model.gps_states(1022)
    context = model.first_context(Request(GPS, 1, 1, 0, 2).encode())
    assert (context.chip, context.fraction) == (1022, 0)
    assert (context.g1, context.g2) == model.gps_states(1021)
    context = model.first_context(Request(E1, 1, 1, 0, 1).encode())
    assert (context.chip, context.fraction) == (4091, 3 << 30)
    assert (context.g1, context.g2) == (0, 0)
    words = model.first_context(Request(GPS, 2, 4, 9, 700).encode()).words()
    assert words[0] == 0 and words[2] == 0 and words[3] == 0
    assert words[1] & 0xFFFFFFFF == Request(GPS, 2, 4, 9, 700).encode()
    assert words[1] >> 52 == 1023 - 350


def test_e1_first_pass_shift():
    context = model.first_context(Request(E1, 1, 1, 0, 4).encode())
    assert model.start_position(context, 4) >> 32 == 4091
    assert model.start_position(context, 5) >> 32 == 1022
    assert model.start_position(context, 7) >> 32 == 3068
    context.passes = 1
    assert model.start_position(context, 5) == context.position


# SLOW REFERENCE: one sample at a time, GPS chips from stepped generators

class SlowGps:
    def __init__(self, prn, g1, g2, chip):
        self.prn = prn
        self.states = {chip: (g1, g2)}
        self.last = chip

    def value(self, chip):
        if chip not in self.states:
            steps = (chip - self.last) % 1023
            assert steps < 4
            g1, g2 = self.states[self.last]
            for _ in range(steps):
                g1, g2 = model.g1_step(g1), model.g2_step(g2)
            self.states[chip] = (g1, g2)
            self.last = chip
        g1, g2 = self.states[chip]
        return 1 - 2 * model.gps_chip_bit(self.prn, g1, g2)


def slow_pass(context, epoch, sample_words, e1_values):
    request = Request.decode(context.word)
    chips = 4092 if request.system == E1 else 1023
    spacing = 1 << 30 if request.system == E1 else 1 << 31
    step = (16400 * request.doppler) % 2 ** 32
    rate = 2 ** 28 + 11 * request.doppler
    phi = context.phi
    position = context.position
    if request.system == E1 and context.passes == 0:
        position = (position + (1023 * (epoch % 4) << 32)) % (chips << 32)
    if request.system == GPS:
        late_chip = ((position - (1 << 31)) % (chips << 32)) >> 32
        generator = SlowGps(request.prn, context.g1, context.g2, late_chip)
    cos = (2, 1, -1, -2, -2, -1, 1, 2)
    sin = (1, 2, 2, 1, -1, -2, -2, -1)
    sums = [[0, 0] for _ in range(3)]
    sample = 0
    for word in sample_words:
        for k in range(4):
            def component(bits):
                return (3 if bits & 1 else 1) * (-1 if bits & 2 else 1)
            i_in = component((int(word) >> 4 * k) & 3)
            q_in = component((int(word) >> 4 * k + 2) & 3)
            sector = ((phi + sample * step) % 2 ** 32) >> 29
            i_wiped = i_in * cos[sector] + q_in * sin[sector]
            q_wiped = q_in * cos[sector] - i_in * sin[sector]
            for tap, offset in ((2, -spacing), (1, 0), (0, spacing)):
                where = (position + sample * rate + offset) % (chips << 32)
                chip = where >> 32
                if request.system == GPS:
                    value = generator.value(chip)
                else:
                    value = int(e1_values[chip]) * (-1 if (where >> 31) & 1 else 1)
                sums[tap][0] += value * i_wiped
                sums[tap][1] += value * q_wiped
            sample += 1
    energies = [(i // 16) ** 2 + (q // 16) ** 2 for i, q in sums]
    end = (position + 16368 * rate) % (chips << 32)
    return sums, energies, end, (phi + 16368 * step) % 2 ** 32


@pytest.mark.parametrize("word, first_epoch", [
    (Request(GPS, 2, 3, 37, 700).encode(), 1),
    (Request(GPS, 2, 24, -256, 1).encode(), 0),
    (Request(E1, 2, 5, 60, 9001).encode(), 1),
    (Request(E1, 2, 19, 255, 16367).encode(), 2),
])
def test_vectorized_pass_matches_slow_reference(word, first_epoch):
    rng = np.random.default_rng(word & 0xFFFF)
    sample_words = rng.integers(0, 1 << 16, 4 * model.EPOCH_WORDS)
    codes = [rng.integers(0, 2, model.E1_CHIPS) for _ in range(32)]
    rows = model.code_memory_rows(codes)
    epochs = model.Epochs(sample_words, rows)
    results = epochs.run(word, first_epoch, 2)

    context = model.first_context(word)
    e1_values = 1 - 2 * codes[Request.decode(word).prn - 1]
    for k, result in enumerate(results):
        epoch = first_epoch + k
        block = sample_words[epoch * model.EPOCH_WORDS:(epoch + 1) * model.EPOCH_WORDS]
        sums, energies, end, phi = slow_pass(context, epoch, block, e1_values)
        assert result.sums.tolist() == sums
        assert result.context.position == end
        assert result.context.phi == phi
        context = result.context
    total = [sum(x) for x in zip(*(slow_energy(r) for r in results))]
    assert [context.early, context.prompt, context.late] == total
    assert context.passes == 2 and context.first_epoch == first_epoch


def slow_energy(result):
    return [(int(i) // 16) ** 2 + (int(q) // 16) ** 2 for i, q in result.sums]


def test_write_back_states_match_position():
    word = Request(GPS, 3, 9, -100, 1234).encode()
    epochs = model.Epochs(np.zeros(2 * model.EPOCH_WORDS, dtype=np.int64))
    for result in epochs.run(word, 0, 2):
        context = result.context
        late = ((context.position - (1 << 31)) % (1023 << 32)) >> 32
        assert (context.g1, context.g2) == model.gps_states(late)


def test_peak_on_synthetic_signal():
    import make_cases
    satellite = make_cases.Satellite(GPS, 3, 700.0, 37, 0.25)
    samples = make_cases.synthesize([satellite], 1, 1, None)
    epochs = model.Epochs(samples)
    prompt = {z: epochs.run(Request(GPS, 1, 3, 37, z).encode(), 0, 1)[0].context.prompt for z in range(696, 705)}
    assert max(prompt, key=prompt.get) == 700
    assert prompt[700] > 20 * prompt[704]


def test_result_beats():
    context = model.Context(word=0x8123_4567, early=5, prompt=6, late=7, first_epoch=0x1_2345, passes=3)
    sums = np.array([[0, 0], [-9, 17], [0, 0]])
    beat0, beat1, beat2 = model.result_beats(context, 0x2A5, sums)
    assert beat0 == (0x8123_4567 << 32) | (0x2345 << 16) | (2 << 12) | 0x2A5
    assert beat1 == (5 << 32) | 6
    assert beat2 == (7 << 32) | (0xFFFE << 16) | 2
    beat0, _, beat2 = model.result_beats(context, 1, sums, missed=True)
    assert beat0 & (1 << 15) and beat2 == 7 << 32


# ISSUE ORDER

def gps(dwell=1, phase=0):
    return Request(GPS, dwell, 1, 0, phase).encode()


def picked_ids(picks):
    return sorted(p.request_id for row in picks for p in row if p is not None)


def test_allocation_skips_resident_entries_and_marks_them():
    scheduler = Scheduler(entries=8, clusters=2, banks=2, engines=2)
    for _ in range(8):
        assert scheduler.post(gps(dwell=1))
    assert scheduler.placed == list(range(8)) and scheduler.pointer == 0
    scheduler.table[3] = None
    scheduler.table[5] = None
    assert scheduler.post(gps())
    assert scheduler.lapped[:3] == [True] * 3 and not scheduler.lapped[3]
    assert scheduler.pointer == 4
    assert scheduler.post(gps())
    assert scheduler.lapped[4] and scheduler.pointer == 6
    order = sorted((i for i in range(8) if scheduler.table[i]), key=scheduler.age)
    assert order == [0, 1, 2, 4, 6, 7, 3, 5]


def test_full_table_waits_in_fifo_then_refuses():
    scheduler = Scheduler(entries=4, clusters=2, banks=2, engines=1, fifo_depth=2)
    for _ in range(6):
        assert scheduler.post(gps())
    assert not scheduler.post(gps())
    assert not scheduler.post(2046)


def test_no_picks_without_a_complete_epoch():
    scheduler = Scheduler()
    scheduler.post(gps())
    picks, reserved = scheduler.latch(False, 0, 24)
    assert picked_ids(picks) == [] and reserved == 0


def test_bank_collision_takes_a_younger_request():
    scheduler = Scheduler()
    for _ in range(20):
        scheduler.post(gps(dwell=2))
    scheduler.table[4] = None
    scheduler.table[8] = None
    picks, _ = scheduler.latch(True, 0, 24)
    # cluster 0 now holds IDs 0, 12 and 16 in banks 0, 3 and 0
    assert [p.request_id if p else None for p in picks[0]] == [0, 12, None]
    assert [p.request_id for p in picks[1]] == [1, 5, 9]
    picks, _ = scheduler.latch(True, 0, 24)
    assert [p.request_id if p else None for p in picks[0]] == [16, None, None]


def test_same_bank_only_one_pick():
    scheduler = Scheduler(entries=64)
    for _ in range(64):
        scheduler.post(gps(dwell=1))
    for request_id in range(64):
        if request_id % 16 != 0:
            scheduler.table[request_id] = None
    picks, _ = scheduler.latch(True, 0, 24)
    assert [p.request_id if p else None for p in picks[0]] == [0, None, None]


def test_final_pass_without_room_gives_way():
    scheduler = Scheduler()
    scheduler.post(gps(dwell=1))           # ID 0, final
    scheduler.post(gps(dwell=1))           # ID 1, other cluster
    for _ in range(2):
        scheduler.post(gps(dwell=1))
    scheduler.post(gps(dwell=3))           # ID 4, cluster 0, bank 1
    picks, reserved = scheduler.latch(True, 0, 0)
    assert picks[0][0].request_id == 4 and not picks[0][0].final
    assert reserved == 0
    picks, reserved = scheduler.latch(True, 0, 1)
    assert picks[0][0].request_id == 0 and picks[1][0] is None and reserved == 1


def test_room_tokens_go_to_lower_clusters_first():
    scheduler = Scheduler()
    for _ in range(4):
        scheduler.post(gps(dwell=1))
    picks, reserved = scheduler.latch(True, 0, 2)
    assert picked_ids(picks) == [0, 1] and reserved == 2


def test_epoch_phases_and_missed():
    scheduler = Scheduler(entries=16, engines=1)
    scheduler.post(gps(dwell=3))
    picks, _ = scheduler.latch(True, 7, 24)
    assert picks[0][0].request_id == 0 and picks[0][0].first_epoch == 7
    picks, _ = scheduler.latch(True, 7, 24)
    assert picks[0][0] is None                          # in flight
    picks, _ = scheduler.latch(True, 7, 24)
    assert picks[0][0] is None                          # served in epoch 7
    picks, _ = scheduler.latch(True, 8, 24)
    assert picks[0][0].passes == 2 and not picks[0][0].missed
    scheduler.latch(True, 9, 24)                        # due but in flight
    picks, _ = scheduler.latch(True, 10, 24)            # missed epoch 9
    pick = picks[0][0]
    assert pick.missed and pick.final and pick.passes == 2 and pick.first_epoch == 7


def test_in_flight_request_is_due_in_next_epoch():
    scheduler = Scheduler(entries=16, engines=1)
    scheduler.post(gps(dwell=2))
    scheduler.latch(True, 0, 24)
    picks, _ = scheduler.latch(True, 1, 24)
    assert picks[0][0] is None
    picks, _ = scheduler.latch(True, 1, 24)
    assert picks[0][0].final and not picks[0][0].missed


def test_entry_is_freed_two_latches_after_its_final_pick():
    scheduler = Scheduler(entries=4, clusters=1, banks=4, engines=1, fifo_depth=8)
    for _ in range(5):
        scheduler.post(gps(dwell=1))
    assert scheduler.in_use() == 4 and len(scheduler.fifo) == 1
    picks, _ = scheduler.latch(True, 0, 24)
    assert picks[0][0].request_id == 0
    scheduler.latch(True, 0, 24)
    assert scheduler.table[0] is not None
    scheduler.latch(True, 0, 24)
    assert scheduler.placed[-1] == 0 and len(scheduler.fifo) == 0


def test_resident_long_dwell_does_not_block_posts():
    scheduler = Scheduler(entries=16, engines=3)
    long_word = Request(E1, 8, 1, 0, 0).encode()
    scheduler.post(long_word)
    long_picks = []
    served = 0
    lapped = False
    epoch = 0
    for latch in range(60):
        while scheduler.post(gps()) and not scheduler.fifo:
            pass
        if latch % 3 == 0:
            epoch += 1
        picks, _ = scheduler.latch(True, epoch, 24)
        for pick in (p for row in picks for p in row if p is not None):
            if pick.word == long_word:
                long_picks.append(pick)
            else:
                served += 1
        lapped |= scheduler.lapped[0] and scheduler.table[0] is not None and scheduler.table[0].word == long_word
    assert [p.passes for p in long_picks] == list(range(1, 9))
    assert long_picks[-1].final and not any(p.missed for p in long_picks)
    assert lapped and served > 100


def test_lapped_entry_ranks_first():
    scheduler = Scheduler(entries=16, engines=1)
    for _ in range(16):
        scheduler.post(gps(dwell=1))
    for request_id in range(4, 16):
        scheduler.table[request_id] = None
    for _ in range(12):
        scheduler.post(gps(dwell=1))     # passes over 0 to 3
    scheduler.table[2] = None
    scheduler.post(gps(dwell=1))         # passes over 0 and 1 again, lands on 2
    assert scheduler.lapped[:4] == [True, True, False, True] and scheduler.pointer == 3
    order = sorted((i for i in range(16) if scheduler.table[i]), key=scheduler.age)
    assert order == [3, 0, 1] + list(range(4, 16)) + [2]


def test_due_long_dwell_goes_before_new_requests_on_a_full_table():
    scheduler = Scheduler(entries=16, clusters=2, banks=2, engines=1)
    long_word = Request(E1, 8, 1, 0, 0).encode()
    scheduler.post(long_word)
    long_epochs = []
    epoch = 0
    lapped = False
    for latch in range(30):
        while scheduler.post(gps()) and not scheduler.fifo:
            pass
        assert scheduler.in_use() == 16
        if latch % 3 == 0:
            epoch += 1
        picks, _ = scheduler.latch(True, epoch, 24)
        entry = scheduler.table[0]
        if entry is None or entry.word != long_word:
            continue
        lapped |= scheduler.lapped[0]
        if entry.picked_at == scheduler.latches:
            pick = picks[0][0]
            assert pick.request_id == 0 and not pick.missed
            long_epochs.append(epoch)
        assert entry.phase != model.MISSED
    assert lapped
    assert long_epochs == list(range(long_epochs[0], long_epochs[0] + 8))


def test_missed_request_ends_at_the_next_pass_with_room():
    scheduler = Scheduler(entries=16, clusters=1, banks=4, engines=1)
    for request_id in range(16):
        scheduler.post(gps(dwell=2 if request_id == 8 else 1))
    scheduler.table[15] = None
    scheduler.post(gps())                  # laps 0 to 14
    scheduler.table[9] = None
    scheduler.post(gps())                  # laps 0 to 8 again, lands on 9
    assert scheduler.pointer == 10
    assert [i for i in range(16) if not scheduler.lapped[i]] == [9, 15]

    picks, _ = scheduler.latch(True, 1, 0)
    assert picks[0][0].request_id == 8 and not picks[0][0].final
    for epoch in (1, 2, 3):
        picks, _ = scheduler.latch(True, epoch, 0)
        assert picks[0][0] is None
    assert scheduler.table[8].phase == model.MISSED

    # entry 10 is lapped and at the pointer, but has not started
    picks, reserved = scheduler.latch(True, 3, 1)
    pick = picks[0][0]
    assert pick.request_id == 8 and pick.missed and pick.final and pick.passes == 1
    assert reserved == 1
