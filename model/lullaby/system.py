"""The whole top as the host sees it.

System holds the four PEs, staging SRAM 1 and the top registers. The host
writes and reads it by AXI byte address with write() and read(), which answer
as the AXI4-Lite port does (OKAY, SLVERR or DECERR), and feeds ADC codes with
stream() after START. The model then gives the words that leave on res_data,
the count of PE 3's Y words that the sink dropped, OVERRUN and the per-PE
add and multiply counters.

A typical run::

    system = System()
    system.load_program(words)                  # broadcast
    system.load_dmem(pe=2, sram=1, words=coefficients)
    system.load_calibration(calibration)
    system.write(LINE_LEN, 512)
    system.write(CTRL, STREAM_EN | ADC_EN)
    system.start()
    result = system.stream(codes, dropped=range(1000, 1040))
    result.res_data, result.y_sink_count, result.overrun, result.adds

System(line_words=1024) is the long-line derivative, whose data SRAMs and
calibration line hold 1024 words. LINE_MAPS gives what that moves in the
host's view: the staging SRAM 1 window, the data SRAM 1 window of cfg_addr
and the kept bits of LINE_LEN and PE_WRAP. Staging SRAM 0 and the program
SRAM keep 512 words in both.

The model has no clock. stream() may be called several times after one START
and appends the codes to the stream, and every call gives the totals since
START. Results are those that have left the chain once every code has been
taken, with the PEs stalled on their next pop. A halt (CMD bit 1) then lets
the instructions past issue finish, which can add results.

Choices where the specification is silent:

* Configuration writes made after START are applied as if they had landed
  before the PEs ran. A write to a running PE's memory is a matter of timing
  that this model does not follow.
* Writes to PE_CTRL through a PE's own address space (cfg_addr 0x800) are
  dropped by the top and answered OKAY, since PE_CTRL is sent only by CMD.
* A CMD write with START and HALT both set starts the PEs.
* A partial write (WSTRB other than 0xF) to an address with no target is
  answered DECERR, not SLVERR.
* Address bits 1:0 are ignored. Unlisted offsets in the top register block
  and unlisted cfg_addr values read 0 and ignore writes, answered OKAY.
* CTRL bits 31:2 read 0. LINE_LEN keeps bits 9:2. PE_WRAP keeps bits 9:0, and
  a value above 512 acts as 512. With 1024-word lines LINE_LEN keeps bits
  10:2 and PE_WRAP bits 10:0, and a value above 1024 acts as 1024.
* The program holding register of each PE is 0 after reset and is not
  cleared by START.
* After a core reset the register file, D0 and D1 are unknown (None), and the
  performance counters read 0.
* START with LINE_LEN outside 4 to LINE_WORDS raises ValueError, as no such
  line length is allowed.
* The Y feeder reads the calibration line as it stands when stream() is
  called. A host write that meets a feeder read is a matter of timing.
* STATUS bits 4 and 11:8 and PE_CYCLES depend on timing and are not modeled:
  read() gives STATUS with those bits 0 (STATUS_MODEL_MASK covers the rest)
  and None for PE_CYCLES.
"""

import copy
from dataclasses import dataclass

from . import isa, stream
from .chain import PE_COUNT, Chain

OKAY = "OKAY"
SLVERR = "SLVERR"
DECERR = "DECERR"

# Top registers (byte addresses)
CTRL = 0x00
CMD = 0x04
LINE_LEN = 0x08
STATUS = 0x0C
OVERRUN = 0x10
TOP_REGISTERS_END = 0x20

STREAM_EN = 0x1
ADC_EN = 0x2
CMD_START = 0x1
CMD_HALT = 0x2
STATUS_MODEL_MASK = 0xF

CALIBRATION_BASE = 0x00800
CALIBRATION_END = 0x01000
PE_BASE = 0x20000
PE_STRIDE = 0x4000
BROADCAST_BASE = 0x30000
ADDRESS_LIMIT = 0x40000

# PE word addresses (cfg_addr)
PE_PROGRAM = 0x000
PE_DMEM0 = 0x400
PE_DMEM1 = 0x600
PE_CTRL = 0x800
PE_STATUS = 0x800
PE_CYCLES = 0x801
PE_ADDS = 0x802
PE_MULS = 0x803
PE_WRAP = 0x804

WORD_MASK = 0xFFFFFFFF

# Shortest reset pulses, counted in clk edges that sample the pin low
CORE_RESET_MIN_CYCLES = 3
AXI_RESET_MIN_CYCLES = 2


@dataclass(frozen=True)
class LineMap:
    """What the depth of the line memories sets in the host's view."""

    line_words: int
    calibration_base: int
    calibration_end: int
    dmem1: int
    line_len_mask: int
    wrap_mask: int


# Base and long-line derivative. Each data SRAM has an aligned window of
# LINE_WORDS words, and the PE registers stay at 0x800 in both.
LINE_MAPS = {
    512: LineMap(512, CALIBRATION_BASE, CALIBRATION_END, PE_DMEM1, 0x3FC, 0x3FF),
    1024: LineMap(1024, 0x01000, 0x02000, 0xC00, 0x7FC, 0x7FF),
}


