"""When a write of CTRL.ADC_EN reaches the ADC's enable pin.

Cycles and edges are counted as in the interface specification: cycle n
starts at core edge n, and the divider count steps by one at every core edge.
adc_clk rises at edge k when cycle k - 1 has count 7, and from such an edge k
to the next one EN equals ADC_EN as CTRL held it in cycle k - 2. A write in
cycle n is in CTRL from cycle n + 1, so it reaches the pin at the first
adc_clk edge k with k >= n + 3. A sample is named by the adc_clk edge at which
the ADC takes it, and it is taken with the value that EN held before that
edge: the sample at k still has the old value, and the one at k + 16 is the
first with the new value.

    pin = EnablePin()
    pin.write(cycle=100, count=5, level=1)     # EN rises at edge 103
    pin.write(cycle=180, count=5, level=0)     # and falls at edge 183
    pin.windows()                              # [(119, 183)]

Choices where the specification is silent: EN is 0 after reset.
"""

DIVIDER = 16
SAMPLE_COUNT = 7
CTRL_CYCLES = 1
COPY_CYCLES = 2


def check_count(count):
    if not 0 <= count < DIVIDER:
        raise ValueError(f"divider count {count} is outside 0 to {DIVIDER - 1}")


def count_in(cycle, known_cycle, known_count):
    """Divider count of a cycle, from the count of another one."""
    check_count(known_count)
    return (known_count + cycle - known_cycle) % DIVIDER


def cycles_to_change(count):
    """k - n for a write in a cycle n with this divider count: the cycles to
    the adc_clk edge k at which EN takes the write's value."""
    check_count(count)
    cycles = 1 + (SAMPLE_COUNT - count) % DIVIDER
    if cycles < CTRL_CYCLES + COPY_CYCLES:
        cycles += DIVIDER
    return cycles


def change_edge(cycle, count):
    return cycle + cycles_to_change(count)


def first_high(cycle, count):
    """First sample taken with EN high after a write that sets ADC_EN alone."""
    return change_edge(cycle, count) + DIVIDER


def last_high(cycle, count):
    """Last sample taken with EN high before a write that clears ADC_EN alone."""
    return change_edge(cycle, count)


class EnablePin:
    """EN as a series of CTRL writes drives it.

    Writes are given in the order that CTRL takes them, each with its cycle
    and divider count. The first one fixes the divider's phase, and every
    later one must agree with it."""

    def __init__(self, level=0):
        self.initial = int(bool(level))
        self.writes = []  # (cycle, level)
        self.phase = None

    def write(self, cycle, count, level):
        """CTRL takes a write in `cycle`. Returns the adc_clk edge from which
        the pin shows it, unless a later write reaches that edge first."""
        check_count(count)
        if self.phase is None:
            self.phase = (cycle, count)
        elif count_in(cycle, *self.phase) != count:
            raise ValueError(f"count {count} in cycle {cycle} disagrees with count {self.phase[1]} "
                             f"in cycle {self.phase[0]}")
        if self.writes and cycle <= self.writes[-1][0]:
            raise ValueError(f"write in cycle {cycle} is not after the one in cycle {self.writes[-1][0]}")
        self.writes.append((cycle, int(bool(level))))
        return change_edge(cycle, count)

    def ctrl_in(self, cycle):
        """ADC_EN as CTRL holds it in a cycle."""
        level = self.initial
        for written, value in self.writes:
            if written + CTRL_CYCLES <= cycle:
                level = value
        return level

    def is_sample_edge(self, edge):
        if self.phase is None:
            raise ValueError("no write has fixed the divider's phase")
        return count_in(edge - 1, *self.phase) == SAMPLE_COUNT

    def level_after(self, edge):
        """EN from core edge `edge` on, until the next core edge."""
        while not self.is_sample_edge(edge):
            edge -= 1
        return self.ctrl_in(edge - COPY_CYCLES)

    def sample_high(self, sample):
        """Whether the sample taken at adc_clk edge `sample` sees EN high."""
        if not self.is_sample_edge(sample):
            raise ValueError(f"edge {sample} is no adc_clk edge")
        return bool(self.level_after(sample - 1))

    def changes(self):
        """The adc_clk edges at which EN changes, with the new level."""
        found = []
        level = self.initial
        for edge in sorted({change_edge(cycle, count_in(cycle, *self.phase)) for cycle, _ in self.writes}):
            if self.level_after(edge) != level:
                level = self.level_after(edge)
                found.append((edge, level))
        return found

    def windows(self):
        """Runs of samples taken with EN high, as (first, last) sample edges.
        first is None for a run from before the first write, and last is None
        for a run that is still open."""
        runs = []
        first = None
        level = self.initial
        for edge, level in self.changes():
            if level:
                first = edge + DIVIDER
            else:
                runs.append((first, edge))
                first = None
        if level:
            runs.append((first, None))
        return runs
