"""FP32 add, subtract and multiply as the PE's units compute them.

Values are 32-bit binary32 patterns held in Python ints. The arithmetic is
exact integer arithmetic followed by one rounding to nearest even, with the
flush-to-zero and NaN rules of the interface specification, section
"FP32 arithmetic".
"""

import struct

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
POSITIVE_INFINITY = 0x7F800000

_EXPONENT_MASK = 0xFF
_FRACTION_MASK = 0x7FFFFF
_HIDDEN_BIT = 0x800000


def _unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & _EXPONENT_MASK
    fraction = bits & _FRACTION_MASK
    return sign, exponent, fraction


def _is_nan(exponent, fraction):
    return exponent == _EXPONENT_MASK and fraction != 0


def _is_infinity(exponent, fraction):
    return exponent == _EXPONENT_MASK and fraction == 0


def _signed_zero(sign):
    return sign << 31


def _signed_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _round(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to a binary32 pattern.

    magnitude is a positive integer. The significand is rounded to 24 bits
    with an unbounded exponent first, and only then checked for flush and
    overflow.
    """
    width = magnitude.bit_length()
    if width > 24:
        drop = width - 24
        kept = magnitude >> drop
        remainder = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            drop += 1
        scale += drop
    else:
        kept = magnitude << (24 - width)
        scale -= 24 - width

    # kept is now 1.f scaled by 2**23, so the biased exponent is scale + 150
    biased = scale + 150
    if biased < 1:
        return _signed_zero(sign)
    if biased >= _EXPONENT_MASK:
        return _signed_infinity(sign)
    return (sign << 31) | (biased << 23) | (kept & _FRACTION_MASK)


def add(a, b):
    """Return a + b."""
    sign_a, exponent_a, fraction_a = _unpack(a)
    sign_b, exponent_b, fraction_b = _unpack(b)

    # NaN and infinity
    if _is_nan(exponent_a, fraction_a) or _is_nan(exponent_b, fraction_b):
        return CANONICAL_NAN
    infinite_a = _is_infinity(exponent_a, fraction_a)
    infinite_b = _is_infinity(exponent_b, fraction_b)
    if infinite_a and infinite_b:
        if sign_a != sign_b:
            return CANONICAL_NAN
        return _signed_infinity(sign_a)
    if infinite_a:
        return _signed_infinity(sign_a)
    if infinite_b:
        return _signed_infinity(sign_b)

    # Subnormal inputs count as zero of their sign
    value_a = 0
    if exponent_a != 0:
        value_a = (_HIDDEN_BIT | fraction_a) << (exponent_a - 1)
    value_b = 0
    if exponent_b != 0:
        value_b = (_HIDDEN_BIT | fraction_b) << (exponent_b - 1)
    if sign_a:
        value_a = -value_a
    if sign_b:
        value_b = -value_b

    # Exact sum in units of 2**-149
    total = value_a + value_b
    if total == 0:
        return _signed_zero(sign_a & sign_b)
    sign = 1 if total < 0 else 0
    return _round(sign, abs(total), -149)


def sub(a, b):
    """Return a - b, which is a + (-b)."""
    return add(a, b ^ SIGN_BIT)


def mul(a, b):
    """Return a * b."""
    sign_a, exponent_a, fraction_a = _unpack(a)
    sign_b, exponent_b, fraction_b = _unpack(b)
    sign = sign_a ^ sign_b

    # NaN, infinity and zero
    if _is_nan(exponent_a, fraction_a) or _is_nan(exponent_b, fraction_b):
        return CANONICAL_NAN
    infinite_a = _is_infinity(exponent_a, fraction_a)
    infinite_b = _is_infinity(exponent_b, fraction_b)
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if (infinite_a and zero_b) or (zero_a and infinite_b):
        return CANONICAL_NAN
    if infinite_a or infinite_b:
        return _signed_infinity(sign)
    if zero_a or zero_b:
        return _signed_zero(sign)

    # Exact product, scaled by 2**(exponent_a + exponent_b - 300)
    product = (_HIDDEN_BIT | fraction_a) * (_HIDDEN_BIT | fraction_b)
    return _round(sign, product, exponent_a + exponent_b - 300)


def from_float(value):
    """Return the binary32 pattern nearest to a Python float."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    """Return the Python float that a binary32 pattern holds."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]