def pe_address(pe, cfg_addr):
    """Byte address of a PE word address; pe=None gives the broadcast space."""
    base = BROADCAST_BASE if pe is None else PE_BASE + pe * PE_STRIDE
    return base + 4 * cfg_addr


@dataclass
class SystemResult:
    res_data: list
    y_sink_count: int
    overrun: int
    adds: list
    muls: list
    pe_results: list


class System:
    def __init__(self, rf_depth=isa.RF_DEPTH, line_words=isa.DMEM_WORDS):
        if line_words not in LINE_MAPS:
            raise ValueError(f"LINE_WORDS {line_words}")
        self.rf_depth = rf_depth
        self.line_words = line_words
        self.map = LINE_MAPS[line_words]
        self.chain = Chain(rf_depth, line_words)
        self.calibration = [None] * line_words
        self.holding = [0] * PE_COUNT
        self.ctrl = 0
        self.line_len = line_words
        self.line_length = line_words
        self.overrun = 0
        self.codes = []
        self.dropped = set()
        self.started = False
        self.halted = False
        self.result = None
        self._snapshot = None
        self._caught_next = False

    # AXI port

    def write(self, address, data, strobe=0xF):
        """Write one word at an AXI byte address. Returns the response."""
        response = self._write(address, data, strobe)
        if self._take_caught():
            return SLVERR
        return response

    def read(self, address):
        """Read one word at an AXI byte address. Returns (response, data)."""
        response = self._read(address)
        if self._take_caught():
            return SLVERR, 0
        return response

    def _take_caught(self):
        caught = self._caught_next
        self._caught_next = False
        return caught

    def _write(self, address, data, strobe):
        address &= ~3
        data &= WORD_MASK
        target = self._decode(address)
        if target is None or target[0] == "broadcast-read":
            return DECERR
        if strobe != 0xF:
            return SLVERR
        kind = target[0]
        if kind == "top":
            self._write_top(address, data)
        elif kind == "calibration":
            self.calibration[target[1]] = data
        else:
            pes = range(PE_COUNT) if kind == "broadcast" else [target[1]]
            for pe in pes:
                self._write_pe(pe, target[2], data)
        return OKAY

    def _read(self, address):
        address &= ~3
        target = self._decode(address, reading=True)
        if target is None or target[0] == "broadcast-read":
            return DECERR, 0
        kind = target[0]
        if kind == "top":
            return OKAY, self._read_top(address)
        if kind == "calibration":
            return OKAY, self.calibration[target[1]]
        return OKAY, self._read_pe(target[1], target[2])

    def _decode(self, address, reading=False):
        if address < TOP_REGISTERS_END:
            return ("top",)
        if self.map.calibration_base <= address < self.map.calibration_end:
            return ("calibration", (address >> 2) & (self.line_words - 1))
        if PE_BASE <= address < BROADCAST_BASE:
            return ("pe", (address - PE_BASE) // PE_STRIDE, ((address - PE_BASE) % PE_STRIDE) >> 2)
        if BROADCAST_BASE <= address < BROADCAST_BASE + PE_STRIDE:
            if reading:
                return ("broadcast-read",)
            return ("broadcast", None, (address - BROADCAST_BASE) >> 2)
        return None

    def _write_top(self, address, data):
        if address == CTRL:
            self.ctrl = data & (STREAM_EN | ADC_EN)
        elif address == CMD:
            if data & CMD_START:
                self.start()
            elif data & CMD_HALT:
                self.halt()
        elif address == LINE_LEN:
            self.line_len = data & self.map.line_len_mask

    def _read_top(self, address):
        if address == CTRL:
            return self.ctrl
        if address == LINE_LEN:
            return self.line_len
        if address == STATUS:
            return sum(1 << index for index, pe in enumerate(self.chain.pes) if pe.running)
        if address == OVERRUN:
            return self.overrun
        return 0

    def _pes_to_update(self, pe):
        pes = [self.chain.pes[pe]]
        if self._snapshot is not None:
            pes.append(self._snapshot[pe])
        return pes

    def _write_pe(self, pe, cfg_addr, data):
        if cfg_addr < PE_DMEM0:
            if cfg_addr & 1:
                self.holding[pe] = data
                return
            word = (self.holding[pe] << 32) | data
            for target in self._pes_to_update(pe):
                target.write_program(cfg_addr >> 1, word)
        elif cfg_addr < PE_DMEM0 + self.line_words:
            for target in self._pes_to_update(pe):
                target.write_dmem(0, cfg_addr - PE_DMEM0, data)
        elif self.map.dmem1 <= cfg_addr < self.map.dmem1 + self.line_words:
            for target in self._pes_to_update(pe):
                target.write_dmem(1, cfg_addr - self.map.dmem1, data)
        elif cfg_addr == PE_WRAP:
            for target in self._pes_to_update(pe):
                target.wrap = data & self.map.wrap_mask

    def _read_pe(self, pe, cfg_addr):
        target = self.chain.pes[pe]
        if cfg_addr == PE_STATUS:
            return int(target.running)
        if cfg_addr == PE_CYCLES:
            return None
        if cfg_addr == PE_ADDS:
            return target.adds & WORD_MASK
        if cfg_addr == PE_MULS:
            return target.muls & WORD_MASK
        if cfg_addr == PE_WRAP:
            return target.wrap
        return 0

    # Host conveniences, all through the AXI map

    def load_program(self, words, pe=None, base=0):
        for offset, word in enumerate(words):
            address = 2 * (base + offset)
            self.write(pe_address(pe, PE_PROGRAM + address + 1), word >> 32)
            self.write(pe_address(pe, PE_PROGRAM + address), word & WORD_MASK)

    def load_dmem(self, pe, sram, words, base=0):
        first = PE_DMEM0 if sram == 0 else self.map.dmem1
        for offset, word in enumerate(words):
            self.write(pe_address(pe, first + base + offset), word)

    def set_wrap(self, pe, value):
        self.write(pe_address(pe, PE_WRAP), value)

    def load_calibration(self, words, base=0):
        for offset, word in enumerate(words):
            self.write(self.map.calibration_base + 4 * (base + offset), word)

    def start(self):
        length = self.line_len
        stream.check_line_length(length, self.line_words)
        self.line_length = length
        self.overrun = 0
        self.codes = []
        self.dropped = set()
        self.chain.start()
        self._snapshot = copy.deepcopy(self.chain.pes)
        self.started = True
        self.halted = False
        self.result = self._empty_result()

    def halt(self):
        if self.halted or not self.started:
            for pe in self.chain.pes:
                pe.running = False
            return self.result
        results, y_count = self.chain.halt()
        self.halted = True
        self.result.res_data = results
        self.result.y_sink_count = y_count
        return self.result

    def core_reset(self, cycles=CORE_RESET_MIN_CYCLES, second_cycle=False):
        """A core reset alone: SRAM contents stay, everything else clears.

        cycles counts the clk edges that sample rst_n low, and second_cycle
        says that rst_n rises in the second core cycle of an axi_aclk period.
        A pulse that no edge samples does nothing. Below the minimum the AXI
        side can learn of the reset only after it has taken the first request
        offered as rst_n rises, so the next write() or read() is carried out
        and still answered SLVERR (read data 0)."""
        if cycles < 1:
            return
        for pe in self.chain.pes:
            pe.start()
            pe.running = False
            pe.wrap = 0
            pe.registers = [None] * self.rf_depth
        self.holding = [0] * PE_COUNT
        self.ctrl = 0
        self.line_len = self.line_words
        self.overrun = 0
        self.codes = []
        self.dropped = set()
        self.started = False
        self.halted = False
        self.result = None
        self._snapshot = None
        self._caught_next = cycles < CORE_RESET_MIN_CYCLES and (cycles == 1 or not second_cycle)

    def axi_reset(self, cycles=AXI_RESET_MIN_CYCLES, second_cycle=False):
        """An AXI reset alone, with arguments as for core_reset(). Returns
        whether the AXI side sees it: a one-cycle pulse that rises in the
        second core cycle of an axi_aclk period lies between two axi_clk
        edges. The model holds no request between calls, and processing goes
        on, so a reset that is seen changes nothing else here."""
        return cycles >= AXI_RESET_MIN_CYCLES or (cycles == 1 and not second_cycle)

    # Stream

    def _empty_result(self):
        return SystemResult(
            res_data=[],
            y_sink_count=0,
            overrun=0,
            adds=[0] * PE_COUNT,
            muls=[0] * PE_COUNT,
            pe_results=[],
        )

    def stream(self, codes, dropped=()):
        """Append ADC codes (pixel order) to the stream since START.

        dropped holds pixel indices, counted from START, that found staging
        SRAM 0 full. Returns the SystemResult since START."""
        if not self.started or self.halted:
            raise RuntimeError("stream() needs a START and no halt since")
        if not self.ctrl & STREAM_EN:
            raise RuntimeError("STREAM_EN is 0, so the writer stores nothing")
        self.codes.extend(codes)
        self.dropped.update(dropped)
        words = stream.feed(self.codes, self.calibration, self.line_length, self.dropped, self.line_words)

        self.chain.pes = copy.deepcopy(self._snapshot)
        chain_result = self.chain.run(words.x, words.y)

        self.overrun = words.overrun
        self.result = SystemResult(
            res_data=chain_result.results,
            y_sink_count=chain_result.y_count,
            overrun=words.overrun,
            adds=[pe.adds & WORD_MASK for pe in self.chain.pes],
            muls=[pe.muls & WORD_MASK for pe in self.chain.pes],
            pe_results=chain_result.pe_results,
        )
        return self.result
