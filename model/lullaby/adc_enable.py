"""When a write of CTRL.ADC_EN reaches the ADC's enable pin.

Edges and cycles are counted as in the interface specification, section "ADC
enable": edge n is the core edge that ends cycle n, the divider count steps
by one at every core edge, and adc_clk rises at the edge that ends a cycle
with count 7. A sample is named by the adc_clk edge at which the ADC takes
it, and it is taken with the value that EN held before that edge.

A write is given by its core cycle n and the divider count in that cycle.
EN takes the new value at the first adc_clk edge that ends a cycle m with
m >= n + 2, so the sample taken at that edge still has the old value and the
next one, 16 edges later, is the first with the new value.

    pin = EnablePin()
    pin.write(cycle=100, count=5, level=1)     # EN rises at edge 102
    pin.write(cycle=180, count=5, level=0)     # and falls at edge 182
    pin.windows()                              # [(118, 182)]

Choices where the specification is silent: EN is 0 after reset, and a write
that leaves ADC_EN as it was changes nothing.
"""

from dataclasses import dataclass

DIVIDER = 16
SAMPLE_COUNT = 7
HOLD_EDGES = 2


def check_count(count):
    if not 0 <= count < DIVIDER:
        raise ValueError(f"divider count {count} is outside 0 to {DIVIDER - 1}")


def count_in(cycle, known_cycle, known_count):
    """Divider count of a cycle, from the count of another one."""
    check_count(known_count)
    return (known_count + cycle - known_cycle) % DIVIDER


def edges_to_change(count):
    """Core edges from edge n to the adc_clk edge at which EN changes, for a
    write in a cycle n with this divider count."""
    check_count(count)
    edges = (SAMPLE_COUNT - count) % DIVIDER
    if edges < HOLD_EDGES:
        edges += DIVIDER
    return edges


@dataclass(frozen=True)
class Change:
    edge: int  # adc_clk edge at which EN takes the new value
    level: int
    last_old: int  # last sample taken with the old value, at that same edge
    first_new: int  # first sample taken with the new value


def change(cycle, count, level):
    """The change of EN that a write in cycle `cycle` (divider count `count`) makes."""
    edge = cycle + edges_to_change(count)
    return Change(edge=edge, level=int(bool(level)), last_old=edge, first_new=edge + DIVIDER)


def first_high(cycle, count):
    """First sample taken with EN high after a write that sets ADC_EN."""
    return change(cycle, count, 1).first_new


def last_high(cycle, count):
    """Last sample taken with EN high before a write that clears ADC_EN."""
    return change(cycle, count, 0).last_old


class EnablePin:
    """EN as a series of CTRL writes drives it.

    Writes are given in the order that CTRL takes them. The first one fixes the
    divider's phase, and every later write must agree with it."""

    def __init__(self, level=0):
        self.initial = int(bool(level))
        self.level = self.initial
        self.changes = []
        self.last_cycle = None
        self.phase = None

    def write(self, cycle, count, level):
        """CTRL takes a write in `cycle`. Returns the Change, or None when
        ADC_EN keeps its value."""
        check_count(count)
        if self.phase is None:
            self.phase = (cycle, count)
        elif count_in(cycle, *self.phase) != count:
            raise ValueError(f"count {count} in cycle {cycle} disagrees with count {self.phase[1]} "
                             f"in cycle {self.phase[0]}")
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ValueError(f"write in cycle {cycle} is not after the one in cycle {self.last_cycle}")
        self.last_cycle = cycle

        level = int(bool(level))
        if level == self.level:
            return None
        self.level = level
        made = change(cycle, count, level)
        # A later write can reach the same adc_clk edge and replace an earlier one.
        while self.changes and self.changes[-1].edge == made.edge:
            self.changes.pop()
        if self.changes and self.changes[-1].level == made.level:
            return made
        if not self.changes and made.level == self.initial:
            return made
        self.changes.append(made)
        return made

    def level_after(self, edge):
        """EN just after core edge `edge`."""
        level = self.initial
        for made in self.changes:
            if made.edge <= edge:
                level = made.level
        return level

    def sample_high(self, sample):
        """Whether the sample taken at adc_clk edge `sample` sees EN high."""
        return bool(self.level_after(sample - 1))

    def windows(self):
        """Runs of samples taken with EN high, as (first, last) sample edges.
        first is None for a run from before the first write, and last is None
        for a run that is still open."""
        runs = []
        first = None
        for made in self.changes:
            if made.level:
                first = made.first_new
            else:
                runs.append((first, made.last_old))
                first = None
        if (self.changes[-1].level if self.changes else self.initial):
            runs.append((first, None))
        return runs
