"""PE instruction set: field layout, encoding and decoding of the 64-bit word.

The layout is the one of the interface specification, section "Instruction
format". An instruction is held as one of the frozen dataclasses below
(Compute, Loop, Jump, Halt, Nop). encode() packs one into an int and decode()
unpacks an int.

Choices where the specification is silent:

* A sequencer form decodes only its own fields. encode() writes every other
  bit as 0, so decode(encode(i)) == i always holds, and encode(decode(w)) == w
  holds for every word whose unused bits are 0.
* Kinds 5 to 7 decode to Nop with their kind kept, so that they round-trip.
"""

from dataclasses import dataclass

RF_DEPTH = 16
PROGRAM_WORDS = 512

# Words of a data SRAM: LINE_WORDS of the RTL, 512 in the base and 1024 in
# the long-line derivative
DMEM_WORDS = 512
LINE_WORDS_CHOICES = (512, 1024)

KIND_COMPUTE = 0
KIND_LOOP0 = 1
KIND_LOOP1 = 2
KIND_JUMP = 3
KIND_HALT = 4

# Operand source codes
SRC_X = 24
SRC_Y = 25
SRC_D0 = 26
SRC_D1 = 27
SRC_ZERO = 28
SRC_ONE = 29
SRC_MINUS_ONE = 30
SRC_HALF = 31
CONSTANTS = {
    SRC_ZERO: 0x00000000,
    SRC_ONE: 0x3F800000,
    SRC_MINUS_ONE: 0xBF800000,
    SRC_HALF: 0x3F000000,
}

# Destination code that writes no register at any RF_DEPTH up to 24
NO_DST = 31

# Data SRAM operations
D_NONE = 0
D_READ = 1
D_WRITE_ADD = 2
D_WRITE_MUL = 3


@dataclass(frozen=True)
class Compute:
    add_en: bool = False
    add_sub: bool = False
    add_dst: int = 0
    add_a: int = 0
    add_b: int = 0
    mul_en: bool = False
    mul_dst: int = 0
    mul_a: int = 0
    mul_b: int = 0
    pop_x: bool = False
    pop_y: bool = False
    push_x: bool = False
    push_x_mul: bool = False
    push_y: bool = False
    push_y_mul: bool = False
    d0_op: int = D_NONE
    d1_op: int = D_NONE
    d0_inc: bool = False
    d1_inc: bool = False
    d0_off: int = 0
    d1_off: int = 0


@dataclass(frozen=True)
class Loop:
    level: int
    end: int
    count: int


@dataclass(frozen=True)
class Jump:
    target: int


@dataclass(frozen=True)
class Halt:
    pass


@dataclass(frozen=True)
class Nop:
    kind: int = 5


# name: (high bit, low bit)
COMPUTE_FIELDS = {
    "add_en": (60, 60),
    "add_sub": (59, 59),
    "add_dst": (58, 54),
    "add_a": (53, 49),
    "add_b": (48, 44),
    "mul_en": (43, 43),
    "mul_dst": (42, 38),
    "mul_a": (37, 33),
    "mul_b": (32, 28),
    "pop_x": (27, 27),
    "pop_y": (26, 26),
    "push_x": (25, 25),
    "push_x_mul": (24, 24),
    "push_y": (23, 23),
    "push_y_mul": (22, 22),
    "d0_op": (21, 20),
    "d1_op": (19, 18),
    "d0_inc": (17, 17),
    "d1_inc": (16, 16),
    "d0_off": (15, 10),
    "d1_off": (9, 4),
}
KIND_FIELD = (63, 61)
END_FIELD = (24, 16)
COUNT_FIELD = (15, 0)
TARGET_FIELD = (24, 16)


def _put(word, field, value):
    high, low = field
    width = high - low + 1
    value = int(value)
    if value < 0 or value >> width:
        raise ValueError(f"value {value} does not fit bits {high}:{low}")
    return word | (value << low)


def _get(word, field):
    high, low = field
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def encode(instruction):
    """Return the 64-bit word of an instruction."""
    if isinstance(instruction, Compute):
        word = _put(0, KIND_FIELD, KIND_COMPUTE)
        for name, field in COMPUTE_FIELDS.items():
            word = _put(word, field, getattr(instruction, name))
        return word
    if isinstance(instruction, Loop):
        if instruction.level not in (0, 1):
            raise ValueError(f"loop level {instruction.level}")
        word = _put(0, KIND_FIELD, KIND_LOOP0 + instruction.level)
        word = _put(word, END_FIELD, instruction.end)
        return _put(word, COUNT_FIELD, instruction.count)
    if isinstance(instruction, Jump):
        word = _put(0, KIND_FIELD, KIND_JUMP)
        return _put(word, TARGET_FIELD, instruction.target)
    if isinstance(instruction, Halt):
        return _put(0, KIND_FIELD, KIND_HALT)
    if isinstance(instruction, Nop):
        if instruction.kind not in (5, 6, 7):
            raise ValueError(f"no-operation kind {instruction.kind}")
        return _put(0, KIND_FIELD, instruction.kind)
    raise TypeError(f"not an instruction: {instruction!r}")


def decode(word):
    """Return the instruction held in a 64-bit word."""
    if word < 0 or word >> 64:
        raise ValueError(f"not a 64-bit word: {word:#x}")
    kind = _get(word, KIND_FIELD)
    if kind == KIND_COMPUTE:
        values = {}
        for name, field in COMPUTE_FIELDS.items():
            value = _get(word, field)
            if field[0] == field[1]:
                value = bool(value)
            values[name] = value
        return Compute(**values)
    if kind in (KIND_LOOP0, KIND_LOOP1):
        return Loop(kind - KIND_LOOP0, _get(word, END_FIELD), _get(word, COUNT_FIELD))
    if kind == KIND_JUMP:
        return Jump(_get(word, TARGET_FIELD))
    if kind == KIND_HALT:
        return Halt()
    return Nop(kind)


def operand_name(code):
    """Return the assembler name of an operand source code."""
    names = {
        SRC_X: "x",
        SRC_Y: "y",
        SRC_D0: "d0",
        SRC_D1: "d1",
        SRC_ZERO: "0.0",
        SRC_ONE: "1.0",
        SRC_MINUS_ONE: "-1.0",
        SRC_HALF: "0.5",
    }
    if code in names:
        return names[code]
    if 0 <= code < SRC_X:
        return f"r{code}"
    raise ValueError(f"operand code {code}")
