#!/usr/bin/env python3
# Thornbill-ECC model tests

import contextlib
import itertools
import pathlib
import random
import re
import shlex
import sys
import tempfile
import time
from unittest import mock

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import code_tables  # noqa: E402
import gf64  # noqa: E402
import thornbill_model as model  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_NAMES = ("special", "five_error_row", "uncorrectable", "peak", "random")


def fails(check, *patches):
    """True when check raises with every (object, name, value) of patches applied."""
    with contextlib.ExitStack() as stack:
        for target, name, value in patches:
            stack.enter_context(mock.patch.object(target, name, value))
        try:
            check()
        except Exception:
            return True
    return False


def expect_caught(check, *patches):
    assert fails(check, *patches), "check passed on a deliberately broken input"
    check()


def bits_row(bits):
    row = 0
    for bit in bits:
        row |= 1 << bit
    return row


def true_wrong_count(page, result, level):
    return len(model.wrong_symbol_rows(page, result, level))


# Field arithmetic

def reference_mul(a, b, polynomial=gf64.PRIMITIVE):
    product = 0
    for bit in range(6):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(11, 5, -1):
        if (product >> bit) & 1:
            product ^= polynomial << (bit - 6)
    return product


def test_field_arithmetic():
    def check():
        for a in range(64):
            for b in range(64):
                assert gf64.mul(a, b) == reference_mul(a, b)
        powers = {gf64.alpha(k) for k in range(63)}
        assert len(powers) == 63 and gf64.alpha(1) == 0b000010
        for a in range(1, 64):
            assert gf64.mul(a, gf64.inv(a)) == 1

    # Take the reduction polynomial from the RTL package as well
    package = (REPOSITORY / "rtl" / "thornbill_pkg.sv").read_text()
    assert int(re.search(r"11'b([01]+)", package).group(1), 2) == gf64.PRIMITIVE

    def other_field(a, b):
        return reference_mul(a, b, 0b1100001)

    expect_caught(check, (gf64, "mul", other_field))


# Leader maps and syndromes

def test_leader_maps():
    package = (REPOSITORY / "rtl" / "code_tables_pkg.sv").read_text()

    def check():
        for level in (1, 2, 3):
            table = model.LEADERS[level]
            for symbol in range(64):
                syndromes = model.row_syndromes(table[symbol])
                assert syndromes[4] == 0
                assert syndromes[:level] == (0,) * level
                assert syndromes[level] == symbol
                for other in range(64):
                    assert table[symbol] ^ table[other] == table[symbol ^ other]
            block = re.search(rf"LEADER_{level} \[6\] = '\{{(.*?)\}};", package, re.S).group(1)
            columns = [int(value, 16) for value in re.findall(r"64'h([0-9a-f]+)", block)]
            assert columns == [table[1 << bit] for bit in range(6)]

    swapped = dict(model.LEADERS)
    swapped[1] = [swapped[1][symbol ^ ((symbol & 1) * 3)] for symbol in range(64)]
    expect_caught(check, (model, "LEADERS", swapped))


def test_row_syndromes():
    rng = random.Random(2)
    rows = [rng.getrandbits(64) for _ in range(200)] + [1, 1 << 62, 1 << 63]

    def check():
        for row in rows:
            expected = tuple(code_tables.syndrome(row, power) for power in (1, 3, 5, 7))
            assert model.row_syndromes(row) == (*expected, code_tables.parity(row))

    tables = [list(model.SYNDROME_TABLES[0])] + model.SYNDROME_TABLES[1:]
    tables[0][7] = [value ^ 1 for value in tables[0][7]]
    expect_caught(check, (model, "SYNDROME_TABLES", tables))


