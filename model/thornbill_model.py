#!/usr/bin/env python3
# Thornbill-ECC reference model

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass, field

import code_tables
import gf64

FRAMES = 4
FRAME_ROWS = 64
PAGE_ROWS = FRAMES * FRAME_ROWS
DATA_BITS = 39
OUTER_CAPACITY = {1: 8, 2: 4, 3: 2}

# Position 63 is left out because alpha^63 = 1 would repeat position 0.
CHIEN_POSITIONS = range(63)


# Field and polynomial helpers

def square(a):
    return gf64.mul(a, a)


def trim(poly):
    poly = list(poly)
    while len(poly) > 1 and poly[-1] == 0:
        poly.pop()
    return poly


def poly_add(a, b):
    length = max(len(a), len(b))
    return [(a[k] if k < len(a) else 0) ^ (b[k] if k < len(b) else 0) for k in range(length)]


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                product[i + j] ^= gf64.mul(x, y)
    return product


def poly_scale_shift(poly, factor, shift):
    return [0] * shift + [gf64.mul(factor, c) for c in poly]


def derivative(poly):
    # Only odd powers survive in characteristic 2
    return [poly[k] if k % 2 == 1 else 0 for k in range(1, len(poly))] or [0]


def berlekamp_massey(sequence):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for j in range(1, min(length, len(locator) - 1) + 1):
            discrepancy ^= gf64.mul(locator[j], sequence[n - j])
        if discrepancy == 0:
            shift += 1
            continue
        candidate = poly_add(locator, poly_scale_shift(previous, gf64.div(discrepancy, last), shift))
        if 2 * length <= n:
            previous = locator
            last = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        locator = candidate
    return trim(locator), length


# Row code

def parity(row):
    return row.bit_count() & 1


def _syndrome_tables(power):
    tables = []
    for byte in range(8):
        table = [0] * 256
        for value in range(256):
            for bit in range(8):
                position = 8 * byte + bit
                if (value >> bit) & 1 and position < 63:
                    table[value] ^= gf64.alpha(power * position)
        tables.append(table)
    return tables


SYNDROME_TABLES = [_syndrome_tables(power) for power in (1, 3, 5, 7)]


def row_syndromes(row):
    """(S_1, S_3, S_5, S_7, p) of a 64-bit row."""
    values = []
    for tables in SYNDROME_TABLES:
        total = 0
        for byte in range(8):
            total ^= tables[byte][(row >> (8 * byte)) & 0xFF]
        values.append(total)
    return (*values, parity(row))


def _leader_table(level):
    columns = code_tables.leader_columns(level)
    table = [0] * 64
    for symbol in range(64):
        for bit, column in enumerate(columns):
            if (symbol >> bit) & 1:
                table[symbol] ^= column
    return table


LEADERS = {level: _leader_table(level) for level in (1, 2, 3)}

ROW_GENERATOR = code_tables.generator_polynomial(4)


# Page encoder

@dataclass
class Page:
    rows: list
    base: list
    symbols: dict


def encode_column(information):
    """Values of the information polynomial at alpha^0 .. alpha^62, then at 0 for row 63."""
    column = [gf64.poly_eval(information, gf64.alpha(r)) for r in range(63)]
    column.append(information[0])
    return column


def encode_page(data, information):
    """Non-systematic page: row b is d(x) g_4(x) with even parity for each 39-bit d of data,
    and information[level][frame] holds the 64 - 2T coefficients of each column's polynomial."""
    base = [code_tables.with_parity(code_tables.binary_poly_mul(value, ROW_GENERATOR)) for value in data]
    symbols = {}
    for level, capacity in OUTER_CAPACITY.items():
        symbols[level] = []
        for frame in range(FRAMES):
            assert len(information[level][frame]) == FRAME_ROWS - 2 * capacity
            symbols[level] += encode_column(information[level][frame])
    rows = []
    for row in range(PAGE_ROWS):
        word = base[row]
        for level in OUTER_CAPACITY:
            word ^= LEADERS[level][symbols[level][row]]
        rows.append(word)
    return Page(rows, base, symbols)


