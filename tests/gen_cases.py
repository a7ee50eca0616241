#!/usr/bin/env python3
"""Writes the testbench's case images in tests/cases/ from the reference model.

Run from the project root: python3 tests/gen_cases.py
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.lcr_model import (  # noqa: E402
    PHASES,
    CHIPS,
    SAMPLE_MIN,
    SAMPLE_MAX,
    code_words,
    decide,
    long_code,
    period_sums,
    plant,
    resolve,
    tile_entry,
)

OUT = os.path.join(ROOT, "tests", "cases")

# IMAGE LAYOUT, IN 32-BIT WORDS
TAG = 0x4C435231
HEADER = 0
PERIOD_CHIPS = 32
MAX_PERIODS = 64
ENERGY = 256
SAMPLES = 1024
CODE = 8192
GROUP_CHIPS = 26                # four words, chips of group 2k in [15:0] and of 2k + 1 in [31:16]
STEPS = 16384
STEP_WORDS = 16
MAX_STEPS = 256
IMAGE_WORDS = STEPS + STEP_WORDS * MAX_STEPS

TABLE_A = 1
TABLE_B = 2
TABLE_TIE = 3
TABLE_WIDE = 4
TABLE_PLACES = 5

FLAG_CONFIRMED = 1
FLAG_RESEARCH = 2
STEP_COUNT = 25

# PLACE SWEEP
PLACE_STEPS = 32
PLACE_RATIO = 48
PLACE_VERIFY_PERIODS = 8
SEARCH_CHIPS = 9
VERIFY_CHIPS = 4
SPELL_BITS = (3, 4, 6, 7, 0, 1, 2, 5)  # phase bit spelled by chips 0 to 7
PLACE_STRIDE = 5


def config_word(dwell_search, dwell_verify, ratio):
    return (dwell_search & 0xF) | (dwell_verify & 0xF) << 4 | (ratio & 0xFF) << 8


def result_word(result, decided=True):
    word = result["winner"]
    if result["confirmed"]:
        word |= result["phase"] << 8 | 1 << 16
    return word | (1 << 17 if decided else 0)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def noise_samples(chips, seed, low=SAMPLE_MIN, high=SAMPLE_MAX):
    """Chip-ordered random samples, two a chip."""
    state = seed
    samples = []
    for chip in range(chips):
        for _ in range(2):
            state = xorshift(state)
            samples.append((chip, low + state % (high - low + 1)))
    return samples


def zero_period(chips):
    return [(chip, 0) for chip in range(chips) for _ in range(2)]


def mixed_periods(code, phases, amplitudes, n_periods, chips, seed, noise=1):
    """Periods that carry several hypotheses at once, clipped to the sample range."""
    state = seed
    periods = []
    for n in range(n_periods):
        samples = []
        for chip in range(chips):
            for _ in range(2):
                value = 0
                for h, amplitude in zip(phases, amplitudes):
                    value += -amplitude if code[(h + n) % PHASES][chip] else amplitude
                state = xorshift(state)
                value += state % (2 * noise + 1) - noise
                samples.append((chip, min(max(value, SAMPLE_MIN), SAMPLE_MAX)))
        periods.append(samples)
    return periods


def tie_code(code):
    """Phases 128 to 255 are the complement of phases 0 to 127, so h and h + 128 always tie."""
    rows = [bytes(code[p]) for p in range(128)]
    for p in range(128):
        rows.append(bytes(1 - bit for bit in code[p][:1023]) + b"\x00")
    return rows


def wide_code(code, first, rows, dented, chip):
    """Rows first to first + rows - 1 spell row first and its complement in turn.

    Rows from first + dented on also have the given chip flipped, so they score lower in a search
    period that covers that chip and tie with the others wherever the chip's samples are 0.
    """
    table = [bytes(row) for row in code]
    for k in range(rows):
        row = bytearray(code[first])
        if k % 2:
            row[:1023] = bytes(1 - bit for bit in row[:1023])
        if k >= dented:
            row[chip] ^= 1
        table[(first + k) % PHASES] = bytes(row)
    return table


def chips_used(periods):
    return max(chip for period in periods for chip, _ in period) + 1


class Case:
    def __init__(self, name, code, table_id, dwell_search, dwell_verify, ratio):
        self.name = name
        self.code = code
        self.table_id = table_id
        self.dwell = (dwell_search, dwell_verify)
        self.ratio = ratio
        self.pre = []
        self.stream = []
        self.run_start = 0
        self.flags = 0
        self.expect = None
        self.alt_ratio = 0
        self.alt_result = 0
        self.span = (0, 0)
        self.group_chips = [0] * 8
        self.notes = []

    def solve(self):
        dwell_search, dwell_verify = self.dwell
        run = self.stream[self.run_start:]
        self.expect = resolve(self.code, run, dwell_search, dwell_verify, self.ratio)
        if self.expect["confirmed"]:
            self.flags |= FLAG_CONFIRMED
        return self.expect

    def write(self):
        for period in [self.pre] + self.stream:
            for k, (chip, value) in enumerate(period):
                if period is not self.pre and chip != k // 2:
                    raise ValueError("%s: samples must be in chip order, two a chip" % self.name)
                if not SAMPLE_MIN <= value <= SAMPLE_MAX:
                    raise ValueError("%s: sample out of range" % self.name)
        if len(self.stream) > MAX_PERIODS:
            raise ValueError("%s: too many periods" % self.name)

        dwell_search, dwell_verify = self.dwell
        expect = self.expect
        run_periods = max(dwell_search, 1) + max(dwell_verify, 1)
        handover = self.run_start + run_periods + 1
        if len(self.stream) <= handover:
            raise ValueError("%s: the stream must reach the handover epoch" % self.name)
        table_chips = max(chips_used(self.stream), 2)
        table_chips += table_chips & 1
        run_samples = sum(len(p) for p in self.stream[self.run_start:self.run_start + run_periods])

        image = [0] * IMAGE_WORDS
        header = [
            TAG,
            self.table_id,
            table_chips,
            config_word(dwell_search, dwell_verify, self.ratio),
            len(self.stream),
            len(self.pre),
            self.run_start,
            result_word(expect),
            expect["phase"] if expect["confirmed"] else 0,
            handover,
            run_samples,
            run_periods,
            self.alt_ratio,
            self.alt_result,
            self.span[0],
            self.span[1],
            *expect["cands"],
            *expect["venergy"],
            self.flags,
        ]
        image[HEADER:HEADER + len(header)] = header
        for k in range(4):
            image[GROUP_CHIPS + k] = self.group_chips[2 * k] | self.group_chips[2 * k + 1] << 16
        for n, period in enumerate(self.stream):
            image[PERIOD_CHIPS + n] = len(period) // 2
        image[ENERGY:ENERGY + PHASES] = expect["energies"]

        values = [v for _, v in self.pre] + [v for p in self.stream for _, v in p]
        if SAMPLES + (len(values) + 7) // 8 > CODE:
            raise ValueError("%s: too many samples" % self.name)
        for k, value in enumerate(values):
            image[SAMPLES + k // 8] |= (value & 0xF) << (4 * (k % 8))

        words = code_words(self.code)
        for group in range(8):
            for chip in range(table_chips):
                image[CODE + group * table_chips + chip] = words[group * CHIPS + chip]

        sections = [
            (HEADER, PERIOD_CHIPS + len(self.stream)),
            (ENERGY, ENERGY + PHASES),
            (SAMPLES, SAMPLES + (len(values) + 7) // 8),
            (CODE, CODE + 8 * table_chips),
        ]
        path = os.path.join(OUT, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/gen_cases.py from the reference model; do not edit.\n")
            for line in self.notes:
                out.write("// %s\n" % line)
            out.write("// cands %s venergy %s winner %d confirmed %d phase %d\n" % (
                expect["cands"], expect["venergy"], expect["winner"],
                expect["confirmed"], expect["phase"]))
            for first, end in sections:
                out.write("@%04x\n" % first)
                for word in image[first:end]:
                    out.write("%08x\n" % word)


def tail(code, h, n_from, count, chips, seed):
    """Periods after the run: the decision period, the handover epoch and one more."""
    return plant(code, (h + n_from) % PHASES, count, chips, noise_seed=seed, amplitude=2)


# PLACE SWEEP
# Candidate i with hypothesis h is verified by lane i at phases h + 1 to h + 8. Row h of the sweep's
# table spells h + 1 in chips 0 to 7 (bits 3, 4, 6 and 7 first) and chip 8 is 0 in every row, so a
# search period can rank any phase first and the phases one or two bit flips away next.

# Lanes 1 to 3 start at lane 0's phase with these bits flipped, chosen by bits 3 and 4 of lane 0's
# phase. A lane that flips bit 3 or 4 has the same flip in the pattern that it leads to, so each
# lane's start phase still runs over every multiple of eight.
PLACE_PATTERNS = (
    ((3,), (4,), (5,)),         # one tile
    ((3,), (6,), (7,)),         # three tiles
    ((6,), (4,), (5,)),         # two tiles
    ((6,), (7,), (6, 7)),       # four tiles
)


def place_pattern(start):
    return PLACE_PATTERNS[start >> 3 & 3]


def place_starts(step):
    """First verification phase of lanes 0 to 3 in one step of the sweep."""
    start = 8 * (PLACE_STRIDE * step % 32)
    starts = [start] + [start ^ sum(1 << bit for bit in lane) for lane in place_pattern(start)]
    assert all(phase % PLACE_VERIFY_PERIODS == 0 for phase in starts) and len(set(starts)) == 4, starts
    return starts


def place_code():
    rows = []
    for h in range(PHASES):
        phase = (h + 1) % PHASES
        row = bytearray(CHIPS)
        for chip, bit in enumerate(SPELL_BITS):
            row[chip] = phase >> bit & 1
        rows.append(bytes(row))
    return rows


def sample_pair(total, state):
    """Two samples in -8..7 that add up to total (-16..14)."""
    state = xorshift(state)
    low, high = max(SAMPLE_MIN, total - SAMPLE_MAX), min(SAMPLE_MAX, total - SAMPLE_MIN)
    first = low + state % (high - low + 1)
    return [first, total - first], state


def draw(state, low, high):
    state = xorshift(state)
    return low + state % (high - low + 1), state


def place_search(starts, state):
    """Samples that rank the hypotheses of the four start phases first, in lane order.

    Each chip's total has the sign that lane 0's phase spells, so any other phase scores lower by
    twice the weight of every chip that it flips. The chips that lanes 1 to 3 flip get the smallest
    weights, in lane order, and every other chip, chip 8 among them, outweighs what lane 3 loses.
    With three single flips, lane 3's weight also stays below those of lanes 1 and 2 together, so
    that no phase with two flips comes between the lanes.
    """
    flips = place_pattern(starts[0])
    light = [SPELL_BITS.index(lane[0]) for lane in flips if len(lane) == 1]
    weights = [0] * SEARCH_CHIPS
    if len(light) == 2:
        weights[light[0]], state = draw(state, 1, 3)
        weights[light[1]], state = draw(state, weights[light[0]] + 1, weights[light[0]] + 3)
        floor = weights[light[0]] + weights[light[1]]
    else:
        weights[light[0]], state = draw(state, 2, 4)
        weights[light[1]], state = draw(state, weights[light[0]] + 1, weights[light[0]] + 2)
        weights[light[2]], state = draw(state, weights[light[1]] + 1, weights[light[0]] + weights[light[1]] - 1)
        floor = weights[light[2]]
    for chip in range(SEARCH_CHIPS):
        if chip not in light:
            weights[chip], state = draw(state, floor + 1, 14)
    samples = []
    for chip, weight in enumerate(weights):
        spelled = chip < len(SPELL_BITS) and starts[0] >> SPELL_BITS[chip] & 1
        pair, state = sample_pair(-weight if spelled else weight, state)
        samples += [(chip, value) for value in pair]
    return samples, state


def running_sums(code, phases, samples):
    """Each phase's sum after every sample of a verification period."""
    sums = [0] * len(phases)
    steps = []
    for chip, value in samples:
        sums = [s + (-value if code[phase][chip] else value) for s, phase in zip(sums, phases)]
        steps.append(sums)
    return steps