def test_binary_locator():
    rng = random.Random(3)
    rows = [bits_row(rng.sample(range(64), rng.randint(0, 9))) for _ in range(3000)]

    def check():
        for row in rows:
            syndromes = model.row_syndromes(row)
            s1, s3, s5, s7, _ = syndromes
            sequence = [s1, model.square(s1), s3, gf64.power(s1, 4), s5, model.square(s3), s7, gf64.power(s1, 8)]
            for level in (1, 2, 3, 4):
                assert model.solve_locator(syndromes, level) == model.berlekamp_massey(sequence[: 2 * level])

    original = model.solve_locator

    def one_syndrome_short(syndromes, level):
        s1, s3, s5, s7, p = syndromes
        cut = [s1, s3, s5, s7][: level - 1] + [0] * (5 - level)
        return original((*cut, p), level)

    expect_caught(check, (model, "solve_locator", one_syndrome_short))


# Row decoder against a bounded-distance search

SMALL_PATTERNS = [0] + [1 << bit for bit in range(64)]
SMALL_PATTERNS += [(1 << a) | (1 << b) for a, b in itertools.combinations(range(64), 2)]
SEARCH_TABLES = {}


def search_key(pattern, level):
    syndromes = model.row_syndromes(pattern)
    return (*syndromes[:level], syndromes[4])


def bounded_distance_search(row, level):
    """The only pattern of weight level or less with the row's S_1 .. S_(2 level - 1) and p, or None."""
    def key(pattern):
        return search_key(pattern, level)

    if level not in SEARCH_TABLES:
        keys = {p: key(p) for p in SMALL_PATTERNS if p.bit_count() <= min(level, 2)}
        table = {}
        for pattern, value in keys.items():
            table.setdefault(value, pattern)
        SEARCH_TABLES[level] = (keys, table)
    keys, table = SEARCH_TABLES[level]
    target = key(row)
    first = [0] if level <= 2 else [p for p in keys if p.bit_count() <= level - 2]
    found = None
    for pattern in first:
        partner = table.get(tuple(a ^ b for a, b in zip(target, keys[pattern])))
        if partner is not None and (pattern ^ partner).bit_count() <= level:
            candidate = pattern ^ partner
            if found is None or candidate.bit_count() < found.bit_count():
                found = candidate
    return found


def test_row_decoder_bounded_distance():
    rng = random.Random(4)
    rows = [bits_row(rng.sample(range(64), rng.randint(0, 6))) for _ in range(150)]
    rows += [1, 1 << 63, 1 | (1 << 63), bits_row((0, 5, 63)), bits_row(model.FIVE_ERROR_BITS)]

    def check():
        for level in (1, 2, 3, 4):
            for row in rows:
                decision = model.decode_row(level, model.row_syndromes(row))
                expected = bounded_distance_search(row, level)
                assert decision.passed == (expected is not None), (level, hex(row))
                if decision.passed:
                    assert bits_row(decision.positions) | (decision.bit63 << 63) == expected

    expect_caught(check, (model, "CHIEN_POSITIONS", range(64)))


# Encoder

def test_encoder_zero_syndromes():
    def check():
        rng = random.Random(5)
        for page in (model.random_page(rng), model.random_page(rng)):
            for base in page.base:
                assert model.row_syndromes(base) == (0, 0, 0, 0, 0)
            for row in range(model.PAGE_ROWS):
                residual = page.rows[row]
                for level in (1, 2, 3, 4):
                    syndromes = model.row_syndromes(residual)
                    assert syndromes[:level] == (0,) * level and syndromes[4] == 0
                    if level < 4:
                        assert syndromes[level] == page.symbols[level][row]
                        residual ^= model.LEADERS[level][page.symbols[level][row]]
            for level, capacity in model.OUTER_CAPACITY.items():
                for frame in range(model.FRAMES):
                    column = page.symbols[level][frame * 64:frame * 64 + 64]
                    assert model.outer_syndromes(column, capacity) == [0] * (2 * capacity)
            result = model.decode_page(page.rows)
            assert result.rows == page.rows and result.case_word() == 0

    def row63_at_one(information):
        column = [gf64.poly_eval(information, gf64.alpha(r)) for r in range(63)]
        return column + [gf64.poly_eval(information, 1)]

    expect_caught(check, (model, "encode_column", row63_at_one))


