#!/usr/bin/env python3
"""Frames and expected corrections for the outer decoder testbench.

Writes symbols.hex, expected.hex, results.hex and pages.hex into the given
folder. Solve s = (page * 3 + level) * 4 + frame owns lines 64 s to 64 s + 63
of symbols.hex (the estimates of rows 0 to 63) and of expected.hex (the lookup
value of each row), and line s of results.hex (fail * 16 + count).
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gf64  # noqa: E402

LEVEL_T = (8, 4, 2)
ROWS = 64


def outer_syndromes(column, t):
    """Z_0 .. Z_(2T-1), row r at alpha^r and row 63 at zero."""
    result = []
    for j in range(2 * t):
        total = column[63] if j == 0 else 0
        for row in range(63):
            total ^= gf64.mul(column[row], gf64.alpha(row * j))
        result.append(total)
    return result


def berlekamp_massey(sequence):
    """Shortest connection polynomial, lowest coefficient first, and its length."""
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, min(length, len(connection) - 1) + 1):
            discrepancy ^= gf64.mul(connection[i], sequence[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf64.div(discrepancy, previous_discrepancy)
        updated = connection + [0] * max(0, len(previous) + shift - len(connection))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= gf64.mul(scale, coefficient)
        if 2 * length <= n:
            previous = connection
            previous_discrepancy = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        connection = updated
    while len(connection) > 1 and connection[-1] == 0:
        connection.pop()
    return connection, length


def forney(sequence, locator, length, first_power):
    """Roots and error values, or None when the locator does not hold."""
    roots = [row for row in range(63) if gf64.poly_eval(locator, gf64.alpha(-row)) == 0]
    if length != len(roots):
        return None
    evaluator = [0] * len(sequence)
    for i in range(len(sequence)):
        for k in range(min(i + 1, len(locator))):
            evaluator[i] ^= gf64.mul(locator[k], sequence[i - k])
    derivative = [locator[k] if k % 2 else 0 for k in range(1, len(locator))]
    values = {}
    for row in roots:
        point = gf64.alpha(-row)
        value = gf64.div(gf64.poly_eval(evaluator, point), gf64.poly_eval(derivative, point))
        if first_power == 0:
            value = gf64.mul(value, gf64.alpha(row))
        values[row] = value
    return values


def decode(column, t):
    """The specification's outer decoding: corrections, or None on failure."""
    syndromes = outer_syndromes(column, t)

    # Row 63 is correct
    locator, length = berlekamp_massey(syndromes)
    if length <= t:
        values = forney(syndromes, locator, length, 0)
        if values is not None:
            return values

    # Row 63 is wrong
    locator, length = berlekamp_massey(syndromes[1:])
    if length <= t - 1:
        values = forney(syndromes[1:], locator, length, 1)
        if values is not None:
            last = syndromes[0]
            for value in values.values():
                last ^= value
            if last:
                values[63] = last
            return values
    return None


def decode_solver(column, t):
    """The solver's procedure, which must agree with decode().

    One Berlekamp-Massey run over Z_(2T-1) .. Z_0 gives locators with roots at
    alpha^r. The run over Z_(2T-1) .. Z_1, one step short, stands for the
    second hypothesis and is taken when its length fits in T - 1, because the
    first hypothesis can then hold only with the same corrections. The values
    come from the part H of the product of locator and syndromes above the
    last syndrome: e = X H(X) / Lambda_odd(X), or H(X) / Lambda_odd(X) for the
    second hypothesis.
    """
    syndromes = outer_syndromes(column, t)
    line = [syndromes[i] if i < 2 * t else 0 for i in range(16)] + [0] * 8
    locator = [1] + [0] * 8
    auxiliary = [1] + [0] * 8
    inverse_scale = 1
    length = 0
    iteration = 0

    def window_sum():
        total = 0
        for k in range(9):
            total ^= gf64.mul(locator[k], line[15 + k])
        return total

    second = False
    for step in range(16):
        if step == 15:
            second = length <= t - 1
        if step >= 16 - 2 * t and not second:
            discrepancy = window_sum()
            correction = gf64.mul(discrepancy, inverse_scale)
            update = [1] + [locator[k] ^ gf64.mul(correction, auxiliary[k - 1]) for k in range(1, 9)]
            if discrepancy and 2 * length <= iteration:
                auxiliary = locator
                inverse_scale = gf64.inv(discrepancy)
                length = iteration + 1 - length
            else:
                auxiliary = [0] + auxiliary[:8]
            locator = update
            iteration += 1
        if step < 15:
            line = [0] + line[:23]
        elif second:
            line[15] = 0

    evaluator = []
    for _ in range(9):
        evaluator.append(window_sum())
        line = [0] + line[:23]

    if not second and length > t:
        return None
    values = {}
    for row in range(63):
        point = gf64.alpha(row)
        total = 0
        odd = 0
        for k in range(9):
            term = gf64.mul(locator[k], gf64.power(point, k))
            total ^= term
            if k % 2:
                odd ^= term
        if total == 0:
            values[row] = gf64.div(gf64.poly_eval(evaluator, point), odd) if odd else 0
    if len(values) != length:
        return None
    if second:
        last = syndromes[0]
        for value in values.values():
            last ^= value
        if last:
            values[63] = last
    return values