def place_period(code, phases, state):
    """A verification period in which every phase's running sum takes both signs and ends non-zero."""
    while True:
        samples = []
        for chip in range(VERIFY_CHIPS):
            for _ in range(2):
                value, state = draw(state, SAMPLE_MIN, SAMPLE_MAX)
                samples.append((chip, value))
        steps = running_sums(code, phases, samples)
        if all(steps[-1]) and all(min(s[i] for s in steps) < 0 < max(s[i] for s in steps)
                                  for i in range(len(phases))):
            return samples, [abs(s) for s in steps[-1]], state


def place_verify(code, hyps, confirmed, winner, state, pool=96, tries=4000):
    """Verification periods with the drawn decision, or None.

    Each period is drawn from a pool of periods that already meet the sign rules. A confirmed
    decision draws from the eight periods of each pool that favour the winner most, because a
    winner with three times the energy of every other candidate is rare among random periods.
    """
    pools = []
    for n in range(1, PLACE_VERIFY_PERIODS + 1):
        phases = [(h + n) % PHASES for h in hyps]
        periods = []
        for _ in range(pool):
            samples, sums, state = place_period(code, phases, state)
            periods.append((samples, sums))
        if confirmed:
            periods.sort(key=lambda period: 3 * max(period[1][:winner] + period[1][winner + 1:])
                         - period[1][winner])
            periods = periods[:8]
        pools.append(periods)
    for _ in range(tries):
        chosen = []
        for periods in pools:
            state = xorshift(state)
            chosen.append(periods[state % len(periods)])
        venergy = [sum(sums[i] for _, sums in chosen) for i in range(4)]
        winner_index, e1, e2, ok = decide(venergy, PLACE_RATIO)
        if ok == confirmed and e1 > e2 and (not confirmed or winner_index == winner):
            return [samples for samples, _ in chosen], state
    return None, state


