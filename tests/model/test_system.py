from lullaby import asm, system
from lullaby.fp32 import add, from_float
from lullaby.system import (
    CALIBRATION_BASE, CMD, CTRL, DECERR, LINE_LEN, OKAY, OVERRUN, PE_ADDS, PE_CYCLES,
    PE_MULS, PE_STATUS, PE_WRAP, SLVERR, STATUS, STREAM_EN, System, pe_address,
)

ADD_CALIBRATION = """
    loop0 end=last count=0
    add -, x, y ; mul -, y, 1.0 ; pop x ; pop y ; push x add ; push y mul
    nop
last: nop
"""


def test_register_map_responses():
    host = System()
    assert host.read(LINE_LEN) == (OKAY, 512)
    assert host.write(LINE_LEN, 0x1FF) == OKAY
    assert host.read(LINE_LEN) == (OKAY, 0x1FC)
    assert host.write(CTRL, 0xFFFF_FFFF, strobe=0x7) == SLVERR
    assert host.read(CTRL) == (OKAY, 0)
    assert host.write(CTRL, 0xFFFF_FFFF) == OKAY
    assert host.read(CTRL) == (OKAY, 3)
    assert host.read(CMD) == (OKAY, 0)
    assert host.read(0x14) == (OKAY, 0)
    for address in (0x00020, 0x007FC, 0x01000, 0x1FFFC, 0x34000, 0x3FFFC):
        assert host.write(address, 1) == DECERR
        assert host.read(address) == (DECERR, 0)
    assert host.read(system.BROADCAST_BASE) == (DECERR, 0)
    assert host.write(system.BROADCAST_BASE, 1) == OKAY


def test_calibration_line_is_read_write():
    host = System()
    assert host.write(CALIBRATION_BASE + 4 * 511, 0x1234) == OKAY
    assert host.read(CALIBRATION_BASE + 4 * 511) == (OKAY, 0x1234)
    assert host.calibration[511] == 0x1234


def test_program_words_through_holding_register():
    host = System()
    word = 0x1234_5678_9ABC_DEF0
    host.write(pe_address(None, 2 * 7 + 1), word >> 32)
    host.write(pe_address(2, 2 * 7), word & 0xFFFF_FFFF)
    assert host.chain.pes[2].program[7] == word
    assert host.chain.pes[1].program[7] == 0

    host.load_program([word, word + 1], pe=None, base=3)
    assert all(pe.program[3:5] == [word, word + 1] for pe in host.chain.pes)
    assert host.read(pe_address(0, 7)) == (OKAY, 0)


def test_pe_memories_wrap_and_counters_by_address():
    host = System()
    host.write(pe_address(3, 0x400 + 5), 11)
    host.write(pe_address(None, 0x600 + 511), 22)
    host.write(pe_address(1, PE_WRAP), 0x3FF)
    assert host.chain.pes[3].dmem[0][5] == 11
    assert all(pe.dmem[1][511] == 22 for pe in host.chain.pes)
    assert host.read(pe_address(1, PE_WRAP)) == (OKAY, 0x3FF)
    assert host.read(pe_address(0, PE_WRAP)) == (OKAY, 0)
    assert host.read(pe_address(0, PE_CYCLES)) == (OKAY, None)
    assert host.write(pe_address(0, 0x800), 1) == OKAY
    assert host.read(STATUS) == (OKAY, 0)


def test_stream_through_four_pes():
    host = System()
    host.load_program(asm.assemble(ADD_CALIBRATION))
    calibration = [from_float(float(10 * pixel)) for pixel in range(512)]
    host.load_calibration(calibration)
    host.write(LINE_LEN, 8)
    host.write(CTRL, STREAM_EN)
    assert host.write(CMD, 1) == OKAY
    assert host.read(STATUS) == (OKAY, 0xF)

    codes = list(range(50, 90))
    result = host.stream(codes[:20], dropped=[5, 6])
    result = host.stream(codes[20:])
    expected = []
    for pixel, code in enumerate(codes):
        value = 0 if pixel in (5, 6) else from_float(float(code))
        for _ in range(4):
            value = add(value, calibration[pixel % 8])
        expected.append(value)
    assert result.res_data == expected[: len(result.res_data)]
    assert len(result.res_data) == len(codes) - 4
    assert result.y_sink_count == len(codes) - 4
    assert result.overrun == 2
    assert host.read(OVERRUN) == (OKAY, 2)
    assert host.read(pe_address(0, PE_ADDS)) == (OKAY, len(codes))
    assert host.read(pe_address(3, PE_MULS)) == (OKAY, len(codes) - 3)
    assert host.read(pe_address(3, PE_STATUS)) == (OKAY, 1)

    host.write(CMD, 2)
    assert host.read(STATUS) == (OKAY, 0)
    assert len(host.result.res_data) == len(codes) - 3

    host.write(CMD, 3)
    assert host.read(STATUS) == (OKAY, 0xF)
    assert host.read(OVERRUN) == (OKAY, 0)
    assert host.read(pe_address(0, PE_ADDS)) == (OKAY, 0)
    assert host.stream([1, 2]).res_data == []