# Bit 0 and bit 63 at every level

def test_bit0_and_bit63_every_level():
    rng = random.Random(6)
    page = model.random_page(rng)
    plans = []
    for level in (1, 2, 3, 4):
        for forced in ((0,), (63,), (0, 63)):
            weight = max(level, len(forced))
            others = rng.sample(range(1, 63), weight - len(forced))
            plans.append((level, forced, list(forced) + others))

    def check():
        for level, forced, bits in plans:
            row = 64 * rng.randrange(4) + rng.choice((0, 17, 63))
            received = model.inject(page.rows, [(row, bit) for bit in bits])
            result = model.decode_page(received)
            assert result.rows == page.rows and not result.uncorrectable, (level, forced)
            assert result.flipped == len(bits)
            decision = result.levels[len(bits)].decisions[row]
            assert decision.passed and decision.bit63 == (63 in bits)
            assert sorted(decision.positions) == sorted(bit for bit in bits if bit != 63)

    expect_caught(check, (model, "CHIEN_POSITIONS", range(64)))


# Row 63 in the outer code

def wrong_rows_page(rng, page, weights):
    """Inject {page row: weight} until each row with weight w has wrong symbols at levels 1 to w - 1."""
    for _ in range(200):
        errors = model.place_errors(rng, weights)
        received = model.inject(page.rows, errors)
        result = model.decode_page(received)
        if all(row in model.wrong_symbol_rows(page, result, level)
               for row, weight in weights.items() for level in range(1, min(weight, 4))):
            return received, result
    raise RuntimeError("no draw met the plan")


def test_row63_outer_decoding():
    rng = random.Random(7)
    page = model.random_page(rng)
    frames = []
    for level, capacity in model.OUTER_CAPACITY.items():
        weight = level + 1
        frames.append((level, {63: weight}))
        frames.append((level, {63: weight, 0: weight}))
        others = rng.sample(range(1, 63), capacity - 1)
        frames.append((level, {r: weight for r in [63] + others}))

    def check():
        for index, (level, rows) in enumerate(frames):
            frame = index % 4
            weights = {frame * 64 + r: w for r, w in rows.items()}
            received, result = wrong_rows_page(rng, page, weights)
            assert result.rows == page.rows and not result.uncorrectable, (level, rows)
            outcome = result.levels[level].frames[frame]
            assert outcome.hypothesis == 2 and 63 in outcome.corrections
            assert len(outcome.corrections) == len(rows)

        # Two bit errors in row 63 alone leave only Z_0
        received = model.inject(page.rows, [(63, 4), (63, 40)])
        result = model.decode_page(received)
        outcome = result.levels[1].frames[0]
        assert outcome.syndromes[0] != 0 and outcome.syndromes[1:] == [0] * 15
        assert outcome.hypothesis == 2 and list(outcome.corrections) == [63]
        assert result.rows == page.rows and result.status == 1

    def no_second_hypothesis(syndromes, capacity):
        return None

    original = model.berlekamp_massey

    def degree_for_length(sequence):
        locator, _ = original(sequence)
        return locator, len(locator) - 1

    expect_caught(check, (model, "row63_wrong", no_second_hypothesis))
    assert fails(check, (model, "berlekamp_massey", degree_for_length))


# Outer hypotheses against a brute-force search