def random_page(rng):
    data = [rng.getrandbits(DATA_BITS) for _ in range(PAGE_ROWS)]
    information = {
        level: [[rng.randrange(64) for _ in range(FRAME_ROWS - 2 * capacity)] for _ in range(FRAMES)]
        for level, capacity in OUTER_CAPACITY.items()
    }
    return encode_page(data, information)


# Row decoder

@dataclass
class RowDecision:
    passed: bool
    positions: list
    bit63: int
    estimate: int
    locator: list


def solve_locator(syndromes, level):
    """Binary Berlekamp-Massey over S_1 .. S_2i in i iterations, as (locator, length)."""
    s1, s3, s5, s7, _ = syndromes
    full = [0, s1, square(s1), s3, square(square(s1)), s5, square(s3), s7, square(square(square(s1)))]
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for step in range(level):
        n = 2 * step
        discrepancy = full[n + 1]
        for j in range(1, min(length, len(locator) - 1) + 1):
            discrepancy ^= gf64.mul(locator[j], full[n + 1 - j])

        # Count the skipped even step, whose discrepancy is always zero
        if discrepancy == 0:
            shift += 2
            continue
        candidate = poly_add(locator, poly_scale_shift(previous, gf64.div(discrepancy, last), shift))
        if 2 * length <= n:
            previous = locator
            last = discrepancy
            length = n + 1 - length
            shift = 2
        else:
            shift += 2
        locator = candidate
    return trim(locator), length


def chien_search(locator):
    return [n for n in CHIEN_POSITIONS if gf64.poly_eval(locator, gf64.alpha(-n)) == 0]


def reproduces(syndromes, level, positions, bit63):
    pattern = bit63 << 63
    for n in positions:
        pattern |= 1 << n
    found = row_syndromes(pattern)
    return found[:level] == syndromes[:level] and found[4] == syndromes[4]


def decode_row(level, syndromes):
    locator, _ = solve_locator(syndromes, level)
    degree = len(locator) - 1
    passed = False
    positions = []
    bit63 = 0

    # Skip the search when the degree already fails the row
    if degree <= level:
        positions = chien_search(locator) if degree > 0 else []
        bit63 = (len(positions) + syndromes[4]) & 1
        passed = (
            len(positions) == degree
            and len(positions) + bit63 <= level
            and reproduces(syndromes, level, positions, bit63)
        )
    if not passed:
        positions = []
        bit63 = 0

    estimate = None
    if level < 4:
        estimate = syndromes[level]
        for n in positions:
            estimate ^= gf64.alpha((2 * level + 1) * n)
    return RowDecision(passed, positions, bit63, estimate, locator)


# Outer decoder

@dataclass
class FrameOutcome:
    syndromes: list
    hypothesis: int
    corrections: dict


def outer_syndromes(column, capacity):
    values = []
    for j in range(2 * capacity):
        total = column[63] if j == 0 else 0
        for r in range(63):
            total ^= gf64.mul(column[r], gf64.alpha(r * j))
        values.append(total)
    return values


def outer_roots(locator):
    return [r for r in range(63) if gf64.poly_eval(locator, gf64.alpha(-r)) == 0]


# Both hypotheses test the register length of Berlekamp-Massey, not the degree
# of the locator. The two differ when row 63 alone is wrong: Z = (D, 0, ..., 0)
# gives the locator 1 with length 1, and a test on the degree would accept it
# with no correction.

def row63_correct(syndromes, capacity):
    locator, length = berlekamp_massey(syndromes)
    if length > capacity:
        return None
    rows = outer_roots(locator)
    if len(rows) != length:
        return None
    omega = poly_mul(syndromes, locator)[: 2 * capacity]
    slope = derivative(locator)
    values = {}
    for r in rows:
        point = gf64.alpha(-r)
        values[r] = gf64.mul(gf64.alpha(r), gf64.div(gf64.poly_eval(omega, point), gf64.poly_eval(slope, point)))
    return values