def test_line_length_takes_effect_at_start():
    host = System()
    host.load_program(asm.assemble(ADD_CALIBRATION))
    host.load_calibration([from_float(float(pixel)) for pixel in range(512)])
    host.write(CTRL, STREAM_EN)
    host.write(LINE_LEN, 4)
    host.start()
    host.write(LINE_LEN, 8)
    result = host.stream([0] * 12)
    assert result.res_data == [from_float(4.0 * (pixel % 4)) for pixel in range(8)]


def test_stream_needs_start_and_stream_enable():
    host = System()
    for action in (lambda: host.stream([1]), lambda: (host.start(), host.stream([1]))):
        try:
            action()
        except RuntimeError:
            continue
        raise AssertionError("stream accepted")


def test_core_reset_keeps_memories():
    host = System()
    host.load_program(asm.assemble("add r1, 1.0, 1.0\nhalt"))
    host.write(pe_address(0, 0x400), 7)
    host.write(pe_address(0, PE_WRAP), 9)
    host.write(LINE_LEN, 8)
    host.start()
    host.core_reset()
    assert host.chain.pes[0].dmem[0][0] == 7
    assert host.chain.pes[0].program[0] != 0
    assert host.read(pe_address(0, PE_WRAP)) == (OKAY, 0)
    assert host.read(LINE_LEN) == (OKAY, 512)
    assert host.chain.pes[0].registers[1] is None


def test_core_reset_at_its_minimum_width():
    host = System()
    for second_cycle in (False, True):
        host.write(CTRL, system.ADC_EN)
        host.write(pe_address(2, PE_WRAP), 100)
        host.core_reset(system.CORE_RESET_MIN_CYCLES, second_cycle)
        assert host.read(pe_address(2, PE_WRAP)) == (OKAY, 0)
        assert host.read(CTRL) == (OKAY, 0)
        host.core_reset(system.CORE_RESET_MIN_CYCLES, second_cycle)
        assert host.write(LINE_LEN, 0x80) == OKAY
        assert host.read(LINE_LEN) == (OKAY, 0x80)


def test_short_core_reset_answers_the_first_request_slverr():
    host = System()
    for cycles, second_cycle in ((1, False), (1, True), (2, False)):
        host.write(LINE_LEN, 0x40)
        host.core_reset(cycles, second_cycle)
        assert host.write(LINE_LEN, 0x80) == SLVERR
        assert host.read(LINE_LEN) == (OKAY, 0x80)
        host.write(CTRL, system.ADC_EN)
        host.core_reset(cycles, second_cycle)
        assert host.read(LINE_LEN) == (SLVERR, 0)
        assert host.read(CTRL) == (OKAY, 0)

    # two samples suffice when the pin rises in the second core cycle
    host.core_reset(2, True)
    assert host.write(LINE_LEN, 0x20) == OKAY

    # a glitch that no edge samples
    host.write(CTRL, system.ADC_EN)
    host.core_reset(0)
    assert host.read(CTRL) == (OKAY, system.ADC_EN)


def test_axi_reset_width():
    host = System()
    host.write(LINE_LEN, 0x40)
    assert host.axi_reset()
    assert host.axi_reset(system.AXI_RESET_MIN_CYCLES, second_cycle=True)
    assert host.axi_reset(1)
    assert not host.axi_reset(1, second_cycle=True)
    assert not host.axi_reset(0)
    assert host.read(LINE_LEN) == (OKAY, 0x40)
