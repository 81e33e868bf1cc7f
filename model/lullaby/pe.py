"""Instruction-level model of one PE.

The model steps through the program in issue order and gives the words that
the PE pushes on X and Y, in order, for given input word streams. A stall
freezes the whole pipeline alike, so results do not depend on cycle timing
and the model counts issue slots (one for every instruction that issues,
sequencer forms included) instead of cycles. The rules of the interface
specification, section "PE program", are kept in slot terms:

* a register written by slot i is read by slot i+6 and later,
* a data SRAM read by slot i is in D0 or D1 from slot i+2 until the next read
  of that SRAM,
* a data SRAM write by slot i lands in W at slot i+5, so a read of the same
  SRAM by slot i+5 is not done and D keeps its value,
* the multiplier's write wins over the adder's on one register,
* the sequencer fetches two instructions ahead of issue, so LOOP registers
  steer fetch from the third instruction after the LOOP, JUMP has two delay
  slots and HALT squashes the two instructions behind it.

Words are 32-bit patterns held in ints. None stands for a word that the model
cannot know: a register or SRAM word never written, the result of a unit
that the instruction did not issue, a queue head read without a pop when the
stream holds no further word, and anything computed from these.

run() stops when HALT issues, when the next instruction would pop a word that
its input stream does not have, or after max_slots issue slots. When it stops
on a pop, the hardware would be stalled with the five instructions issued
before it frozen between E1 and W, so their pushes, register writes and SRAM
writes are reported as pending and are not applied. halt() lets them finish,
as a halt request does, and START discards them.

Choices where the specification is silent:

* d0_inc or d1_inc steps the pointer even when the SRAM field is 0 (no access),
  and also when the read is not done because of a write in W.
* A pointer is compared with PE_WRAP after each step: it goes to 0 when it
  equals PE_WRAP (0 meaning the data SRAM's depth, 512 words or 1024 in the
  long-line derivative) and wraps at that depth in any case, so a PE_WRAP
  above it acts as the depth.
* A register destination is written only when its unit is issued.
* A queue head read without a pop gives the next word of the input stream.
  That is what the PE reads if the word has reached its queue by then, which
  the model cannot tell.
* After START, D0 and D1 are unknown (None) until the program reads the SRAM,
  because the word that the SRAM output register holds then depends on the
  stall timing before START. Registers and SRAM words keep their values.
* A loop whose count has run out does nothing at its end until its LOOP
  instruction runs again, and START leaves both loops in that state.
* When JUMP issues in the cycle in which the sequencer reaches a loop end, the
  jump target wins and the loop count is not changed.
* A LOOP, JUMP or HALT does no computing, popping or pushing, and its other
  bits are ignored.
"""

from collections import deque
from dataclasses import dataclass, field

from . import isa
from .fp32 import add, mul, sub

MAX_SLOTS = 10_000_000

_REGISTER_LATENCY = 6
_DATA_LATENCY = 2
_WRITE_BACK = 5


def _add(a, b, subtract):
    if a is None or b is None:
        return None
    return sub(a, b) if subtract else add(a, b)


def _mul(a, b):
    if a is None or b is None:
        return None
    return mul(a, b)


@dataclass
class PEResult:
    """What one run() did, from START to where it stopped."""

    x_out: list
    y_out: list
    x_popped: int
    y_popped: int
    adds: int
    muls: int
    slots: int
    stop: str  # "halt", "x", "y", "limit"
    pc: int  # address of the instruction that did not issue, or of HALT
    pending_x: list = field(default_factory=list)
    pending_y: list = field(default_factory=list)


@dataclass
class _InFlight:
    slot: int
    register_writes: list
    memory_writes: list
    push_x: object
    push_y: object
    has_push_x: bool
    has_push_y: bool


class _Loop:
    def __init__(self):
        self.start = 0
        self.end = 0
        self.remaining = 0
        self.forever = False


