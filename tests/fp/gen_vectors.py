#!/usr/bin/env python3
"""Write the FP32 unit test vectors from the reference model.

Each line holds four hex words: operand a, operand b, the operation
(0 add, 1 subtract, 2 multiply) and the expected result.
"""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from lullaby import fp32  # noqa: E402

ADD = 0
SUBTRACT = 1
MULTIPLY = 2

RANDOM_PER_UNIT = 24000


def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(generator, low=1, high=254):
    return pattern(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def class_examples():
    """Two or more patterns of every operand class, of both signs."""
    magnitudes = [
        0x00000000,
        0x00000001,
        0x00400000,
        0x007FFFFF,
        0x00800000,
        0x3F800000,
        0x3FC00001,
        0x7F7FFFFF,
        0x7F800000,
        0x7F800001,
        0x7FC00000,
        0x7FFFFFFF,
    ]
    examples = []
    for magnitude in magnitudes:
        examples.append(magnitude)
        examples.append(magnitude | fp32.SIGN_BIT)
    return examples


def directed_add():
    vectors = []

    # Every class pair, both operations
    for a in class_examples():
        for b in class_examples():
            vectors.append((a, b, ADD))
            vectors.append((a, b, SUBTRACT))

    # Ties at the rounding point, both ways
    for fraction in (0x000000, 0x000001, 0x000002, 0x7FFFFE, 0x7FFFFF, 0x2AAAAB):
        for exponent in (1, 2, 100, 127, 200, 253, 254):
            a = pattern(0, exponent, fraction)
            for distance in (24, 25, 26):
                if exponent - distance >= 1:
                    half = pattern(0, exponent - distance, 0)
                    vectors.append((a, half, ADD))
                    vectors.append((a, half, SUBTRACT))
                    vectors.append((a, half | 1, ADD))
                    vectors.append((a, half | 1, SUBTRACT))
                    vectors.append((a, pattern(0, exponent - distance + 1, 0x7FFFFF), SUBTRACT))

    # Overflow edge
    largest = 0x7F7FFFFF
    for b in (largest, 0x73000000, 0x72FFFFFF, 0x73000001, 0x7E800000, 0x7F000000):
        vectors.append((largest, b, ADD))
        vectors.append((largest | fp32.SIGN_BIT, b, SUBTRACT))
        vectors.append((largest, b | fp32.SIGN_BIT, SUBTRACT))

    # Results near the smallest normal
    for a_fraction in (0x000000, 0x000001, 0x400000, 0x7FFFFF):
        for b_fraction in (0x000000, 0x000001, 0x3FFFFF, 0x7FFFFF):
            for a_exponent in (1, 2, 3):
                for b_exponent in (1, 2):
                    a = pattern(0, a_exponent, a_fraction)
                    b = pattern(0, b_exponent, b_fraction)
                    vectors.append((a, b, SUBTRACT))
                    vectors.append((b, a, SUBTRACT))
                    vectors.append((a | fp32.SIGN_BIT, b, ADD))

    # Exact cancellation and one-bit differences
    for a in (0x3F800000, 0x3F800001, 0x00800000, 0x7F7FFFFF, 0x4B7FFFFF):
        vectors.append((a, a, SUBTRACT))
        vectors.append((a | fp32.SIGN_BIT, a, ADD))
        vectors.append((a, a ^ 1, SUBTRACT))
        vectors.append((a | fp32.SIGN_BIT, a | fp32.SIGN_BIT, SUBTRACT))

    return vectors


def random_add(generator, count):
    vectors = []
    while len(vectors) < count:
        kind = generator.random()
        if kind < 0.25:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        elif kind < 0.5:
            a = random_normal(generator)
            b = random_normal(generator)
        elif kind < 0.75:
            # Exponents within the alignment range
            a = random_normal(generator)
            exponent = ((a >> 23) & 0xFF) + generator.randint(-28, 28)
            b = pattern(generator.getrandbits(1), min(max(exponent, 1), 254), generator.getrandbits(23))
        elif kind < 0.9:
            # Near-equal exponents, where the result can lose many bits
            a = random_normal(generator)
            exponent = ((a >> 23) & 0xFF) + generator.randint(-1, 1)
            b = pattern(generator.getrandbits(1), min(max(exponent, 1), 254), generator.getrandbits(23))
        else:
            # Near-equal magnitudes
            a = random_normal(generator)
            b = (a ^ generator.getrandbits(generator.randint(1, 23))) ^ (generator.getrandbits(1) << 31)
        vectors.append((a, b, generator.choice((ADD, SUBTRACT))))
    return vectors


def significand_product(a, b):
    return ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)


