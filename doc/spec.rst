Lullaby-SPA specification
=========================

Lullaby-SPA is the compute of a line-scan inspection camera. A four-channel
12-bit ADC digitizes a four-tap CCD line sensor at 7.35 MHz a channel, which is
29.4 Msample/s or one pixel every four cycles of the 117.6 MHz core clock.
The top converts each sample to FP32 and stages it in SRAM. Four identical
processing elements (PEs) filter each line against earlier lines as a
systolic chain, PE 0 to PE 3, and PE 3 sends one FP32 result per pixel out on
a valid/ready stream. A host programs the PEs and reads status over
AXI4-Lite. The process is IHP SG13G2.

The design has two levels. ``lullaby_pe`` is hardened once and placed four
times as ``u_pe0`` to ``u_pe3``. ``lullaby_top`` holds the AXI4-Lite slave,
the clock generator, the ADC macro ``u_adc`` with its capture logic, the two
staging SRAMs, the program broadcast and the result stream. The ports,
registers, instruction set and every timing rule that verification needs are
in :doc:`interface`. This page explains how the design works and how its
main figures were derived.

A long-line derivative for sensors of up to 1,024 pixels is built from the
same sources with deeper line memories, as the levels ``lullaby_pe_1k`` and
``lullaby_top_1k`` (Long lines below).

Clocks
------

Only ``clk`` enters the design. The other clocks are made from it and are
synchronous to it, so every crossing is timed as an ordinary single-cycle
path and no data passes through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk``
     - 8.5 ns
     - port, west edge
     - PEs, staging, broadcast, result stream, core half of the bridge
   * - ``axi_clk``
     - 17 ns
     - clock gate on ``clk``, enabled every second cycle
     - AXI4-Lite slave and the AXI half of the bridge
   * - ``axi_aclk``
     - 17 ns
     - ``axi_clk`` forwarded to an output port
     - the host's AXI master
   * - ``adc_clk``
     - 136 ns
     - bit 3 of a divide-by-16 counter through a clock buffer cell
     - ADC macro and its capture registers

The gate's enable register toggles every cycle, so ``axi_clk`` rises on every
second core edge and is high for half a core period. Because the gate sits
at the root of the AXI tree, the tree below it, with the request gate of the
bridge's AXI half under it, is balanced with the core tree.
``clock_gen`` also gives the ``clk`` domain a flag for the first core cycle
after each ``axi_clk`` edge and the divider's count. The core side of the
bridge takes a request only in that cycle and holds a response until the next
``axi_clk`` edge, so every transfer is taken exactly once. In the same way the
core takes each four-sample group from the capture registers once, at a fixed
count.

Resets
------

``rst_n`` resets the core and ADC domains and ``axi_aresetn`` the AXI domain.
Each goes through a two-stage synchronizer in its own domain that asserts
and releases its output on that domain's clock edge. All registers of a domain
therefore clear together at one edge, and the other domain, which keeps
running, never captures a request or response that is half cleared. A third
reset, asserted only while both pins are low, clears the three synchronizers,
the gate enable register and the divider asynchronously, and is released by
its own synchronizer on ``clk``. Power-up asserts both pins.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept running
   * - ``rst_n`` alone
     - PEs (not their SRAM contents), ADC capture, stream path, result
       FIFO, top registers, core half of the bridge. ``res_valid`` is low.
     - AXI slave, ``axi_clk``, ``axi_aclk``, ``adc_clk``. Every request that
       the reset catches is answered with SLVERR, read data 0.
   * - ``axi_aresetn`` alone
     - AXI slave and both halves of the bridge.
     - Processing, the stream and the result stream.

"Core in reset" reaches ``axi_clk`` and "AXI in reset" reaches ``clk``
through two registers each. The AXI slave takes no transfer while either
domain is in reset and until the bridge is idle again. The clocks never stop,
shorten or speed up for a reset of one domain.

Those two registers arrive an edge or two after the domain behind them is
already in reset, so the AXI side also reads both pins directly. The slave
drops ``BVALID`` and ``RVALID`` at the first ``axi_clk`` edge that samples
``axi_aresetn`` low, and it decides to take no request at an edge that samples
``rst_n`` low or at the edge after one that did, until the flag has arrived.
Each decision to take a request is one register, and these paths are timed
like any synchronous input (:doc:`interface`, Reset pulse width).

Modes
-----

In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
clock muxes behind wrappers bypass the gate and the divider, every register
runs on ``clk`` at 40 ns, and each reset synchronizer passes its pin straight
to its output. The shift constraints hold both reset pins inactive, so no
scanned bit can reset the design during shift. Both levels have full scan with
four chains. A PE chain k runs from ``scan_in[k]`` on its west edge to
``scan_out[k]`` on its east edge. At the top, chain k runs through the top's
own registers and then through PE 0 to PE 3, joined by short wires across the
channels.