def row63_wrong(syndromes, capacity):
    locator, length = berlekamp_massey(syndromes[1:])
    if length > capacity - 1:
        return None
    rows = outer_roots(locator)
    if len(rows) != length:
        return None
    omega = poly_mul(syndromes[1:], locator)[: 2 * capacity - 1]
    slope = derivative(locator)
    values = {}
    for r in rows:
        point = gf64.alpha(-r)
        values[r] = gf64.div(gf64.poly_eval(omega, point), gf64.poly_eval(slope, point))
    values[63] = syndromes[0]
    for r in rows:
        values[63] ^= values[r]
    return values


def decode_column(column, capacity):
    syndromes = outer_syndromes(column, capacity)
    for hypothesis, solve in ((1, row63_correct), (2, row63_wrong)):
        corrections = solve(syndromes, capacity)
        if corrections is not None:
            assert all(corrections.values()), "zero error value"
            return FrameOutcome(syndromes, hypothesis, corrections)
    return FrameOutcome(syndromes, 0, None)


# Page decoder

@dataclass
class LevelTrace:
    syndromes: list
    decisions: list
    frames: list = field(default_factory=list)
    decided: list = field(default_factory=list)


@dataclass
class PageResult:
    rows: list
    status: int
    flipped: int
    failed_rows: int
    levels: dict

    @property
    def uncorrectable(self):
        return (self.status >> 15) & 1

    def case_word(self):
        return self.status | (self.flipped << 16) | (self.failed_rows << 27)


def is_uncorrectable(levels):
    outer_failed = any(outcome.corrections is None for level in (1, 2, 3) for outcome in levels[level].frames)
    return outer_failed or not all(decision.passed for decision in levels[4].decisions)


def read_leader(leaders, row, level):
    # Take the stored leader as zero at level 1 so that nothing carries over from the last page
    return 0 if level == 1 else leaders[row]


def decode_page(received, stale_leaders=None):
    """Decode 256 received rows; stale_leaders stands for the coset memory left by an earlier page."""
    leaders = list(stale_leaders) if stale_leaders else [0] * PAGE_ROWS
    syndromes = [row_syndromes(row) for row in received]
    failed_early = [False] * PAGE_ROWS
    counts = {1: 0, 2: 0, 3: 0}
    levels = {}

    for level, capacity in OUTER_CAPACITY.items():
        decisions = [decode_row(level, syndromes[row]) for row in range(PAGE_ROWS)]
        trace = LevelTrace(list(syndromes), decisions)
        decided = [decision.estimate for decision in decisions]
        for row, decision in enumerate(decisions):
            failed_early[row] |= not decision.passed

        # Correct each frame's column of estimates
        for frame in range(FRAMES):
            first = frame * FRAME_ROWS
            outcome = decode_column(decided[first:first + FRAME_ROWS], capacity)
            trace.frames.append(outcome)
            if outcome.corrections is None:
                continue
            counts[level] += len(outcome.corrections)
            for r, value in outcome.corrections.items():
                decided[first + r] ^= value
        trace.decided = decided

        # Add the leaders and recompute the residual syndromes
        for row in range(PAGE_ROWS):
            leaders[row] = read_leader(leaders, row, level) ^ LEADERS[level][decided[row]]
            syndromes[row] = row_syndromes(received[row] ^ leaders[row])
        levels[level] = trace

    # Write back the level-4 corrections
    decisions = [decode_row(4, syndromes[row]) for row in range(PAGE_ROWS)]
    levels[4] = LevelTrace(list(syndromes), decisions)
    corrected = []
    flipped = 0
    for row, decision in enumerate(decisions):
        if not decision.passed:
            corrected.append(received[row])
            continue
        pattern = decision.bit63 << 63
        for n in decision.positions:
            pattern |= 1 << n
        flipped += pattern.bit_count()
        corrected.append(received[row] ^ pattern)

    status = counts[1] | (counts[2] << 6) | (counts[3] << 11) | (int(is_uncorrectable(levels)) << 15)
    return PageResult(corrected, status, flipped, sum(failed_early), levels)


# APB registers

