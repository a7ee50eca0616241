"""Bit-exact reference model of the Crenel-LCR resolver.

code = long_code()                     256 phases x 1024 chips, 0 or 1
words = code_words(code)               CODE[g][c] at index g*1024 + c
periods = plant(code, 201, 3, 1023, noise_seed=7, amplitude=3)
result = resolve(code, periods, dwell_search=2, dwell_verify=1, ratio=48)

A period is a list of (chip, value) samples, value in -8..7, two per chip.
result holds energies, cands, venergy, winner, winner_index, e1, e2,
confirmed, n_next and phase (the handover value), and result_word(result)
gives the RESULT register.
"""

from fractions import Fraction

PHASES = 256
CHIPS = 1024
USED_CHIPS = 1023
GROUPS = 8
SAMPLE_MIN = -8
SAMPLE_MAX = 7
RATIO_MIN = 17
LATENCY_BOUND_CYCLES = 1000
CHIP_RATE_HZ = 3_080_000

LFSR_WIDTH = 18
LFSR_TAP = 11

_BIT_TEXT = bytes.maketrans(b"\x00\x01", b"01")


# LONG CODE

def lfsr_bits(count, seed=1):
    """First count bits of the sequence a[k+18] = a[k+11] ^ a[k].

    The state holds a[k] .. a[k+17] with a[k] in bit 0, and a[k] is the
    output. The characteristic polynomial x^18 + x^11 + 1 is primitive,
    so the period is 2^18 - 1 = 262,143 for any nonzero 18-bit seed.
    """
    state = seed & ((1 << LFSR_WIDTH) - 1)
    if state == 0:
        raise ValueError("LFSR seed must be nonzero in its low 18 bits")
    bits = bytearray(count)
    for k in range(count):
        bits[k] = state & 1
        feedback = (state ^ (state >> LFSR_TAP)) & 1
        state = (state >> 1) | (feedback << (LFSR_WIDTH - 1))
    return bits


def long_code(seed=1):
    """code[p][c] = a[1023 p + c] for c < 1023, and chip 1023 is 0."""
    bits = lfsr_bits(PHASES * USED_CHIPS, seed)
    code = []
    for phase in range(PHASES):
        row = bytearray(CHIPS)
        row[:USED_CHIPS] = bits[phase * USED_CHIPS:(phase + 1) * USED_CHIPS]
        code.append(bytes(row))
    return code


def code_words(code):
    """The 8,192 table words, index g*1024 + c, bit k = code[32g + k][c]."""
    words = []
    for group in range(GROUPS):
        for chip in range(CHIPS):
            word = 0
            for k in range(32):
                word |= (code[32 * group + k][chip] & 1) << k
            words.append(word)
    return words


def code_address(group, chip):
    """APB byte address of CODE[group][chip]."""
    return 0x8000 + 0x1000 * group + 4 * chip


# SUMS AND ENERGIES

def _phase_masks(code):
    masks = []
    for phase in range(PHASES):
        row = bytes(code[phase])
        if len(row) != CHIPS or row.strip(b"\x00\x01"):
            raise ValueError("code row %d must be 1024 chips of 0 or 1" % phase)
        masks.append(int(row[::-1].translate(_BIT_TEXT), 2))
    return masks


def _sums_from_masks(masks, samples):
    chip_total = [0] * CHIPS
    total = 0
    for chip, value in samples:
        if not 0 <= chip < CHIPS:
            raise ValueError("chip %r out of 0..1023" % (chip,))
        if not SAMPLE_MIN <= value <= SAMPLE_MAX:
            raise ValueError("sample %r out of -8..7" % (value,))
        chip_total[chip] += value
        total += value

    # S[p] = total - 2 * (sum of chip totals where code[p] is 1), by bit planes
    offset = -min(chip_total)
    planes = []
    for bit in range(max(chip_total[c] + offset for c in range(CHIPS)).bit_length()):
        plane = 0
        for chip in range(CHIPS):
            if ((chip_total[chip] + offset) >> bit) & 1:
                plane |= 1 << chip
        planes.append(plane)

    sums = []
    for mask in masks:
        negated = sum((mask & plane).bit_count() << bit for bit, plane in enumerate(planes))
        negated -= offset * mask.bit_count()
        sums.append(total - 2 * negated)
    return sums