def solve_gf64(matrix, target):
    """A solution of matrix x = target over GF(64), or None."""
    rows = [list(line) + [value] for line, value in zip(matrix, target)]
    unknowns = len(matrix[0]) if matrix else 0
    pivot_row = 0
    pivots = []
    for column in range(unknowns):
        found = next((r for r in range(pivot_row, len(rows)) if rows[r][column]), None)
        if found is None:
            continue
        rows[pivot_row], rows[found] = rows[found], rows[pivot_row]
        scale = gf64.inv(rows[pivot_row][column])
        rows[pivot_row] = [gf64.mul(scale, value) for value in rows[pivot_row]]
        for r in range(len(rows)):
            if r != pivot_row and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ gf64.mul(factor, b) for a, b in zip(rows[r], rows[pivot_row])]
        pivots.append(column)
        pivot_row += 1
    if any(all(value == 0 for value in line[:-1]) and line[-1] for line in rows):
        return None
    solution = [0] * unknowns
    for index, column in enumerate(pivots):
        solution[column] = rows[index][-1]
    return solution


def brute_force_column(syndromes, capacity):
    """The only set of at most capacity wrong symbols with these outer syndromes, or None."""
    for size in range(capacity + 1):
        for rows in itertools.combinations(range(64), size):
            matrix = [[(1 if j == 0 else 0) if r == 63 else gf64.alpha(r * j) for r in rows]
                      for j in range(2 * capacity)]
            if size == 0:
                if not any(syndromes):
                    return {}
                continue
            values = solve_gf64(matrix, syndromes)
            if values is not None and all(values):
                return dict(zip(rows, values))
    return None


def random_columns(rng, capacity, count):
    columns = []
    for _ in range(count):
        information = [rng.randrange(64) for _ in range(64 - 2 * capacity)]
        column = model.encode_column(information)
        wrong = rng.randint(0, capacity + 2)
        rows = rng.sample(range(64), wrong)
        if rng.random() < 0.5 and 63 not in rows and rows:
            rows[0] = 63
        for r in rows:
            column[r] ^= rng.randrange(1, 64)
        columns.append(column)
    return columns


def test_outer_hypotheses_brute_force():
    rng = random.Random(8)
    cases = [(capacity, column) for capacity in (1, 2) for column in random_columns(rng, capacity, 120)]

    def check():
        for capacity, column in cases:
            outcome = model.decode_column(column, capacity)
            expected = brute_force_column(outcome.syndromes, capacity)
            assert outcome.corrections == expected, (capacity, outcome.corrections, expected)

    def no_second_hypothesis(syndromes, capacity):
        return None

    expect_caught(check, (model, "row63_wrong", no_second_hypothesis))


# Five-error row

original_solver = model.solve_locator


def degenerate_solver(syndromes, level):
    """Closed-form four-error locator with the inverse of zero taken as zero."""
    if level < 4:
        return original_solver(syndromes, level)
    s1, s3, s5, s7, _ = syndromes
    mul = gf64.mul

    def inverse(value):
        return gf64.inv(value) if value else 0

    cube = gf64.power(s1, 3)
    fifth = gf64.power(s1, 5)
    top = mul(s1, s7 ^ gf64.power(s1, 7)) ^ mul(s3, fifth ^ s5)
    bottom = mul(s3, cube ^ s3) ^ mul(s1, fifth ^ s5)
    sigma2 = mul(top, inverse(bottom))
    sigma3 = cube ^ s3 ^ mul(s1, sigma2)
    sigma4 = mul(s5 ^ mul(model.square(s1), s3) ^ mul(cube ^ s3, sigma2), inverse(s1))
    return model.trim([1, s1, sigma2, sigma3, sigma4]), None


def test_five_error_row():
    rng = random.Random(9)
    page = model.random_page(rng)
    row = 64 + 37
    error = bits_row(model.FIVE_ERROR_BITS)
    assert model.row_syndromes(error) == (0, 0, gf64.alpha(21), gf64.alpha(21), 1)
    received = model.inject(page.rows, [(row, bit) for bit in model.FIVE_ERROR_BITS])

    def check():
        result = model.decode_page(received)
        assert result.uncorrectable
        assert result.rows[row] == received[row]
        assert all(result.rows[r] == page.rows[r] for r in range(256) if r != row)
        assert not result.levels[4].decisions[row].passed

    def always(*_):
        return True

    expect_caught(check, (model, "solve_locator", degenerate_solver), (model, "reproduces", always))

    # Either fault alone is caught by the other rule
    assert not fails(check, (model, "solve_locator", degenerate_solver))
    assert not fails(check, (model, "reproduces", always))


