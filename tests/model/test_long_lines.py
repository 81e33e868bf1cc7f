import random

from lullaby import asm, stream, workload
from lullaby.fp32 import add, from_float
from lullaby.pe import run_pe
from lullaby.system import (
    ADC_EN, CTRL, DECERR, LINE_LEN, OKAY, PE_WRAP, STREAM_EN, System, pe_address,
)
from test_workload import template

LINE = 1024
CALIBRATION = 0x01000

# Each pass pops one X word and pushes the data SRAM 0 word read two
# instructions before, at the pointer plus the offset.
PUSH_D0 = """\
    d0 read +{offset} inc
    nop
    loop0 end=last count=0
    add -, d0, 0.0 ; pop x ; push x add ; d0 read +{offset} inc
    nop
last:
    nop
"""

# Every PE adds its calibration word to X and passes Y on.
ADD_Y = """\
    loop0 end=last count=0
    add -, x, y ; mul -, y, 1.0 ; pop x, y ; push x add ; push y mul
    add -, x, y ; mul -, y, 1.0 ; pop x, y ; push x add ; push y mul
last:
    add -, x, y ; mul -, y, 1.0 ; pop x, y ; push x add ; push y mul
"""


def pushed_words(offset, wrap, line_words, count):
    image = [from_float(float(index + 1)) for index in range(line_words)]
    program = asm.assemble(PUSH_D0.format(offset=offset))
    result, _ = run_pe(program, [0] * count, [], dmem0=image, wrap=wrap, line_words=line_words)
    return result.x_out, image


def test_registers_and_staging_window():
    host = System(line_words=LINE)
    assert host.read(LINE_LEN) == (OKAY, 1024)
    for written, kept in ((0x1FF, 0x1FC), (0x403, 0x400), (0xF840, 0x040), (0x3FF, 0x3FC)):
        assert host.write(LINE_LEN, written) == OKAY
        assert host.read(LINE_LEN) == (OKAY, kept)

    words = {0: 0xA5A50001, 511: 0x5A5A01FF, 512: 0xA5A50200, 1023: 0x5A5A03FF}
    for word, value in words.items():
        assert host.write(CALIBRATION + 4 * word, value) == OKAY
    for word, value in words.items():
        assert host.read(CALIBRATION + 4 * word) == (OKAY, value)
        assert host.calibration[word] == value
    for address in (0x007FC, 0x00800, 0x00FFC, 0x02000):
        assert host.write(address, 0xDEADBEEF) == DECERR
        assert host.read(address) == (DECERR, 0)
    assert host.calibration[0] == words[0]

    # the base keeps its own window
    base = System()
    assert base.write(0x00800, 1) == OKAY
    assert base.write(CALIBRATION, 1) == DECERR
    assert base.read(LINE_LEN) == (OKAY, 512)


def test_pe_windows_and_wrap_register():
    host = System(line_words=LINE)
    host.write(pe_address(0, 0x7FF), 1)
    host.write(pe_address(0, 0x600), 2)
    host.write(pe_address(0, 0xC00), 3)
    host.write(pe_address(None, 0xFFF), 4)
    assert host.write(pe_address(1, 0xBFC), 5) == OKAY
    first = host.chain.pes[0]
    assert first.dmem[0][1023] == 1
    assert first.dmem[0][512] == 2
    assert first.dmem[1][0] == 3
    assert all(pe.dmem[1][1023] == 4 for pe in host.chain.pes)
    second = host.chain.pes[1]
    assert all(word is None for word in second.dmem[0])
    assert all(word is None for word in second.dmem[1][:1023])
    assert host.read(pe_address(1, 0xBFC)) == (OKAY, 0)
    assert host.read(pe_address(0, 0x7FF)) == (OKAY, 0)

    for value in (1024, 0, 600):
        assert host.write(pe_address(2, PE_WRAP), value) == OKAY
        assert host.read(pe_address(2, PE_WRAP)) == (OKAY, value)