CTRL = 0x000
STATUS = 0x004
PAGE_STATUS = 0x008
PAGE_COUNT = 0x00C
UNCORR_COUNT = 0x010
FRAMING_COUNT = 0x014
LEVEL1_COUNT = 0x018
LEVEL2_COUNT = 0x01C
LEVEL3_COUNT = 0x020
LEVEL4_COUNT = 0x024
CLEAR = 0x028
FAILED_ROWS = 0x02C
REFRESH_THRESHOLD = 0x030
MBIST_CTRL = 0x034
MBIST_STATUS = 0x038
MBIST_FAILURE = 0x03C
MBIST_FAIL_BITS = 0x040
COUNTERS = (PAGE_COUNT, UNCORR_COUNT, FRAMING_COUNT, LEVEL1_COUNT, LEVEL2_COUNT, LEVEL3_COUNT, LEVEL4_COUNT)
WRITABLE = (CTRL, STATUS, CLEAR, REFRESH_THRESHOLD, MBIST_CTRL)

# STATUS bits; CTRL bit k + 1 enables the interrupt of STATUS bit k
PAGE_DONE = 1 << 0
UNCORRECTABLE = 1 << 1
FRAMING_ERROR = 1 << 2
REFRESH = 1 << 3
MBIST_DONE = 1 << 4
ENABLE = 1 << 0
IRQ_PAGE = PAGE_DONE << 1
IRQ_UNCORRECTABLE = UNCORRECTABLE << 1
IRQ_FRAMING = FRAMING_ERROR << 1
IRQ_REFRESH = REFRESH << 1
IRQ_MBIST = MBIST_DONE << 1
CTRL_MASK = 0x3F
STATUS_MASK = 0x1F
THRESHOLD_MASK = 0x7FF


def page_corrections(word):
    """Sum of the four figures of a PAGE_STATUS word or page result that the level counters add."""
    return (word & 0x3F) + ((word >> 6) & 0x1F) + ((word >> 11) & 0xF) + ((word >> 16) & 0x7FF)


def failed_rows(result):
    return (result >> 27) & 0x1FF


def asks_refresh(result, threshold):
    """A correctable page result asks for a refresh when its corrections reach the threshold or any of its rows
    failed row decoding at levels 1 to 3. A threshold of 0 turns both off."""
    if threshold == 0 or (result >> 15) & 1:
        return False
    return page_corrections(result) >= threshold or failed_rows(result) != 0


