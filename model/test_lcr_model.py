import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.lcr_model import (  # noqa: E402
    PHASES,
    CHIPS,
    best_four,
    code_address,
    code_words,
    config_fields,
    decide,
    kchips_per_s,
    lfsr_bits,
    long_code,
    period_sums,
    plant,
    queue_model,
    resolve,
    result_word,
    search_energies,
    tile_entry,
)


@pytest.fixture(scope="module")
def code():
    return long_code()


def special_code(special_phases):
    """Chips 0 and 1 are (1, 1) in every phase but the special ones, which get (1, 0)."""
    rows = []
    for phase in range(PHASES):
        row = [0] * CHIPS
        row[0] = 1
        row[1] = 0 if phase in special_phases else 1
        rows.append(row)
    return rows


def chip_pair(first, second):
    """Two chips of two samples each: chip 0 at first, chip 1 at second."""
    return [(0, first), (0, first), (1, second), (1, second)]


def naive_sums(code, samples):
    return [sum(-v if code[p][c] else v for c, v in samples) for p in range(PHASES)]


# LONG CODE

def test_lfsr_first_bits_and_period():
    bits = lfsr_bits(40)
    assert list(bits[:18]) == [1] + [0] * 17
    # a[18] = a[11] ^ a[0] and a[29] = a[22] ^ a[11]
    assert bits[18] == 1
    assert bits[29] == bits[22] ^ bits[11]
    for k in range(22):
        assert bits[k + 18] == bits[k + 11] ^ bits[k]

    state_period = 2 ** 18 - 1
    sequence = lfsr_bits(state_period + 18)
    assert sequence[state_period:] == sequence[:18]
    with pytest.raises(ValueError):
        lfsr_bits(4, seed=0)


def test_long_code_layout(code):
    bits = lfsr_bits(PHASES * 1023)
    assert len(code) == PHASES
    assert all(len(row) == CHIPS for row in code)
    assert all(row[1023] == 0 for row in code)
    assert code[0][0] == bits[0]
    assert code[1][0] == bits[1023]
    assert code[255][1022] == bits[PHASES * 1023 - 1]
    ones = sum(sum(row) for row in code)
    assert abs(ones - PHASES * 1023 / 2) < 2000
    assert long_code(seed=5) != code


def test_code_words_packing():
    rows = [[0] * CHIPS for _ in range(PHASES)]
    rows[0][0] = 1        # word 0 bit 0
    rows[31][1] = 1       # word 1 bit 31
    rows[32 * 3 + 5][700] = 1
    rows[255][1023] = 1   # last word, top bit
    words = code_words(rows)
    assert len(words) == 8 * 1024
    assert words[0] == 1
    assert words[1] == 1 << 31
    assert words[3 * 1024 + 700] == 1 << 5
    assert words[7 * 1024 + 1023] == 1 << 31
    assert sum(1 for w in words if w) == 4
    assert code_address(7, 1023) == 0x8000 + 0x7000 + 4 * 1023


def test_code_words_match_code(code):
    words = code_words(code)
    for group, chip, k in [(0, 0, 0), (2, 17, 9), (5, 511, 31), (7, 1022, 16)]:
        assert (words[group * 1024 + chip] >> k) & 1 == code[32 * group + k][chip]


# PERIOD SUMS

def test_period_sums_by_hand():
    rows = special_code({3})
    sums = period_sums(rows, chip_pair(3, 5))
    assert sums[3] == -6 + 10
    assert sums[0] == -6 - 10
    assert sums.count(-16) == 255


def test_period_sums_match_naive(code):
    generator = random.Random(11)
    for chips in (1, 37, 300):
        samples = [(c, generator.randint(-8, 7)) for c in range(chips) for _ in range(2)]
        assert period_sums(code, samples) == naive_sums(code, samples)


def test_sums_fit_16_bits_at_1023_chips(code):
    ones = [[1] * 1023 + [0] for _ in range(PHASES)]
    low = [(c, -8) for c in range(1023) for _ in range(2)]
    high = [(c, 7) for c in range(1023) for _ in range(2)]
    assert set(period_sums(ones, low)) == {16368}
    assert set(period_sums(ones, high)) == {-14322}
    for samples in (low, high):
        assert all(-32768 <= s <= 32767 for s in period_sums(code, samples))
    assert 2046 * 8 == 16368 < 2 ** 15


