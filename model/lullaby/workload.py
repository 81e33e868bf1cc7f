"""Sustained workload: a template of five lines over the four-PE chain.

The chain works as a four-layer discrete-time cellular network in the sense
of "A programmable VLSI architecture based on multilayer CNN paradigms for
real-time visual processing" (section 2), with the line index as time. Each
PE is one layer. It keeps its own state line of one line ago in data SRAM 0
(the delayed state of the paper's generalized template), applies a three-tap
template to that delayed line, and adds the result to the running sum. Each
layer adds one line of depth, so a result depends on five consecutive lines.

All four PEs run the same program. Per-PE coefficients e, a, b and d sit in
data SRAM 1 (words 0 to 3) and are copied into registers by a prologue. With
x and y the words popped for pixel q, PE k computes::

    z[q]     = x[q] + e * y[q]                          stored in data SRAM 0
    m[q]     = z[q - 512]                               read back one line later
    xout[q]  = z[q] + (a * m[q] + (b * m[q-1] + d * m[q-2]))
    yout[q]  = a * m[q]

PE 0 pops the pixel on X and the calibration word on Y, so with e = -1.0 and
the dark level as calibration line it subtracts the dark level. PE k+1 pops
PE k's xout on X and yout (the delayed line, scaled) on Y, and PE 3's xout is
the result. Pixels are counted from START on one long stream (q = 512 n + p
for pixel p of line n), so the two left-hand taps of the first pixels of a
line take the last pixels of the line before it. Before the first line, m[q]
comes from the data SRAM 0 image at START: m[q] = dmem0[(q + 5) mod 512] for
q < 512 (history_image() builds it from a line).

Since the Y feeder gives PE 0 the calibration line, the image can reach the
later PEs only through the running sum. Each PE therefore delays its own
state z rather than a copy of the raw line, and the five-line template of the
chain is composed of the four layers' templates.

Data SRAM 0 is a ring of PE_WRAP words, read three words ahead of the
pointer and written at the pointer, so m[q] is z one ring length ago and the
program is for lines as long as the ring. That is 512 pixels in the base
(PE_WRAP = 512) and 1024 in the long-line derivative, where PE_WRAP = 0 gives
the whole 1024-word SRAM. The formulas above then read q - 1024 and mod 1024.

Schedule
--------

A pixel arrives every four cycles and a PE issues one instruction a cycle,
so the loop body spends four instructions on a pixel and every one of them
issues an add and a multiply: 8 of 8 issue slots a pixel in steady state. The
body is software-pipelined over five pixels in flight. Offsets T count
instructions from the data SRAM 0 read of the same pixel:

====  ===========================  ========================  ======
T     Operation                    Register                  Unit
====  ===========================  ========================  ======
0     read m[q] into D0            (D0)                      SRAM 0
1     g = e * y, pop y             r4                        mul
2     b * m[q]                     r5                        mul
3     a * m[q], push y             r6                        mul
4     d * m[q]                     r7                        mul
8     P[q] = b*m[q] + d*m[q-1]     r8                        add
9     z = x + g, pop x, store      r10 (q even), r11 (odd)   add
11    t = a*m[q] + P[q-1]          r9                        add
18    xout = z + t, push x         none                      add
====  ===========================  ========================  ======

Every operand is read at least six instructions after the instruction that
wrote it, and D0 only two to four after its read. z lives longer than four
instructions, so the body is unrolled over two pixels with z in r10 and r11.
Every other value is read again before its register is next written, with
one instruction of margin, so the one-slot LOOP instruction between the
ramp-up and the body is harmless. The store of z (T = 9) comes one slot
after a read of data SRAM 0 and three slots before the next one, so no read
falls five slots after a store and none is lost to a write in W, with or
without the LOOP slot. m[q] is read well before z[q] lands at its address.

The program uses 12 registers (r0 to r11): four coefficients and eight
working values. It therefore runs with RF_DEPTH from 12 to 24; a depth below
12 would need the working values to share registers.

Startup
-------

The prologue (6 instructions) loads the coefficients. The ramp-up (28
instructions) is the same schedule with the operations of pixels that do not
exist left out. Two extra reads of data SRAM 0 before pixel 0 (pixels -2 and
-1) start the two-tap partial sum P, so that every add and multiply of the
body contributes to a result and no register needs a start value. The loop
then repeats the body for ever, and the PE stalls on its next pop when the
stream pauses.

The four copies in the prologue (multiply by 1.0) are the only operations
that are not part of the template.

When the stream pauses after N pixels, PE 0 has pushed N - 5 results on X
and every later PE three fewer than the one before it, so N - 14 results
(RESULTS_HELD_BACK) have left PE 3, and PE 3 has pushed N - 10 words on Y.
The rest follow when the stream goes on, or when a halt lets the
instructions past issue finish.
"""

from dataclasses import dataclass

from . import asm, isa
from .chain import PE_COUNT
from .fp32 import from_float
from .system import ADC_EN, CTRL, LINE_LEN, STREAM_EN, System