# Peak pattern and stale leaders

def test_peak_pattern():
    rng = random.Random(10)
    pages = []
    for _ in range(3):
        page = model.random_page(rng)
        errors = model.peak_pattern(rng)
        assert model.within_capacity(errors)
        pages.append((page, errors, model.inject(page.rows, errors)))

    def check():
        for page, errors, received in pages:
            result = model.decode_page(received)
            assert result.rows == page.rows and not result.uncorrectable
            counts = [true_wrong_count(page, result, level) for level in (1, 2, 3)]
            assert result.status == counts[0] | (counts[1] << 6) | (counts[2] << 11)
            assert result.flipped == len(errors)
            weights = model.row_weights(errors)
            assert result.failed_rows == sum(weight >= 2 for weight in weights.values())

    original = model.row63_correct

    def forney_without_point(syndromes, capacity):
        values = original(syndromes, capacity)
        return None if values is None else {r: gf64.div(v, gf64.alpha(r)) for r, v in values.items()}

    expect_caught(check, (model, "row63_correct", forney_without_point))


def test_previous_page_leaders():
    rng = random.Random(11)
    page = model.random_page(rng)
    received = model.inject(page.rows, model.correctable_pattern(rng))
    stale = [rng.getrandbits(64) for _ in range(256)]

    def check():
        result = model.decode_page(received, stale_leaders=stale)
        assert result.rows == page.rows and not result.uncorrectable

    def keep_stale(leaders, row, level):
        return leaders[row]

    expect_caught(check, (model, "read_leader", keep_stale))


# Random correctable and uncorrectable pages

def test_random_correctable():
    rng = random.Random(12)
    pages = []
    for _ in range(6):
        page = model.random_page(rng)
        errors = model.correctable_pattern(rng)
        assert model.within_capacity(errors)
        pages.append((page, model.inject(page.rows, errors)))

    def check():
        for page, received in pages:
            result = model.decode_page(received)
            assert result.rows == page.rows and not result.uncorrectable

    expect_caught(check, (model, "OUTER_CAPACITY", {1: 7, 2: 3, 3: 1}))


def test_uncorrectable_flagged():
    rng = random.Random(13)
    pages = []
    for kind in model.UNCORRECTABLE_KINDS:
        for _ in range(3):
            page = model.random_page(rng)
            errors = model.uncorrectable_pattern(rng, kind)
            assert not model.within_capacity(errors)
            pages.append((kind, page, model.inject(page.rows, errors)))

    def check():
        flagged = set()
        for kind, page, received in pages:
            result = model.decode_page(received)
            assert result.uncorrectable or result.rows == page.rows, kind
            if result.uncorrectable:
                flagged.add(kind)
        assert flagged == set(model.UNCORRECTABLE_KINDS)

    def outer_only(levels):
        return any(outcome.corrections is None for level in (1, 2, 3) for outcome in levels[level].frames)

    expect_caught(check, (model, "is_uncorrectable", outer_only))


# APB registers

def test_register_map():
    source = (REPOSITORY / "rtl" / "apb_registers.sv").read_text()

    def check():
        offsets = dict(re.findall(r"localparam logic \[11:0\] (\w+)_ADDRESS = 12'h([0-9A-Fa-f]+);", source))
        assert {name: int(value, 16) for name, value in offsets.items()} == {
            name: getattr(model, name) for name in offsets}
        bits = dict(re.findall(r"localparam int (\w+) = (\d+);", source))
        assert {name: 1 << int(value) for name, value in bits.items()} == {name: getattr(model, name) for name in bits}
        assert len(offsets) == 17 and len(bits) == 5

    expect_caught(check, (model, "REFRESH_THRESHOLD", 0x034))