def test_sample_limits_rejected(code):
    with pytest.raises(ValueError):
        period_sums(code, [(0, 8)])
    with pytest.raises(ValueError):
        period_sums(code, [(0, -9)])
    with pytest.raises(ValueError):
        period_sums(code, [(1024, 1)])
    assert period_sums(code, [(1023, 7)]) == [7] * PHASES


# SEARCH

def test_search_wraps_hypothesis_plus_period():
    # Special phase 0 meets h = 0 in period 0 and h = 255 in period 1.
    rows = special_code({0})
    periods = [chip_pair(3, 5), chip_pair(3, 5)]
    energies = search_energies(rows, periods, 2)
    assert energies[0] == 4 + 16
    assert energies[255] == 16 + 4
    assert all(energies[h] == 32 for h in range(1, 255))
    assert best_four(energies) == [1, 2, 3, 4]


def test_best_four_ties_rank_lower_hypothesis_first():
    energies = [0] * PHASES
    energies[200] = 9
    energies[7] = 5
    energies[90] = 5
    energies[3] = 5
    assert best_four(energies) == [200, 3, 7, 90]


def test_planted_phase_is_found(code):
    periods = plant(code, 201, 3, 64, noise_seed=7, amplitude=3)
    result = resolve(code, periods, 2, 1, 48)
    assert result["cands"][0] == 201
    assert result["winner"] == 201
    assert result["winner_index"] == 0
    assert result["confirmed"]
    assert result["n_next"] == 4
    assert result["phase"] == (201 + 4) % PHASES


def test_planted_phase_across_wrap(code):
    periods = plant(code, 254, 4, 48, noise_seed=3, amplitude=2)
    result = resolve(code, periods, 3, 1, 48)
    assert result["winner"] == 254
    assert result["confirmed"]
    assert result["phase"] == (254 + 5) % PHASES == 3
    assert resolve(code, periods, 3, 1, 48, n_next=9)["phase"] == 7


# VERIFICATION AND DECISION

def test_verification_wraps_and_ratio_edge():
    # Specials at 255 and 0 make cands [0, 255, 1, 2]; in period 1 only
    # candidate 255 lands on phase (255 + 1) mod 256 = 0.
    rows = special_code({0, 255})
    periods = [chip_pair(-1, 3), chip_pair(3, 1)]
    result = resolve(rows, periods, 1, 1, 32)
    assert result["cands"] == [0, 255, 1, 2]
    assert result["venergy"] == [8, 4, 8, 8]

    periods = [chip_pair(-1, 3), chip_pair(3, -1)]
    result = resolve(rows, periods, 1, 1, 32)
    assert result["venergy"] == [4, 8, 4, 4]
    assert (result["winner"], result["e1"], result["e2"]) == (255, 8, 4)
    assert result["confirmed"]
    assert result["phase"] == (255 + 3) % PHASES == 2
    assert result_word(result) == 255 | 2 << 8 | 1 << 16 | 1 << 17
    missed = resolve(rows, periods, 1, 1, 33)
    assert not missed["confirmed"]
    assert result_word(missed) == 255 | 1 << 17


def test_ratio_edge_confirms():
    assert decide([48, 16, 0, 0], 48) == (0, 48, 16, True)
    assert decide([16, 47, 0, 0], 48) == (1, 47, 16, False)
    assert decide([1, 0, 0, 0], 255) == (0, 1, 0, True)


def test_ratio_below_17_acts_as_17():
    assert decide([33, 32, 0, 0], 16)[3] is False
    assert decide([33, 32, 0, 0], 0)[3] is False
    assert decide([34, 32, 0, 0], 0)[3] is True
    assert config_fields(0x0000_3011) == (1, 1, 48)
    assert config_fields(0x0000_0500) == (1, 1, 17)
    assert config_fields(0x0000_FF3F) == (15, 3, 255)


