from lullaby import asm, isa


def assemble_one(line, rf_depth=isa.RF_DEPTH):
    words = asm.assemble(line, rf_depth)
    assert len(words) == 1
    return isa.decode(words[0])


def expect_error(text, fragment, rf_depth=isa.RF_DEPTH):
    try:
        asm.assemble(text, rf_depth)
    except asm.AsmError as error:
        assert fragment in str(error), str(error)
        return error
    raise AssertionError(f"no error for {text!r}")


def test_compute_line():
    line = "add r3, x, d0 ; mul r4, y, r1 ; pop x ; push y mul ; d0 read +2 inc"
    instruction = assemble_one(line)
    assert instruction == isa.Compute(
        add_en=True, add_dst=3, add_a=isa.SRC_X, add_b=isa.SRC_D0,
        mul_en=True, mul_dst=4, mul_a=isa.SRC_Y, mul_b=1,
        pop_x=True, push_y=True, push_y_mul=True,
        d0_op=isa.D_READ, d0_off=2, d0_inc=True,
    )


def test_subtract_constants_and_no_destination():
    instruction = assemble_one("sub -, -1.0, 0.5 ; push x")
    assert instruction.add_sub and instruction.add_dst == isa.NO_DST
    assert (instruction.add_a, instruction.add_b) == (isa.SRC_MINUS_ONE, isa.SRC_HALF)
    assert instruction.push_x and not instruction.push_x_mul
    instruction = assemble_one("mul r1, 1.0, 0.0 ; pop x, y")
    assert (instruction.mul_a, instruction.mul_b) == (isa.SRC_ONE, isa.SRC_ZERO)
    assert instruction.pop_x and instruction.pop_y


def test_memory_parts():
    instruction = assemble_one("mul r1, r1, r1 ; d1 write mul +63 ; d0 inc")
    assert instruction.d1_op == isa.D_WRITE_MUL and instruction.d1_off == 63
    assert not instruction.d1_inc
    assert instruction.d0_op == isa.D_NONE and instruction.d0_inc


def test_labels_and_comments():
    text = """
    # a comment line
    top:  loop0 end=last count=3   # forward reference
          nop
          nop
    last: jump top
          halt
    """
    words = asm.assemble(text)
    assert [isa.decode(word) for word in words] == [
        isa.Loop(0, 3, 3), isa.Compute(), isa.Compute(), isa.Jump(0), isa.Halt(),
    ]


def test_label_on_own_line():
    words = asm.assemble("nop\nhere:\n\nhalt\njump here")
    assert isa.decode(words[2]) == isa.Jump(1)


def test_case_does_not_matter():
    upper = asm.assemble("Top: ADD R1, X, D0 ; POP X\nJUMP top\nHALT")
    lower = asm.assemble("top: add r1, x, d0 ; pop x\njump TOP\nhalt")
    assert upper == lower


def test_disassemble_round_trip():
    text = """
    start: d1 read +1
      add r3, x, d0 ; mul r4, y, r1 ; pop x ; push y mul ; d0 read +2 inc
      loop1 end=tail count=2
      loop0 end=tail count=0
      sub -, r1, 0.5 ; push x ; d1 inc
      mul r2, r2, -1.0 ; d1 write mul +63 inc ; push y
    tail: add r15, d1, r0 ; d0 write add +5 ; push x add ; push y add
      jump start
      halt
    """
    words = asm.assemble(text)
    lines = [asm.disassemble(word) for word in words]
    assert asm.assemble("\n".join(lines)) == words


def test_errors():
    expect_error("add r16, x, y", "RF_DEPTH")
    expect_error("add r1, r12, y", "RF_DEPTH", rf_depth=12)
    expect_error("mul r1, x, y ; push x add", "issues no add")
    expect_error("add r1, x, y ; mul r2, x, y ; push y", "must name")
    expect_error("add r1, x, y ; d0 write mul", "issues no mul")
    expect_error("nop\nloop0 end=3 count=1\nnop\nnop", "plus 3")
    expect_error("jump nowhere", "unknown label")
    expect_error("add r1, x", "two operands")
    expect_error("add r1, x, y ; add r2, x, y", "two adds")
    expect_error("d0 read +64", "outside 0 to 63")
    expect_error("loop0 end=5 count=70000", "65535")
    expect_error("frob r1", "unknown part")
    expect_error("a: nop\na: nop", "defined twice")
    error = expect_error("nop\nnop\nadd r1, q1, y", "unknown operand")
    assert error.line_number == 3
    expect_error("nop\n" * 513, "longer than 512")


def test_loop_end_at_minimum():
    words = asm.assemble("loop0 end=3 count=2\nnop\nnop\nnop")
    assert isa.decode(words[0]) == isa.Loop(0, 3, 2)
