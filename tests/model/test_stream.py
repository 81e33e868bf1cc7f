from lullaby import stream
from lullaby.fp32 import from_float


def test_codes_convert_exactly():
    assert stream.code_to_word(0) == 0x00000000
    assert stream.code_to_word(1) == 0x3F800000
    assert stream.code_to_word(4095) == 0x457FF000
    for code in range(4096):
        assert stream.code_to_word(code) == from_float(float(code))
    for code in (-1, 4096):
        try:
            stream.code_to_word(code)
        except ValueError:
            continue
        raise AssertionError(code)


def test_groups_give_pixel_order():
    groups = [(10, 11, 12, 13), (20, 21, 22, 23)]
    assert stream.codes_from_groups(groups) == [10, 11, 12, 13, 20, 21, 22, 23]


def test_calibration_word_follows_pixel_modulo_line():
    calibration = [from_float(float(index)) for index in range(512)]
    words = stream.feed(list(range(20)), calibration, 8)
    assert words.y == [calibration[pixel % 8] for pixel in range(20)]
    assert words.x == [from_float(float(pixel)) for pixel in range(20)]
    assert words.overrun == 0


def test_dropped_pixels_become_zero_and_keep_indices():
    calibration = [from_float(float(index)) for index in range(512)]
    codes = [100 + pixel for pixel in range(24)]
    words = stream.feed(codes, calibration, 8, dropped=range(9, 14))
    for pixel in range(24):
        expected = 0 if 9 <= pixel < 14 else from_float(float(codes[pixel]))
        assert words.x[pixel] == expected
        assert words.y[pixel] == calibration[pixel % 8]
    assert words.overrun == 5
    assert stream.dropped_runs([13, 9, 10, 11, 12, 30]) == [(9, 13), (30, 30)]


def test_line_length_rules():
    for length in (0, 2, 6, 516):
        try:
            stream.check_line_length(length)
        except ValueError:
            continue
        raise AssertionError(length)
    stream.check_line_length(4)
    stream.check_line_length(512)
    try:
        stream.feed([1, 2], [0] * 512, 8, dropped=[5])
    except ValueError:
        pass
    else:
        raise AssertionError("dropped pixel outside the stream accepted")