def page_word(level1, level2, level3, flipped, uncorrectable=0, failed=0):
    return level1 | (level2 << 6) | (level3 << 11) | (uncorrectable << 15) | (flipped << 16) | (failed << 27)


def refresh_after_page(threshold, word):
    """STATUS.REFRESH after one page result, with the threshold written before it."""
    registers = model.ApbRegisters()
    assert not registers.edge(write=(model.REFRESH_THRESHOLD, threshold))
    registers.edge(result=word)
    registers.edge()
    return bool(registers.status & model.REFRESH)


def correctable(word):
    return not (word >> 15) & 1


def greater_than(word, threshold):
    return threshold != 0 and correctable(word) and (
        model.page_corrections(word) > threshold or model.failed_rows(word) != 0)


def uncorrectable_too(word, threshold):
    return threshold != 0 and (model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)


def never_off(word, threshold):
    return correctable(word) and (model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)


def corrections_only(word, threshold):
    return threshold != 0 and correctable(word) and model.page_corrections(word) >= threshold


def failed_rows_at_zero(word, threshold):
    return correctable(word) and (
        threshold != 0 and model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)


def failed_rows_uncorrectable(word, threshold):
    return threshold != 0 and (
        correctable(word) and model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)


def low_failed_rows(word, threshold):
    return threshold != 0 and correctable(word) and (
        model.page_corrections(word) >= threshold or model.failed_rows(word) & 0xFF != 0)


class NewThresholdAtOnce(model.ApbRegisters):
    """Takes a REFRESH_THRESHOLD write before it judges a result on the same edge."""

    def edge(self, write=None, result=None, framing=False):
        if write is not None and write[0] == model.REFRESH_THRESHOLD:
            self.threshold = write[1] & model.THRESHOLD_MASK
        return super().edge(write, result, framing)


class PreviousFailedRows(model.ApbRegisters):
    """Judges a result with the FAILED_ROWS value of the page before it."""

    def edge(self, write=None, result=None, framing=False):
        if result is None:
            return super().edge(write, result, framing)
        loaded = result >> 27
        error = super().edge(write, (result & ((1 << 27) - 1)) | (self.failed_rows << 27), framing)
        self.failed_rows = loaded
        return error


def test_refresh_threshold():
    word = page_word(20, 10, 5, 200)
    largest = page_word(32, 16, 8, 1024)

    def check():
        assert model.page_corrections(word) == 235 and model.page_corrections(largest) == 1080
        assert refresh_after_page(234, word) and refresh_after_page(235, word)
        assert not refresh_after_page(236, word) and not refresh_after_page(1024 + 235, word)
        assert refresh_after_page(1080, largest) and not refresh_after_page(1081, largest)
        assert not refresh_after_page(0, word) and not refresh_after_page(0, 0)
        assert not refresh_after_page(1, word | 1 << 15)

        # Eleven bits, written without error; the word past the map and misaligned writes fail
        registers = model.ApbRegisters()
        assert not registers.edge(write=(model.REFRESH_THRESHOLD, 0xFFFF_F955))
        assert registers.read(model.REFRESH_THRESHOLD) == (0x155, False)
        assert registers.edge(write=(model.MBIST_FAIL_BITS + 4, 1))
        assert registers.edge(write=(model.REFRESH_THRESHOLD + 2, 1))
        assert registers.read(model.MBIST_FAIL_BITS + 4) == (0, True)
        assert registers.read(model.REFRESH_THRESHOLD) == (0x155, False)

    check()
    for variant in (greater_than, uncorrectable_too, never_off):
        assert fails(check, (model, "asks_refresh", variant)), variant.__name__