LINE_LENGTH = 512
HISTORY_SKEW = 5
REGISTERS_USED = 12
ISSUE_SLOTS_PER_PIXEL = 8
FILLED_SLOTS_PER_PIXEL = 8
RESULTS_HELD_BACK = 14

PROGRAM = """\
# prologue: coefficients e, a, b, d from data SRAM 1 words 0 to 3
    d1 read +3
    d1 read +2
    mul r3, d1, 1.0 ; d1 read +0
    mul r2, d1, 1.0 ; d1 read +1
    mul r0, d1, 1.0
    mul r1, d1, 1.0

# ramp-up: pixels -2 and -1 start the partial sum, then pixels 0 to 4 enter
    d0 read +3 inc
    nop
    nop
    nop
    mul r7, r3, d0 ; d0 read +3 inc
    nop
    mul r5, r2, d0
    nop
    mul r7, r3, d0 ; d0 read +3 inc
    mul r4, r0, y ; pop y
    mul r5, r2, d0
    mul r6, r1, d0 ; push y mul
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    mul r4, r0, y ; pop y
    mul r5, r2, d0
    mul r6, r1, d0 ; push y mul
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    add r10, x, r4 ; mul r4, r0, y ; pop x ; pop y ; d0 write add
    mul r5, r2, d0
    add r9, r6, r8 ; mul r6, r1, d0 ; push y mul
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    add r11, x, r4 ; mul r4, r0, y ; pop x ; pop y ; d0 write add
    mul r5, r2, d0
    add r9, r6, r8 ; mul r6, r1, d0 ; push y mul
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    add r10, x, r4 ; mul r4, r0, y ; pop x ; pop y ; d0 write add
    add -, r10, r9 ; mul r5, r2, d0 ; push x add
    add r9, r6, r8 ; mul r6, r1, d0 ; push y mul

# steady state: two pixels a pass, every slot filled
    loop0 end=body_end count=0
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    add r11, x, r4 ; mul r4, r0, y ; pop x ; pop y ; d0 write add
    add -, r11, r9 ; mul r5, r2, d0 ; push x add
    add r9, r6, r8 ; mul r6, r1, d0 ; push y mul
    add r8, r5, r7 ; mul r7, r3, d0 ; d0 read +3 inc
    add r10, x, r4 ; mul r4, r0, y ; pop x ; pop y ; d0 write add
    add -, r10, r9 ; mul r5, r2, d0 ; push x add
body_end:
    add r9, r6, r8 ; mul r6, r1, d0 ; push y mul
"""


@dataclass(frozen=True)
class Coefficients:
    """One PE's coefficients as Python floats."""

    e: float
    a: float
    b: float
    d: float

    def words(self):
        """Data SRAM 1 image, words 0 to 3."""
        return [from_float(value) for value in (self.e, self.a, self.b, self.d)]


# Dark-level subtraction in PE 0, then a smoothing template down the chain
DEFAULT_COEFFICIENTS = (
    Coefficients(e=-1.0, a=0.5, b=0.25, d=0.125),
    Coefficients(e=0.5, a=0.25, b=0.125, d=0.0625),
    Coefficients(e=0.5, a=0.125, b=0.0625, d=0.03125),
    Coefficients(e=0.5, a=0.0625, b=0.03125, d=0.015625),
)


def program_words(rf_depth=REGISTERS_USED):
    if rf_depth < REGISTERS_USED:
        raise ValueError(f"the workload needs RF_DEPTH {REGISTERS_USED} or more")
    return asm.assemble(PROGRAM, rf_depth)


def history_image(previous_line):
    """Data SRAM 0 image that makes m[p] = previous_line[p] for line 0.

    The line is as long as the ring, 512 or 1024 words."""
    length = len(previous_line)
    if length not in isa.LINE_WORDS_CHOICES:
        raise ValueError(f"a line has {' or '.join(map(str, isa.LINE_WORDS_CHOICES))} words, not {length}")
    image = [0] * length
    for pixel, word in enumerate(previous_line):
        image[(pixel + HISTORY_SKEW) % length] = word
    return image


def configure(system, calibration, coefficients=DEFAULT_COEFFICIENTS, histories=None, wrap=None):
    """Make the host writes for the workload (program broadcast to all PEs).

    The line is as long as the system's data SRAMs. histories is a list of
    four data SRAM 0 images, zeros when None. wrap is the PE_WRAP written,
    the line length when None; 0 means the same with 1024-word lines."""
    length = system.line_words
    system.load_program(program_words(system.rf_depth))
    for pe in range(PE_COUNT):
        system.load_dmem(pe, 1, coefficients[pe].words())
        history = histories[pe] if histories is not None else [0] * length
        system.load_dmem(pe, 0, history)
        system.set_wrap(pe, length if wrap is None else wrap)
    system.load_calibration(calibration)
    system.write(LINE_LEN, length)
    system.write(CTRL, STREAM_EN | ADC_EN)


def run(codes, calibration, coefficients=DEFAULT_COEFFICIENTS, histories=None, dropped=(), line_words=LINE_LENGTH):
    """Configure a fresh System, START it and stream the codes."""
    system = System(line_words=line_words)
    configure(system, calibration, coefficients, histories)
    system.start()
    return system.stream(codes, dropped)
