"""GF(2^8) arithmetic with field polynomial x^8+x^4+x^3+x^2+1 (0x11D), alpha = 0x02."""

POLY = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLY
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def add(a, b):
    return a ^ b


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]
