"""Assembler for the PE program.

A program is plain text with one instruction a line. The instruction at line
n of the output list is program word n, so the first instruction is the one
that runs after START.

Compute lines
-------------

A compute instruction is a list of parts separated by ``;``, in any order,
each part at most once::

    add r3, x, d0 ; mul r4, y, r1 ; pop x ; push y mul ; d0 read +2 inc

=================================  ==========================================
Part                               Meaning
=================================  ==========================================
``add D, A, B``                    Issue an add, D = A + B
``sub D, A, B``                    Issue an add with ``add_sub``, D = A - B
``mul D, A, B``                    Issue a multiply, D = A * B
``pop x``, ``pop y``               Pop a queue in I (``pop x, y`` pops both)
``push x [add|mul]``               Push the adder's or the multiplier's
                                   result to the X link in W
``push y [add|mul]``               The same for the Y link
``d0 read [+N] [inc]``             Read data SRAM 0 at pointer + N into D0
``d0 write add|mul [+N] [inc]``    Write a unit's result at pointer + N in W
``d0 inc``                         Step the pointer with no access
``d1 ...``                         The same for data SRAM 1
``nop``                            Nothing (an empty compute word, 0)
=================================  ==========================================

D is a register ``r0`` to ``r(RF_DEPTH - 1)``, or ``-`` to write no register
(the pushed or stored result is still there). A and B are registers, ``x``
and ``y`` (queue heads), ``d0`` and ``d1``, or one of the constants ``0.0``,
``1.0``, ``-1.0`` and ``0.5``. N is an offset of 0 to 63 and is 0 when left
out. ``push x`` with no unit takes the only unit that the line issues.

Sequencer lines
---------------

=====================================  ======================================
Line                                   Meaning
=====================================  ======================================
``loop0 end=E count=C``                Inner loop over the next instruction
                                       to E, C times (0 for ever)
``loop1 end=E count=C``                Outer loop, alike
``jump T``                             Two delay slots, then T
``halt``                               Stop, the next two do not issue
=====================================  ======================================

E and T are labels or addresses, C is 0 to 65535.

Labels and comments
-------------------

``name:`` at the start of a line labels the next instruction and may stand
alone on its line. A label is a letter or ``_`` followed by letters, digits,
``_`` or ``.``. Everything from ``#`` to the end of the line is a comment.
Numbers are decimal or ``0x`` hexadecimal, and case does not matter anywhere.

Checks
------

The assembler stops with AsmError, naming the line, on anything it cannot
read and on these faults: a register at or above RF_DEPTH, a push or SRAM
write of a unit that the line does not issue, a loop whose end is below its
own address plus 3, and a program longer than 512 words. A queue head read
without a pop is accepted, since it is legal when the program knows that the
queue holds a word.

Example
-------

A PE that adds word 0 of its data SRAM 1 to every X word and passes Y on::

        d1 read
        nop
        loop0 end=last count=0
        add -, x, d1 ; mul -, y, 1.0 ; pop x, y ; push x add ; push y mul
        nop
    last: nop
"""

import re

from . import isa

_LABEL = re.compile(r"^([A-Za-z_][A-Za-z0-9_.]*):")
_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_.]*$")

_CONSTANT_NAMES = {
    "0.0": isa.SRC_ZERO,
    "0": isa.SRC_ZERO,
    "+0.0": isa.SRC_ZERO,
    "1.0": isa.SRC_ONE,
    "+1.0": isa.SRC_ONE,
    "-1.0": isa.SRC_MINUS_ONE,
    "0.5": isa.SRC_HALF,
    "+0.5": isa.SRC_HALF,
}

_SOURCE_NAMES = {"x": isa.SRC_X, "y": isa.SRC_Y, "d0": isa.SRC_D0, "d1": isa.SRC_D1}


class AsmError(ValueError):
    def __init__(self, line_number, message):
        super().__init__(f"line {line_number}: {message}")
        self.line_number = line_number


def _number(text):
    try:
        return int(text, 0)
    except ValueError:
        return None


def _register(text, rf_depth):
    match = re.fullmatch(r"r(\d+)", text)
    if not match:
        return None
    index = int(match.group(1))
    if index >= rf_depth:
        raise ValueError(f"register {text} is not below RF_DEPTH {rf_depth}")
    return index


def _source(text, rf_depth):
    text = text.strip().lower()
    index = _register(text, rf_depth)
    if index is not None:
        return index
    if text in _SOURCE_NAMES:
        return _SOURCE_NAMES[text]
    if text in _CONSTANT_NAMES:
        return _CONSTANT_NAMES[text]
    raise ValueError(f"unknown operand '{text}'")


def _destination(text, rf_depth):
    text = text.strip().lower()
    if text == "-":
        return isa.NO_DST
    index = _register(text, rf_depth)
    if index is None:
        raise ValueError(f"destination '{text}' is not a register or '-'")
    return index