Data flow
---------

The ADC samples all four channels at each rising edge of ``adc_clk``. Capture
registers beside its south pins take each group at the next edge, register
slices carry it west along the north strip, and ``adc_convert`` turns each
12-bit code exactly into FP32. The writer stores one pixel every four core
cycles into staging SRAM 0, a 512-word circular buffer, while ``STREAM_EN`` is
set. The ``sensor_sync`` and ``sensor_line`` outputs tell the sensor when each
sample is taken and where a line starts, so that the pixel index of every
stored word is the sensor's.

The X feeder reads staging 0 and the Y feeder reads the calibration line in
staging 1 at the same pixel index, and both push into PE 0 over the credit
link that also joins the PEs. Each PE pops X and Y, keeps one earlier line in
its data SRAM 0 and its coefficients in data SRAM 1, forwards the delayed line
on Y and the running sum on X. The chain so applies a template of five lines to
every pixel, as the cloning templates of "A programmable VLSI architecture
based on multilayer CNN paradigms for real-time visual processing" (section
2) do. PE 3's X words go through an eight-entry result FIFO to ``res_data``,
and its Y words are taken and dropped by the top.

The credit link
~~~~~~~~~~~~~~~

Data and credits are registered on both sides of every boundary. A word
leaves the sender's output register in cycle n, is in the receiver's queue in
n+2 and can be popped then. A credit leaves the receiver the cycle after the
pop and can be spent by the sender two cycles later. The round trip is at
most six cycles against eight credits, so a link runs at one word a cycle
and no stall can lose or repeat a word.

Overrun
~~~~~~~

When the PEs fall behind (``res_ready`` held low, or configuration writes
that stall them), the backlog waits in staging 0. A pixel that finds the
buffer full is not stored. It is counted in ``OVERRUN`` and the X feeder sends
+0.0 in its place, so that every later pixel keeps its index and its
calibration word. Once one pixel has been dropped, later pixels are dropped too
until the feeder has sent every stored word and every zero owed. A short
backlog therefore costs nothing, and a long one costs only the pixels that
really found no room.

The rule is per pixel and never looks at the line length, so it also holds
where a line is longer than the buffer. In the long-line derivative staging
SRAM 0 keeps 512 words, half a line of 1,024 pixels. While the PEs keep up
the buffer holds only a few words, since it holds the backlog and not the
line, and a word's place in it is not its pixel index.

As an example, take L = 1024 and a program of one instruction a pixel, like
the one of the testbench's ``overrun`` run, and let the receiver hold
``res_ready`` low during a line. The result FIFO, the PE queues and the links
fill, the X feeder runs out of credits, and from then on the buffer fills at
one pixel every four cycles. Say the feeder stopped after pixel 99, so that
the buffer holds pixels 100 to 611 when pixel 612 arrives, 2,048 cycles after
pixel 100. Pixel 612 is dropped, and so is every pixel after it while
``res_ready`` stays low. If the receiver takes words again 160 cycles later,
pixels 612 to 651 have been dropped and the backlog is 512 words and 40
zeros. The feeder
now sends one a cycle, while a pixel still arrives every four cycles and is
dropped, owing one zero more. The backlog shrinks by three every four cycles
and is gone after about 736 cycles, in which pixels 652 to about 835 are
dropped. Pixel 836 is the first one stored again.

PE 0 therefore gets pixels 0 to 611, then 224 words of +0.0 in place of
pixels 612 to 835, then pixels 836 to 1023, each with its own calibration
word, and pixel 0 of the next line meets calibration word 0 again.
``OVERRUN`` reads 224, one for each zero. The figures after the release are
rounded, because the chain takes some cycles to empty its queues and return
credits before the feeder sends again. Note that pixels 652 to 835 are
dropped although the buffer has room for them. The zeros owed are a count,
not words in the buffer, so a pixel stored before they have been sent would
reach PE 0 ahead of them and take the index of a dropped one. With the
sustained workload, which spends four instructions on every pixel, the
backlog never shrinks, and every later pixel is dropped until the next
``START``, as at L = 512.

A line that is cut short, because ``STREAM_EN`` is cleared in its middle and
set again, is completed in the same way. Ahead of the next line's first pixel
the feeder sends a zero for each pixel that the cut line did not get, without
counting it in ``OVERRUN``, so that the data SRAM pointers of every PE stay in
step with the lines (:doc:`interface`, Stream path).

PE
--

