from lullaby import adc_enable
from lullaby.adc_enable import EnablePin

# Core edges from edge n to the adc_clk edge at which EN changes, by the
# divider count in cycle n (interface specification, ADC enable)
SPEC_TABLE = [7, 6, 5, 4, 3, 2, 17, 16, 15, 14, 13, 12, 11, 10, 9, 8]

# Write cycles at different places of the divider period
CYCLES = (40, 41, 57, 1000, 1015)


def first_sample_edge(cycle, count):
    """The rule as written: the first edge that ends a cycle m >= n + 2 with count 7."""
    m = cycle
    while m < cycle + 2 or adc_enable.count_in(m, cycle, count) != 7:
        m += 1
    return m


def test_table_for_every_phase():
    assert [adc_enable.edges_to_change(count) for count in range(16)] == SPEC_TABLE


def test_change_is_the_first_sample_edge_two_edges_on():
    for count in range(16):
        for cycle in CYCLES:
            edge = adc_enable.change(cycle, count, 1).edge
            assert edge == first_sample_edge(cycle, count)
            assert adc_enable.count_in(edge, cycle, count) == 7
            assert edge - 16 < cycle + 2 <= edge


def test_set_in_every_phase():
    for count in range(16):
        for cycle in CYCLES:
            pin = EnablePin()
            made = pin.write(cycle, count, 1)
            edge = cycle + SPEC_TABLE[count]
            assert made.edge == edge
            assert adc_enable.first_high(cycle, count) == edge + 16
            assert pin.windows() == [(edge + 16, None)]
            assert not pin.sample_high(edge)
            assert pin.sample_high(edge + 16)
            assert pin.level_after(edge - 1) == 0
            assert pin.level_after(edge) == 1


def test_clear_in_every_phase():
    for count in range(16):
        for cycle in CYCLES:
            pin = EnablePin(level=1)
            made = pin.write(cycle, count, 0)
            edge = cycle + SPEC_TABLE[count]
            assert made.edge == edge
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


def test_writes_before_one_edge_leave_the_pin():
    # Count 1 in cycle 100: the next adc_clk edge is 106, and writes in cycles
    # 100 to 104 all reach it, so only the last of them counts there.
    pin = EnablePin()
    assert pin.write(100, 1, 1).edge == 106
    assert pin.write(102, 3, 0).edge == 106
    assert pin.windows() == []
    assert not pin.sample_high(122)
    assert pin.write(104, 5, 1).edge == 106
    assert pin.windows() == [(122, None)]
    assert pin.write(105, 6, 0).edge == 122
    assert pin.windows() == [(122, 122)]


def test_unchanged_value_and_bad_writes():
    pin = EnablePin()
    assert pin.write(10, 0, 0) is None
    assert pin.changes == []
    for cycle, count in ((11, 0), (9, 15)):
        try:
            pin.write(cycle, count, 1)
        except ValueError:
            continue
        raise AssertionError((cycle, count))
    for count in (-1, 16):
        try:
            adc_enable.edges_to_change(count)
        except ValueError:
            continue
        raise AssertionError(count)