class Sweep:
    def __init__(self, name, steps, seed):
        self.name = name
        self.code = place_code()
        self.steps = []
        self.stream = []
        state = seed
        for step in range(steps):
            starts = place_starts(step)
            hyps = [(start - 1) % PHASES for start in starts]
            state = xorshift(state)
            confirmed = state % 2 == 1
            winner = state >> 1 & 3
            search, state = place_search(starts, state)
            # Some sets of four codes cannot confirm every winner, so other winners are tried next.
            options = [(confirmed, (winner + k) % 4) for k in range(4)] + [(False, 0)]
            for confirmed, winner in options:
                verify, state = place_verify(self.code, hyps, confirmed, winner, state)
                if verify:
                    break
            else:
                raise RuntimeError("no verification periods for hypotheses %s" % hyps)
            expect = resolve(self.code, [search] + verify, 1, PLACE_VERIFY_PERIODS, PLACE_RATIO)
            top = sorted(expect["energies"], reverse=True)[:5]
            assert expect["cands"] == hyps and len(set(top)) == 5, (step, expect["cands"], hyps)
            assert expect["confirmed"] == confirmed and min(expect["venergy"]) > 0
            tail_samples = 4 if confirmed else 2
            noise = [value for _, value in noise_samples(tail_samples // 2, seed=state | 1)]
            self.steps.append((len(self.stream), search, verify, expect))
            for period in [search] + verify:
                self.stream += [value for _, value in period]
            self.stream += noise
            state = xorshift(state)
        self.check_places()

    def check_places(self):
        """Every place of lanes 0 to 3 written once, with both signs, and every lane winning."""
        places = []
        tiles = {}
        apart = [0] * 4
        wins = [0] * 4
        for _, _, verify, expect in self.steps:
            for n, samples in enumerate(verify, 1):
                phases = [(h + n) % PHASES for h in expect["cands"]]
                steps = running_sums(self.code, phases, samples)
                for lane, phase in enumerate(phases):
                    places.append(tile_entry(phase) + (lane,))
                    sums = [s[lane] for s in steps]
                    assert sums[-1] and min(sums) < 0 < max(sums), (phase, lane, sums)
            step_tiles = [tile_entry((h + 1) % PHASES)[0] for h in expect["cands"]]
            tiles[len(set(step_tiles))] = tiles.get(len(set(step_tiles)), 0) + 1
            for lane, tile in enumerate(step_tiles):
                apart[lane] += tile != step_tiles[0]
            if expect["confirmed"]:
                wins[expect["winner_index"]] += 1
        assert len(places) == len(set(places)) == 4 * 4 * 64, len(set(places))
        assert tiles == {1: 8, 2: 8, 3: 8, 4: 8}, tiles
        assert apart == [0, 16, 16, 16], apart
        assert min(wins) > 0 and sum(wins) < len(self.steps), wins

    def write(self):
        table_chips = SEARCH_CHIPS + 1
        image = [0] * IMAGE_WORDS
        header = [TAG, TABLE_PLACES, table_chips, config_word(1, PLACE_VERIFY_PERIODS, PLACE_RATIO)]
        image[HEADER:HEADER + len(header)] = header
        image[STEP_COUNT] = len(self.steps)
        for k, (first, search, verify, expect) in enumerate(self.steps):
            record = [
                len(search) // 2,
                len(verify[0]) // 2,
                first,
                result_word(expect),
                expect["phase"] if expect["confirmed"] else 0,
                FLAG_CONFIRMED if expect["confirmed"] else 0,
                *expect["cands"],
                *expect["venergy"],
            ]
            image[STEPS + STEP_WORDS * k:STEPS + STEP_WORDS * k + len(record)] = record
        for k, value in enumerate(self.stream):
            image[SAMPLES + k // 8] |= (value & 0xF) << (4 * (k % 8))
        words = code_words(self.code)
        for group in range(8):
            for chip in range(table_chips):
                image[CODE + group * table_chips + chip] = words[group * CHIPS + chip]

        sections = [
            (HEADER, PERIOD_CHIPS),
            (SAMPLES, SAMPLES + (len(self.stream) + 7) // 8),
            (CODE, CODE + 8 * table_chips),
            (STEPS, STEPS + STEP_WORDS * len(self.steps)),
        ]
        confirmed = sum(1 for *_, expect in self.steps if expect["confirmed"])
        path = os.path.join(OUT, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/gen_cases.py from the reference model; do not edit.\n")
            out.write("// %d steps of a %d-chip search period and %d verification periods of %d chips, "
                      "%d of them confirmed\n" % (len(self.steps), SEARCH_CHIPS, PLACE_VERIFY_PERIODS,
                                                   VERIFY_CHIPS, confirmed))
            for first, end in sections:
                out.write("@%04x\n" % first)
                for word in image[first:end]:
                    out.write("%08x\n" % word)


def main():
    os.makedirs(OUT, exist_ok=True)
    code_a = long_code()
    code_b = long_code(seed=0x2A5A5)
    code_tie = tie_code(code_a)
    cases = []

    # SEARCH
    case = Case("search", code_a, TABLE_A, 1, 1, 48)
    case.pre = noise_samples(6, seed=11)
    case.stream = plant(code_a, 77, 2, 40, noise_seed=7, amplitude=3)
    case.stream += tail(code_a, 77, 2, 3, 24, seed=8)
    case.notes.append("full search and handover, hypothesis 77 planted, 40-chip periods")
    assert case.solve()["confirmed"] and case.expect["winner"] == 77
    cases.append(case)

    # DWELL WITH ONE-CHIP SEARCH PERIODS
    case = Case("dwell_short", code_a, TABLE_A, 3, 1, 48)
    stream = plant(code_a, 200, 4, 24, noise_seed=33, amplitude=3)
    case.stream = [stream[0], stream[1][:2], stream[2][:2], stream[3]]
    case.stream += tail(code_a, 200, 4, 3, 16, seed=34)
    case.notes.append("search periods 1 and 2 are one chip long, so three search dumps follow one another")
    case.solve()
    cases.append(case)

    # DWELL
    case = Case("dwell", code_a, TABLE_A, 3, 1, 48)
    case.pre = noise_samples(3, seed=12)
    case.stream = plant(code_a, 254, 4, 32, noise_seed=9, amplitude=2)
    case.stream += tail(code_a, 254, 4, 3, 24, seed=10)
    case.notes.append("three search periods and one verification period, hypothesis 254 planted")
    assert case.solve()["confirmed"] and case.expect["winner"] == 254
    cases.append(case)

    # SAME TILE
    planted = [9, 10, 26, 59]
    case = Case("same_tile", code_a, TABLE_A, 1, 2, 20)
    case.stream = mixed_periods(code_a, planted, [3, 2, 2, 2], 3, 64, seed=21, noise=0)
    case.stream += tail(code_a, 9, 3, 3, 24, seed=13)
    case.notes.append("four hypotheses planted whose verification phases all fall in tile 0")
    case.solve()
    assert sorted(case.expect["cands"]) == planted, case.expect["cands"]
    for n in (1, 2):
        assert {tile_entry((h + n) % PHASES)[0] for h in case.expect["cands"]} == {0}
    assert case.expect["confirmed"]
    cases.append(case)

    # SAME TILE, FIFTEEN VERIFICATION PERIODS
    planted = [26, 41, 2, 27]
    case = Case("same_tile_sweep", code_a, TABLE_A, 1, 15, 48)
    case.stream = mixed_periods(code_a, planted, [3, 3, 2, 1], 1, 96, seed=32, noise=0)
    case.stream += [noise_samples(16, seed=40 + n) for n in range(15)]
    case.stream += tail(code_a, 26, 16, 3, 16, seed=35)
    case.notes.append("four candidates in tile 0 move one entry a period through fifteen verification periods "
                      "of random samples, each lane over a different range of entries")
    case.solve()
    assert case.expect["cands"] == planted
    cases.append(case)

    # FRESH SEARCH AFTER ERRORS AND RESETS
    case = Case("fresh", code_a, TABLE_A, 1, 1, 48)
    case.pre = noise_samples(2, seed=14)
    case.stream = plant(code_a, 130, 2, 24, noise_seed=20, amplitude=3)
    case.stream += tail(code_a, 130, 2, 3, 16, seed=16)
    case.notes.append("short search, hypothesis 130 planted, 24-chip periods")
    assert case.solve()["confirmed"] and case.expect["winner"] == 130
    cases.append(case)

    # FRESH SEARCH IN 12-CHIP PERIODS
    # Its noise seed gives the fresh case's four candidates, so verification loads the same places.
    short = Case("fresh_short", code_a, TABLE_A, 1, 1, 48)
    short.pre = noise_samples(2, seed=14)
    short.stream = plant(code_a, 130, 2, 12, noise_seed=11008, amplitude=3)
    short.stream += tail(code_a, 130, 2, 3, 8, seed=16)
    short.notes.append("the fresh case's plant and candidates in 12-chip periods")
    assert short.solve()["confirmed"] and short.expect["cands"] == case.expect["cands"]
    cases.append(short)

    # DECISION: ZERO RANGE RAIL
    case = Case("decision_zero", code_a, TABLE_A, 1, 1, 48)
    case.stream = [zero_period(24), zero_period(24), zero_period(24), zero_period(2), zero_period(2)]
    case.notes.append("zero range rail: all energies 0, no confirmation")
    case.solve()
    assert not case.expect["confirmed"] and case.expect["cands"] == [0, 1, 2, 3]
    cases.append(case)

    # DECISION: TIED CANDIDATES
    case = Case("decision_tie", code_tie, TABLE_TIE, 1, 1, 48)
    case.stream = plant(code_tie, 37, 2, 24, noise_seed=17, amplitude=3)
    case.stream += tail(code_tie, 37, 2, 3, 16, seed=18)
    case.notes.append("phases 128 to 255 complement 0 to 127, so hypotheses 37 and 165 tie exactly")
    case.solve()
    assert case.expect["cands"][:2] == [37, 165] and not case.expect["confirmed"]
    assert case.expect["venergy"][0] == case.expect["venergy"][1] > 0
    cases.append(case)

    # DECISION: RATIO EDGE
    for seed in range(100, 5000):
        stream = plant(code_a, 222, 2, 24, noise_seed=seed, amplitude=1, noise=3)
        result = resolve(code_a, stream, 1, 1, 17)
        e1, e2 = result["e1"], result["e2"]
        if e2 and e1 > e2 and (16 * e1) % e2 == 0 and 17 <= 16 * e1 // e2 <= 254:
            break
    else:
        raise RuntimeError("no seed gives an exact ratio")
    ratio = 16 * e1 // e2
    case = Case("decision_ratio", code_a, TABLE_A, 1, 1, ratio)
    case.stream = stream + tail(code_a, 222, 2, 3, 16, seed=19)
    case.notes.append("16 E1 = RATIO E2 exactly (E1 %d, E2 %d, RATIO %d); RATIO + 1 must not confirm"
                      % (e1, e2, ratio))
    assert case.solve()["confirmed"]
    miss = resolve(code_a, case.stream, 1, 1, ratio + 1)
    assert not miss["confirmed"]
    case.alt_ratio = ratio + 1
    case.alt_result = result_word(miss)
    cases.append(case)

    # DECISION EDGES
    # Ten-chip periods whose decision is the same at RATIO 31 and at 32, one confirmed and one not.
    # A RATIO formed bit by bit from both values acts as one of these mixes, which turn some of them.
    for name, h, amplitude, seed, ratio, confirmed in (("edge_confirm", 109, 1, 8, 32, True),
                                                        ("edge_reject", 172, 2, 13, 31, False)):
        other = 63 - ratio
        mixes = sorted({ratio >> k << k | other & (1 << k) - 1 for k in range(1, 6)})
        case = Case(name, code_a, TABLE_A, 1, 1, ratio)
        case.stream = plant(code_a, h, 2, 10, noise_seed=seed, amplitude=amplitude, noise=3)
        case.stream += tail(code_a, h, 2, 3, 10, seed=seed + 1)
        case.solve()
        e1, e2 = case.expect["e1"], case.expect["e2"]
        turned = [mix for mix in mixes if (e1 > e2 and 16 * e1 >= mix * e2) != confirmed]
        case.notes.append("E1 %d and E2 %d %s at RATIO %d and %d; RATIO written %d to %d mid-decision can act as %s, "
                          "and %s would %s" % (e1, e2, "confirm" if confirmed else "do not confirm", ratio, other,
                                                ratio, other, ", ".join(map(str, mixes)),
                                                ", ".join(map(str, turned)), "not confirm" if confirmed else "confirm"))
        alt = resolve(code_a, case.stream, 1, 1, other)
        assert case.expect["winner"] == h and case.expect["confirmed"] == confirmed == alt["confirmed"]
        assert len(turned) >= 3 and resolve(code_a, case.stream, 1, 1, 17)["confirmed"]
        case.alt_ratio = other
        case.alt_result = result_word(alt)
        cases.append(case)

    # DECISION: CLAMPED FIELDS
    case = Case("decision_clamp", code_a, TABLE_A, 0, 0, 5)
    case.stream = plant(code_a, 61, 2, 24, noise_seed=271, amplitude=1, noise=3)
    case.stream += tail(code_a, 61, 2, 3, 16, seed=27)
    case.solve()
    e1, e2 = case.expect["e1"], case.expect["e2"]
    case.notes.append("DWELL fields of 0 act as 1; E1 %d and E2 %d would confirm at RATIO 5 but not at 17, "
                      "so RATIO 5 must act as 17" % (e1, e2))
    assert not case.expect["confirmed"] and e1 > e2 and 16 * e1 >= 5 * e2
    cases.append(case)

    # DECISION: THE LAST CANDIDATE WINS
    planted = [173, 160, 184, 70]
    case = Case("decision_last", code_a, TABLE_A, 1, 1, 48)
    case.stream = [mixed_periods(code_a, planted, [2, 2, 2, 1], 2, 64, seed=18, noise=0)[0],
                   mixed_periods(code_a, planted[3:], [3], 2, 64, seed=24, noise=1)[1]]
    case.stream += tail(code_a, 70, 2, 3, 16, seed=30)
    case.notes.append("hypothesis 70 ranks fourth in the search and wins verification alone, "
                      "so the decision needs the last word of the last dump")
    case.solve()
    assert case.expect["cands"][3] == 70 and case.expect["winner_index"] == 3 and case.expect["confirmed"]
    cases.append(case)

    # DECISION: ONE-CHIP VERIFICATION PERIODS
    case = Case("decision_short", code_a, TABLE_A, 1, 10, 48)
    stream = plant(code_a, 30, 11, 24, noise_seed=31, amplitude=3)
    case.stream = [stream[0]] + [period[:2] for period in stream[1:]]
    case.stream += tail(code_a, 30, 11, 3, 16, seed=32)
    case.notes.append("ten verification periods of one chip each, so their dumps follow one another closely")
    case.solve()
    assert case.expect["cands"][0] == 30
    cases.append(case)

    # DECISION: VERIFICATION ENERGY ABOVE 16 BITS
    # Candidates 165 to 168 are verified at phases 166 to 183, all in group 5. The verification
    # periods hold chip 23 at 0, so the dent that ranks rows 169 to 183 below the candidates in the
    # search period costs nothing there and the four candidates tie in every period.
    wide = 165
    search_chips = 24
    verify_chips = 320
    code_wide = wide_code(code_a, wide, 19, 4, search_chips - 1)
    case = Case("decision_wide", code_wide, TABLE_WIDE, 1, 15, 48)
    case.stream = plant(code_wide, wide, 16, verify_chips, noise_seed=28, amplitude=7, noise=0)
    case.stream[0] = case.stream[0][:2 * search_chips]
    for period in case.stream[1:]:
        period[2 * search_chips - 2:2 * search_chips] = [(search_chips - 1, 0)] * 2
    case.stream += tail(code_wide, wide, 16, 3, 16, seed=29)
    case.notes.append("four tied candidates on hypotheses 165 to 168, verified in group 5 only, each reach a "
                      "verification energy above 65,535 in fifteen 320-chip periods")
    case.solve()
    energies = sorted(case.expect["energies"], reverse=True)
    assert case.expect["cands"] == [wide + i for i in range(4)] and not case.expect["confirmed"]
    assert energies[3] > energies[4] and len(set(case.expect["venergy"])) == 1
    assert min(case.expect["venergy"]) > 65535 and case.expect["winner_index"] == 0
    verify_groups = {(h + n) % PHASES // 32 for h in case.expect["cands"] for n in range(1, 16)}
    assert verify_groups == {5}, verify_groups
    assert max(len(period) // 2 for period in case.stream[16:]) <= search_chips
    case.group_chips = [verify_chips if group in verify_groups else search_chips for group in range(8)]
    cases.append(case)

    # DECISION: RESEARCH
    case = Case("decision_research", code_a, TABLE_A, 1, 1, 48)
    case.flags |= FLAG_RESEARCH
    first = [zero_period(24), zero_period(24), zero_period(48)]
    assert not resolve(code_a, first, 1, 1, 48)["confirmed"]
    case.stream = first + plant(code_a, 9, 2, 24, noise_seed=15, amplitude=3)
    case.stream += tail(code_a, 9, 2, 3, 16, seed=21)
    case.run_start = 3
    case.notes.append("zero rail, not confirmed, RESEARCH = 1; the second search from stream period 3 confirms 9")
    assert case.solve()["confirmed"] and case.expect["winner"] == 9
    cases.append(case)

    # STALE TABLE
    case = Case("stale_b", code_b, TABLE_B, 1, 1, 48)
    case.pre = noise_samples(2, seed=22)
    case.stream = plant(code_b, 77, 2, 40, noise_seed=7, amplitude=3)
    case.stream += tail(code_b, 77, 2, 3, 24, seed=23)
    case.notes.append("second table (LFSR seed 0x2A5A5), same plant as the search case")
    assert case.solve()["confirmed"]
    cases.append(case)

    # WORKLOAD
    case = Case("workload", code_a, TABLE_A, 2, 1, 48)
    case.pre = noise_samples(4, seed=24)
    case.stream = plant(code_a, 99, 3, 512, noise_seed=25, amplitude=2, noise=3)
    case.stream[2] = case.stream[2][:96]
    case.stream += tail(code_a, 99, 3, 3, 24, seed=26)
    case.span = (12, 1000)
    case.notes.append("two 512-chip search periods; the 1,000-chip span starts at chip 12 of period 0")
    assert case.solve()["confirmed"] and case.expect["winner"] == 99
    cases.append(case)

    for case in cases:
        case.write()
    Sweep("places", PLACE_STEPS, seed=0x5EED).write()


if __name__ == "__main__":
    main()