def test_refresh_failed_rows():
    def check():
        # Failed rows ask below the threshold, whatever the corrections
        assert refresh_after_page(236, page_word(20, 10, 5, 200, failed=1))
        assert refresh_after_page(2047, page_word(20, 10, 5, 200, failed=256))
        assert refresh_after_page(1, page_word(0, 0, 0, 0, failed=3))
        for bit in range(9):
            assert refresh_after_page(1080, page_word(1, 0, 0, 2, failed=1 << bit)), bit

        # No failed rows and corrections below the threshold do not
        assert not refresh_after_page(236, page_word(20, 10, 5, 200))
        assert not refresh_after_page(4, page_word(0, 0, 0, 3))

        # A threshold of 0 and an uncorrectable page turn the failed rows off
        assert not refresh_after_page(0, page_word(20, 10, 5, 200, failed=40))
        assert not refresh_after_page(0, page_word(0, 0, 0, 0, failed=256))
        assert not refresh_after_page(1, page_word(20, 10, 5, 200, uncorrectable=1, failed=40))
        assert not refresh_after_page(2047, page_word(0, 0, 0, 0, uncorrectable=1, failed=1))

    check()
    for variant in (corrections_only, failed_rows_at_zero, failed_rows_uncorrectable, low_failed_rows):
        assert fails(check, (model, "asks_refresh", variant)), variant.__name__


def test_refresh_failed_rows_edges():
    failed = page_word(1, 0, 0, 2, failed=1)
    clean = page_word(0, 0, 0, 0)
    few = page_word(0, 0, 0, 3)

    def check():
        # The page's own failed rows count, not the FAILED_ROWS of the page before
        registers = model.ApbRegisters()
        registers.edge(write=(model.REFRESH_THRESHOLD, 1080))
        registers.edge(result=clean)
        registers.edge()
        assert registers.status == model.PAGE_DONE
        registers.edge(result=failed)
        assert registers.read(model.FAILED_ROWS) == (1, False)
        registers.edge()
        assert registers.status == model.PAGE_DONE | model.REFRESH
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=few)
        registers.edge()
        assert registers.status == model.PAGE_DONE and registers.read(model.FAILED_ROWS) == (0, False)

        # A write of 0 on the load edge of a page with failed rows: the old threshold judges it, the next page
        # is judged against 0
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(write=(model.REFRESH_THRESHOLD, 500))
        registers.edge(result=failed, write=(model.REFRESH_THRESHOLD, 0))
        assert registers.threshold == 0
        registers.edge()
        assert registers.status == model.PAGE_DONE | model.REFRESH
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=failed)
        registers.edge()
        assert registers.status == model.PAGE_DONE

        # A non-zero write on the load edge over a threshold of 0 applies from the next page
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=failed, write=(model.REFRESH_THRESHOLD, 500))
        registers.edge()
        assert registers.status == model.PAGE_DONE
        registers.edge(result=failed)
        registers.edge()
        assert registers.status == model.PAGE_DONE | model.REFRESH

    check()
    for variant in ((model, "ApbRegisters", NewThresholdAtOnce), (model, "ApbRegisters", PreviousFailedRows),
                    (model, "asks_refresh", corrections_only)):
        assert fails(check, variant), variant[2].__name__


