"""Four PEs chained west to east on their X and Y links.

PE 0 pops the X and Y words given to run(). PE k+1 pops what PE k pushed,
and PE 3's X words are the results. PE 3's Y words are taken and dropped by
the top, so only their count is kept.

Each PE's output sequence depends only on its program, its state at START
and its input sequences, so the model runs PE 0 to its end, then PE 1 on what
PE 0 pushed, and so on. This holds as long as no PE waits for ever on a full
link, which a program can cause by pushing many words on one link while its
neighbour pops the other. The model does not see such a deadlock and would
give results that the hardware never delivers.
"""

from dataclasses import dataclass

from . import isa
from .pe import MAX_SLOTS, PE

PE_COUNT = 4


@dataclass
class ChainResult:
    results: list  # PE 3's X words
    y_count: int  # PE 3's Y words, dropped at the top
    pe_results: list  # PEResult of PE 0 to 3


class Chain:
    def __init__(self, rf_depth=isa.RF_DEPTH, line_words=isa.DMEM_WORDS):
        self.pes = [PE(rf_depth, line_words) for _ in range(PE_COUNT)]
        self.last = None

    def start(self):
        for pe in self.pes:
            pe.start()
        self.last = None

    def run(self, x_words, y_words, max_slots=MAX_SLOTS):
        """Run every PE from START on the chain's input words."""
        pe_results = []
        for pe in self.pes:
            result = pe.run(x_words, y_words, max_slots)
            pe_results.append(result)
            x_words = result.x_out
            y_words = result.y_out
        self.last = ChainResult(
            results=list(x_words), y_count=len(y_words), pe_results=pe_results
        )
        return self.last

    def halt(self):
        """Halt every PE at once. Returns (results, y_count) after the drain.

        Words that PE k pushes while draining stay in PE k+1's queues, which
        no longer pop, so only PE 3's own drain adds results."""
        for pe in self.pes[:-1]:
            pe.halt()
        last_x, last_y = self.pes[-1].halt()
        results = list(self.last.results) if self.last else []
        y_count = self.last.y_count if self.last else 0
        return results + last_x, y_count + len(last_y)


def run_chain(
    programs,
    x_words,
    y_words,
    dmem0=None,
    dmem1=None,
    wraps=None,
    registers=None,
    rf_depth=isa.RF_DEPTH,
    max_slots=MAX_SLOTS,
    line_words=isa.DMEM_WORDS,
):
    """Load, start and run a chain once.

    programs is one word list for all four PEs or a list of four. dmem0,
    dmem1 and registers are lists of four images (None to leave a PE's
    unknown), wraps a list of four PE_WRAP values.
    """
    chain = Chain(rf_depth, line_words)
    if programs and isinstance(programs[0], int):
        programs = [programs] * PE_COUNT
    for index, pe in enumerate(chain.pes):
        pe.load_program(programs[index])
        if dmem0 is not None and dmem0[index] is not None:
            pe.load_dmem(0, dmem0[index])
        if dmem1 is not None and dmem1[index] is not None:
            pe.load_dmem(1, dmem1[index])
        if wraps is not None:
            pe.wrap = wraps[index]
        if registers is not None and registers[index] is not None:
            for register, value in enumerate(registers[index]):
                pe.registers[register] = value
    chain.start()
    return chain.run(x_words, y_words, max_slots)