def is_tie(product):
    drop = product.bit_length() - 24
    return (product & ((1 << drop) - 1)) == 1 << (drop - 1)


def directed_mul(generator):
    vectors = []

    # Every class pair
    for a in class_examples():
        for b in class_examples():
            vectors.append((a, b, MULTIPLY))

    # Ties at the rounding point, from significands with few bits set
    ties = 0
    while ties < 400:
        a = pattern(generator.getrandbits(1), generator.randint(64, 190), generator.getrandbits(12) << 11)
        b = pattern(generator.getrandbits(1), generator.randint(64, 190), generator.getrandbits(13) << 10)
        if is_tie(significand_product(a, b)):
            vectors.append((a, b, MULTIPLY))
            ties += 1

    # Overflow edge
    for a_exponent in range(190, 255, 3):
        for shift in (-2, -1, 0, 1):
            b_exponent = 254 + 127 - a_exponent + shift
            if 1 <= b_exponent <= 254:
                for fractions in ((0x7FFFFF, 0x000001), (0x7FFFFF, 0x000000), (0x000000, 0x000000), (0x7FFFFF, 0x7FFFFF)):
                    a = pattern(0, a_exponent, fractions[0])
                    b = pattern(1, b_exponent, fractions[1])
                    vectors.append((a, b, MULTIPLY))

    # Results near the smallest normal, including a round up to it
    vectors.append((0x3F7FFFFE, 0x00800001, MULTIPLY))
    vectors.append((0x3F7FFFFF, 0x00800000, MULTIPLY))
    vectors.append((0x3F000000, 0x00800000, MULTIPLY))
    vectors.append((0x3F000000, 0x00FFFFFF, MULTIPLY))
    for a_exponent in range(1, 127, 5):
        for shift in (-1, 0, 1):
            b_exponent = 1 + 127 - a_exponent + shift
            if 1 <= b_exponent <= 254:
                for fractions in ((0x7FFFFF, 0x000001), (0x7FFFFE, 0x000001), (0x000000, 0x000000), (0x7FFFFF, 0x7FFFFF)):
                    a = pattern(1, a_exponent, fractions[0])
                    b = pattern(0, b_exponent, fractions[1])
                    vectors.append((a, b, MULTIPLY))
                    vectors.append((b, a, MULTIPLY))

    return vectors


def random_mul(generator, count):
    vectors = []
    while len(vectors) < count:
        kind = generator.random()
        if kind < 0.3:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        elif kind < 0.7:
            a = random_normal(generator, 64, 190)
            b = random_normal(generator, 64, 190)
        elif kind < 0.85:
            # Product exponents near the top of the range
            a = random_normal(generator, 128, 254)
            exponent = 254 + 127 - ((a >> 23) & 0xFF) + generator.randint(-3, 2)
            b = pattern(generator.getrandbits(1), min(max(exponent, 1), 254), generator.getrandbits(23))
        else:
            # Product exponents near the bottom of the range
            a = random_normal(generator, 1, 127)
            exponent = 1 + 127 - ((a >> 23) & 0xFF) + generator.randint(-2, 3)
            b = pattern(generator.getrandbits(1), min(max(exponent, 1), 254), generator.getrandbits(23))
        vectors.append((a, b, MULTIPLY))
    return vectors


def expected(a, b, operation):
    if operation == ADD:
        return fp32.add(a, b)
    if operation == SUBTRACT:
        return fp32.sub(a, b)
    return fp32.mul(a, b)


def write(path, vectors, seed):
    with open(path, "w") as output:
        output.write(f"// Generated by tests/fp/gen_vectors.py --seed {seed} from model/lullaby/fp32.py, do not edit\n")
        for a, b, operation in vectors:
            output.write(f"{a:08x} {b:08x} {operation:08x} {expected(a, b, operation):08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    add_vectors = directed_add() + random_add(generator, RANDOM_PER_UNIT)
    mul_vectors = directed_mul(generator) + random_mul(generator, RANDOM_PER_UNIT)

    write(os.path.join(arguments.out, "fp_add.mem"), add_vectors, arguments.seed)
    write(os.path.join(arguments.out, "fp_mul.mem"), mul_vectors, arguments.seed)
    print(f"fp_add.mem: {len(add_vectors)} vectors, fp_mul.mem: {len(mul_vectors)} vectors")


if __name__ == "__main__":
    main()