A PE issues one add and one multiply per cycle. Its pipeline is F1 (PC to the
program SRAM), F2 (SRAM access, instruction register at the macro's output),
I (decode, pops, register reads, crossbar into the operand registers), E1 to
E4 (adder and multiplier side by side) and W (register file, output link or
data SRAM write). The program is scheduled statically, with no interlocks and
no bypass.

A PE stalls only on its own state: a pop of an empty queue in I, a push with
no credit in W, or a configuration write that takes one of its SRAMs for a
cycle. The stall is formed from registered flags only, and it drives the
enables of the pipeline's clock gates rather than the roughly 2,000 register
enables themselves. The queue writes, the credit counters and the output valid
and credit return registers run every cycle, so a stall can neither repeat nor
lose a word or a credit.

Throughput
~~~~~~~~~~

With one pixel every four cycles a PE has eight issue slots per pixel (one
add and one multiply a cycle), and the specification asks that the sustained
workload fill 85% of them. Our workload (``model/lullaby/workload.py``) spends
four instructions on each pixel and issues an add and a multiply in every one
of them, so it fills all eight slots in steady state. The testbench reads the
PEs' counters over AXI while the last of six lines streams and prints the
share as ``issue_fill_pct`` (98.88% in the simulator, the start-up included).

Note that this program runs exactly at the ADC's rate and has no time to
spare. A backlog that a stall leaves in staging SRAM 0 (a configuration write
to a running PE, or ``res_ready`` held low) therefore stays until the next
start, and one that fills the buffer keeps the writer dropping pixels. A
program that spends fewer instructions on a pixel catches up after such a
stall; the ``overrun`` run of the testbench uses one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_pe*/u_prog``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - program
   * - ``u_pe*/u_dmem0``, ``u_dmem1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - line history, coefficients
   * - ``u_stage0``, ``u_stage1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - samples, calibration line
   * - ``u_pe*/u_dmem0``, ``u_dmem1`` of ``lullaby_pe_1k``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - line history, coefficients
   * - ``u_stage1`` of ``lullaby_top_1k``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.5 x 385.4
     - calibration line

Every macro is behind a wrapper with its BIST port off and ``A_DLY`` and
``B_DLY`` tied to 1. A macro is enabled only for an access whose word is
used: the program SRAM on a configuration write and on each fetch, a data SRAM
on a configuration write, a read in I and a write in W, staging 0 on a store
and a feeder read, and staging 1 on a host access and a feeder read. The
exceptions are the fetches and reads that a START or HALT discards while they
are in flight. Read data comes 6.4 to 6.6 ns after the clock at the slow
corner and 2.3 ns at the fast one, so every read goes straight into a register
placed at the macro's pins. An SRAM keeps its output while it is not read, and
also during a write with read enable low, so a stalled pipeline takes the word
when the stall ends. The registers at the read pins rely on this too: from
release 1.2 each loads only in the first free cycle after a read of its
macro.

Long lines
----------

A camera with a line sensor of up to 1,024 pixels gets the same design with
longer line memories. The sources take one parameter, ``LINE_WORDS``, which
is 512 in the base and 1024 in the derivative, and the derivative is hardened
as its own levels: ``lullaby_pe_1k``, placed four times as ``u_pe0`` to
``u_pe3``, and ``lullaby_top_1k``. Everything that holds a whole line doubles
in depth. Each PE's two data SRAMs, addressed by the same pointers, take 1024
words, so that a PE can keep one earlier line of 1,024 pixels. The
calibration line in staging SRAM 1 takes 1024 words as well. The program
SRAM and staging SRAM 0 keep their 512-word macros, because neither a
program nor the backlog that a stall leaves grows with the line (Overrun
above). The clocks, modes, ports, pixel
rate and every target of the base hold. The registers and address maps
differ only as the table in :doc:`interface` (Long-line derivative) gives.

The 1024-word macros read later than the 512-word ones at the slow corner:
the one-port macro in 7.25 to 7.55 ns and the two-port ``u_stage1`` in 7.41
to 7.71 ns. At the fast corner they read in about 2.7 ns. The read registers
are scan flops with about 0.33 ns of setup at slow, so with the 5% derate a
read keeps +0.4 ns of slack only if the macro's clock runs ahead of its read
registers by at least 0.41 ns in the PE and 0.58 ns at ``u_stage1``. Each of
these macros therefore takes its clock from a tap nearer the root of the
tree, and the flow stops when a lead after the tree is short of its need.
The lead is paid for by the macro's address, data and enable inputs, which
come straight from registers and have several ns to spare. :doc:`floorplan`
derives each lead and both outlines of the derivative.

The sustained workload and its goal of 85% of the issue slots hold at
L = 1024. The derivative's testbench runs it over six lines of 1,024 pixels.

Size
----

The design was estimated at about 79,000 cells and 14 SRAMs as placed. Each
PE has a register file of 16 entries (``RF_DEPTH``), the planned depth, and
comes to 17,823 cells as placed against the estimate of 17,500. The top's own
logic was estimated at 9,000 cells and came to 7,925. The plan takes the
measured figure as the top's size, since no logic is added to reach an
estimate. The clock gates of release 1.2 added their gates and enables, and
its cheaper PE clock tree took about as many cells away. As placed means the
routed level without fill cells and macros (the kit's rows have no tap
cells), counted by ``scripts/count_cells.py``.

.. list-table:: Cells (run v1.2-4)
   :header-rows: 1

   * - Level
     - After synthesis
     - As placed
     - Estimate
     - Planned
   * - ``lullaby_pe``, each of four
     - 14,660
     - 17,823
     - 17,500
     - 17,500
   * - ``lullaby_top``, own logic
     - 4,867
     - 7,925
     - 9,000
     - 7,925
   * - Whole design
     - 63,507
     - 79,217
     - 79,000
     - 77,925

The layout adds scan twins, the clock trees, port and hold buffers, tie cells
and antenna diodes to what synthesis gives. How the depth of the register file
moves the PE's size is given in :doc:`pe_budgets`.

Power
-----

``VDD`` and ``VSS`` are the core supply at 1.2 V. The PE grid is Metal1 rails,
Metal5 stripes that also join the SRAMs' Metal4 supply pins, and TopMetal1
stripes that are its supply pins. The top owns TopMetal2, whose stripes join
each PE's TopMetal1 stripes. ``AVDD`` and ``AVSS`` are the ADC's own 1.2 V
supply (3 mA), strapped on TopMetal2 from the north edge and never joined to
``VDD``. The static drop limit of 2% is shared between the levels, since their
drops add: 1% inside a PE and 1% at the top, on ``VDD`` and on ``AVDD``.

Clock gating
~~~~~~~~~~~~

Most of the block's power is clock. A register on a clock pulse draws 3.7 to
5 uW at the typical corner even when its data holds, and under 1 uW behind a
closed gate. From release 1.2 every register group that holds its value for
whole cycles is clocked through a gate (the ``clock_gate`` wrapper around the
kit's ``sg13g2_slgcp_1``), opened by the strobe that loads it. The PE has 71
gates and 51 registers on its free clock, the top 33 gates.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 34 66

   * - Group
     - Gate enable
   * - PE adder and multiplier stages, destination and select stages
     - one gate a stage, open when an issued instruction enters the stage and
       the PE is not stalled
   * - PE operand registers, instruction register, F2 and I addresses
     - an issue, a valid word in F2, a fetch
   * - PE control bits, pointers and write flags
     - a start, an issue, or a bit still set
   * - PE program counter and loop registers
     - a start, a fetch or a LOOP in I
   * - PE data SRAM write addresses, ``D0`` and ``D1``
     - a write on its way to W; the first free cycle after a read
   * - PE link input data, configuration request, memory write data, wrap
       length, read data
     - the link's valid, ``cfg_valid``, the write or read decode
   * - PE counters
     - bits 7:0 on a count, bits 31:8 on a carry out of them, and a start
   * - PE register file rows, queue entries, output link data
     - a write of the row or entry, a push (as in release 1.0)
   * - Top broadcast register, PE taps, read returns and read data
     - a request, the tap's valid, the PE's ``sts_rvalid``, a response
   * - Top result input, FIFO entries, output word
     - PE 3's ``xout_valid``, a push into the entry, a refill or bypass
   * - Top staging buffer state, calibration index, SRAM words, link data,
       host request
     - a store, send, drop or clear; the cycle after a read; a send; a host
       access
   * - Top bridge request and response registers, capture slices, response
       register
     - a request taken (on ``clk``) or issued (on ``axi_clk``), a response,
       a group taken

Each gate's test enable is ``scan_en``. The kit's gate latches
``GATE | SCE`` while its clock is low, so in shift every gate is open from the
first edge after ``scan_en`` rises, and the chains shift through every
register. In capture and in ``func`` the gates follow their enables, so test
mode runs functionally. The registers that must change on most edges stay on
the free clock: valid bits, credit counters, synchronizers, the divider and
the ``axi_clk`` gate's enable. So do groups of under eight registers, since a
gate draws about what two registers draw. A gate in front of registers with
an asynchronous reset also opens while that reset is asserted. Silicon clears
such a register at the reset's level, but in a simulation from random values
the synchronized reset can start low and never fall, and only a clock edge
then clears it.

Every gated register either loads exactly where its release 1.1 copy changed
value, or holds in cycles in which its valid is low and nothing reads it
(the operand, stage, instruction, request, tap and link input registers).
``D0``, ``D1`` and the staging words hold between reads, which is equal
because a macro keeps its output until it is read. The clock tree is built
below each gate, so a closed gate stops its whole subtree.

The floorplans and the PE port budgets are derived in :doc:`floorplan` and
:doc:`pe_budgets`.