class ApbRegisters:
    """The registers stepped one pclk edge at a time. A page result loads PAGE_STATUS and is judged against
    REFRESH_THRESHOLD on one edge, and its counts and STATUS bits follow on the next. The memory test is not
    modelled, so a MBIST_CTRL write takes no action and the memory test registers read 0."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.status = 0
        self.page_status = 0
        self.failed_rows = 0
        self.threshold = 0
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.loaded = None
        self.irq = 0

    def read(self, address):
        """(data, pslverr) of a read."""
        if address & 3 or address > MBIST_FAIL_BITS:
            return 0, True
        values = {CTRL: self.ctrl, STATUS: self.status, PAGE_STATUS: self.page_status, CLEAR: 0,
                  FAILED_ROWS: self.failed_rows, REFRESH_THRESHOLD: self.threshold,
                  MBIST_CTRL: 0, MBIST_STATUS: 0, MBIST_FAILURE: 0, MBIST_FAIL_BITS: 0}
        values.update(self.counts)
        return values[address], False

    def edge(self, write=None, result=None, framing=False):
        """One edge, on which a write (address, data) may complete, a 36-bit page result
        (FAILED_ROWS above PAGE_STATUS) may load and a framing error may set STATUS. Returns pslverr."""
        irq = int(self.status & (self.ctrl >> 1) != 0)
        addend = dict.fromkeys(COUNTERS, 0)
        set_bits = 0
        if framing:
            set_bits |= FRAMING_ERROR
            addend[FRAMING_COUNT] = 1
        if self.loaded is not None:
            word, refresh = self.loaded
            uncorrectable = (word >> 15) & 1
            set_bits |= PAGE_DONE | (UNCORRECTABLE if uncorrectable else 0) | (REFRESH if refresh else 0)
            addend.update({PAGE_COUNT: 1, UNCORR_COUNT: uncorrectable, LEVEL1_COUNT: word & 0x3F,
                           LEVEL2_COUNT: (word >> 6) & 0x1F, LEVEL3_COUNT: (word >> 11) & 0xF,
                           LEVEL4_COUNT: (word >> 16) & 0x7FF})

        # Judge the result against the threshold held before this edge
        self.loaded = None
        if result is not None:
            self.page_status = result & ((1 << 27) - 1)
            self.failed_rows = result >> 27
            self.loaded = (self.page_status, asks_refresh(result, self.threshold))

        # Take the write, where a setting event wins over a clearing write
        clear_bits = 0
        clear = False
        error = False
        if write is not None:
            address, data = write
            error = self.read(address)[1] or address not in WRITABLE
            if not error and address == CTRL:
                self.ctrl = data & CTRL_MASK
            elif not error and address == STATUS:
                clear_bits = data & STATUS_MASK
            elif not error and address == CLEAR:
                clear = bool(data & 1)
            elif not error and address == REFRESH_THRESHOLD:
                self.threshold = data & THRESHOLD_MASK
        self.status = (self.status & ~clear_bits) | set_bits
        for address in COUNTERS:
            self.counts[address] = ((0 if clear else self.counts[address]) + addend[address]) & 0xFFFF_FFFF
        self.irq = irq
        return error


# Memory words for unit comparisons

def syndrome_word(syndromes, failed_early):
    s1, s3, s5, s7, p = syndromes
    return s1 | (s3 << 6) | (s5 << 12) | (s7 << 18) | (p << 24) | (int(failed_early) << 29)


def level4_syndrome_word(decision, failed_early):
    # A row that fails at level 4 keeps zero positions, count and bit-63 flag
    word = 0
    for index, n in enumerate(decision.positions):
        word |= n << (6 * index)
    word |= decision.bit63 << 24
    word |= len(decision.positions) << 25
    word |= int(not decision.passed) << 28
    return word | (int(failed_early) << 29)


def decided_symbol_word(decisions, level, frame, group):
    """Word at address {level - 1, frame, group} of the decided-symbol memory."""
    word = 0
    for m in range(4):
        decision = decisions[frame * FRAME_ROWS + 4 * group + m]
        entry = decision.estimate | (int(not decision.passed) << 6)
        word |= entry << (7 * m)
    return word


# Error injection

def inject(rows, errors):
    """Flip each (page row, bit) of errors."""
    rows = list(rows)
    for row, bit in errors:
        rows[row] ^= 1 << bit
    return rows


def place_errors(rng, weights, forced=None):
    """Errors for {page row: weight}, with forced bits {page row: bits} taken first."""
    forced = forced or {}
    errors = []
    for row, weight in weights.items():
        bits = list(forced.get(row, ()))
        others = [bit for bit in range(64) if bit not in bits]
        bits += rng.sample(others, weight - len(bits))
        errors += [(row, bit) for bit in bits]
    return errors


def row_weights(errors):
    weights = {}
    for row, _ in errors:
        weights[row] = weights.get(row, 0) + 1
    return weights


def within_capacity(errors):
    """True when every frame meets the correction capacity rule."""
    weights = row_weights(errors)
    for frame in range(FRAMES):
        frame_weights = [w for row, w in weights.items() if row // FRAME_ROWS == frame]
        if (
            sum(w >= 2 for w in frame_weights) > 8
            or sum(w >= 3 for w in frame_weights) > 4
            or sum(w >= 4 for w in frame_weights) > 2
            or any(w >= 5 for w in frame_weights)
        ):
            return False
    return True


def frame_weights(rng, frame, counts):
    """Random rows of a frame given {weight: number of rows}."""
    rows = rng.sample(range(FRAME_ROWS), sum(counts.values()))
    weights = {}
    for weight, number in sorted(counts.items(), reverse=True):
        for _ in range(number):
            weights[frame * FRAME_ROWS + rows.pop()] = weight
    return weights


def peak_pattern(rng):
    weights = {}
    for frame in range(FRAMES):
        weights.update(frame_weights(rng, frame, {1: 56, 2: 4, 3: 2, 4: 2}))
    return place_errors(rng, weights)


def correctable_pattern(rng):
    weights = {}
    for frame in range(FRAMES):
        fours = rng.randint(0, 2)
        threes = rng.randint(0, 4 - fours)
        twos = rng.randint(0, 8 - fours - threes)
        ones = rng.randint(0, 64 - fours - threes - twos)
        weights.update(frame_weights(rng, frame, {1: ones, 2: twos, 3: threes, 4: fours}))
    return place_errors(rng, weights)


# Each kind breaks one rule of the capacity in one frame. A heavy row has
# exactly 5 errors, which B_4 always detects; with 6 or more, level 4 can
# miscorrect the row to another word of B_4 without any sign.
UNCORRECTABLE_KINDS = ("nine_double", "five_triple", "three_quadruple", "heavy_row")


def uncorrectable_pattern(rng, kind):
    frame = rng.randrange(FRAMES)
    counts = {
        "nine_double": {2: 9},
        "five_triple": {3: 5},
        "three_quadruple": {4: 3},
        "heavy_row": {5: 1},
    }[kind]
    weights = frame_weights(rng, frame, counts)
    for other in range(FRAMES):
        if other != frame:
            weights.update(frame_weights(rng, other, {1: rng.randint(0, 20)}))
    return place_errors(rng, weights)


# Wrong symbols
#
# A row with k errors is first corrected at level k. Below that level its
# symbol estimate is normally wrong: 2 errors fail the level-1 row decoder, 3
# errors fail at level 2 and fail or miscorrect at level 1, and 4 errors fail
# at level 3 and fail or miscorrect at levels 1 and 2. An estimate can still
# come out right by chance (for example 2 errors whose positions differ by 21
# or 42 leave S_3 unchanged), so the named cases check every planned wrong
# symbol against the decoder's estimates and draw new bits until it holds.

def wrong_symbol_rows(page, result, level):
    estimates = [decision.estimate for decision in result.levels[level].decisions]
    return {row for row in range(PAGE_ROWS) if estimates[row] != page.symbols[level][row]}


# Named cases

@dataclass
class Plan:
    weights: dict
    forced: dict = field(default_factory=dict)
    wrong: dict = field(default_factory=dict)


def build_planned_page(rng, plan, attempts=200):
    """Draw bits for a plan until every planned wrong symbol appears and the page decodes."""
    page = random_page(rng)
    for _ in range(attempts):
        errors = place_errors(rng, plan.weights, plan.forced)
        received = inject(page.rows, errors)
        result = decode_page(received)
        planned_ok = all(
            row in wrong_symbol_rows(page, result, level)
            for row, levels in plan.wrong.items()
            for level in levels
        )
        if planned_ok and result.rows == page.rows and not result.uncorrectable:
            return received, result
    raise RuntimeError("no draw of bits met the plan")


def frame_plan(frame, rows):
    """Plan for one frame from {frame row: weight or (weight, forced bits)}."""
    plan = Plan({})
    for r, spec in rows.items():
        weight, bits = spec if isinstance(spec, tuple) else (spec, ())
        row = frame * FRAME_ROWS + r
        plan.weights[row] = weight
        if bits:
            plan.forced[row] = bits
        if weight >= 2:
            plan.wrong[row] = range(1, min(weight, 4))
    return plan


def page_plan(frames):
    plan = Plan({})
    for frame, rows in enumerate(frames):
        part = frame_plan(frame, rows)
        plan.weights.update(part.weights)
        plan.forced.update(part.forced)
        plan.wrong.update(part.wrong)
    return plan


def maximum_rows(rows_at_four, rows_at_three, rows_at_two, ones=0, rng=None):
    rows = {r: 4 for r in rows_at_four}
    rows.update({r: 3 for r in rows_at_three})
    rows.update({r: 2 for r in rows_at_two})
    if ones:
        free = [r for r in range(FRAME_ROWS) if r not in rows]
        rows.update({r: 1 for r in rng.sample(free, ones)})
    return rows


def special_plans(rng):
    plans = []

    # Bit 0, bit 63 and both, in rows first corrected at levels 1 to 4
    plans.append(page_plan([
        {10: (1, (0,)), 20: (1, (63,)), 30: (2, (0, 63)),
         40: (2, (0,)), 50: (2, (63,)),
         5: (3, (0,)), 15: (3, (63,)), 25: (3, (0, 63))},
        {0: (4, (0,)), 63: (4, (63,))},
        {33: (4, (0, 63)), 0: (1, (0,)), 63: (1, (63,)), 1: (2, (0, 63))},
        {62: (4, (0,)), 1: (4, (0, 63)), 0: (3, (63,)), 63: (2, (0,))},
    ]))

    # Row 63 wrong alone, at levels 1, 1 to 2 and 1 to 3
    plans.append(page_plan([{63: 2}, {63: 3}, {63: 4}, {63: (2, (0, 63))}]))

    # Rows 63 and 0 wrong together
    plans.append(page_plan([{0: 2, 63: 2}, {0: 3, 63: 3}, {0: 4, 63: 4}, {0: 4, 63: 2}]))

    # Row 63 among the maximum wrong symbols of each level
    plans.append(page_plan([
        maximum_rows([], [], [63, 3, 11, 19, 27, 35, 43, 51]),
        maximum_rows([], [63, 7, 21, 49], [1, 2, 30, 60]),
        maximum_rows([63, 40], [12, 13], [20, 21, 22, 23], ones=56, rng=rng),
        maximum_rows([0, 63], [31, 32], [5, 6, 7, 8], ones=56, rng=rng),
    ]))

    # Maximum wrong symbols with row 63 below the top level
    plans.append(page_plan([
        maximum_rows([], [], [0, 9, 18, 27, 36, 45, 54, 62]),
        maximum_rows([], [0, 16, 32, 48], [8, 24, 40, 56]),
        maximum_rows([0, 62], [63, 31], [1, 2, 3, 4], ones=20, rng=rng),
        maximum_rows([17, 44], [5, 6], [63, 0, 30], ones=20, rng=rng),
    ]))

    # Wrong symbols at the same rows of adjacent frames
    same = maximum_rows([0, 41], [17, 52], [5, 29, 44, 63])
    plans.append(page_plan([same, same, same, same]))
    plans.append(page_plan([
        {3: 2, 12: 2, 63: 2},
        {3: 3, 12: 3, 63: 3},
        {3: 4, 12: 4, 63: 3},
        {3: 2, 12: 3, 63: 4},
    ]))

    # Peak pattern with rows 0 and 63 at four errors
    plans.append(page_plan([
        maximum_rows([0, 63], [r, r + 1], [r + 2, r + 3, r + 4, r + 5], ones=56, rng=rng)
        for r in (10, 20, 30, 40)
    ]))
    return plans


def case_special(rng):
    return [build_planned_page(rng, plan) for plan in special_plans(rng)]


FIVE_ERROR_BITS = (0, 23, 29, 42, 53)


def case_five_error_row(rng):
    pages = []
    for row in (0, 63, 137, 255):
        page = random_page(rng)
        received = inject(page.rows, [(row, bit) for bit in FIVE_ERROR_BITS])
        result = decode_page(received)
        assert result.uncorrectable and result.rows[row] == received[row]
        pages.append((received, result))
        clean = random_page(rng)
        pages.append((clean.rows, decode_page(clean.rows)))
    return pages


def case_uncorrectable(rng):
    pages = []
    for index, kind in enumerate(UNCORRECTABLE_KINDS):
        while True:
            page = random_page(rng)
            received = inject(page.rows, uncorrectable_pattern(rng, kind))
            result = decode_page(received)
            if result.uncorrectable:
                break
        pages.append((received, result))

        # Follow with a clean page, or a correctable one
        page = random_page(rng)
        received = page.rows if index % 2 == 0 else inject(page.rows, correctable_pattern(rng))
        result = decode_page(received)
        assert result.rows == page.rows and not result.uncorrectable
        pages.append((received, result))
    return pages


def case_from_pattern(rng, pattern):
    pages = []
    for _ in range(8):
        page = random_page(rng)
        received = inject(page.rows, pattern(rng))
        result = decode_page(received)
        assert result.rows == page.rows and not result.uncorrectable
        pages.append((received, result))
    return pages


CASES = {
    "special": case_special,
    "five_error_row": case_five_error_row,
    "uncorrectable": case_uncorrectable,
    "peak": lambda rng: case_from_pattern(rng, peak_pattern),
    "random": lambda rng: case_from_pattern(rng, correctable_pattern),
}


# Case files

def write_case(path, pages, command):
    lines = [f"// Generated by {command}", f"{len(pages):016x}"]
    for received, result in pages:
        lines += [f"{row:016x}" for row in received]
        lines += [f"{row:016x}" for row in result.rows]
        lines.append(f"{result.case_word():016x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_case(path):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if number == 1 and line.startswith("//"):
            continue
        if len(line) != 16:
            raise ValueError(f"{path}:{number}: not a 16-digit hex word")
        words.append(int(line, 16))
    count = words[0]
    if len(words) != 1 + count * (2 * PAGE_ROWS + 1):
        raise ValueError(f"{path}: {len(words)} words for {count} pages")
    pages = []
    for page in range(count):
        first = 1 + page * (2 * PAGE_ROWS + 1)
        received = words[first:first + PAGE_ROWS]
        expected = words[first + PAGE_ROWS:first + 2 * PAGE_ROWS]
        pages.append((received, expected, words[first + 2 * PAGE_ROWS]))
    return pages


def check_case(path):
    mismatches = 0
    for index, (received, expected, word) in enumerate(read_case(path)):
        result = decode_page(received)
        rows_wrong = sum(a != b for a, b in zip(result.rows, expected))
        ok = rows_wrong == 0 and result.case_word() == word
        mismatches += not ok
        print(
            f"page {index}: status {result.status:04x} flipped {result.flipped} "
            f"failed rows {result.failed_rows}: "
            + ("match" if ok else f"MISMATCH ({rows_wrong} rows, word {result.case_word():x} expected {word:x})")
        )
    return mismatches


def write_trace(path, received):
    result = decode_page(received)
    lines = ["# level row syndrome_word estimate failed"]
    failed_early = [False] * PAGE_ROWS
    for level in (1, 2, 3):
        trace = result.levels[level]
        for row, decision in enumerate(trace.decisions):
            word = syndrome_word(trace.syndromes[row], failed_early[row])
            lines.append(f"{level} {row} {word:08x} {decision.estimate:02x} {int(not decision.passed)}")
        for frame, outcome in enumerate(trace.frames):
            entries = " ".join(f"{r}:{v:02x}" for r, v in sorted((outcome.corrections or {}).items()))
            lines.append(f"# level {level} frame {frame} hypothesis {outcome.hypothesis} corrections {entries}")
        for row, decision in enumerate(trace.decisions):
            failed_early[row] |= not decision.passed
    for row, decision in enumerate(result.levels[4].decisions):
        lines.append(f"4 {row} {level4_syndrome_word(decision, failed_early[row]):08x}")
    lines.append(f"# status {result.status:04x} flipped {result.flipped} failed rows {result.failed_rows}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(prog="thornbill_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case")
    case.add_argument("name", choices=sorted(CASES))
    case.add_argument("--seed", type=int, required=True)
    case.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("file")
    trace = commands.add_parser("trace")
    trace.add_argument("file")
    trace.add_argument("--page", type=int, default=0)
    trace.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if args.command == "case":
        pages = CASES[args.name](random.Random(args.seed))
        assert len(pages) <= 8
        command = f"python3 model/thornbill_model.py case {args.name} --seed {args.seed} --out {args.out}"
        write_case(args.out, pages, command)
        print(f"case {args.name}: wrote {len(pages)} pages to {args.out}")
        return 0
    if args.command == "check":
        mismatches = check_case(args.file)
        print(f"check {args.file}: " + ("PASS" if mismatches == 0 else f"FAIL ({mismatches} pages)"))
        return 1 if mismatches else 0
    received = read_case(args.file)[args.page][0]
    write_trace(args.out, received)
    print(f"trace of page {args.page}: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
