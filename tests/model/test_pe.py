from lullaby import asm, isa
from lullaby.fp32 import from_float
from lullaby.pe import PE, run_pe

ONE = from_float(1.0)
TWO = from_float(2.0)


def words(*values):
    return [from_float(value) for value in values]


def run(text, x=(), y=(), rf_depth=isa.RF_DEPTH, **settings):
    program = asm.assemble(text, rf_depth) if isinstance(text, str) else text
    result, pe = run_pe(program, list(x), list(y), rf_depth=rf_depth, **settings)
    return result, pe


def markers(count):
    return words(*range(100, 100 + count))


def test_register_visible_from_sixth_instruction():
    text = """
    add r1, x, 0.0 ; pop x
    nop
    nop
    nop
    nop
    add -, r1, 0.0 ; push x
    add -, r1, 0.0 ; push x
    halt
    """
    result, _ = run(text, x=words(3.0), registers=words(0.0, 7.0))
    assert result.x_out == words(7.0, 3.0)
    assert result.stop == "halt"


def test_data_register_from_second_instruction():
    text = """
    d0 read
    add -, d0, 0.0 ; push x
    add -, d0, 0.0 ; push x
    d0 read +1
    add -, d0, 0.0 ; push x
    add -, d0, 0.0 ; push x
    halt
    """
    result, _ = run(text, dmem0=words(5.0, 6.0))
    assert result.x_out == [None] + words(5.0, 5.0, 6.0)


def test_write_in_w_blocks_read_five_later():
    text = """
    d0 read
    add -, 1.0, 1.0 ; d0 write add +1
    nop
    nop
    nop
    nop
    d0 read +1 ; d1 read
    d0 read +1
    add -, d0, 0.0 ; mul -, d1, 1.0 ; push x add ; push y mul
    add -, d0, 0.0 ; push x
    halt
    """
    result, pe = run(text, dmem0=words(5.0, 9.0), dmem1=words(4.0))
    assert result.x_out == words(5.0, 2.0)
    assert result.y_out == words(4.0)
    assert pe.dmem[0][1] == TWO


def test_read_before_write_lands_sees_old_word():
    text = """
    add -, 1.0, 1.0 ; d0 write add
    nop
    nop
    nop
    d0 read
    nop
    add -, d0, 0.0 ; push x
    halt
    """
    result, _ = run(text, dmem0=words(8.0))
    assert result.x_out == words(8.0)


def test_multiplier_wins_on_one_register():
    text = """
    add r1, 1.0, 1.0 ; mul r1, 0.5, 0.5
    add r2, 1.0, 0.5
    nop
    nop
    nop
    nop
    nop
    add -, r1, 0.0 ; mul -, r2, 1.0 ; push x add ; push y mul
    halt
    """
    result, _ = run(text)
    assert result.x_out == words(0.25)
    assert result.y_out == words(1.5)


def test_pointer_wraps_at_pe_wrap():
    text = """
    d0 read inc
    d0 read inc
    d0 read inc ; add -, d0, 0.0 ; push x
    d0 read inc ; add -, d0, 0.0 ; push x
    d0 read +63 ; add -, d0, 0.0 ; push x
    add -, d0, 0.0 ; push x
    add -, d0, 0.0 ; push x
    halt
    """
    image = words(*range(512))
    result, pe = run(text, dmem0=image, wrap=3)
    assert result.x_out == words(0, 1, 2, 0, 64)
    assert pe.pointers == [1, 0]


def test_address_is_modulo_512():
    text = """
        loop0 end=step count=500
        d0 inc
        nop
    step: nop
        d0 read +20 ; d1 read +3
        nop
        add -, d0, 0.0 ; mul -, d1, 1.0 ; push x add ; push y mul
        halt
    """
    result, pe = run(text, dmem0=words(*range(512)), dmem1=words(*range(512)))
    assert pe.pointers == [500, 0]
    assert result.x_out == words(8)
    assert result.y_out == words(3)


def test_loop_has_no_bubble():
    text = """
        loop0 end=last count=3
        add -, x, 0.0 ; pop x ; push x
        nop
    last: nop
        halt
    """
    result, _ = run(text, x=words(1, 2, 3, 4))
    assert result.x_out == words(1, 2, 3)
    assert result.slots == 1 + 3 * 3 + 1
    assert (result.adds, result.muls) == (3, 0)


def test_loop_end_too_close_is_missed():
    # end = address + 2 is fetched before the loop registers are written
    program = [
        isa.encode(isa.Loop(0, 2, 3)),
        asm.assemble("add -, x, 0.0 ; pop x ; push x")[0],
        0,
        isa.encode(isa.Halt()),
    ]
    result, _ = run(program, x=words(1, 2, 3))
    assert result.x_out == words(1)


def test_nested_loops_share_an_end():
    text = """
        loop1 end=last count=2
        loop0 end=last count=2
        add -, r2, 0.0 ; push x
        nop
        nop
    last: add -, r5, 0.0 ; push x
        halt
    """
    result, _ = run(text, registers=markers(6))
    assert result.x_out == markers(6)[2::3] * 4


def test_nested_loops_inner_reloaded():
    text = """
        loop1 end=5 count=2
        loop0 end=4 count=2
        add -, r2, 0.0 ; push x
        nop
        add -, r4, 0.0 ; push x
        add -, r5, 0.0 ; push x
        halt
    """
    result, _ = run(text, registers=markers(6))
    r2, r4, r5 = markers(6)[2], markers(6)[4], markers(6)[5]
    assert result.x_out == [r2, r4, r2, r4, r5] * 2