def _unit_operation(fields, words, rf_depth, unit):
    operands = [part.strip() for part in " ".join(words[1:]).split(",")]
    if len(operands) != 3:
        raise ValueError(f"'{words[0]}' takes a destination and two operands")
    if f"{unit}_en" in fields:
        raise ValueError(f"two {'adds' if unit == 'add' else 'multiplies'} in one instruction")
    fields[f"{unit}_en"] = True
    fields[f"{unit}_dst"] = _destination(operands[0], rf_depth)
    fields[f"{unit}_a"] = _source(operands[1], rf_depth)
    fields[f"{unit}_b"] = _source(operands[2], rf_depth)
    if unit == "add":
        fields["add_sub"] = words[0] == "sub"


def _memory_operation(fields, words, sram):
    if f"{sram}_op" in fields:
        raise ValueError(f"two '{sram}' parts in one instruction")
    rest = words[1:]
    operation = isa.D_NONE
    unit_given = None
    if rest and rest[0] == "read":
        operation = isa.D_READ
        rest = rest[1:]
    elif rest and rest[0] == "write":
        if len(rest) < 2 or rest[1] not in ("add", "mul"):
            raise ValueError(f"'{sram} write' needs 'add' or 'mul'")
        operation = isa.D_WRITE_ADD if rest[1] == "add" else isa.D_WRITE_MUL
        unit_given = rest[1]
        rest = rest[2:]
    offset = 0
    step = False
    for word in rest:
        if word == "inc":
            step = True
        elif word.startswith("+") and _number(word[1:]) is not None:
            offset = _number(word[1:])
        elif _number(word) is not None:
            offset = _number(word)
        else:
            raise ValueError(f"unknown word '{word}' in '{sram}' part")
    if not 0 <= offset <= 63:
        raise ValueError(f"offset {offset} is outside 0 to 63")
    if operation == isa.D_NONE and not step:
        raise ValueError(f"'{sram}' part does nothing")
    fields[f"{sram}_op"] = operation
    fields[f"{sram}_off"] = offset
    fields[f"{sram}_inc"] = step
    if unit_given:
        fields.setdefault("_writes", []).append((sram, unit_given))


def _pop(fields, words):
    queues = [word.strip() for word in " ".join(words[1:]).split(",") if word.strip()]
    if not queues:
        raise ValueError("'pop' needs x or y")
    for queue in queues:
        if queue not in ("x", "y"):
            raise ValueError(f"cannot pop '{queue}'")
        if f"pop_{queue}" in fields:
            raise ValueError(f"'{queue}' popped twice")
        fields[f"pop_{queue}"] = True


def _push(fields, words):
    if len(words) not in (2, 3) or words[1] not in ("x", "y"):
        raise ValueError("'push' takes x or y and an optional add or mul")
    queue = words[1]
    if f"push_{queue}" in fields:
        raise ValueError(f"'{queue}' pushed twice")
    unit = words[2] if len(words) == 3 else None
    if unit not in (None, "add", "mul"):
        raise ValueError(f"unknown unit '{unit}'")
    fields[f"push_{queue}"] = True
    fields.setdefault("_pushes", []).append((queue, unit))


def _compute(text, rf_depth):
    fields = {}
    for part in text.split(";"):
        words = part.strip().lower().split()
        if not words:
            raise ValueError("empty part")
        head = words[0]
        if head in ("add", "sub"):
            _unit_operation(fields, words, rf_depth, "add")
        elif head == "mul":
            _unit_operation(fields, words, rf_depth, "mul")
        elif head == "pop":
            _pop(fields, words)
        elif head == "push":
            _push(fields, words)
        elif head in ("d0", "d1"):
            _memory_operation(fields, words, head)
        elif head == "nop" and len(words) == 1:
            continue
        else:
            raise ValueError(f"unknown part '{part.strip()}'")

    enabled = [unit for unit in ("add", "mul") if fields.get(f"{unit}_en")]
    for queue, unit in fields.pop("_pushes", []):
        if unit is None:
            if len(enabled) != 1:
                raise ValueError(f"'push {queue}' must name add or mul here")
            unit = enabled[0]
        if unit not in enabled:
            raise ValueError(f"'push {queue} {unit}' but the line issues no {unit}")
        fields[f"push_{queue}_mul"] = unit == "mul"
    for sram, unit in fields.pop("_writes", []):
        if unit not in enabled:
            raise ValueError(f"'{sram} write {unit}' but the line issues no {unit}")
    return isa.Compute(**fields)