def codeword(rng, t):
    """Values of a random polynomial of degree below 64 - 2T at every field element."""
    coefficients = [rng.randrange(64) for _ in range(ROWS - 2 * t)]
    column = [gf64.poly_eval(coefficients, gf64.alpha(row)) for row in range(63)]
    column.append(coefficients[0])
    return column


def corrupt(rng, column, rows):
    column = list(column)
    for row in rows:
        column[row] ^= rng.randrange(1, 64)
    return column


def wrong_rows(rng, count, include=(), exclude=()):
    rows = set(include)
    pool = [row for row in range(ROWS) if row not in rows and row not in exclude]
    rows.update(rng.sample(pool, count - len(rows)))
    return sorted(rows)


def syndrome_pattern(rng, t, changes):
    """Wrong symbols in rows 0 to 62 whose Z_j is changes.get(j, 0) for j < 2T.

    The values of q(x) at alpha^r have Z_j = q_((63 - j) mod 63), so the
    coefficients that the syndromes read are set and the others drawn.
    """
    coefficients = [rng.randrange(64) for _ in range(63)]
    for j in range(2 * t):
        coefficients[(63 - j) % 63] = changes.get(j, 0)
    return [gf64.poly_eval(coefficients, gf64.alpha(row)) for row in range(63)] + [0]


def split_over_limit(rng, t, kind, searches):
    """A column that must fail although a locator one longer than allowed splits.

    A few wrong symbols give a short locator, and a change of the last
    syndromes that the run takes lengthens it near its end. The first and
    second kinds run the specification's order, Z_0 or Z_1 first; the reversed
    kind runs Z_(2T-1) first, as the solver does, and reaches T + 1 before
    Z_0, which only the length check then rejects.
    """
    if kind == "reversed":
        wrong, changed, limit = t - 2, (1, 0), t
    else:
        wrong, changed, limit = t - 1, (2 * t - 1,), t if kind == "first" else t - 1
    for _ in range(searches):
        base = corrupt(rng, codeword(rng, t), wrong_rows(rng, wrong, exclude=(63,)))
        changes = {j: rng.randrange(1, 64) for j in changed}
        column = [value ^ error for value, error in zip(base, syndrome_pattern(rng, t, changes))]
        syndromes = outer_syndromes(column, t)
        if kind == "first":
            sequence, sign = syndromes, -1
        elif kind == "second":
            sequence, sign = syndromes[1:], -1
        else:
            sequence, sign = syndromes[::-1], 1
        locator, length = berlekamp_massey(sequence)
        roots = sum(1 for row in range(63) if gf64.poly_eval(locator, gf64.alpha(sign * row)) == 0)
        if length == limit + 1 and roots == length and decode(column, t) is None:
            return column
    return None