def test_jump_has_two_delay_slots_and_halt_squashes_two():
    text = """
        add -, r0, 0.0 ; push x
        jump 6
        add -, r2, 0.0 ; push x
        add -, r3, 0.0 ; push x
        add -, r4, 0.0 ; push x
        add -, r5, 0.0 ; push x
        add -, r6, 0.0 ; push x
        halt
        add -, r1, 0.0 ; push x
        add -, r1, 0.0 ; push x
    """
    result, pe = run(text, registers=markers(8))
    marks = markers(8)
    assert result.x_out == [marks[0], marks[2], marks[3], marks[6]]
    assert result.pc == 7
    assert not pe.running


def test_pc_wraps_to_zero():
    program = [0] * 512
    program[0] = asm.assemble("add -, x, 0.0 ; pop x ; push x")[0]
    program[1] = isa.encode(isa.Jump(510))
    program[510] = asm.assemble("add -, r5, 0.0 ; push x")[0]
    program[511] = asm.assemble("add -, r6, 0.0 ; push x")[0]
    marks = markers(8)
    result, pe = run(program, x=words(1, 2), registers=marks)
    assert result.stop == "x"
    assert result.x_out == [words(1)[0], marks[5], marks[6], words(2)[0]]
    assert result.pending_x == [marks[5], marks[6]]
    assert pe.halt() == ([marks[5], marks[6]], [])


def test_stop_on_empty_queue_keeps_five_in_flight():
    text = """
        loop0 end=last count=0
        add r3, x, 0.0 ; pop x ; push x
        nop
    last: nop
    """
    result, pe = run(text, x=words(1, 2, 3))
    assert result.stop == "x"
    assert result.x_popped == 3
    assert result.slots == 10
    assert result.x_out == words(1, 2)
    assert result.pending_x == words(3)
    assert pe.registers[3] == words(2)[0]

    pushed_x, _ = pe.halt()
    assert pushed_x == words(3)
    assert pe.registers[3] == words(3)[0]


def test_start_discards_frozen_instructions():
    text = """
        loop0 end=last count=0
        add r3, x, 0.0 ; pop x ; push x
        nop
    last: nop
    """
    _, pe = run(text, x=words(1, 2, 3))
    pe.start()
    result = pe.run([], [])
    assert result.x_out == []
    assert pe.registers[3] == words(2)[0]


def test_stop_on_y():
    result, _ = run("mul -, y, 1.0 ; pop y ; push y\nmul -, y, 1.0 ; pop y ; push y", y=words(5))
    assert result.stop == "y"
    assert result.y_popped == 1
    assert result.pending_y == words(5)


def test_queue_head_without_pop():
    text = """
    add -, x, 0.0 ; push x
    add -, x, x ; pop x ; push x
    add -, x, 0.0 ; push x
    add -, x, 0.0 ; pop x ; push x
    add -, x, 0.0 ; push x
    halt
    """
    result, _ = run(text, x=words(1, 2))
    assert result.x_out == words(1, 2, 2, 2) + [None]


def test_register_codes_above_depth():
    program = [
        isa.encode(isa.Compute(add_en=True, add_dst=12, add_a=12, add_b=isa.SRC_ONE,
                               push_x=True)),
        isa.encode(isa.Compute(add_en=True, add_dst=1, add_a=isa.SRC_ONE, add_b=23,
                               push_x=True)),
        isa.encode(isa.Halt()),
    ]
    result, pe = run(program, rf_depth=8, registers=words(*range(8)))
    assert result.x_out == [ONE, ONE]
    assert pe.registers == words(0, 1, 2, 3, 4, 5, 6, 7)[:1] + [ONE] + words(2, 3, 4, 5, 6, 7)


def test_result_of_unit_not_issued_is_unknown():
    program = [
        isa.encode(isa.Compute(mul_en=True, mul_a=isa.SRC_ONE, mul_b=isa.SRC_ONE,
                               push_x=True, push_y=True, push_y_mul=True,
                               d0_op=isa.D_WRITE_ADD)),
        isa.encode(isa.Halt()),
    ]
    result, pe = run(program, dmem0=words(3))
    assert result.x_out == [None]
    assert result.y_out == [ONE]
    assert pe.dmem[0][0] is None


def test_counters_count_issued_operations():
    text = """
        add r1, 1.0, 1.0 ; mul r2, 1.0, 1.0
        add r1, 1.0, 1.0
        loop0 end=last count=4
        mul r3, 1.0, 1.0
        nop
    last: add r4, x, 1.0 ; pop x
        halt
    """
    result, _ = run(text, x=words(1, 2, 3))
    assert result.stop == "x"
    assert (result.adds, result.muls) == (5, 5)


def test_state_kept_across_start():
    pe = PE()
    pe.load_program(asm.assemble("add r1, x, 1.0 ; pop x\nhalt"))
    pe.start()
    pe.run(words(1.0), [])
    pe.load_program(asm.assemble("add -, r1, 0.0 ; push x\nhalt"))
    pe.start()
    result = pe.run([], [])
    assert result.x_out == words(2.0)
    assert (result.adds, result.muls) == (1, 0)
