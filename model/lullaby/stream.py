"""Stream path: ADC codes to the X and Y words that reach PE 0.

Pixel p is counted from the first stored sample after START: codes[0] is
channel 0 of the sample edge with group count 0, so pixel 4g + c is channel c
of group g (the edge before it only raises sensor_line and is not in the
list). Every pixel becomes one X word, the exact FP32 value of its code, and
one Y word, calibration word p mod L.

A pixel that found staging SRAM 0 full is not stored: it counts in OVERRUN and
the X feeder sends +0.0 in its place, so every later pixel keeps its index and
its calibration word. Which pixels are dropped depends on timing at the
result port, so the caller names them. By the rule of the interface
specification, section "Stream path", the dropped pixels of one overrun form
one unbroken run of indices, and dropped_runs() lists the runs.

Choices where the specification is silent: the model covers one unbroken
stream after START with STREAM_EN held at 1, and does not say what a second
rise of STREAM_EN does to the pixel count.
"""

from dataclasses import dataclass

from .fp32 import from_float

CODE_MAX = 4095
CHANNELS = 4
OVERRUN_MAX = 0xFFFFFFFF
ZERO = 0x00000000


def code_to_word(code):
    """Return the FP32 pattern of an unsigned 12-bit code."""
    if not 0 <= code <= CODE_MAX:
        raise ValueError(f"ADC code {code} is outside 0 to {CODE_MAX}")
    return from_float(float(code))


def codes_from_groups(groups):
    """Flatten sample groups (four codes, channel 0 first) into pixel order."""
    codes = []
    for group in groups:
        if len(group) != CHANNELS:
            raise ValueError(f"a group has {CHANNELS} codes, not {len(group)}")
        codes.extend(group)
    return codes


def check_line_length(line_length, line_words=512):
    if line_length % 4 or not 4 <= line_length <= line_words:
        raise ValueError(f"line length {line_length} is not a multiple of 4 from 4 to {line_words}")


def dropped_runs(dropped):
    """Return the dropped pixel indices as runs [(first, last), ...]."""
    runs = []
    for index in sorted(set(dropped)):
        if runs and index == runs[-1][1] + 1:
            runs[-1] = (runs[-1][0], index)
        else:
            runs.append((index, index))
    return runs


def x_words(codes, dropped=()):
    dropped = set(dropped)
    return [ZERO if pixel in dropped else code_to_word(code) for pixel, code in enumerate(codes)]


def y_words(calibration, line_length, count, line_words=512):
    check_line_length(line_length, line_words)
    if len(calibration) < line_length:
        raise ValueError(f"calibration line has {len(calibration)} words, fewer than {line_length}")
    return [calibration[pixel % line_length] for pixel in range(count)]


def overrun(dropped):
    return min(len(set(dropped)), OVERRUN_MAX)


@dataclass
class StreamWords:
    x: list
    y: list
    overrun: int


def feed(codes, calibration, line_length, dropped=(), line_words=512):
    """Return the X and Y words sent to PE 0 and the OVERRUN count."""
    dropped = set(dropped)
    outside = [pixel for pixel in dropped if not 0 <= pixel < len(codes)]
    if outside:
        raise ValueError(f"dropped pixels {sorted(outside)[:4]} are not in the stream")
    return StreamWords(
        x=x_words(codes, dropped),
        y=y_words(calibration, line_length, len(codes), line_words),
        overrun=overrun(dropped),
    )