def test_refresh_edges():
    word = page_word(20, 10, 5, 200)

    def check():
        # REFRESH sets with PAGE_DONE one edge after the load, and irq follows one edge later
        registers = model.ApbRegisters()
        registers.edge(write=(model.CTRL, model.ENABLE | model.IRQ_REFRESH))
        registers.edge(write=(model.REFRESH_THRESHOLD, 235))
        registers.edge(result=word)
        assert registers.status == 0 and registers.page_status == word
        registers.edge()
        assert registers.status == model.PAGE_DONE | model.REFRESH and registers.irq == 0
        registers.edge()
        assert registers.irq == 1

        # Writes of 1 to the other bits keep REFRESH, and a 1 to REFRESH clears it
        registers.edge(write=(model.STATUS, 0x7))
        assert registers.status == model.REFRESH
        registers.edge(write=(model.STATUS, model.REFRESH))
        assert registers.status == 0 and registers.irq == 1
        registers.edge()
        assert registers.irq == 0

        # A threshold written on the load edge applies from the next page, in either direction
        registers.edge(write=(model.REFRESH_THRESHOLD, 236))
        registers.edge(result=word, write=(model.REFRESH_THRESHOLD, 235))
        registers.edge()
        assert not registers.status & model.REFRESH
        registers.edge(result=word, write=(model.REFRESH_THRESHOLD, 236))
        registers.edge()
        assert registers.status & model.REFRESH
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=word)
        registers.edge()
        assert not registers.status & model.REFRESH

        # One written on the edge before the load applies to that page
        registers.edge(write=(model.REFRESH_THRESHOLD, 235))
        registers.edge(result=word)
        registers.edge()
        assert registers.status & model.REFRESH

        # A STATUS write of 1 to REFRESH on the edge that sets it leaves it set; one edge later it clears it
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=word)
        registers.edge(write=(model.STATUS, model.REFRESH))
        assert registers.status & model.REFRESH
        registers.edge(result=word)
        registers.edge()
        registers.edge(write=(model.STATUS, model.REFRESH))
        assert registers.status == model.PAGE_DONE

        # IRQ_REFRESH written on the edge that sets REFRESH: both take effect, irq follows on the next edge
        registers.edge(write=(model.CTRL, model.ENABLE))
        registers.edge(write=(model.STATUS, 0xF))
        registers.edge(result=word)
        registers.edge(write=(model.CTRL, model.ENABLE | model.IRQ_REFRESH))
        assert registers.ctrl == model.ENABLE | model.IRQ_REFRESH and registers.status & model.REFRESH
        assert registers.irq == 0
        registers.edge()
        assert registers.irq == 1
        assert registers.counts[model.PAGE_COUNT] == 8 and registers.counts[model.LEVEL4_COUNT] == 8 * 200

    expect_caught(check, (model, "ApbRegisters", NewThresholdAtOnce))


# Case files

def test_case_file_round_trip():
    rng = random.Random(14)
    pages = model.case_uncorrectable(rng)[:2]
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "round_trip.hex"
        model.write_case(path, pages, "test")

        def check():
            assert model.check_case(path) == 0

        lines = path.read_text().splitlines()
        check()
        lines[2 + 256 + 5] = f"{int(lines[2 + 256 + 5], 16) ^ 1:016x}"
        path.write_text("\n".join(lines) + "\n")
        assert fails(check)
        lines[2] = "12"
        path.write_text("\n".join(lines) + "\n")
        assert fails(check)


def test_committed_cases():
    folder = REPOSITORY / "tests" / "cases"
    for name in CASE_NAMES:
        path = folder / f"{name}.hex"
        assert path.exists(), f"{path} is missing"
        command = shlex.split(path.read_text().splitlines()[0].removeprefix("// Generated by "))
        seed = int(command[command.index("--seed") + 1])
        assert command[command.index("case") + 1] == name
        pages = model.CASES[name](random.Random(seed))
        with tempfile.TemporaryDirectory() as scratch:
            regenerated = pathlib.Path(scratch) / "case.hex"
            model.write_case(regenerated, pages, "")
            assert regenerated.read_text().splitlines()[1:] == path.read_text().splitlines()[1:], name
        assert model.check_case(path) == 0, name


if __name__ == "__main__":
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        start = time.time()
        print(f"{name} ...", end=" ", flush=True)
        try:
            test()
            print(f"ok ({time.time() - start:.1f} s)")
        except Exception as error:
            failures += 1
            print(f"FAILED: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    sys.exit(1 if failures else 0)