def period_sums(code, samples):
    """S[p] for p in 0..255 over one period's (chip, value) samples."""
    return _sums_from_masks(_phase_masks(code), samples)


def search_energies(code, periods, dwell_search):
    """Energy of h: sum over n < dwell_search of |S_n[(h + n) mod 256]|."""
    return _energies(_phase_masks(code), periods, dwell_search)


def _energies(masks, periods, dwell_search):
    energies = [0] * PHASES
    for n in range(dwell_search):
        sums = _sums_from_masks(masks, periods[n])
        for h in range(PHASES):
            energies[h] += abs(sums[(h + n) % PHASES])
    return energies


def best_four(energies):
    """Hypotheses of the four highest energies, highest first, lower h on a tie."""
    return sorted(range(PHASES), key=lambda h: (-energies[h], h))[:4]


# DECISION

def clamp_config(dwell_search, dwell_verify, ratio):
    """Field values as the resolver acts on them: DWELL 0 is 1, RATIO below 17 is 17."""
    return max(dwell_search, 1), max(dwell_verify, 1), max(ratio, RATIO_MIN)


def config_fields(word):
    """(DWELL_SEARCH, DWELL_VERIFY, RATIO) as read back from a CONFIG word."""
    return clamp_config(word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xFF)


def decide(venergy, ratio):
    """(winner_index, E1, E2, confirmed) from the verification energies."""
    ratio = max(ratio, RATIO_MIN)
    ordered = sorted(venergy, reverse=True)
    e1 = ordered[0]
    e2 = ordered[1]
    winner_index = venergy.index(e1)
    confirmed = e1 > e2 and 16 * e1 >= ratio * e2
    return winner_index, e1, e2, confirmed


def resolve(code, periods, dwell_search, dwell_verify, ratio, n_next=None):
    """One run: search, best four, verification, decision and handover phase.

    periods[n] is period n of the run, counted from the first epoch after
    the start; only the first dwell_search + dwell_verify are used. n_next
    defaults to dwell_search + dwell_verify + 1, the period that starts
    after the one in which the last verification dump is decided.
    """
    dwell_search, dwell_verify, ratio = clamp_config(dwell_search, dwell_verify, ratio)
    if len(periods) < dwell_search + dwell_verify:
        raise ValueError("need %d periods, got %d" % (dwell_search + dwell_verify, len(periods)))
    masks = _phase_masks(code)

    energies = _energies(masks, periods, dwell_search)
    cands = best_four(energies)

    venergy = [0] * 4
    for n in range(dwell_search, dwell_search + dwell_verify):
        sums = _sums_from_masks(masks, periods[n])
        for i, h in enumerate(cands):
            venergy[i] += abs(sums[(h + n) % PHASES])

    winner_index, e1, e2, confirmed = decide(venergy, ratio)
    if n_next is None:
        n_next = dwell_search + dwell_verify + 1
    winner = cands[winner_index]
    return {
        "energies": energies,
        "cands": cands,
        "venergy": venergy,
        "winner": winner,
        "winner_index": winner_index,
        "e1": e1,
        "e2": e2,
        "confirmed": confirmed,
        "n_next": n_next,
        "phase": (winner + n_next) % PHASES,
    }


def result_word(result):
    """RESULT register after the decision: PHASE reads 0 unless confirmed."""
    phase = result["phase"] if result["confirmed"] else 0
    return result["winner"] | phase << 8 | int(result["confirmed"]) << 16 | 1 << 17


def tile_entry(phase):
    """(tile, entry) that holds a phase."""
    return phase >> 6, phase & 63


