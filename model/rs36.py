"""RS(36,32) encoder and t = 2 decoder over GF(2^8), bit-exact with the RTL.

Symbol j of the 288-bit codeword is bits [8j+7:8j] and the coefficient of
x^(35-j), so symbols 0..31 carry the data and 32..35 the check bytes. The
decoder uses the Peterson solution for two errors, a Chien search restricted
to the 36 valid positions, and the closed-form error values for b = 0.
"""

import gf256

N = 36
K = 32
NSYM = N - K

VERDICT_NONE = 0
VERDICT_ONE = 1
VERDICT_TWO = 2
VERDICT_UNCORRECTABLE = 3


def _generator():
    poly = [1]
    for i in range(NSYM):
        root = gf256.alpha_power(i)
        product = [0] * (len(poly) + 1)
        for k, coefficient in enumerate(poly):
            product[k] ^= coefficient
            product[k + 1] ^= gf256.mul(coefficient, root)
        poly = product
    return poly


# highest degree first: 01 0F 36 78 40
GENERATOR = _generator()


def symbols_from_int(word, count=N):
    return [(word >> (8 * j)) & 0xFF for j in range(count)]


def int_from_symbols(symbols):
    word = 0
    for j, symbol in enumerate(symbols):
        word |= (symbol & 0xFF) << (8 * j)
    return word


def locator(j):
    return gf256.alpha_power(N - 1 - j)


def encode_symbols(data):
    if len(data) != K:
        raise ValueError("expected 32 data symbols")

    # long division of data * x^4 by the generator
    remainder = list(data) + [0] * NSYM
    for k in range(K):
        factor = remainder[k]
        if factor:
            for m in range(1, len(GENERATOR)):
                remainder[k + m] ^= gf256.mul(GENERATOR[m], factor)
    return list(data) + remainder[K:]


def encode(data_word):
    return int_from_symbols(encode_symbols(symbols_from_int(data_word, K)))


def syndromes_of_symbols(symbols):
    result = []
    for i in range(NSYM):
        root = gf256.alpha_power(i)
        total = 0
        # Horner from symbol 0 (highest power) down to symbol 35
        for symbol in symbols:
            total = gf256.mul(total, root) ^ symbol
        result.append(total)
    return result


def syndromes(codeword):
    return syndromes_of_symbols(symbols_from_int(codeword))


class Result:
    def __init__(self, verdict, positions, values, corrected, syndromes):
        self.verdict = verdict
        self.positions = positions
        self.values = values
        self.corrected = corrected
        self.syndromes = syndromes

    def __repr__(self):
        return "Result(verdict=%d, positions=%r, values=%r)" % (
            self.verdict, self.positions, ["%02X" % v for v in self.values])


def _uncorrectable(codeword, synd):
    return Result(VERDICT_UNCORRECTABLE, [], [], codeword, synd)


def decode(codeword):
    synd = syndromes(codeword)
    s0, s1, s2, s3 = synd
    mul = gf256.mul

    if not any(synd):
        return Result(VERDICT_NONE, [], [], codeword, synd)

    det = mul(s1, s1) ^ mul(s0, s2)
    if det:
        lambda1 = gf256.div(mul(s1, s2) ^ mul(s0, s3), det)
        lambda2 = gf256.div(mul(s2, s2) ^ mul(s1, s3), det)
        degree = 2
    elif s0 and s1 and mul(s2, s2) == mul(s1, s3):
        lambda1 = gf256.div(s1, s0)
        lambda2 = 0
        degree = 1
    else:
        return _uncorrectable(codeword, synd)

    # Chien search: Lambda(x) = 1 + L1 x + L2 x^2 has roots at X^-1
    positions = []
    for j in range(N):
        x_inverse = gf256.inv(locator(j))
        value = 1 ^ mul(lambda1, x_inverse) ^ mul(lambda2, mul(x_inverse, x_inverse))
        if value == 0:
            positions.append(j)
    if len(positions) != degree:
        return _uncorrectable(codeword, synd)

    if degree == 1:
        values = [s0]
    else:
        x1 = locator(positions[0])
        x2 = locator(positions[1])
        y1 = gf256.div(s1 ^ mul(s0, x2), x1 ^ x2)
        values = [y1, s0 ^ y1]

    corrected = codeword
    for j, value in zip(positions, values):
        corrected ^= value << (8 * j)
    return Result(degree, positions, values, corrected, synd)
