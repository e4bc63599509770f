"""GF(2^6) arithmetic with the primitive polynomial x^6 + x + 1."""

PRIMITIVE = 0b1000011
ORDER = 63

EXP = [0] * (2 * ORDER)
LOG = [None] * 64

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= PRIMITIVE
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(64)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest coefficient first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result