class PE:
    """One PE with its memories, registers and counters."""

    def __init__(self, rf_depth=isa.RF_DEPTH, line_words=isa.DMEM_WORDS):
        if not 1 <= rf_depth <= 24:
            raise ValueError(f"RF_DEPTH {rf_depth}")
        if line_words not in isa.LINE_WORDS_CHOICES:
            raise ValueError(f"LINE_WORDS {line_words}")
        self.rf_depth = rf_depth
        self.line_words = line_words
        self.program = [0] * isa.PROGRAM_WORDS
        self.dmem = [[None] * line_words, [None] * line_words]
        self.wrap = 0
        self.registers = [None] * rf_depth
        self.data = [None, None]
        self.pointers = [0, 0]
        self.adds = 0
        self.muls = 0
        self.running = False
        self.x_out = []
        self.y_out = []
        self._decoded = [None] * isa.PROGRAM_WORDS
        self._in_flight = deque()
        self._data_updates = deque()
        self._started = False

    # Configuration

    def write_program(self, address, word):
        self.program[address] = word
        self._decoded[address] = None

    def load_program(self, words, base=0):
        if base + len(words) > isa.PROGRAM_WORDS:
            raise ValueError("program does not fit")
        for offset, word in enumerate(words):
            self.write_program(base + offset, word)

    def write_dmem(self, sram, address, word):
        self.dmem[sram][address] = word

    def load_dmem(self, sram, words, base=0):
        if base + len(words) > self.line_words:
            raise ValueError("data does not fit")
        for offset, word in enumerate(words):
            self.write_dmem(sram, base + offset, word)

    def start(self):
        """Clear the pipeline, pointers, loops and counters, as START does."""
        self._in_flight.clear()
        self._data_updates.clear()
        self.data = [None, None]
        self.pointers = [0, 0]
        self.adds = 0
        self.muls = 0
        self.running = True
        self.x_out = []
        self.y_out = []
        self._started = True

    def halt(self):
        """Finish the instructions past issue, as a halt request does.

        Returns the words pushed on X and Y by them."""
        pushed_x, pushed_y = self._drain()
        self.running = False
        return pushed_x, pushed_y

    # Execution

    def _instruction(self, address):
        instruction = self._decoded[address]
        if instruction is None:
            instruction = isa.decode(self.program[address])
            self._decoded[address] = instruction
        return instruction

    def _commit(self, entry):
        for destination, value in entry.register_writes:
            self.registers[destination] = value
        for sram, address, value in entry.memory_writes:
            self.dmem[sram][address] = value
        if entry.has_push_x:
            self.x_out.append(entry.push_x)
        if entry.has_push_y:
            self.y_out.append(entry.push_y)

    def _drain(self):
        first_x = len(self.x_out)
        first_y = len(self.y_out)
        while self._in_flight:
            self._commit(self._in_flight.popleft())
        while self._data_updates:
            _, sram, value = self._data_updates.popleft()
            self.data[sram] = value
        return self.x_out[first_x:], self.y_out[first_y:]

    def _step_pointer(self, sram):
        wrap = self.wrap if self.wrap else self.line_words
        pointer = self.pointers[sram] + 1
        if pointer == wrap or pointer >= self.line_words:
            pointer = 0
        self.pointers[sram] = pointer

    def _operand(self, code, x_words, x_index, y_words, y_index):
        if code < self.rf_depth:
            return self.registers[code]
        if code < isa.SRC_X:
            return isa.CONSTANTS[isa.SRC_ZERO]
        if code == isa.SRC_X:
            return x_words[x_index] if x_index < len(x_words) else None
        if code == isa.SRC_Y:
            return y_words[y_index] if y_index < len(y_words) else None
        if code == isa.SRC_D0:
            return self.data[0]
        if code == isa.SRC_D1:
            return self.data[1]
        return isa.CONSTANTS[code]

    def _next_address(self, address, loops):
        # Inner loop first, the outer loop only once the inner one is done
        for loop in loops:
            if address == loop.end and (loop.forever or loop.remaining > 1):
                loop.remaining -= 1
                return loop.start
        return (address + 1) % isa.PROGRAM_WORDS

    def run(self, x_words, y_words, max_slots=MAX_SLOTS):
        """Run from START on the given X and Y input words."""
        if not self._started:
            raise RuntimeError("run() needs start() first")
        self._started = False

        loops = [_Loop(), _Loop()]
        issue_address = 0
        second_address = self._next_address(0, loops)
        fetch_address = self._next_address(second_address, loops)
        x_index = 0
        y_index = 0
        slot = 0
        stop = "limit"

        while slot < max_slots:
            # Retire W and load D registers
            while self._in_flight and self._in_flight[0].slot <= slot - _REGISTER_LATENCY:
                self._commit(self._in_flight.popleft())
            while self._data_updates and self._data_updates[0][0] <= slot - _DATA_LATENCY:
                _, sram, value = self._data_updates.popleft()
                self.data[sram] = value

            instruction = self._instruction(issue_address)
            next_fetch = None

            if isinstance(instruction, isa.Compute):
                if instruction.pop_x and x_index >= len(x_words):
                    stop = "x"
                    break
                if instruction.pop_y and y_index >= len(y_words):
                    stop = "y"
                    break
                self._issue(instruction, slot, x_words, x_index, y_words, y_index)
                x_index += instruction.pop_x
                y_index += instruction.pop_y
            elif isinstance(instruction, isa.Halt):
                stop = "halt"
                slot += 1
                break
            elif isinstance(instruction, isa.Jump):
                next_fetch = instruction.target

            if next_fetch is None:
                next_fetch = self._next_address(fetch_address, loops)

            # LOOP registers are written after this cycle's fetch decision
            if isinstance(instruction, isa.Loop):
                loop = loops[instruction.level]
                loop.start = (issue_address + 1) % isa.PROGRAM_WORDS
                loop.end = instruction.end
                loop.remaining = instruction.count
                loop.forever = instruction.count == 0

            slot += 1
            issue_address, second_address, fetch_address = (
                second_address,
                fetch_address,
                next_fetch,
            )

        if stop == "halt":
            self._drain()
            self.running = False

        result = PEResult(
            x_out=list(self.x_out),
            y_out=list(self.y_out),
            x_popped=x_index,
            y_popped=y_index,
            adds=self.adds,
            muls=self.muls,
            slots=slot,
            stop=stop,
            pc=issue_address,
        )
        for entry in self._in_flight:
            if entry.has_push_x:
                result.pending_x.append(entry.push_x)
            if entry.has_push_y:
                result.pending_y.append(entry.push_y)
        return result

    def _issue(self, instruction, slot, x_words, x_index, y_words, y_index):
        def operand(code):
            return self._operand(code, x_words, x_index, y_words, y_index)

        add_result = None
        mul_result = None
        register_writes = []
        if instruction.add_en:
            self.adds += 1
            add_result = _add(
                operand(instruction.add_a), operand(instruction.add_b), instruction.add_sub
            )
            if instruction.add_dst < self.rf_depth:
                register_writes.append((instruction.add_dst, add_result))
        if instruction.mul_en:
            self.muls += 1
            mul_result = _mul(operand(instruction.mul_a), operand(instruction.mul_b))
            if instruction.mul_dst < self.rf_depth:
                register_writes.append((instruction.mul_dst, mul_result))

        # Data SRAM address, access and pointer step, all in I
        memory_writes = []
        written_in_w = set()
        for entry in self._in_flight:
            if entry.slot == slot - _WRITE_BACK:
                written_in_w = {sram for sram, _, _ in entry.memory_writes}
        for sram, operation, offset, step in (
            (0, instruction.d0_op, instruction.d0_off, instruction.d0_inc),
            (1, instruction.d1_op, instruction.d1_off, instruction.d1_inc),
        ):
            address = (self.pointers[sram] + offset) % self.line_words
            if operation == isa.D_READ:
                if sram not in written_in_w:
                    self._data_updates.append((slot, sram, self.dmem[sram][address]))
            elif operation == isa.D_WRITE_ADD:
                memory_writes.append((sram, address, add_result))
            elif operation == isa.D_WRITE_MUL:
                memory_writes.append((sram, address, mul_result))
            if step:
                self._step_pointer(sram)

        push_x = mul_result if instruction.push_x_mul else add_result
        push_y = mul_result if instruction.push_y_mul else add_result
        self._in_flight.append(
            _InFlight(
                slot=slot,
                register_writes=register_writes,
                memory_writes=memory_writes,
                push_x=push_x,
                push_y=push_y,
                has_push_x=instruction.push_x,
                has_push_y=instruction.push_y,
            )
        )


def run_pe(
    program,
    x_words,
    y_words,
    dmem0=None,
    dmem1=None,
    wrap=0,
    registers=None,
    rf_depth=isa.RF_DEPTH,
    max_slots=MAX_SLOTS,
    line_words=isa.DMEM_WORDS,
):
    """Load a PE, start it and run it once. Returns (PEResult, PE)."""
    pe = PE(rf_depth, line_words)
    pe.load_program(program)
    if dmem0 is not None:
        pe.load_dmem(0, dmem0)
    if dmem1 is not None:
        pe.load_dmem(1, dmem1)
    pe.wrap = wrap
    if registers is not None:
        for index, value in enumerate(registers):
            pe.registers[index] = value
    pe.start()
    return pe.run(x_words, y_words, max_slots), pe
