"""Self-checks of the FP32 reference model."""

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from lullaby import fp32  # noqa: E402

MIN_NORMAL = 2.0 ** -126
NAN = fp32.CANONICAL_NAN
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000


def bits(value):
    return fp32.from_float(value)


def float32_of(value):
    """Round a double to binary32, or None where it leaves the normal range."""
    if math.isnan(value) or math.isinf(value):
        return None
    if value != 0.0 and abs(value) <= MIN_NORMAL:
        return None
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None


def random_normal(generator, low=-126, high=127):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low, high) + 127
    fraction = generator.getrandbits(23)
    return (sign << 31) | (exponent << 23) | fraction


def test_simple_values():
    assert fp32.add(bits(1.0), bits(2.0)) == bits(3.0)
    assert fp32.sub(bits(1.0), bits(2.0)) == bits(-1.0)
    assert fp32.mul(bits(1.5), bits(-2.0)) == bits(-3.0)
    assert fp32.add(bits(0.1), bits(0.2)) == bits(0.30000001192092896)
    assert fp32.to_float(fp32.mul(bits(3.0), bits(0.5))) == 1.5


def test_signed_zero_sums():
    assert fp32.add(0x00000000, 0x00000000) == 0x00000000
    assert fp32.add(0x80000000, 0x80000000) == 0x80000000
    assert fp32.add(0x00000000, 0x80000000) == 0x00000000
    assert fp32.add(0x80000000, 0x00000000) == 0x00000000
    assert fp32.sub(0x80000000, 0x00000000) == 0x80000000
    assert fp32.sub(0x00000000, 0x00000000) == 0x00000000
    assert fp32.add(bits(5.0), bits(-5.0)) == 0x00000000
    assert fp32.sub(bits(-5.0), bits(-5.0)) == 0x00000000


def test_subnormal_inputs_are_zero():
    smallest = 0x00000001
    largest = 0x007FFFFF
    assert fp32.add(smallest, smallest) == 0x00000000
    assert fp32.add(smallest | fp32.SIGN_BIT, largest | fp32.SIGN_BIT) == 0x80000000
    assert fp32.add(largest, bits(1.0)) == bits(1.0)
    assert fp32.mul(largest, bits(2.0 ** 100)) == 0x00000000
    assert fp32.mul(largest, bits(-1.0)) == 0x80000000
    assert fp32.mul(smallest, PLUS_INF) == NAN


def test_results_below_normal_range_flush():
    assert fp32.mul(bits(MIN_NORMAL), bits(0.5)) == 0x00000000
    assert fp32.mul(bits(-MIN_NORMAL), bits(0.5)) == 0x80000000
    assert fp32.sub(bits(1.5 * MIN_NORMAL), bits(MIN_NORMAL)) == 0x00000000
    assert fp32.sub(bits(MIN_NORMAL), bits(1.5 * MIN_NORMAL)) == 0x80000000


def test_rounding_up_to_smallest_normal():
    # (1 - 2^-23) * (1 + 2^-23) * 2^-126 lies within half an ulp below 2^-126
    assert fp32.mul(0x3F7FFFFE, 0x00800001) == 0x00800000
    assert fp32.mul(0xBF7FFFFE, 0x00800001) == 0x80800000
    assert fp32.mul(0x3F7FFFFF, 0x00800000) == 0x00000000
    assert fp32.mul(0x00FFFFFF, bits(0.5)) == 0x00000000


def test_nan_and_infinity():
    assert fp32.add(PLUS_INF, MINUS_INF) == NAN
    assert fp32.sub(PLUS_INF, PLUS_INF) == NAN
    assert fp32.add(PLUS_INF, PLUS_INF) == PLUS_INF
    assert fp32.add(MINUS_INF, bits(1e30)) == MINUS_INF
    assert fp32.mul(0x00000000, MINUS_INF) == NAN
    assert fp32.mul(MINUS_INF, bits(-2.0)) == PLUS_INF
    assert fp32.add(0xFFC12345, bits(1.0)) == NAN
    assert fp32.mul(bits(1.0), 0x7F800001) == NAN
    assert fp32.sub(bits(1.0), 0xFFFFFFFF) == NAN


def test_overflow():
    largest = 0x7F7FFFFF
    assert fp32.add(largest, largest) == PLUS_INF
    assert fp32.mul(largest | fp32.SIGN_BIT, bits(2.0)) == MINUS_INF
    # Half an ulp above the largest value is a tie to even, which overflows
    assert fp32.add(largest, 0x73000000) == PLUS_INF
    assert fp32.add(largest, 0x72FFFFFF) == largest


def test_ties_to_even():
    assert fp32.add(bits(1.0), bits(2.0 ** -24)) == bits(1.0)
    assert fp32.add(0x3F800001, bits(2.0 ** -24)) == 0x3F800002
    assert fp32.add(bits(1.0), 0x33800001) == 0x3F800001
    assert fp32.sub(bits(1.0), bits(2.0 ** -25)) == bits(1.0)


def test_random_against_python_floats():
    generator = random.Random(1)
    checked = 0
    for _ in range(20000):
        a = random_normal(generator)
        if generator.random() < 0.5:
            b = random_normal(generator)
        else:
            near = ((a >> 23) & 0xFF) + generator.randint(-2, 2)
            near = min(max(near, 1), 254)
            b = (generator.getrandbits(1) << 31) | (near << 23) | generator.getrandbits(23)
        x = fp32.to_float(a)
        y = fp32.to_float(b)
        # binary64 holds the product exactly, and its sum rounds once more
        # to binary32 without a double-rounding error
        for operation, expected in ((fp32.add, x + y), (fp32.sub, x - y), (fp32.mul, x * y)):
            reference = float32_of(expected)
            if reference is None:
                continue
            assert operation(a, b) == reference, (operation.__name__, hex(a), hex(b))
            checked += 1
    assert checked > 50000


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