def test_pointer_passes_511_and_wraps_after_1023():
    count = 2200
    for wrap in (0, 1024):
        words, image = pushed_words(0, wrap, LINE, count)
        assert len(words) >= count - 5
        assert words == [image[index % LINE] for index in range(len(words))]

    # PE_WRAP between the two depths, and the base's depth
    words, image = pushed_words(0, 600, LINE, count)
    assert words == [image[index % 600] for index in range(len(words))]
    words, image = pushed_words(0, 0, 512, count)
    assert words == [image[index % 512] for index in range(len(words))]


def test_address_is_pointer_plus_offset_modulo_1024():
    count = 2200
    words, image = pushed_words(63, 0, LINE, count)
    assert words == [image[(index % LINE + 63) % LINE] for index in range(len(words))]

    # the address runs on past PE_WRAP, which bounds only the pointer
    words, image = pushed_words(63, 600, LINE, count)
    assert words == [image[index % 600 + 63] for index in range(len(words))]
    assert image[662] in words


def test_line_lengths_up_to_1024():
    for length in (4, 1020, 1024):
        stream.check_line_length(length, LINE)
    for length in (0, 1022, 1028, 2048):
        try:
            stream.check_line_length(length, LINE)
        except ValueError:
            continue
        raise AssertionError(length)
    try:
        stream.check_line_length(516)
    except ValueError:
        pass
    else:
        raise AssertionError("the base took a line of 516 pixels")

    host = System(line_words=LINE)
    host.write(LINE_LEN, 1020)
    host.write(CTRL, STREAM_EN | ADC_EN)
    host.start()
    assert host.line_length == 1020


def test_workload_over_lines_of_1024():
    generator = random.Random(7)
    codes = [generator.randrange(4096) for _ in range(3 * LINE)]
    calibration = [from_float(float(generator.randrange(200))) for _ in range(LINE)]
    histories = [[from_float(generator.uniform(-100, 100)) for _ in range(LINE)] for _ in range(4)]
    for wrap in (0, 1024):
        host = System(line_words=LINE)
        workload.configure(host, calibration, workload.DEFAULT_COEFFICIENTS, histories, wrap=wrap)
        host.start()
        result = host.stream(codes)
        expected = template(codes, calibration, workload.DEFAULT_COEFFICIENTS, histories, line=LINE)
        assert len(result.res_data) == len(codes) - workload.RESULTS_HELD_BACK
        assert result.res_data == expected[: len(result.res_data)]
        assert result.overrun == 0

    # a ring of 512 words at the same line length gives other results
    host = System(line_words=LINE)
    workload.configure(host, calibration, workload.DEFAULT_COEFFICIENTS, histories, wrap=512)
    host.start()
    assert host.stream(codes).res_data[LINE:] != expected[LINE: len(codes) - workload.RESULTS_HELD_BACK]


def test_workload_fills_every_slot_at_1024():
    host = System(line_words=LINE)
    workload.configure(host, [0] * LINE, wrap=0)
    host.start()
    first = host.stream([1] * (2 * LINE))
    operations = [first.adds[pe] + first.muls[pe] for pe in range(4)]
    slots = [pe_result.slots for pe_result in first.pe_results]
    second = host.stream([1] * LINE)
    for pe in range(4):
        issued = second.pe_results[pe].slots - slots[pe]
        assert issued == 4 * LINE
        assert second.adds[pe] + second.muls[pe] - operations[pe] == 2 * issued


def test_backlog_at_1024_keeps_calibration_alignment():
    # the worked case of the specification's Overrun section
    generator = random.Random(11)
    codes = [generator.randrange(1, 4096) for _ in range(2 * LINE)]
    calibration = [from_float(generator.uniform(0.5, 8.0)) for _ in range(LINE)]
    dropped = range(612, 836)
    host = System(line_words=LINE)
    host.load_program(asm.assemble(ADD_Y))
    host.load_calibration(calibration)
    host.write(CTRL, STREAM_EN | ADC_EN)
    host.start()
    result = host.stream(codes, dropped)
    assert result.overrun == 224
    for pixel, word in enumerate(result.res_data):
        value = 0 if pixel in dropped else from_float(float(codes[pixel]))
        for _ in range(4):
            value = add(value, calibration[pixel % LINE])
        assert word == value, pixel
    assert len(result.res_data) > LINE + 836