def level_cases(rng, level, searches):
    """Named cases of one level, where a pair fills two adjacent frames."""
    t = LEVEL_T[level]
    cases = []

    def single(name, rows):
        cases.append((name, [corrupt(rng, codeword(rng, t), rows)]))

    single("clean", [])
    for count in range(1, t + 1):
        single(f"{count} wrong", wrong_rows(rng, count, exclude=(63,)))
        single(f"{count} wrong", wrong_rows(rng, count, exclude=(63,)))
    single("row 63 alone", [63])
    single("rows 0 and 63", [0, 63])
    single("row 0 among T", wrong_rows(rng, t, include=(0,), exclude=(63,)))
    single("row 63 among T", wrong_rows(rng, t, include=(63,)))
    single("rows 0 and 63 among T", wrong_rows(rng, t, include=(0, 63)))
    single("row 62 among T", wrong_rows(rng, t, include=(62,), exclude=(63,)))
    single("T - 1 without row 63", wrong_rows(rng, t - 1, exclude=(63,)))
    for count in (t + 1, t + 1, t + 2, 2 * t, 2 * t + 1, 40):
        single(f"{count} wrong", wrong_rows(rng, count))
    single("T + 1 with row 63", wrong_rows(rng, t + 1, include=(63,)))

    # Adjacent frames wrong at the same rows
    for count in (t, 1, t - 1):
        include = (63,) if count == t - 1 else ()
        rows = wrong_rows(rng, count, include=include)
        first = corrupt(rng, codeword(rng, t), rows)
        second = corrupt(rng, codeword(rng, t), rows)
        cases.append(("adjacent frames, same rows", [first, second]))

    # Locators one longer than allowed that split, which must fail
    if t < 8:
        for kind in ("first", "second", "reversed"):
            column = split_over_limit(rng, t, kind, searches)
            if column is None:
                sys.exit(f"level {level + 1}: no {kind} locator over its limit in {searches} draws")
            cases.append((f"{kind} locator over its limit", [column]))

    # T + 1 wrong symbols that decode to another codeword, rare at level 1
    for _ in range(searches):
        rows = wrong_rows(rng, t + 1)
        column = corrupt(rng, codeword(rng, t), rows)
        if decode(column, t) is not None:
            cases.append(("T + 1 miscorrected", [column]))
            break
    else:
        print(f"level {level + 1}: no miscorrected T + 1 pattern in {searches} draws")

    print(f"level {level + 1}: {sum(len(columns) for _, columns in cases)} frames of named cases")
    return cases


def filler(rng, t):
    count = rng.choice(list(range(t + 1)) + [t + 1, t + 3])
    return ("random", [corrupt(rng, codeword(rng, t), wrong_rows(rng, count))])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--pages", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--searches", type=int, default=2000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Place each level's cases in its frame slots, pairs never split across pages
    slots = []
    for level, t in enumerate(LEVEL_T):
        frames = []
        for name, columns in level_cases(rng, level, arguments.searches):
            if len(columns) == 2 and len(frames) % 4 == 3:
                filler_name, filler_columns = filler(rng, t)
                frames.append(filler_columns[0] + [filler_name])
            for column in columns:
                frames.append(column + [name])
        needed = arguments.pages * 4
        if len(frames) > needed:
            sys.exit(f"level {level + 1}: {len(frames)} frames need more than {arguments.pages} pages")
        while len(frames) < needed:
            name, columns = filler(rng, t)
            frames.append(columns[0] + [name])
        slots.append(frames)

    symbols = []
    expected = []
    results = []
    tally = {}
    for page in range(arguments.pages):
        for level, t in enumerate(LEVEL_T):
            for frame in range(4):
                entry = slots[level][page * 4 + frame]
                column, name = entry[:ROWS], entry[ROWS]
                values = decode(column, t)
                if values != decode_solver(column, t):
                    sys.exit(f"page {page} level {level + 1} frame {frame}: solver procedure disagrees")
                symbols.extend(column)
                if values is None:
                    expected.extend([0] * ROWS)
                    results.append(0x10)
                    outcome = "fail"
                else:
                    expected.extend(values.get(row, 0) for row in range(ROWS))
                    results.append(len(values))
                    outcome = f"{len(values)} corrected"
                key = (level + 1, name, outcome)
                tally[key] = tally.get(key, 0) + 1

    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    (output / "symbols.hex").write_text("".join(f"{value:02x}\n" for value in symbols))
    (output / "expected.hex").write_text("".join(f"{value:02x}\n" for value in expected))
    (output / "results.hex").write_text("".join(f"{value:02x}\n" for value in results))
    (output / "pages.hex").write_text(f"{arguments.pages:02x}\n")

    for (level, name, outcome), number in sorted(tally.items()):
        print(f"level {level}  {name:28s} {outcome:14s} {number:4d}")
    print(f"wrote {len(results)} solves of {arguments.pages} pages to {output}")


if __name__ == "__main__":
    main()
