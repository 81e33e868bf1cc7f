Interface
=========

This page gives what can be seen at the ports and registers of the two levels,
``lullaby_top`` and ``lullaby_pe``. The testbench and the reference model are
written from it. Times are in core cycles of ``clk`` (8.5 ns) unless a unit is
given, and "cycle n" means the cycle that starts at rising edge n.

The long-line derivative, ``lullaby_top_1k`` and ``lullaby_pe_1k``, has the
same ports and behaviour. Only its line length, address windows and pointer
range differ, and the table under Long-line derivative gives each of them
beside the base's value.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 117.6 MHz. The only clock that enters the design.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core and ADC domain reset, active low.
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI domain reset, active low.
   * - ``axi_aclk``
     - out
     - 1
     -
     - ``axi_clk`` forwarded to the host, 58.8 MHz, high for one core
       half-period in every two core cycles.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave. Address 18 bits, data 32 bits, ``WSTRB`` 4 bits,
       no ``PROT`` signals.
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - Result word, FP32.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result word valid. ``res_valid`` and ``res_data`` hold until the
       word is taken. Only ``START`` and the core reset drop a word, and
       ``res_valid`` is low while the core is in reset.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes ``res_data`` in a cycle with both high.
   * - ``sensor_sync``
     - out
     - 1
     - ``clk``
     - ADC sample phase. High for the one core cycle that ends at the rising
       edge of ``adc_clk`` at which the ADC samples.
   * - ``sensor_line``
     - out
     - 1
     - ``clk``
     - Line start. High together with ``sensor_sync`` at the sample edge
       one ``adc_clk`` period before the edge that samples pixels 0 to 3 of
       a line.
   * - ``adc_vin``
     - in
     - 4
     - analog
     - ADC inputs, one a channel, straight to ``u_adc``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - Scan shift enable and test mode. Both 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk``
     - Scan chains 0 to 3.

Supplies ``VDD``, ``VSS``, ``AVDD`` and ``AVSS`` exist in the layout only.

PE ports
--------

Every output of the PE comes straight from a register, and every input goes
straight into one, except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``.
From release 1.2, ``xin_valid``, ``yin_valid`` and ``cfg_valid`` also drive
the enables of the clock gates of the registers they qualify, so each has a
second path that ends at a gate. Its setup is checked at the gate's latch,
which closes at the rising edge at the gate, earlier than at the registers by
the tree below the gate. The same holds at the top for ``xout_valid`` of PE 3
and each PE's ``sts_rvalid``. Sign-off and flat timing time these paths with
the others.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - Core clock and the core reset from the top's synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - Scan controls.
   * - ``scan_in``
     - in
     - 4
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - east
     - Scan chain outputs.
   * - ``xin_valid``, ``xin_data``
     - in
     - 1, 32
     - west
     - X link word from the west neighbour.
   * - ``xin_credit``
     - out
     - 1
     - west
     - One credit back to the west neighbour for each X word popped.
   * - ``yin_valid``, ``yin_data``, ``yin_credit``
     - in, in, out
     - 1, 32, 1
     - west
     - Y link, as X.
   * - ``xout_valid``, ``xout_data``
     - out
     - 1, 32
     - east
     - X link word to the east neighbour.
   * - ``xout_credit``
     - in
     - 1
     - east
     - One credit from the east neighbour.
   * - ``yout_valid``, ``yout_data``, ``yout_credit``
     - out, out, in
     - 1, 32, 1
     - east
     - Y link, as X.
   * - ``cfg_valid``
     - in
     - 1
     - north
     - Configuration request.
   * - ``cfg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 12
     - north
     - Word address inside the PE (table below).
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - Write data.
   * - ``sts_rvalid``, ``sts_rdata``
     - out
     - 1, 32
     - north
     - Read response, one for each read request.
   * - ``sts_running``
     - out
     - 1
     - north
     - The PE is running.

The credit link
---------------

A sender starts with 8 credits for each link, one for each entry of the
receiving queue. It sends a word by holding ``valid`` high for one cycle with
the word on ``data``, and spends one credit. The receiver pulses ``credit``
for one cycle for each word that it pops. A sender never sends without a
credit, so a queue never overflows.