def _parse_sequencer(words, address, labels, references):
    head = words[0]
    if head == "halt":
        if len(words) != 1:
            raise ValueError("'halt' takes nothing")
        return isa.Halt()
    if head == "jump":
        if len(words) != 2:
            raise ValueError("'jump' takes one target")
        references.append((address, "target", words[1]))
        return isa.Jump(0)
    settings = {}
    for word in words[1:]:
        key, _, value = word.partition("=")
        if key not in ("end", "count") or not value or key in settings:
            raise ValueError(f"'{head}' takes end=E and count=C, not '{word}'")
        settings[key] = value
    if set(settings) != {"end", "count"}:
        raise ValueError(f"'{head}' needs end=E and count=C")
    count = _number(settings["count"])
    if count is None or not 0 <= count <= 0xFFFF:
        raise ValueError(f"count '{settings['count']}' is outside 0 to 65535")
    references.append((address, "end", settings["end"]))
    return isa.Loop(0 if head == "loop0" else 1, 0, count)


def _resolve(name, labels):
    value = _number(name)
    if value is None:
        if not _NAME.match(name) or name not in labels:
            raise ValueError(f"unknown label '{name}'")
        value = labels[name]
    if not 0 <= value < isa.PROGRAM_WORDS:
        raise ValueError(f"address {value} is outside the program")
    return value


def assemble(text, rf_depth=isa.RF_DEPTH):
    """Return the program words (ints) of an assembler text."""
    instructions = []
    line_numbers = []
    labels = {}
    references = []

    for line_number, line in enumerate(text.splitlines(), start=1):
        body = line.split("#", 1)[0].strip()
        try:
            while True:
                match = _LABEL.match(body)
                if not match:
                    break
                name = match.group(1).lower()
                if name in labels:
                    raise ValueError(f"label '{name}' defined twice")
                labels[name] = len(instructions)
                body = body[match.end():].strip()
            if not body:
                continue
            address = len(instructions)
            words = body.lower().split()
            if words[0] in ("loop0", "loop1", "jump", "halt"):
                instruction = _parse_sequencer(words, address, labels, references)
            else:
                instruction = _compute(body, rf_depth)
        except ValueError as error:
            raise AsmError(line_number, str(error)) from None
        instructions.append(instruction)
        line_numbers.append(line_number)
        if len(instructions) > isa.PROGRAM_WORDS:
            raise AsmError(line_number, "program is longer than 512 words")

    # Labels may be used before they are defined
    for address, field, name in references:
        line_number = line_numbers[address]
        try:
            value = _resolve(name, labels)
        except ValueError as error:
            raise AsmError(line_number, str(error)) from None
        instruction = instructions[address]
        if field == "target":
            instructions[address] = isa.Jump(value)
        else:
            if value < address + 3:
                raise AsmError(
                    line_number,
                    f"loop end {value} is below the loop's address {address} plus 3",
                )
            instructions[address] = isa.Loop(instruction.level, value, instruction.count)

    return [isa.encode(instruction) for instruction in instructions]


def _memory_text(sram, operation, offset, step):
    words = [sram]
    if operation == isa.D_READ:
        words.append("read")
    elif operation == isa.D_WRITE_ADD:
        words.append("write add")
    elif operation == isa.D_WRITE_MUL:
        words.append("write mul")
    if offset:
        words.append(f"+{offset}")
    if step:
        words.append("inc")
    return " ".join(words)


def disassemble(word, rf_depth=isa.RF_DEPTH):
    """Return one assembler line for a program word.

    Fields that have no effect (operands of a unit that is not issued, unused
    bits of sequencer forms) are not shown, and a destination at or above
    RF_DEPTH is shown as '-'.
    """
    instruction = isa.decode(word)
    if isinstance(instruction, isa.Loop):
        return f"loop{instruction.level} end={instruction.end} count={instruction.count}"
    if isinstance(instruction, isa.Jump):
        return f"jump {instruction.target}"
    if isinstance(instruction, isa.Halt):
        return "halt"
    if isinstance(instruction, isa.Nop):
        raise ValueError(f"kind {instruction.kind} has no assembler form")

    def destination(code):
        return f"r{code}" if code < rf_depth else "-"

    parts = []
    if instruction.add_en:
        name = "sub" if instruction.add_sub else "add"
        parts.append(
            f"{name} {destination(instruction.add_dst)}, "
            f"{isa.operand_name(instruction.add_a)}, {isa.operand_name(instruction.add_b)}"
        )
    if instruction.mul_en:
        parts.append(
            f"mul {destination(instruction.mul_dst)}, "
            f"{isa.operand_name(instruction.mul_a)}, {isa.operand_name(instruction.mul_b)}"
        )
    if instruction.pop_x:
        parts.append("pop x")
    if instruction.pop_y:
        parts.append("pop y")
    if instruction.push_x:
        parts.append("push x " + ("mul" if instruction.push_x_mul else "add"))
    if instruction.push_y:
        parts.append("push y " + ("mul" if instruction.push_y_mul else "add"))
    if instruction.d0_op or instruction.d0_inc:
        parts.append(_memory_text("d0", instruction.d0_op, instruction.d0_off, instruction.d0_inc))
    if instruction.d1_op or instruction.d1_inc:
        parts.append(_memory_text("d1", instruction.d1_op, instruction.d1_off, instruction.d1_inc))
    return " ; ".join(parts) if parts else "nop"
