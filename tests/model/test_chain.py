from lullaby import asm
from lullaby.chain import Chain, run_chain
from lullaby.fp32 import from_float

PASS_ON = """
    d1 read
    nop
    loop0 end=last count=0
    add -, x, d1 ; mul -, y, 1.0 ; pop x ; pop y ; push x add ; push y mul
    nop
last: nop
"""


def words(*values):
    return [from_float(float(value)) for value in values]


def test_chain_adds_each_pe_coefficient():
    program = asm.assemble(PASS_ON)
    x = words(*range(40))
    y = words(*range(100, 140))
    dmem1 = [words(1), words(10), words(100), words(1000)]
    result = run_chain(program, x, y, dmem1=dmem1)
    assert result.results == words(*[value + 1111 for value in range(len(result.results))])
    assert len(result.results) == 40 - 4
    assert result.y_count == len(result.results)
    assert [pe.stop for pe in result.pe_results] == ["x"] * 4
    assert [pe.x_popped for pe in result.pe_results] == [40, 39, 38, 37]


def test_chain_halt_drains_pe3_only():
    chain = Chain()
    program = asm.assemble(PASS_ON)
    for index, pe in enumerate(chain.pes):
        pe.load_program(program)
        pe.load_dmem(1, words(index))
    chain.start()
    first = chain.run(words(*range(10)), words(*range(10)))
    results, y_count = chain.halt()
    assert results[: len(first.results)] == first.results
    assert len(results) == len(first.results) + 1
    assert y_count == first.y_count + 1
    assert not any(pe.running for pe in chain.pes)


def test_per_pe_programs_and_wrap():
    reader = asm.assemble("""
        loop0 end=last count=0
        add -, x, d0 ; mul -, y, 1.0 ; pop x ; pop y ; push x add ; push y mul ; d0 read inc
        nop
    last: nop
    """)
    passer = asm.assemble(PASS_ON)
    image = words(*range(0, 5120, 10))
    result = run_chain(
        [reader, passer, passer, passer],
        words(*[0] * 20),
        words(*[0] * 20),
        dmem0=[image, None, None, None],
        dmem1=[None, words(0), words(0), words(0)],
        wraps=[4, 0, 0, 0],
    )
    # D0 lags its read by one pass, and is unknown before the first read
    assert result.results[0] is None
    assert result.results[1:9] == words(0, 10, 20, 30, 0, 10, 20, 30)