Both sides register every link signal at the boundary. A word that is in the
sender's output register in cycle n is in the receiver's input register in
cycle n+1, in its queue in cycle n+2, and can be popped in cycle n+2. A pop in
cycle n sets the credit output register in cycle n+1, the sender's credit
input register takes it in cycle n+2, and the credit can be spent in cycle
n+3. Both bounds are at most 3 cycles, so a link runs at one word a cycle.

The X and Y feeders at the top send to PE 0 by the same rules, and the top
receives PE 3's X and Y links by them.

PE configuration bus
--------------------

A request is a one-cycle pulse of ``cfg_valid`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The PE registers it at its input, and acts on
it in the next cycle. A read is answered by one pulse of ``sts_rvalid`` with
``sts_rdata``, two cycles after ``cfg_valid``. The top sends at most one
request every two cycles.

.. list-table:: PE word addresses (``cfg_addr``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 to 0x3FF
     - program
     - W
     - Program word ``addr[9:1]``. A write with ``addr[0]`` = 1 stores the
       upper 32 bits in a holding register. A write with ``addr[0]`` = 0
       writes the word, holding register above ``cfg_wdata``.
   * - 0x400 to 0x5FF
     - dmem0
     - W
     - Data SRAM 0, word ``addr[8:0]``.
   * - 0x600 to 0x7FF
     - dmem1
     - W
     - Data SRAM 1, word ``addr[8:0]``.
   * - 0x800
     - ``PE_CTRL``
     - W
     - Bit 0 start, bit 1 halt. Sent only by the top's ``CMD`` register.
       With both bits set, the PE is cleared as by a start and left stopped.
   * - 0x800
     - ``PE_STATUS``
     - R
     - Bit 0 running.
   * - 0x801
     - ``PE_CYCLES``
     - R
     - Cycles running since the last start, stalls included.
   * - 0x802
     - ``PE_ADDS``
     - R
     - Adds issued since the last start.
   * - 0x803
     - ``PE_MULS``
     - R
     - Multiplies issued since the last start.
   * - 0x804
     - ``PE_WRAP``
     - RW
     - Length at which both data SRAM pointers wrap, 1 to 512 (0 means 512).
       Reset value 0.

The PE memories can be written but not read: a read through the port would
change the word that a SRAM holds at its output for a stalled pipeline. A
read of any other address returns 0. The counters are 32 bits and wrap. The
long-line derivative moves data SRAM 1 and widens both data SRAM windows and
``PE_WRAP`` (Long-line derivative below).

A write to one of the three SRAMs takes that SRAM for one cycle, in the
cycle after the PE registers the request, and stalls the PE for that cycle.
The write is done with read enable low, so the SRAM keeps the word at its
output. A write to program word 0 followed at once by a start is safe, because
both use the same ordered path.

Start clears the pipeline, both queues, both link output registers, the
credit counters (back to 8), both data SRAM pointers, both loop counters and
the performance counters, and sets the PC to 0 and running to 1. The top
clears its feeders, the result FIFO and the Y sink in the same cycle, so that
no old word or credit survives a start anywhere on the chain. A start while
running restarts the PE in the same way.

Halt stops issue. With ``cfg_valid`` in cycle n, the instruction in I in
cycle n + 1 still issues, and none issues from n + 2 on. The instructions
already past issue finish, and running falls when the last of them has left W.

PE program
----------

Pipeline
~~~~~~~~

An instruction passes F1 (PC to the program SRAM), F2 (SRAM access, instruction
register at its output), I (issue), E1 to E4 and W. In I it is decoded, its
queue heads are popped, its four operands are read through the crossbar, and
its data SRAM reads start. The adder and the multiplier take E1 to E4. In W
its results are written to the register file, pushed to the output links and
written to the data SRAMs.

The pipeline has no interlocks and no bypass. All times below count
instructions, not cycles, because a stall freezes the whole pipeline from F1 to
W alike:

* A register written by instruction i can be read by instruction i+6 and later.
  Instruction i+1 to i+5 read the old value.
* A data SRAM read issued by instruction i is in ``D0`` or ``D1`` for
  instruction i+2 and later, until the next read of that SRAM.
* A data SRAM write by instruction i lands in W. A read of the same SRAM by
  instruction i+5, which is in I in the same cycle, is not done, and ``D0``
  or ``D1`` keep their value.
* If the adder and the multiplier write the same register in one cycle, the
  multiplier's result is kept.

The PE stalls in a cycle when the instruction in I pops an empty queue, when
the instruction in W pushes to a link with no credit, or when a configuration
write takes one of its SRAMs. Nothing else stalls it. While it stalls, the
link input registers, the queue writes, the credit counters and the
configuration port keep running.

Instruction format
~~~~~~~~~~~~~~~~~~

Bits 63:61 give the kind of instruction. Kind 0 is the compute form; the others
are sequencer forms and do no computing, popping or pushing.

.. list-table:: Compute form (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``kind``
     - 0
   * - 60
     - ``add_en``
     - Issue an add.
   * - 59
     - ``add_sub``
     - The adder gives a - b instead of a + b.
   * - 58:54
     - ``add_dst``
     - Register written with the adder's result; a code of ``RF_DEPTH`` or
       more writes none.
   * - 53:49, 48:44
     - ``add_a``, ``add_b``
     - Adder operands (source codes below).
   * - 43
     - ``mul_en``
     - Issue a multiply.
   * - 42:38
     - ``mul_dst``
     - As ``add_dst``, for the multiplier.
   * - 37:33, 32:28
     - ``mul_a``, ``mul_b``
     - Multiplier operands.
   * - 27, 26
     - ``pop_x``, ``pop_y``
     - Pop the X or Y queue in I.
   * - 25, 24
     - ``push_x``, ``push_x_mul``
     - Push to the X output link in W; the word is the multiplier's result if
       ``push_x_mul`` is 1, else the adder's.
   * - 23, 22
     - ``push_y``, ``push_y_mul``
     - The same for Y.
   * - 21:20
     - ``d0_op``
     - Data SRAM 0: 0 none, 1 read in I, 2 write the adder's result in W,
       3 write the multiplier's result in W.
   * - 19:18
     - ``d1_op``
     - The same for data SRAM 1.
   * - 17, 16
     - ``d0_inc``, ``d1_inc``
     - Step the pointer after this instruction issues, with or without an
       access.
   * - 15:10
     - ``d0_off``
     - Address offset for data SRAM 0.
   * - 9:4
     - ``d1_off``
     - Address offset for data SRAM 1.
   * - 3:0
     -
     - Reserved, written as 0.

The data SRAM address is the pointer plus the offset, modulo 512 (1024 in the
long-line derivative), taken in I.
A pointer steps by one and goes back to 0 when it reaches ``PE_WRAP``. A
result that is pushed or written to a SRAM is the one that the instruction's
own adder or multiplier computed, whether or not it is also written to a
register. With ``add_en`` or ``mul_en`` at 0 that unit's result is
undefined and must not be used.

.. list-table:: Operand source codes
   :header-rows: 1

   * - Code
     - Operand
   * - 0 to ``RF_DEPTH`` - 1
     - Register r0 to r(``RF_DEPTH`` - 1). A code from ``RF_DEPTH`` to 23
       reads +0.0.
   * - 24
     - X queue head
   * - 25
     - Y queue head
   * - 26
     - ``D0``, the last word read from data SRAM 0
   * - 27
     - ``D1``
   * - 28
     - +0.0
   * - 29
     - +1.0
   * - 30
     - -1.0
   * - 31
     - +0.5

A queue head read without a pop gives the word at the head, which is the next
word to be popped if the queue is not empty and undefined otherwise.

.. list-table:: Sequencer forms
   :header-rows: 1

   * - Kind
     - Name
     - Fields
     - Meaning
   * - 1
     - ``LOOP0``
     - ``end`` 24:16, ``count`` 15:0
     - Inner loop over the instructions from this one plus 1 to ``end``,
       ``count`` times (0 for ever).
   * - 2
     - ``LOOP1``
     - as ``LOOP0``
     - Outer loop, alike.
   * - 3
     - ``JUMP``
     - ``target`` 24:16
     - The two instructions after the jump issue, then ``target``.
   * - 4
     - ``HALT``
     -
     - The PE stops as on a halt request. The two instructions after it do
       not issue.
   * - 5 to 7
     -
     -
     - No operation.

A loop end takes no cycle: the instruction after the last of the body is the
first of the body again. The loop registers are written when the ``LOOP``
instruction is in I, while the sequencer is already fetching the second
instruction after it, so ``end`` must be at least the ``LOOP`` instruction's
address plus 3. Where both loops end on one instruction, the inner loop is
taken first; the outer loop repeats only when the inner one has finished. A
``LOOP`` instruction inside its own outer body reloads the inner count on
each pass. The PC wraps from 511 to 0.

FP32 arithmetic
~~~~~~~~~~~~~~~

Both units follow IEEE 754 binary32 with round to nearest even, with these
exceptions. A subnormal input counts as zero of its sign. A result whose
magnitude after rounding to 24 significant bits is below 2^-126 is flushed to
zero of its sign. Every NaN result is 0x7FC00000. An exact zero sum is +0,
except that (-0) + (-0) is -0. Overflow gives infinity of the result's sign.

Top registers
-------------

The AXI address is a byte address of 18 bits. Every access is a whole 32-bit
word: a write with ``WSTRB`` other than 0xF is answered with SLVERR at every
address, mapped or not, and does nothing.

.. list-table:: Address map
   :header-rows: 1

   * - Byte address
     - Target
   * - 0x00000 to 0x0001F
     - Top registers
   * - 0x00800 to 0x00FFF
     - Staging SRAM 1, the calibration line, word ``addr[10:2]``, RW
   * - 0x20000 + k x 0x4000, k = 0 to 3
     - PE k, byte address = 4 x ``cfg_addr``
   * - 0x30000 to 0x33FFF
     - All four PEs (writes only)
   * - anything else
     - DECERR

A read from the broadcast space is answered with DECERR. The long-line
derivative moves staging SRAM 1 to a window of its own size, and its
``LINE_LEN`` takes longer lines (Long-line derivative below).

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``STREAM_EN`` lets the writer store samples; bit 1 ``ADC_EN``
       drives the ADC's enable pin at the timing given under ADC enable
       below. Other bits read 0 and are ignored when written.
   * - 0x04
     - ``CMD``
     - W
     -
     - Bit 0 ``START`` goes to all four PEs and the top's stream path at
       once, bit 1 ``HALT`` to all four PEs only. Reads 0.
   * - 0x08
     - ``LINE_LEN``
     - RW
     - 512
     - Pixels per line L, a multiple of 4 from 4 to 512 (bits 9:0; bits 1:0
       are read as 0). Other bits read 0 and are ignored when written.
   * - 0x0C
     - ``STATUS``
     - R
     - 0
     - Bits 3:0 running of PE 0 to 3; bit 4 the writer is storing (1 while
       ``STREAM_EN`` is set, from the sample edge that raises ``sensor_line``
       on, and the writer is not dropping pixels); bits 11:8 words in the
       result FIFO.
   * - 0x10
     - ``OVERRUN``
     - R
     - 0
     - Samples not stored since the last start, saturating at 2^32 - 1.

A write to ``STATUS``, ``OVERRUN`` or the reserved offsets 0x14 to 0x1C is
answered OKAY and does nothing. The reserved offsets read 0.

A write to ``CMD`` in cycle n of ``clk`` is in the broadcast register in cycle
n+1, in the register at each PE's tap in n+2 and in each PE's ``cfg_``
input register in n+3. Writes to PE memories take the same path, so a start
never overtakes an earlier write. The top clears its own stream path in cycle
n+3 too.

Long-line derivative
--------------------

The derivative is built from the same sources with ``LINE_WORDS`` = 1024,
where the base has 512. Each value below replaces the base's in the tables
and rules of this page. Everything that the table does not list is the same
at both.

.. list-table:: Base and long-line derivative
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``lullaby_top``, ``lullaby_pe`` (``LINE_WORDS`` = 512)
     - ``lullaby_top_1k``, ``lullaby_pe_1k`` (``LINE_WORDS`` = 1024)
   * - ``LINE_LEN`` (0x08)
     - 4 to 512 in steps of 4, bits 9:0, reset 512
     - 4 to 1024 in steps of 4, bits 10:0, reset 1024
   * - ``STATUS`` (0x0C) bit 5
     - ``RES_HELD`` at ``lullaby_top_eco2`` and ``lullaby_top_2x2_eco2``
       (:doc:`integration`, ECO 2), 0 at ``lullaby_top`` and
       ``lullaby_top_2x2``
     - 0
   * - Staging SRAM 1 at the AXI port
     - 512 words at byte addresses 0x00800 to 0x00FFF, word ``addr[10:2]``
     - 1024 words at byte addresses 0x01000 to 0x01FFF, word ``addr[11:2]``
   * - Byte addresses 0x00800 to 0x00FFF
     - staging SRAM 1
     - DECERR
   * - Byte addresses 0x01000 to 0x01FFF
     - DECERR
     - staging SRAM 1
   * - ``cfg_addr`` 0x000 to 0x3FF
     - program, word ``addr[9:1]``
     - program, as the base
   * - ``cfg_addr`` of data SRAM 0
     - 0x400 to 0x5FF, word ``addr[8:0]``
     - 0x400 to 0x7FF, word ``addr[9:0]``
   * - ``cfg_addr`` of data SRAM 1
     - 0x600 to 0x7FF, word ``addr[8:0]``
     - 0xC00 to 0xFFF, word ``addr[9:0]``
   * - ``cfg_addr`` 0x800 to 0x804
     - ``PE_CTRL``, ``PE_STATUS``, counters, ``PE_WRAP``
     - as the base
   * - Other ``cfg_addr``
     - 0x805 to 0xFFF: a write does nothing, a read returns 0
     - 0x805 to 0xBFF, as the base
   * - ``PE_WRAP`` (0x804)
     - 1 to 512, bits 9:0, 0 means 512, reset 0
     - 1 to 1024, bits 10:0, 0 means 1024, reset 0
   * - Data SRAM address (pointer plus offset) and both pointers
     - modulo 512
     - modulo 1024
   * - Staging SRAM 0
     - 512 words
     - 512 words
   * - Program SRAM
     - 512 words, PC wraps from 511 to 0
     - as the base

The 12-bit ``cfg_addr`` gives each data SRAM an aligned window of its own
size, and the PE registers stay at 0x800, so the PE windows at the AXI port
still follow as 4 x ``cfg_addr``. In the derivative PE k's data SRAM 1 starts
at byte address 0x23000 + k x 0x4000, and the broadcast copy at 0x33000. Note
that a write to ``cfg_addr`` 0x600, data SRAM 1 in the base, lands in word
0x200 of data SRAM 0 in the derivative, so firmware must take the data SRAM
windows from the product it runs on. The memories of both are listed in
:doc:`spec` (Memories).

ADC enable
----------

The ADC's enable pin ``EN`` is driven by a register on ``adc_clk``. That
register reads a copy of ``ADC_EN`` held on ``clk``, which takes ``ADC_EN`` at
every core edge except the one at which ``adc_clk`` rises. The copy therefore
never changes on an ``adc_clk`` edge, and simulation and the layout agree on
the edge at which the pin changes.

The divider count d steps by one at every core edge, and ``adc_clk`` rises at
edge k when cycle k - 1 has d = 7 (``sensor_sync`` is high in that cycle).
From such an edge k until the next one, ``EN`` equals ``ADC_EN`` as ``CTRL``
held it in cycle k - 2. The ADC samples with the value that ``EN`` held
before each ``adc_clk`` edge, so the first sample taken with a new value is
at the next ``adc_clk`` edge, k + 16. A sample taken with ``EN`` low gives
code 0 on all four channels.

A write to ``CTRL`` whose AXI handshake completes at an ``axi_aclk`` edge
(``AWVALID``, ``AWREADY``, ``WVALID`` and ``WREADY`` all high) is in core cycle
n, the cycle after the one that this edge starts. ``CTRL`` holds the new value
from cycle n + 1, which starts at the next ``axi_aclk`` edge, and a read
returns it from then on. ``EN`` then changes at the first ``adc_clk`` edge k
with k >= n + 3, as the table gives. A later write that reaches ``CTRL``
before cycle k - 2 replaces the earlier one, which then never reaches the
pin.

.. list-table:: Cycles from a ``CTRL`` write in cycle n to the ``adc_clk`` edge k at which ``EN`` changes
   :header-rows: 1

   * - d in cycle n
     - k - n
     - Note
   * - 0 to 5
     - 8 - d (8 down to 3)
     - the same divider period
   * - 6
     - 18
     - the ``adc_clk`` edge at n + 2 is too early; the next one
   * - 7
     - 17
     - the ``adc_clk`` edge at n + 1 is too early; the next one
   * - 8 to 15
     - 24 - d (16 down to 9)
     - the next divider period

``axi_clk`` rises at the edges that end the cycles with odd d, since the gate
enable and the divider leave the reset of both pins together and step
together. A write therefore always has an odd d in cycle n, and the even rows
occur only when that phase has been lost, after shift mode without a reset of
both pins. The rule holds in every phase, and ``STREAM_EN`` and ``START`` do
not move it. A host that sets ``ADC_EN`` in an earlier write than the one that
sets ``STREAM_EN`` or ``START`` sees the first stored sample taken with ``EN``
high in every phase. One write that sets ``ADC_EN`` and ``STREAM_EN`` together
does so in the odd phases, but with d = 6 group 0 is sampled with ``EN`` low.

Release 1.0 had no held copy: its ``adc_clk`` register read ``ADC_EN`` itself.
For the odd phases its layout changed ``EN`` at the edge that the table gives,
so release 1.1 keeps the silicon's timing. RTL and netlist simulation of
release 1.0, where the divided clock's edge follows the core edge in the same
time step, changed ``EN`` one ``adc_clk`` period earlier for d = 7.

Registers on divided and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register on ``adc_clk`` sees its clock edge after the core edge in every
simulation, because ``adc_clk`` comes from a divider register, but in the same
core edge in the layout, where the timing checks hold the values from before
the edge. A gated clock has no such difference: its edge comes from ``clk``
through the gate cell in the same evaluation as ``clk`` itself, so registers
behind a gate take the values from before the edge in simulation, as in the
layout. The table lists every register on a divided or gated clock that reads
a register on ``clk``, with the outcome of a change on the same core edge.

.. list-table::
   :header-rows: 1
   :widths: 24 14 28 34

   * - Registers
     - Clock
     - Reads, on ``clk``
     - Outcome
   * - ``u_capture.adc_en`` (the ADC's ``EN``)
     - ``adc_clk``
     - ``ADC_EN`` in release 1.0; its held copy from release 1.1
     - Release 1.0 took a write on the ``adc_clk`` edge one sample earlier in
       simulation than in the layout. Changed in release 1.1 (ADC enable
       above).
   * - ``u_capture.adc_en``, ``u_capture.captured``
     - ``adc_clk``
     - the core reset, at their asynchronous clear
     - The clear asserts and releases on a core edge. When it releases on an
       ``adc_clk`` edge, simulation loads the registers there and the layout
       keeps them clear for one more sample. ``adc_en`` loads the held copy,
       which is still 0. ``captured`` can load the ADC's last group, but the
       core's flag that takes each group is cleared by the same reset and is
       still low one edge later, so that group is never read, and the next
       ``adc_clk`` edge overwrites it. No change.
   * - ``u_capture.captured``
     - ``adc_clk``
     - nothing on ``clk`` (the ADC's ``DOUT``, on ``adc_clk``)
     - No change. The core takes the group one core edge after the ``adc_clk``
       edge, at the end of the cycle with count 8.
   * - AXI slave, AXI half of the bridge, AXI reset synchronizer
     - ``axi_clk`` (gated)
     - the bridge's core-in-reset flag, idle flag and response registers
     - Same edge in simulation and in the layout. No change.
   * - AXI half of the bridge, request registers
     - a gate on ``axi_clk``, from release 1.2
     - the AXI slave's issue strobe
     - Same edge in simulation and in the layout. No change.
   * - PE stage, register file, queue, link, configuration, counter and
       arithmetic registers
     - PE clock gates
     - the PE's own registers on its ungated clock
     - Same edge in simulation and in the layout. No change.
   * - Broadcast, read-return, result FIFO, staging, bridge, capture and
       response registers of the top
     - top clock gates on ``clk``, from release 1.2
     - the top's own registers on ``clk``
     - Same edge in simulation and in the layout. No change.

In test mode ``adc_clk`` and ``axi_clk`` are ``clk`` itself through the clock
muxes, so no register reads across a divided edge there.

Stream path
-----------

The ADC samples all four channels at each rising edge of ``adc_clk``, which
is ``clk`` divided by 16. Channel c gives pixel 4g + c of group g. The
samples are converted exactly to FP32 (an unsigned code of 0 to 4095 becomes
0.0 to 4095.0).

``sensor_sync`` marks every sample edge. While ``STREAM_EN`` is set, the
group counter counts sample edges from 0 to L/4 - 1 and wraps, and the edge
with count 0 samples pixels 0 to 3 of a line. ``sensor_line`` is high at the
edge before it, so that the sensor has one sample period to start its line.
After ``START``, or when ``STREAM_EN`` is set from 0, the first sample edge
only raises ``sensor_line`` and stores nothing, and the next one is group 0.
A new ``LINE_LEN`` takes effect at the next ``START``.

The line timer decides each sample edge in the cycle before its
``sensor_sync`` cycle, with ``CTRL`` as it holds it then. A ``CTRL`` write in
cycle n therefore acts from the sample edge whose ``sensor_sync`` cycle is
n + 2 or later, for a rise and a fall alike. After a ``CMD`` write with
``START`` in cycle n, the first sample edge whose ``sensor_sync`` cycle is
n + 4 or later only raises ``sensor_line``. A group sampled at an edge
decided with ``STREAM_EN`` set goes on to the writer, even when ``STREAM_EN``
is cleared before the group reaches it.

The writer stores pixels in order in staging SRAM 0, a 512-word circular
buffer. When a pixel finds the buffer full, it is not stored. It then counts
in ``OVERRUN``, and the X feeder sends +0.0 in its place, so that every later
pixel keeps its index. Once a pixel has been dropped, every later pixel is
dropped as well until the feeder has sent all stored words and all the zeros
owed. ``START`` clears the buffer, the zeros owed, the writer's count of the
line's pixels and ``OVERRUN``.

The X feeder sends the pixels to PE 0's X link in order, and the Y feeder
sends calibration word p mod L from staging SRAM 1 with pixel p on the Y link.
The feeders send a pixel and its calibration word in one cycle, when both
links have a credit, so PE 0's program pops Y with every X.
A host write to staging 1 that meets a feeder read of the same word in one
cycle is held for one cycle, so the feeder reads the old word.

The writer's drop rule looks only at how full the buffer is, never at L, and
it holds for lines longer than the buffer. In the long-line derivative
staging SRAM 0 keeps its 512 words while L goes up to 1024, so the buffer
holds a backlog of at most half such a line. A word's place in the buffer is
not its pixel index. Every pixel p, stored or replaced by +0.0, still meets
calibration word p mod L. :doc:`spec` (Overrun) works one case through at
L = 1024.

When ``STREAM_EN`` is cleared in the middle of a line and set again without
``START``, the line timer starts a new line as above, and the writer completes
the line that was cut short. It knows of the cut because the first pixel of
the new line reaches it while its count of the line's pixels is not 0. Ahead
of that pixel the X feeder sends +0.0 in place of each pixel that the cut line
did not get, each with its calibration word on Y, as for a dropped pixel.
These zeros are not counted in ``OVERRUN`` and do not clear ``STATUS`` bit 4.
Every pixel therefore still meets its own calibration word, and the data SRAM
pointers of every PE stay in step with the lines. For example, with L = 16 and
the line cut after pixels 0 to 7 were sampled, the PEs receive pixels 0 to 7,
then eight words of +0.0 with calibration words 8 to 15, and then pixel 0 of
the new line with word 0.

If a second line is cut short before the zeros that complete the first have
all been sent, the pixels from the new line's first on are dropped and counted
in ``OVERRUN``, as at an overrun, until the feeder has sent every stored word
and every zero owed.

Result stream
-------------

PE 3's X words pass through an eight-entry FIFO to ``res_data``. A word is
taken in a cycle with ``res_valid`` and ``res_ready`` both high, and one
credit goes back to PE 3 for each word taken. PE 3's Y words are taken and
dropped at once.

Results trail the samples by the instructions in flight in the four PEs. When
the stream stops, the results of its last pixels stay in the chain until
later pixels arrive. ``START`` discards them and empties the FIFO, so a word
that the receiver has not taken by then is lost.

AXI4-Lite port
--------------

The slave takes one request at a time, and the next only after the host has
taken the response to the last. A write is taken when both ``AWVALID``
and ``WVALID`` are high, and a read when ``ARVALID`` is high. If a read and a
write are both ready in one cycle, the write goes first. Responses are OKAY,
SLVERR (a partial write, or a request caught by a core reset) or DECERR (no
target at the address). A read that fails returns 0.

Resets
------

Each domain's reset synchronizer asserts and releases its reset on its own
clock edge, so that the registers of one domain clear together at one edge.
Only when ``rst_n`` and ``axi_aresetn`` are both low are the synchronizers and
the clock generator cleared asynchronously.

A core reset alone clears the PEs, the stream path, the ADC capture, the
result path, the top registers and the core half of the bridge, and sets
``res_valid`` low. PE and staging SRAM contents are kept. ``sensor_sync`` and
``sensor_line`` stay low while the core is in reset, and ``sensor_sync``
returns in its phase, since ``adc_clk`` runs on. The AXI slave keeps
running. A request that the core reset catches is answered with SLVERR
(read data 0). A write answered SLVERR because the core reset caught it may or
may not have taken effect. A request offered while the core is in reset waits
and is taken once both domains are out of reset and the bridge is idle (Reset
pulse width below).

An AXI reset alone clears the AXI slave and both halves of the bridge. A
request caught by it gets no response, and a write so caught may or may not
have taken effect in the core. Processing goes on.

Neither reset alone stops or changes ``axi_clk``, ``axi_aclk`` or ``adc_clk``.

Reset pulse width
~~~~~~~~~~~~~~~~~

A reset pin is sampled like data, so its width counts the rising edges of
``clk`` that see it low. The board must give at least these widths.

.. list-table::
   :header-rows: 1

   * - Pin
     - Sampled at
     - Shortest pulse
   * - ``rst_n``
     - every ``clk`` edge
     - 3 cycles (25.5 ns)
   * - ``axi_aresetn``
     - ``axi_clk`` edges, every second ``clk`` edge
     - 2 cycles (17 ns), one ``axi_aclk`` period

A pin driven without regard to ``clk`` should be held low one cycle longer,
because the edge at either end can see it changing. An ``axi_aclk`` period
spans two core cycles, and the first of them starts at its rising edge.

With these widths a request whose valid rises no earlier than the pin is taken
after the reset and answered as after a long one, so the host may raise
``AWVALID``, ``WVALID`` or ``ARVALID`` together with the pin.

The slave decides to take a request at one ``axi_aclk`` edge, and the AW and
W or AR handshake completes at the next one, because its ready outputs are
registered. Take the first ``clk`` edge that samples ``rst_n`` low as edge 0,
and the first that samples it high again as edge r. The core synchronizer's
output falls at edge 1 and rises at edge r + 1, so the core domain is held in
reset at edges 2 to r + 1. The slave decides nothing at an ``axi_aclk`` edge
that samples ``rst_n`` low, nor afterwards until the bridge has seen the core
domain leave reset and is idle again. No handshake therefore falls on an edge
at which the core domain is in reset. Only a request whose handshake is at
edge 1 or earlier can still be caught by the core reset.

The width of ``rst_n`` follows from the time the core reset takes to reach
the AXI side. The bridge raises its core-in-reset flag at edge 1, and the AXI
side registers it at the next ``axi_clk`` edge, edge 2 or 3. A request offered
as ``rst_n`` rises is seen at the first ``axi_clk`` edge after the rise at the
earliest. Three samples put the rise after edge 2, so that edge is at least
edge 4 when edge 2 is an ``axi_clk`` edge. When it is not, the rise falls in
the second core cycle of an ``axi_aclk`` period, the master's first chance to
drive is edge 3, and the request is seen at edge 5. In both cases the flag is
there first.

``axi_aresetn`` needs a whole ``axi_aclk`` period so that an ``axi_clk`` edge
sees it at all. At the first ``axi_clk`` edge that samples it low, the AXI
slave drops ``BVALID`` and ``RVALID`` and takes no request. The slave and the
bridge are then held in reset from the next ``axi_clk`` edge, and a request
offered as the pin rises waits until they are ready again. A response that
was waiting when the reset came is therefore never seen by a host that has
left reset, at any width in the table.

Below these widths the outcome depends on the phase of ``axi_aclk``:

* A pulse of ``rst_n`` that no edge samples does nothing.
* A one-cycle pulse of ``rst_n`` that only the core edge between two
  ``axi_clk`` edges samples resets the core domain as usual, but the AXI slave
  does not see it. The slave can then take the first request offered as the
  pin rises before the flag arrives. The request is carried out once the core
  is out of reset and is still answered SLVERR (read data 0), so a write
  answered this way has taken effect.
* A one-cycle pulse of ``axi_aresetn`` that rises in the second core cycle of
  an ``axi_aclk`` period lies between two ``axi_clk`` edges and is not seen. A
  request in flight is then still answered. In the first core cycle it is seen
  and acts as a full AXI reset.

Shift mode
----------

With ``test_mode`` = 1 every register runs on ``clk``, the reset synchronizers
pass ``rst_n`` and ``axi_aresetn`` straight through, and ``scan_en`` selects
the shift path. A top chain k runs from ``scan_in[k]`` through the top's own
registers on that chain and then through PE 0 to PE 3 to ``scan_out[k]``.