def test_tied_energies_never_confirm():
    assert decide([9, 0, 9, 3], 17) == (0, 9, 9, False)
    assert decide([1, 5, 5, 5], 17) == (1, 5, 5, False)
    rows = special_code(set())
    periods = [chip_pair(2, 2), chip_pair(2, 2)]
    result = resolve(rows, periods, 1, 1, 17)
    assert result["venergy"] == [8, 8, 8, 8]
    assert not result["confirmed"]
    assert result["winner"] == result["cands"][0] == 0


def test_zero_energies_never_confirm(code):
    periods = plant(code, 99, 2, 40, noise_seed=1, amplitude=0, noise=0)
    result = resolve(code, periods, 1, 1, 17)
    assert result["energies"] == [0] * PHASES
    assert result["cands"] == [0, 1, 2, 3]
    assert result["venergy"] == [0, 0, 0, 0]
    assert not result["confirmed"]
    assert result["winner"] == 0


def test_dwell_zero_acts_as_one(code):
    periods = plant(code, 17, 2, 32, noise_seed=5, amplitude=2)
    assert resolve(code, periods, 0, 0, 0) == resolve(code, periods, 1, 1, 17)


def test_resolve_matches_definition(code):
    periods = plant(code, 130, 5, 24, noise_seed=21, amplitude=1, noise=3)
    result = resolve(code, periods, 3, 2, 40)
    sums = [naive_sums(code, p) for p in periods]
    energies = [sum(abs(sums[n][(h + n) % PHASES]) for n in range(3)) for h in range(PHASES)]
    assert result["energies"] == energies
    cands = sorted(range(PHASES), key=lambda h: (-energies[h], h))[:4]
    assert result["cands"] == cands
    venergy = [sum(abs(sums[n][(h + n) % PHASES]) for n in (3, 4)) for h in cands]
    assert result["venergy"] == venergy


def test_tile_entry():
    assert tile_entry(0) == (0, 0)
    assert tile_entry(63) == (0, 63)
    assert tile_entry(64) == (1, 0)
    assert tile_entry(255) == (3, 63)


# STIMULUS

def test_plant_shape_and_repeatability(code):
    periods = plant(code, 10, 2, 50, noise_seed=4, amplitude=7, noise=3)
    assert len(periods) == 2
    assert [c for c, _ in periods[1]] == [c // 2 for c in range(100)]
    values = [v for p in periods for _, v in p]
    assert min(values) >= -8 and max(values) <= 7
    assert max(values) == 7 and min(values) == -8
    assert periods == plant(code, 10, 2, 50, noise_seed=4, amplitude=7, noise=3)
    assert periods != plant(code, 10, 2, 50, noise_seed=5, amplitude=7, noise=3)
    clean = plant(code, 10, 2, 50, noise_seed=4, amplitude=2, noise=0)
    row = code[(10 + 1) % PHASES]
    assert clean[1][0][1] == (-2 if row[0] else 2)


# WORKLOAD FIGURE

def test_kchips_per_s():
    assert kchips_per_s(5000, 7000) == 3080.0
    assert kchips_per_s(5000, 6998) < 3080.0
    assert kchips_per_s(0, 2000, span_s=1000 / 3.08e6 * 2) == pytest.approx(1540.0)


def test_queue_model_keeps_pace_at_planned_stall():
    planned = queue_model(13, 600)
    assert planned["peak"] == 33
    assert planned["longest_wait"] == 600
    assert planned["kchips_per_s"] == 3080.0
    assert queue_model(16, 600)["peak"] == 33
    assert queue_model(13, 877)["peak"] == 48


def test_queue_model_loses_pace_when_too_slow():
    assert queue_model(13, 600)["backlog_at_first"] == 0
    slow = queue_model(20, 600)
    assert slow["kchips_per_s"] < 3080.0
    assert slow["peak"] > 48
    # A backlog left from the lead-in is counted inside the span, so the
    # figure alone can pass; the empty queue at the first arrival cannot.
    behind = queue_model(19, 600)
    assert behind["kchips_per_s"] > 3080.0
    assert behind["backlog_at_first"] > 0
