from lullaby import adc_enable
from lullaby.adc_enable import EnablePin

# Cycles from a CTRL write in cycle n to the adc_clk edge k at which EN
# changes, by the divider count in cycle n (interface specification, ADC
# enable)
SPEC_TABLE = [8, 7, 6, 5, 4, 3, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9]

# Write cycles at different places of the divider period
CYCLES = (40, 41, 57, 1000, 1015)


def first_edge_as_written(cycle, count):
    """The rule as the specification words it: the first adc_clk edge k with
    k >= n + 3, where edge k is an adc_clk edge when cycle k - 1 has count 7."""
    k = cycle + 3
    while adc_enable.count_in(k - 1, cycle, count) != 7:
        k += 1
    return k


def test_table_for_every_phase():
    assert [adc_enable.cycles_to_change(count) for count in range(16)] == SPEC_TABLE


def test_change_is_the_first_adc_edge_from_n_plus_3():
    for count in range(16):
        for cycle in CYCLES:
            edge = adc_enable.change_edge(cycle, count)
            assert edge == first_edge_as_written(cycle, count)
            assert edge - 16 < cycle + 3 <= edge


def test_set_in_every_phase():
    for count in range(16):
        for cycle in CYCLES:
            pin = EnablePin()
            edge = cycle + SPEC_TABLE[count]
            assert pin.write(cycle, count, 1) == edge
            assert adc_enable.first_high(cycle, count) == edge + 16
            assert pin.changes() == [(edge, 1)]
            assert pin.windows() == [(edge + 16, None)]
            assert not pin.sample_high(edge)
            assert pin.sample_high(edge + 16)
            assert pin.level_after(edge - 1) == 0
            assert pin.level_after(edge) == 1
            assert pin.level_after(edge + 15) == 1


def test_clear_in_every_phase():
    for count in range(16):
        for cycle in CYCLES:
            pin = EnablePin(level=1)
            edge = cycle + SPEC_TABLE[count]
            assert pin.write(cycle, count, 0) == edge
            assert adc_enable.last_high(cycle, count) == edge
            assert pin.windows() == [(None, edge)]
            assert pin.sample_high(edge)
            assert not pin.sample_high(edge + 16)


def test_set_then_clear_in_every_pair_of_phases():
    for set_count in range(16):
        for gap in range(40, 72):
            pin = EnablePin()
            pin.write(100, set_count, 1)
            clear_count = adc_enable.count_in(100 + gap, 100, set_count)
            pin.write(100 + gap, clear_count, 0)
            first = 100 + SPEC_TABLE[set_count] + 16
            last = 100 + gap + SPEC_TABLE[clear_count]
            assert pin.windows() == [(first, last)]
            samples = [edge for edge in range(first - 32, last + 33, 16) if pin.sample_high(edge)]
            assert samples == list(range(first, last + 1, 16))


def test_later_write_before_cycle_k_minus_2_replaces_the_earlier():
    # The specification's case: a set in cycle n with count 1 and a clear four
    # cycles later both reach edge n + 7, so EN never rises.
    pin = EnablePin()
    assert pin.write(100, 1, 1) == 107
    assert pin.write(104, 5, 0) == 107
    assert pin.changes() == []
    assert pin.windows() == []
    assert not any(pin.sample_high(edge) for edge in range(91, 160, 16))

    # One cycle later the clear misses edge 107, and one sample sees EN high.
    pin = EnablePin()
    pin.write(100, 1, 1)
    assert pin.write(105, 6, 0) == 123
    assert pin.windows() == [(123, 123)]


def test_writes_in_consecutive_transfers():
    # Three writes four cycles apart, as back-to-back AXI transfers come: the
    # first two meet at edge 107, the third reaches edge 123.
    pin = EnablePin()
    pin.write(100, 1, 1)
    pin.write(104, 5, 0)
    pin.write(108, 9, 1)
    assert pin.changes() == [(123, 1)]
    pin.write(124, 9, 0)
    assert pin.changes() == [(123, 1), (139, 0)]
    assert pin.windows() == [(139, 139)]


def test_unchanged_value_and_bad_writes():
    pin = EnablePin()
    pin.write(10, 0, 0)
    assert pin.changes() == []
    for cycle, count in ((11, 0), (9, 15)):
        try:
            pin.write(cycle, count, 1)
        except ValueError:
            continue
        raise AssertionError((cycle, count))
    for count in (-1, 16):
        try:
            adc_enable.cycles_to_change(count)
        except ValueError:
            continue
        raise AssertionError(count)
    try:
        pin.sample_high(20)
    except ValueError:
        pass
    else:
        raise AssertionError("edge 20 taken as an adc_clk edge")
