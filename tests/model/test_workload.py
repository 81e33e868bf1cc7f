import random

from lullaby import asm, isa, workload
from lullaby.fp32 import add, from_float, mul
from lullaby.system import System

LINE = 512
ONE = from_float(1.0)


def template(codes, calibration, coefficients, histories, dropped=(), line=LINE):
    """The five-line template written out, in the program's order of operations."""
    x = [0 if pixel in dropped else from_float(float(code)) for pixel, code in enumerate(codes)]
    y = [calibration[pixel % line] for pixel in range(len(codes))]
    for layer in range(4):
        e, a, b, d = [mul(word, ONE) for word in coefficients[layer].words()]
        history = histories[layer]
        z = [add(x[q], mul(e, y[q])) for q in range(len(x))]

        def delayed(q):
            return z[q - line] if q >= line else history[(q + 5) % line]

        x = []
        y = []
        for q in range(len(z)):
            partial = add(mul(b, delayed(q - 1)), mul(d, delayed(q - 2)))
            x.append(add(z[q], add(mul(a, delayed(q)), partial)))
            y.append(mul(a, delayed(q)))
    return x


def random_case(seed, lines):
    generator = random.Random(seed)
    codes = [generator.randrange(4096) for _ in range(lines * LINE)]
    calibration = [from_float(float(generator.randrange(200))) for _ in range(LINE)]
    coefficients = [
        workload.Coefficients(
            e=generator.choice([-1.0, 0.75, -0.3] if layer == 0 else [0.75, -0.3]),
            a=generator.uniform(-1, 1),
            b=generator.uniform(-1, 1),
            d=generator.uniform(-1, 1),
        )
        for layer in range(4)
    ]
    histories = [
        [from_float(generator.uniform(-5000, 5000)) for _ in range(LINE)] for _ in range(4)
    ]
    return codes, calibration, coefficients, histories


def test_workload_matches_template():
    codes, calibration, coefficients, histories = random_case(1, 6)
    result = workload.run(codes, calibration, coefficients, histories)
    expected = template(codes, calibration, coefficients, histories)
    assert len(result.res_data) == len(codes) - workload.RESULTS_HELD_BACK
    assert result.res_data == expected[: len(result.res_data)]
    assert result.y_sink_count == len(codes) - workload.RESULTS_HELD_BACK + 4
    assert result.overrun == 0


def test_workload_with_default_coefficients_and_overrun():
    codes, calibration, _, _ = random_case(2, 3)
    histories = [[0] * LINE for _ in range(4)]
    dropped = set(range(700, 760))
    result = workload.run(codes, calibration, workload.DEFAULT_COEFFICIENTS, None, dropped)
    expected = template(codes, calibration, workload.DEFAULT_COEFFICIENTS, histories, dropped)
    assert result.res_data == expected[: len(result.res_data)]
    assert result.overrun == len(dropped)


def test_history_image_places_the_previous_line():
    line = [from_float(float(pixel)) for pixel in range(LINE)]
    image = workload.history_image(line)
    for pixel in range(LINE):
        assert image[(pixel + workload.HISTORY_SKEW) % LINE] == line[pixel]


def test_every_result_depends_on_five_lines():
    codes, calibration, coefficients, histories = random_case(3, 6)
    pixel = 5 * LINE + 100
    codes = codes[: pixel + 1]
    base = template(codes, calibration, coefficients, histories)[pixel]
    for line in range(6):
        moved = False
        for left in range(9):
            changed = list(codes)
            changed[pixel - line * LINE - left] ^= 0x800
            if template(changed, calibration, coefficients, histories)[pixel] != base:
                moved = True
                break
        assert moved == (line < 5), line


def test_steady_state_fills_every_slot():
    system = System()
    calibration = [0] * LINE
    workload.configure(system, calibration)
    system.start()
    first = system.stream([1] * (2 * LINE))
    adds = list(first.adds)
    muls = list(first.muls)
    slots = [pe_result.slots for pe_result in first.pe_results]
    second = system.stream([1] * LINE)
    for pe in range(4):
        issued = second.pe_results[pe].slots - slots[pe]
        operations = second.adds[pe] - adds[pe] + second.muls[pe] - muls[pe]
        assert issued == 4 * LINE
        assert operations == 2 * issued
    assert workload.FILLED_SLOTS_PER_PIXEL == workload.ISSUE_SLOTS_PER_PIXEL == 8


def test_register_count():
    words = workload.program_words()
    used = set()
    for word in words:
        instruction = isa.decode(word)
        if not isinstance(instruction, isa.Compute):
            continue
        codes = []
        if instruction.add_en:
            codes += [instruction.add_dst, instruction.add_a, instruction.add_b]
        if instruction.mul_en:
            codes += [instruction.mul_dst, instruction.mul_a, instruction.mul_b]
        used.update(code for code in codes if code < 24)
    assert used == set(range(workload.REGISTERS_USED))
    assert asm.assemble(workload.PROGRAM, workload.REGISTERS_USED) == words
    try:
        workload.program_words(workload.REGISTERS_USED - 1)
    except ValueError:
        pass
    else:
        raise AssertionError("program accepted with too few registers")


def test_halt_releases_results_in_flight():
    codes, calibration, coefficients, histories = random_case(4, 2)
    system = System()
    workload.configure(system, calibration, coefficients, histories)
    system.start()
    result = system.stream(codes)
    count = len(result.res_data)
    expected = template(codes, calibration, coefficients, histories)
    halted = system.halt()
    assert len(halted.res_data) > count
    assert halted.res_data[:count] == expected[:count]
    assert system.read(0x0C) == ("OKAY", 0)
