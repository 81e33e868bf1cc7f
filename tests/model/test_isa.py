import random

from lullaby import isa


def test_compute_round_trip():
    generator = random.Random(7)
    for _ in range(2000):
        word = generator.getrandbits(61) & ~0xF
        assert isa.encode(isa.decode(word)) == word


def test_sequencer_round_trip():
    for instruction in (
        isa.Loop(0, 511, 0),
        isa.Loop(1, 3, 0xFFFF),
        isa.Jump(257),
        isa.Halt(),
        isa.Nop(5),
        isa.Nop(7),
    ):
        assert isa.decode(isa.encode(instruction)) == instruction


def test_field_positions():
    assert isa.encode(isa.Compute(add_en=True)) == 1 << 60
    assert isa.encode(isa.Compute(add_sub=True)) == 1 << 59
    assert isa.encode(isa.Compute(add_dst=31)) == 31 << 54
    assert isa.encode(isa.Compute(add_a=31, add_b=1)) == (31 << 49) | (1 << 44)
    assert isa.encode(isa.Compute(mul_en=True, mul_dst=2)) == (1 << 43) | (2 << 38)
    assert isa.encode(isa.Compute(mul_a=31, mul_b=31)) == (31 << 33) | (31 << 28)
    assert isa.encode(isa.Compute(pop_x=True, pop_y=True)) == 0b11 << 26
    assert isa.encode(isa.Compute(push_x=True, push_x_mul=True)) == 0b11 << 24
    assert isa.encode(isa.Compute(push_y=True, push_y_mul=True)) == 0b11 << 22
    assert isa.encode(isa.Compute(d0_op=3, d1_op=1)) == (3 << 20) | (1 << 18)
    assert isa.encode(isa.Compute(d0_inc=True, d1_inc=True)) == 0b11 << 16
    assert isa.encode(isa.Compute(d0_off=63, d1_off=1)) == (63 << 10) | (1 << 4)
    assert isa.encode(isa.Loop(1, 0x1FF, 0x1234)) == (2 << 61) | (0x1FF << 16) | 0x1234
    assert isa.encode(isa.Jump(5)) == (3 << 61) | (5 << 16)
    assert isa.encode(isa.Halt()) == 4 << 61


def test_empty_compute_is_zero():
    assert isa.encode(isa.Compute()) == 0
    assert isa.decode(0) == isa.Compute()


def test_sequencer_ignores_other_bits():
    assert isa.decode((1 << 61) | (9 << 16) | 4 | (1 << 40)) == isa.Loop(0, 9, 4)
    assert isa.decode((4 << 61) | 0xFFFF) == isa.Halt()


def test_field_overflow_rejected():
    for instruction in (isa.Compute(d0_off=64), isa.Loop(0, 512, 0), isa.Loop(0, 4, 1 << 16)):
        try:
            isa.encode(instruction)
        except ValueError:
            continue
        raise AssertionError(f"{instruction} was encoded")


def test_operand_names():
    assert isa.operand_name(0) == "r0"
    assert isa.operand_name(23) == "r23"
    assert [isa.operand_name(code) for code in range(24, 32)] == [
        "x", "y", "d0", "d1", "0.0", "1.0", "-1.0", "0.5",
    ]
    assert isa.CONSTANTS[isa.SRC_ONE] == 0x3F800000
    assert isa.CONSTANTS[isa.SRC_MINUS_ONE] == 0xBF800000
    assert isa.CONSTANTS[isa.SRC_HALF] == 0x3F000000