# STIMULUS

def _xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def plant(code, phase_h, n_periods, chips, noise_seed, amplitude, noise=2):
    """Periods whose signal follows hypothesis phase_h.

    Period n carries phase (phase_h + n) mod 256: each chip gives two samples
    of +amplitude (code 0) or -amplitude (code 1) plus a noise term in
    -noise..noise from a 32-bit xorshift (13, 17, 5) seeded with noise_seed,
    clipped to -8..7.
    """
    if not 1 <= chips <= CHIPS:
        raise ValueError("chips must be 1..1024")
    state = (noise_seed & 0xFFFFFFFF) or 0x2545F491
    periods = []
    for n in range(n_periods):
        row = code[(phase_h + n) % PHASES]
        samples = []
        for chip in range(chips):
            sign = -1 if row[chip] else 1
            for _ in range(2):
                state = _xorshift32(state)
                value = sign * amplitude + (state % (2 * noise + 1)) - noise
                samples.append((chip, min(max(value, SAMPLE_MIN), SAMPLE_MAX)))
        periods.append(samples)
    return periods


# WORKLOAD FIGURE

def kchips_per_s(samples_first, samples_end, chips=1000, chip_rate_hz=CHIP_RATE_HZ, span_s=None):
    """Workload figure in thousands of chips a second.

    samples_first is SAMPLES at the span's first arrival, samples_end is
    SAMPLES read LATENCY_BOUND_CYCLES after the span ends. The span lasts
    chips / chip_rate_hz unless span_s is given, so a bank that keeps pace
    gives exactly chip_rate_hz / 1000.
    """
    span = Fraction(chips, chip_rate_hz) if span_s is None else Fraction(span_s)
    return float(Fraction(samples_end - samples_first, 2) / span / 1000)


def queue_model(cycles_per_sample=13, stall_cycles=600, span_chips=1000, period_chips=1023,
                period_ns=8.695, chip_rate_hz=CHIP_RATE_HZ):
    """Queue estimate of the workload run: peak, backlog, longest wait and figure.

    Sample k arrives in cycle floor(k * spacing), two a chip. Period 0 starts
    at sample 0 and the span is placed so that the next epoch falls in its
    middle. The bank issues one sample every cycles_per_sample cycles while
    samples wait, and nothing from the epoch sample's arrival until
    stall_cycles later. backlog_at_first counts the lead-in samples still
    queued at the span's first arrival. This is a rate model, not the RTL's
    pipeline.
    """
    spacing = 1e9 / (2 * chip_rate_hz * period_ns)
    lead_chips = period_chips - span_chips // 2
    total = 2 * (lead_chips + span_chips)
    epoch = 2 * period_chips
    arrivals = [int(k * spacing) for k in range(total)]

    issued_at = []
    waiting = 0
    arrived = 0
    peak = 0
    next_issue = 0
    stall_end = None
    cycle = 0
    while len(issued_at) < total:
        while arrived < total and arrivals[arrived] == cycle:
            if arrived == epoch:
                stall_end = cycle + stall_cycles
            arrived += 1
            waiting += 1
        peak = max(peak, waiting)
        head = len(issued_at)
        stalled = head >= epoch and (stall_end is None or cycle < stall_end)
        if waiting and cycle >= next_issue and not stalled:
            issued_at.append(cycle)
            waiting -= 1
            next_issue = cycle + cycles_per_sample
        cycle += 1

    first = arrivals[2 * lead_chips]
    end = arrivals[-1] + LATENCY_BOUND_CYCLES
    samples_first = sum(1 for c in issued_at if c < first)
    samples_end = sum(1 for c in issued_at if c <= end)
    return {
        "peak": peak,
        "backlog_at_first": 2 * lead_chips - samples_first,
        "longest_wait": max(i - a for i, a in zip(issued_at, arrivals)),
        "kchips_per_s": kchips_per_s(samples_first, samples_end, span_chips, chip_rate_hz),
    }
