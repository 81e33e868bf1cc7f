Integration notes
=================

The chip receives Lullaby-SPA as one hard block, ``lullaby_top``, with the
four PEs, the ADC macro and both staging SRAMs placed inside it. The block's
power grid reaches up to TopMetal2, and the chip meets the block only at its
pins. The figures on this page come from run v1.2-4, the sign-off of
release 1.2, with the PE at 929.76 x 1205.82 um and ``RF_DEPTH`` 16. Release
1.2 lays both levels out anew, with clock gating, at release 1.0's pins,
outline and floorplan. The compact outline of release 1.3,
``lullaby_top_2x2``, has a section of its own below.

Outline and layers
------------------

The outline is 3930 x 1786.4 um with its origin in the south-west corner.
Sides and coordinates below are for the block in R0. The PE row fills the
south of the block, the top logic and staging SRAMs lie along the north, and
the ADC sits in the north-east corner, 13.30 um from the north edge and
10.32 um from the east edge (:doc:`floorplan`, Macros).

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - Metal1
     - Cell rails and pin access
   * - Metal2 to Metal5
     - Signal wires of the top and inside each PE, and Metal5 supply straps
       over the SRAMs
   * - TopMetal1
     - Signal wires of the top, the top's supply stripes, and the PEs'
       supply stripes
   * - TopMetal2
     - ``VDD`` and ``VSS`` stripes and the ``AVDD`` and ``AVSS`` straps, no
       signal

The abstract that ``make top-views`` writes obstructs every layer from Metal1
to TopMetal2 over the whole outline. No layer is left free for the chip's
wires, so the chip routes around the block and joins it only at its pins. The
DEF also holds two hard placement blockages, which form the ADC keep-out
described below. The keep-out's routing obstructions stay in the database
and are left out of the final DEF.

Pins
----

All signal pins are 0.2 um wide along the edge and 0.72 um deep. Those on the
west and east edges sit on Metal3 on a 0.84 um pitch. The floorplan fixes
only the side and span of each group (:doc:`floorplan`, Pins), and the pin
placer chooses the places within them. A rebuilt block can therefore move a
pin along its edge, while the fixed ``adc_vin``, ``AVDD`` and ``AVSS`` pins
stay where they are. The south edge has no pins.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 42 12 36

   * - Side
     - Pins
     - Layer
     - Span along the edge (um)
   * - West
     - ``scan_in[3:0]``, ``test_mode``
     - Metal3
     - y = 1237.74 to 1241.10
   * - West
     - ``s_axi_rdata``, ``rresp``, ``rvalid``, ``rready``, ``bresp``,
       ``bvalid``, ``bready``, ``wready``, ``awready``, ``arready``
     - Metal3
     - y = 1256.22 to 1305.78
   * - West
     - ``rst_n``, ``s_axi_arvalid``, ``awvalid``, ``wvalid``,
       ``axi_aresetn``, ``axi_aclk``, ``scan_en``, ``clk``
     - Metal3
     - y = 1306.62 to 1318.38 (``clk`` at 1318.38, ``axi_aclk`` at 1316.70)
   * - West
     - ``s_axi_awaddr[17:2]``, ``araddr[17:2]``, ``wdata``, ``wstrb``
     - Metal3
     - y = 1319.22 to 1375.50
   * - West
     - ``s_axi_awaddr[1:0]``, ``araddr[1:0]``, never decoded
     - Metal3
     - y = 1763.58 to 1766.10
   * - East
     - ``scan_out[0]`` to ``scan_out[3]``
     - Metal3
     - y = 322.98, 516.18, 710.22, 903.42
   * - East
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     - Metal3
     - y = 1168.86 to 1196.58
   * - North
     - ``sensor_line``, ``sensor_sync``
     - Metal2
     - x = 3320.16, 3321.12
   * - North
     - ``adc_vin[0]`` to ``adc_vin[3]``, each above its VIN pin of the ADC
     - Metal4
     - x = 3710.88, 3730.08, 3749.28, 3768.48

The timing of each group outside the block is given in :doc:`floorplan`,
Port budgets, against a board of an ``sg13g2_buf_4`` on each input and 20 fF
on each output. ``adc_vin`` is analog, untimed, and its nets carry no
buffer.

Supplies
--------

``VDD`` and ``VSS`` are fed on TopMetal2 at the west and east edges. Each
stripe is 12 um wide and all but one cross the whole die. The pin shape of a
stripe covers all of it, with a 2 um shape at each edge. ``AVDD`` and
``AVSS`` are the ADC's separate supply and enter from the north on TopMetal2
straps.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 10 12 14 64

   * - Net
     - Layer
     - Side
     - Where (um)
   * - ``VDD``
     - TopMetal2
     - west, east
     - 17 stripes centred at y = 81.34 + 100 k (k = 0 to 16). The stripe at
       y = 1481.34 stops 2 um short of the ADC keep-out and has its pin on
       the west edge only.
   * - ``VSS``
     - TopMetal2
     - west, east
     - 18 stripes centred at y = 31.34 + 100 k (k = 0 to 17)
   * - ``AVDD``
     - TopMetal2
     - north
     - x = 3666.68 to 3676.68, 4 um deep
   * - ``AVSS``
     - TopMetal2
     - north
     - x = 3802.68 to 3812.68, 4 um deep

The chip feeds each ``VDD`` and ``VSS`` stripe at both ends, except the six
from y = 1481.34 um up (``VDD`` at 1481.34, 1581.34 and 1681.34, ``VSS`` at
1531.34, 1631.34 and 1731.34), which it feeds from the west alone, because
their east ends lie in the ADC keep-out's east band. The drop figures below
were analysed with ideal sources at exactly those places. ``AVDD`` and ``AVSS``
must come from separate pads and must not be joined to ``VDD`` or
``VSS`` on the die. Inside the block each joins only its pin, its strap and
the ADC pin of the same name (:doc:`floorplan`, GDS and LVS).

The ADC views give the macro 3 mA from ``AVDD`` and 1 mA from ``VDD`` at
every corner, as the specification's figures set them. The static drop limit
is shared between the PE and the top (:doc:`spec`, Power), so none of it is
left for the chip's grid. The drop from the package to the block's
TopMetal2 pins therefore comes on top of the figures below, and the chip
must set its share against the margin that they leave.

.. list-table:: Static drop at the sustained workload (share of 1.2 V)
   :header-rows: 1
   :widths: 12 18 12 12 46

   * - Level
     - Run
     - ``VDD``
     - ``AVDD``
     - Note
   * - PE
     - v1.2-4
     - 0.04%
     - 
     - 8.7 mW a PE (release 1.1: 0.08% at 15.2 mW)
   * - top
     - v1.2-4
     - 0.23%
     - 0.09%
     - PEs at 8.7 mW each; ``VSS`` 0.17% and ``AVSS`` 0.09%; the six
       stripes over the ADC fed from the west alone (release 1.1: 0.27%)

The drop is taken at the power of the whole workload run. Its steady-state
part, while every PE runs on the stream, draws more, and sign-off does not
analyse the drop there.

.. list-table:: Power of the block (mW)
   :header-rows: 1

   * - Span of the bench's runs
     - A PE
     - In all
     - Release 1.1, in all
   * - Whole ``workload`` run (program load, stream, end)
     - 8.66
     - 42.63
     - 75.57
   * - Steady state: 120 sample groups in the last line's stream
       (212,200 to 228,520 ns of the ``workload`` run)
     - 22.54
     - 99.37
     - 117.20
   * - Idle: PEs started and waiting, no sample and no AXI access
       (356,100 to 358,550 ns of the ``datapath`` run)
     - 5.75
     - 30.43
     - 49.99

Each figure is sign-off's at the typical corner with the activity of that
span (runs v1.2-4 and power-2). They include the ADC's 4.8 mW, of which
3.6 mW is drawn from ``AVDD``. The clock gates keep a PE's pipelines stopped
while it runs no program, so a host that loads programs, or that leaves the
PEs idle between lines, sees the lower figures; a PE that issues on every
cycle draws close to its release 1.1 power.

ADC keep-out
------------

No cell and no wire other than the ADC's own may lie within 40 um of the
ADC. Inside the block the keep-out is an L along the ADC's west and south
sides, from x = 3519.68 um and y = 1453.10 um to the east and north edges.
The block holds it by placement blockages and routing obstructions
(:doc:`floorplan`, ADC keep-out), and its floorplan check passed 12 of 12
rules on the routed layout of run v1.2-4.

Because the ADC lies closer than 40 um to two edges, the keep-out continues
outside the block, and the chip must keep it free in these two bands:

.. list-table:: Keep-out outside the block (block coordinates, um)
   :header-rows: 1

   * - Band
     - x
     - y
   * - North of the block
     - 3519.68 to 3959.68
     - 1786.40 to 1813.10
   * - East of the block
     - 3930.00 to 3959.68
     - 1453.10 to 1813.10

The only wires that may cross the north band are those to ``adc_vin[3:0]``,
``AVDD`` and ``AVSS``, which are the ADC's own. Note that the ``sensor_sync``
and ``sensor_line`` pins lie about 200 um west of the band.

The chip makes no connection in either band other than to the ADC's own
pins on the north edge (``adc_vin[3:0]``, ``AVDD`` and ``AVSS``). In
particular it feeds no supply stripe in the east band.

Five TopMetal2 supply stripes cross the west arm of the keep-out at the
height of the ADC's ``VDD`` and ``VSS`` pins and continue over the ADC to
the east edge: ``VSS`` at y = 1531.34, 1631.34 and 1731.34 um and ``VDD`` at
y = 1581.34 and 1681.34 um. They are the ADC's supply connections, and no
other supply wire lies in the keep-out. They also feed the top's logic west
of the ADC, so with their east ends unfed the drop rises. Fed from the west
alone, ``VDD`` drops 0.27% at most, at the ADC, against 0.22% with both ends
fed (run ir-west-1), well inside the block's 1% share. The grid was not
changed for it.

Clocks, modes and resets
------------------------

``clk`` is the only clock that enters, at 117.6 MHz on the west edge. The
block makes ``axi_clk`` and ``adc_clk`` from it and forwards ``axi_clk`` on
``axi_aclk`` (:doc:`spec`, Clocks). The host's AXI master must run on
``axi_aclk``, because the ``s_axi_`` ports are timed against it, and the
forwarded clock is high for one core half-period of every 17 ns. ``adc_clk``
stays inside, and the sensor takes its sample phase and line start from
``sensor_sync`` and ``sensor_line`` (:doc:`interface`, Top ports and Stream
path).

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The final clock tree report of v1.2-4 gives
these arrivals, from the edge at the ``clk`` pin and midway between early and
late arrival:

.. list-table:: Clock arrival, v1.2-4 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` pin to the top's ``clk`` registers, mean
     - 2.156
     - 0.902
   * - ``clk`` pin to the ``axi_aclk`` pin
     - 3.100
     - 1.275
   * - PE registers less the top's ``clk`` registers
     - -0.020 to +0.133
     - -0.016 to +0.012

How far the ``axi_aclk`` pin trails the mean arrival at the AXI registers,
and the window that holds it there, are given in :doc:`floorplan`, Forwarded
AXI clock. The clock tree report fails the flow outside that window.

The Liberty views of the block relate all their arcs to ``clk``, because
``axi_clk`` is made inside. ``axi_aclk`` appears as a clock output with a
combinational arc from ``clk``. A chip timer that reads these views therefore
needs ``axi_aclk`` defined as a generated clock at the block's pin, as our
constraints define it (edges 1, 2 and 5 of ``clk``). It will also time the
AXI port against every ``clk`` edge, one core period, where the port really
has one ``axi_clk`` period of 17 ns. That is safe but pessimistic.

Flat timing of both levels together, with the ports at their budgets, meets
setup and hold in both modes at every corner, and no pin breaks Liberty's
slew, capacitance or fanout limit with every PE copy's own wires loaded
(run v1.2-4):

.. list-table:: Timing across both levels, v1.2-4 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.535
     - +0.216
   * - ``func``
     - typical
     - +2.821
     - +0.135
   * - ``func``
     - fast
     - +3.578
     - +0.083
   * - ``shift``
     - slow
     - +2.715
     - +0.216
   * - ``shift``
     - typical
     - +3.107
     - +0.135
   * - ``shift``
     - fast
     - +3.334
     - +0.086

In ``shift`` the ``axi_aclk`` output carries ``clk`` as data. Its hold at
both levels and flat is given in :doc:`floorplan`, Forwarded AXI clock.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``, ``axi_aresetn``
     - ``clk`` period
   * - ``func``
     - 0
     - 0
     - driven by the chip
     - 8.5 ns
   * - ``shift``
     - 1
     - 1
     - held at 1
     - 40 ns

In ``shift`` every register runs on ``clk`` and the reset synchronizers pass
their pins straight through, so the chip must hold both reset pins high while
it shifts. Only these two modes are constrained. A capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0 is not constrained. After test mode
the chip must assert both reset pins together before functional use: shifting
leaves the clock generator in any state, and only that reset restores the
phase between ``axi_clk`` and the ADC divider (:doc:`interface`, ADC enable).

``rst_n`` resets the core and ADC domains and ``axi_aresetn`` the AXI domain.
Both are asynchronous, and both must be asserted at power-up. What each reset
does alone, and the minimum width of each, are given in :doc:`interface`,
Resets. The constraints bound the wire from each reset pin to its
synchronizer to one core period and give it no hold check (:doc:`floorplan`,
Exceptions). The AXI slave and the bridge also read the pins at the edge that
samples them low, on paths timed against input delays of 3.4 ns from the mean
arrival of ``clk``. A chip that drives the pins within those delays gets the
edges given in :doc:`interface`, Reset pulse width. One that asserts and
releases them at any time still gets a clean reset when each pulse is one
cycle longer than its minimum, but the edge at which the slave drops a
waiting response or stops taking requests can then move by one.

In the Liberty views, the setup arcs of both reset pins count the clocked
recovery and setup checks at their synchronizers, since an arc counted from
``clk`` cannot hold a bound that ignores clock latency, and those of the
registers that read the pins. Their hold arcs count only the slave's and the
bridge's registers, as the constraints do: the view writer leaves out every
exception that names cells, so the hold arcs of these two pins come from a
second session that cuts the synchronizers' checks from them (run views-2).

Clock skew
~~~~~~~~~~

Our clock report gives the top's ``clk`` a skew of 1.301 ns at the slow
corner in run v1.2-4, over 1,321 registers from 1.153 to 2.454 ns. All of it
but 0.179 ns is one register, bit 3 of the ADC divider
(``u_clock_gen.adc_count[3]``). That flop runs on ``clk`` and is also the
source of ``adc_clk``, so the tree builder treats its clock pin as a point of
the tree. It hangs nine cells below the ``clk`` pin, where every other
register hangs 15 to 18 cells down, and it leads them by the delay of the
``adc_clk`` branch behind it (its clock-to-output, the clock buffer, the test
clock mux and four inverter levels, 1.14 ns at slow). The ADC's capture
registers and its ``CLK`` pin then clock with the rest, as :doc:`floorplan`,
Clock tree, plans it. Bits 0 to 2 of the divider are ordinary registers and
sit with the others. Sign-off's own skew figure of the top, 1.239 ns midway
between early and late, comes from the same register.

.. list-table:: Clock arrival at the top's registers, v1.2-4 (ns, late arrival from the edge at the ``clk`` pin)
   :header-rows: 1
   :widths: 52 12 18 18

   * - Registers
     - Count
     - Slow
     - Fast
   * - Divider bit 3, the source of ``adc_clk``
     - 1
     - 1.153
     - 0.578
   * - ``adc_clk``, behind the divider and the test clock mux
     - 49
     - 2.270 to 2.316
     - 1.041 to 1.056
   * - ``clk`` with no gate
     - 135
     - 2.275 to 2.366
     - 1.000 to 1.088
   * - ``clk`` behind the 31 clock gates of the core
     - 1,185
     - 2.293 to 2.454
     - 1.004 to 1.112
   * - ``axi_clk``, behind the AXI gate and the test clock mux
     - 101
     - 2.478 to 2.526
     - 1.072 to 1.100

The gated branches are balanced with the rest. The latest ``clk`` registers
are the read registers of staging SRAM 0 (``stage0_word``, up to 2.454 ns)
and the broadcast taps over PE 1 to PE 3 (up to 2.423 ns). That lag is the
tree builder's own balance, which the top does not bound. ``axi_clk`` comes
0.16 ns after the ``clk`` mean through its gate and mux, and the forwarded
clock's window counts from it. None of this shows at the pins. Sign-off puts
every port register within 0.055 ns of its clock's mean arrival.

The early divider bit costs hold padding on its own data loads and nothing
else. Its output reaches the counter, ``u_convert.sensor_sync``, the capture
phase and the scan chain about 1.15 ns before their clock edge at slow, so
four delay cells sit behind it. The worst hold of its paths is +0.167 ns at
fast, against the block's +0.083 ns, and every path from or to it keeps at
least +3.710 ns of setup at slow. In return ``adc_clk`` lands with ``clk``
(means of 2.290 and 2.339 ns at slow). With bit 3 balanced like any other
register, ``adc_clk`` would arrive about 1.19 ns later at slow and 0.47 ns
later at fast. The 19 ``clk`` to ``adc_clk`` endpoints that now hold by +0.14
to +0.19 ns at fast (the held copy of ``ADC_EN`` into ``u_capture.adc_en``
and the scan inputs of the capture registers) would then all need padding.
The spread is therefore intended.

Run v1.2-2 reported 2.074 ns for the same reason. Its placement put the
divider 2.4 mm west of the capture registers, against 0.9 mm in v1.2-4, so
the ``adc_clk`` branch took 1.91 ns and bit 3 arrived at 0.730 ns, three cells
below the pin, with eight delay cells behind it. The rest of that tree ran
0.4 ns later (``clk`` registers 2.666 to 2.804 ns), because its trunk reached
the PE clock pins at 1.31 to 1.40 ns against 0.82 to 0.88 ns. Runs v1.2-3 and
v1.2-4 placed the top anew after the reset joined the gate enables (run
random-2). The whole comparison is in run clock-skew-1.

Scan
----

The block has four chains. Chain k enters at ``scan_in[k]`` on the west edge,
crosses the die to the result FIFO in the east margin, and walks back west
through 367 or 368 of the top's flops. It then runs through PE 0, PE 1,
PE 2 and PE 3 in that order and leaves at ``scan_out[k]`` on the east edge,
beside PE 3. No chain inverts its data. The lengths come from the scan flush
of run v1.2-4.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Top flops
     - Flops in each PE
     - Total from ``scan_in[k]`` to ``scan_out[k]``
   * - 0
     - 367
     - 662
     - 3,015
   * - 1
     - 368
     - 663
     - 3,020
   * - 2
     - 368
     - 663
     - 3,020
   * - 3
     - 368
     - 663
     - 3,020

The longest chain takes 3,020 shift cycles, 120.8 us at 25 MHz, to load.
``scan_en`` drives a buffer tree inside the block, and ``test_mode`` selects
``clk`` behind the clock muxes and bypasses the reset synchronizers. The
order of the top's flops on each chain is set by place and can change when
the block is rebuilt, so the chip's test patterns must come from the netlist
of the hand-off.

Programming from the host
-------------------------

The normal sequence loads everything while the PEs are stopped and then
starts them. After reset, the host writes the program (the same to all four
PEs through the broadcast space), the coefficients into data SRAM 1 of each
PE, ``PE_WRAP``, the calibration line into staging SRAM 1 and ``LINE_LEN``.
It then sets ``ADC_EN`` and ``STREAM_EN`` in ``CTRL`` and writes ``START`` to
``CMD``. The addresses and the order of arrival are given in
:doc:`interface`, Top registers and PE configuration bus. A start reaches
all four PEs and the top's stream path in the same cycle. The first sample
edge after it only raises ``sensor_line``, and the next one samples pixels 0
to 3 of the first line (:doc:`interface`, Stream path).

``ADC_EN`` goes to the ADC through a copy held on ``clk`` and a register on
``adc_clk`` (:doc:`interface`, ADC enable). Set with ``STREAM_EN`` or
earlier, and before ``START``, as above, the enable reaches the ADC no later
than the sample edge that raises ``sensor_line``, so the first line's pixels
come from an enabled ADC. That holds in every phase that a write can have
after a reset of both pins. After shift mode without that reset, one write
that sets both bits can land in a phase that loses pixels 0 to 3 to zeros,
so there the host sets ``ADC_EN`` in an earlier write. A host that sets
``ADC_EN`` after ``START`` can lose a line's first samples to zeros. Release
1.0 took a write on an ``adc_clk`` edge one sample earlier in simulation than
in the layout; release 1.1 takes it as the layout always did.

``HALT`` stops issue in all four PEs at once, and each PE's running bit in
``STATUS`` falls when its last instruction has finished. The writer keeps
storing pixels while ``STREAM_EN`` is set, so staging SRAM 0 fills behind a
halted chain and ``OVERRUN`` counts the pixels that find it full. A restart
is simply another ``START``, with or without a halt before it. It clears the
pipelines, the stream buffer, ``OVERRUN`` and the result FIFO, and a result
that the receiver has not taken is lost. All SRAMs keep their contents, so
the program and coefficients need not be loaded again. Note that with the
sustained workload the first four result lines after a start are then
filtered against whatever line history data SRAM 0 held before.

The host may also write a PE's memories while it runs. Each write into one of
a PE's SRAMs stalls that PE for one cycle, and the sustained workload spends
every issue slot, so it never makes up the lost cycles (:doc:`spec`,
Throughput). The backlog waits in staging SRAM 0 until the next start, and if
it reaches the size of the buffer the writer drops pixels (:doc:`spec`,
Overrun). When a new coefficient takes effect depends on the program. The
sustained workload copies its coefficients from data SRAM 1 into registers
once after each start, so it takes new ones only at the next start.

For example, suppose the host writes 64 words of data SRAM 1 in all four PEs
during a line, through the broadcast space. Word 5 is ``cfg_addr`` 0x605, at
byte address 0x30000 + 4 x 0x605 = 0x31814. Each of the 64 writes stalls all
four PEs in the same cycle, so the chain falls 64 cycles behind the ADC. At
one pixel every four cycles, 16 pixels now wait in staging SRAM 0, and each
result leaves 64 cycles later than before. The buffer holds 512 pixels, so
about 2,000 such cycles can pile up before the first pixel is dropped. A write
to one PE alone stalls only that PE and adds at most one cycle to the
backlog. A slow receiver on the result stream adds to it in the same way.
Once the eight-entry result FIFO is full, each further cycle with
``res_ready`` low adds about one cycle to the backlog.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, with
a manifest of every file and its checksum, and ``make handoff-check`` reads
the folder back and times it against sign-off's figures.

.. list-table::
   :header-rows: 1

   * - View
     - ``lullaby_top``
     - ``lullaby_pe``
   * - Layout
     - GDS with the PE, ADC and SRAM layouts merged, each cell once, and the
       routed DEF
     - GDS and routed DEF
   * - Abstract
     - LEF, every layer obstructed over the outline
     - LEF
   * - Timing
     - Liberty at the slow, typical and fast corners, from sign-off's
       parasitics
     - Liberty at the slow, typical and fast corners, from sign-off's
       parasitics
   * - Netlist
     - Verilog of the routed design, and one with supply pins for LVS
     - Verilog of the routed design, and one with supply pins for LVS
   * - Parasitics
     - Sign-off's extraction as SPEF, at the slow, typical and fast corners
     - Sign-off's extraction as SPEF, at the slow, typical and fast corners
   * - Constraints
     - SDC for ``func`` and ``shift`` at each corner
     - SDC for ``func`` and ``shift`` at each corner

Every view comes from the layout that sign-off judged, and the rule refuses a
DEF that the level's last sign-off run did not read. ``manifest.csv`` lists
each file with its level, view, mode and corner, size, SHA-256 and the commit
that the checkout stood at (``git describe --always --dirty``). The ADC's LEF,
GDS, CDL, Liberty and behavioural model go beside the views, marked in the
manifest as estimates drawn from the specification's figures.

Our own constraints count every port budget from the mean clock arrival at the
registers, which they ask of the sign-off command's Tcl procedures in each
session. The hand-off SDC files carry that arrival as a number instead, so any
timer can read them. For each mode and corner we time the signed-off layout
with the parasitics that are handed off and take the register nearest the
mean arrival. Its late arrival is added to every ``-max`` input delay and its
early arrival to every ``-min`` one, and an output delay loses the same
amount. For example, the PE's ``func`` inputs at the slow corner get about
``-max 6.1`` for a budget of 4.5 ns. The arrival already counts the path from
``clk`` through the AXI clock gate or the ADC divider, so these delays carry
``-source_latency_included``. The numbers hold for this layout only.

``make handoff-check`` reads the folder back. It checks that the top's GDS
holds the PE's, the ADC's and the kit's own layouts at each placement, each
shape as often as its own layout draws it, then times every
level, mode and corner from the hand-off files alone in OpenROAD's sta and
compares the worst setup and hold slack with sign-off's. A difference over
5 ps fails unless it stands, within its bounds, in
``scripts/handoff_known_causes.csv``, which is empty. The table goes into
``build/handoff/readback.txt``. In run v1.2-4 every figure matched
sign-off's within 4.5 ps. The view check then holds every port arc of each
level's Liberty to its netlist with the SPEF beside it (run views-1).

Compact outline
---------------

``lullaby_top_2x2`` is the same block in an outline of 1969.6 x 2965.76 um
(5.84 mm2, 1.51 to 1), for a chip that cannot take a block 3.9 mm long. Its
function, ports, modes, clocks, registers and timing budgets are those of
``lullaby_top``, and its views carry the cell name ``lullaby_top``. What
differs for the chip is its outline, its pin sides, its supplies and the
keep-out around the ADC. The figures in this section come from run v1.3-1
(:doc:`floorplan`, Compact outline).

The PEs sit two by two, ``u_pe0`` and ``u_pe1`` in the south row and
``u_pe3`` and ``u_pe2`` turned by 180 degrees in the north row, with the top's
logic and staging SRAMs in a 530 um strip between the rows. The ADC, turned
by 270 degrees, stands at the strip's east end, flush with the east edge.
The layers are used as in ``lullaby_top``, and the abstract obstructs every
layer over the whole outline.

Pins
~~~~

All signal pins but ``adc_vin`` enter on the west edge on Metal3, on a
0.84 um pitch, within the strip's height. ``adc_vin``, ``AVDD`` and ``AVSS``
enter on the east edge. The north and south edges have no signal pins.

.. list-table:: Signal pins of lullaby_top_2x2
   :header-rows: 1
   :widths: 10 50 12 28

   * - Side
     - Pins
     - Layer
     - Span along the edge (um)
   * - West
     - ``scan_in[3:0]``, ``sensor_line``, ``sensor_sync``
     - Metal3
     - y = 1227.66 to 1267.14
   * - West
     - ``s_axi_*``, ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``,
       ``test_mode``, ``scan_en``
     - Metal3
     - y = 1277.22 to 1606.50 (``clk`` at 1331.82, ``axi_aclk`` at 1327.62)
   * - West
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     - Metal3
     - y = 1617.42 to 1674.54
   * - West
     - ``scan_out[3:0]``
     - Metal3
     - y = 1734.18 to 1736.70
   * - East
     - ``adc_vin[0]`` to ``adc_vin[3]``, each on its VIN pin of the ADC
     - Metal4
     - y = 1526.10, 1506.90, 1487.70, 1468.50, 1.5 um deep

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are fed on 25 pairs of 10 um TopMetal2 stripes that cross
the die, ``VSS`` centred at y = 47.3 + 120 k um and ``VDD`` 20 um above it
(k = 0 to 24). The chip feeds every stripe at both edges, except the three
pairs at k = 11 to 13 (y = 1367.3 to 1627.3 um), which land on the ADC's own
supply bars and reach the east edge only across the ADC: those are fed from
the west alone. ``AVDD`` and ``AVSS`` enter at two 20 um TopMetal2 pins each
on the east edge, ``AVDD`` at y = 1402.3 to 1422.3 and 1522.3 to 1542.3 um,
``AVSS`` at y = 1452.3 to 1472.3 and 1572.3 to 1592.3 um, and must come from
their own pads, as for ``lullaby_top``.

.. list-table:: Static drop and power, lullaby_top_2x2 beside lullaby_top
   :header-rows: 1

   * - Figure
     - ``lullaby_top`` (v1.2-4)
     - ``lullaby_top_2x2`` (v1.3-1)
   * - Drop on ``VDD``, ``VSS``
     - 0.23%, 0.17%
     - 0.16%, 0.13%
   * - Drop on ``AVDD``, ``AVSS``
     - 0.09%, 0.09%
     - 0.03%, 0.03%
   * - Power, whole ``workload`` run
     - 42.63 mW
     - 42.38 mW
   * - Power, steady-state window
     - 99.37 mW
     - 99.23 mW
   * - Power, idle span
     - 30.43 mW
     - 30.21 mW

ADC keep-out
~~~~~~~~~~~~

Inside the block the keep-out is a ring of 40 um on the ADC's west, north and
south sides, from x = 1649.60 um and y = 1277.30 to 1717.30 um, whose north
and south arms run on to the east edge. Because the ADC's east side is the
block's east edge, the keep-out continues 40 um beyond it: the chip must keep
the band from x = 1969.60 to 2009.60 um (block coordinates) and y = 1277.30
to 1717.30 um free of every cell and wire but the ADC's own, that is the
wires to ``adc_vin[3:0]``, ``AVDD`` and ``AVSS``. It feeds no ``VDD`` or
``VSS`` stripe in that band.

Clocks and timing
~~~~~~~~~~~~~~~~~

``clk`` enters at y = 1331.82 um on the west edge. The port budgets count
from the mean clock arrival at the registers, as for ``lullaby_top``. The
final clock tree report gives, midway between early and late arrival:

.. list-table:: Clock arrival, lullaby_top_2x2 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` pin to the top's ``clk`` registers, mean
     - 2.003
     - 0.812
   * - ``clk`` pin to the ``axi_aclk`` pin
     - 2.791
     - 1.133
   * - PE registers less the top's ``clk`` registers
     - -0.032 to +0.043
     - -0.034 to -0.011

Sign-off's clock skew of the derivative, 1.25 ns at slow, is again bit 3 of
the ADC divider, tapped early on purpose (see Clock skew above). The other
``clk`` registers arrive within 0.23 ns of each other.

Flat timing of both levels together meets setup and hold in both modes at
every corner, with no slew, capacitance or fanout violation:

.. list-table:: Timing across both levels, lullaby_top_2x2, v1.3-1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.952
     - +0.193
   * - ``func``
     - typical
     - +2.908
     - +0.133
   * - ``func``
     - fast
     - +3.627
     - +0.057
   * - ``shift``
     - slow
     - +2.724
     - +0.193
   * - ``shift``
     - typical
     - +3.095
     - +0.113
   * - ``shift``
     - fast
     - +3.317
     - +0.045

Scan
~~~~

The four chains have the lengths of ``lullaby_top`` (367 or 368 top flops,
3,015 to 3,020 in all). Each enters at ``scan_in[k]`` on the west edge, runs
through the top's flops and PE 0, PE 1, PE 2 and PE 3, and leaves at
``scan_out[k]`` on the west edge beside the result FIFO. The order of the
top's flops differs from ``lullaby_top``'s, so the chip's patterns must come
from this block's own netlist.

Views
~~~~~

``make signoff`` writes the derivative's views into
``build/handoff/lullaby_top_2x2`` beside the other levels, named
``lullaby_top_2x2`` but with the cell ``lullaby_top`` inside: GDS, DEF,
LEF, Liberty at three corners from sign-off's parasitics, both netlists,
SPEF and stand-alone SDC for each mode and corner. The manifest lists them,
and ``make handoff-check-2x2`` reads them back against sign-off's figures.
A chip takes either layout, not both, since they share the cell name.

Metal-only ECOs
---------------

From release 1.4 both outlines carry spare clusters, so that a late change of
the top's logic can be made in the metal and via masks alone, on the base
layers that the chip already has. Every register of the top lies within
200 um of a cluster centre. What a cluster holds, where the clusters stand and
pictures of both outlines are given in :doc:`floorplan`, Spare clusters. The
figures in this section come from runs spares-2 and eco2-2, whose layouts
the release run v1.4-1 rebuilt byte for byte.

.. list-table:: Spare cells and what a change may do with them
   :header-rows: 1
   :widths: 22 40 38

   * - Spares
     - In the base layout
     - In a change
   * - NAND2, NOR2, INV_2, MUX2, A21OI, O21AI
     - Inputs on the cluster's tie nets, output open
     - New logic
   * - BUF_4
     - Input on a tie net, output open
     - Repeater for a long net
   * - Delay cell
     - Input on a tie net, output open
     - Hold repair
   * - Two scan flops with reset
     - On the ungated ``clk`` tree, the core's synchronized reset,
       ``scan_en`` and a scan chain, ``D`` tied low
     - New register on ``clk``. Only its ``D`` net and the loads of ``Q``
       change.
   * - TIELO, TIEHI
     - Drive ``spare_NN_low`` and ``spare_NN_high``
     - Lose the inputs that the change takes

Making a change
~~~~~~~~~~~~~~~

A change is a script on the base's routed database with a sign-off
configuration of its own, as ECO 2 below. It finds its spares by name
(``spare_NN_`` and the kind, such as ``spare_07_nand2_1``), nearest first to
the logic that each one joins, so the same script works on either outline.
Each input that it uses is taken off its tie net and connected to its new net
in metal, and each output, which is open, is connected to its loads. A spare
flop keeps its clock, reset and chain, so a register added this way is
scanned and the chain lengths do not change. The chip's test patterns must
still come from the changed netlist.

Where the change needs a decoded signal that the netlist already has, such as
the select of a register read, ``scripts/eco_taps.py`` finds the net by
evaluating the Liberty functions of the netlist on random vectors. A net that
has to reach a spare more than 500 um from its driver runs through the spare
BUF_4 cells of the clusters along the way, hop by hop. Hold is mended with
the spare delay cells.

The configuration's ``[frozen]`` table keeps the ports, pins, pin order,
outline, placement, base layers and clock tree of the base. Its goals allow no
cell to be added, removed, moved or resized, and bound the nets that may be
routed again by the change's own plan, which the script writes after its
incremental global route.

Metal alone cannot:

* Add a register on ``axi_clk``. The spare flops are on ``clk`` only.
* Change anything inside the PE. The PE has no spares, because its
  utilization is 55.99% against the specification's 56% with its outline
  fixed, so a PE change stays a base-layer ECO in its free sites, as release
  1.1's ADC enable change was at the top.
* Use more spares of a kind than the clusters within reach of the logic hold,
  for example more than two flops a cluster.
* Make any fix that needs a new cell size, such as a stronger driver.

ECO 2: RES_HELD
~~~~~~~~~~~~~~~

Release 1.4 adds ``STATUS`` bit 5 ``RES_HELD`` in metal alone, as the levels
``lullaby_top_eco2`` and ``lullaby_top_2x2_eco2``. The bit is set at the end of
every core cycle in which ``res_valid`` is high and ``res_ready`` is low. It is
cleared when ``START`` clears the stream path, or by the core reset, and the
clear wins over a set in the same cycle. Its next value is therefore
``~stream_clear & (held | (res_valid & ~res_ready))``. A ``STATUS`` read
returns it through bit 5 of the read data register (``u_regs.target_data[5]``),
whose next value becomes ``old | (status_read & held)``, where ``status_read``
is the existing net that selects ``STATUS``. Its sources are patches in
``eco/eco2``, which also carry the register's entry for :doc:`interface`, Top
registers.

.. list-table:: Spares that ECO 2 connects
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - INV_2
     - ``res_ready`` after its port buffer
     - ``ready_n``
   * - A21OI
     - ``A1`` ``res_valid``, ``A2`` ``ready_n``, ``B1`` ``held``
     - ``keep_n``
   * - NOR2
     - ``stream_clear``, ``keep_n``
     - ``next``
   * - Scan flop
     - ``next`` on ``D``, clock, reset and chain as in the base
     - ``held`` (``Q``)
   * - INV_2
     - The old ``D`` net of ``target_data[5]``
     - ``data_n``
   * - NAND2
     - ``status_read``, ``held``
     - ``select_n``
   * - NAND2
     - ``data_n``, ``select_n``
     - ``D`` of ``target_data[5]``

``flow/common/eco2.tcl`` takes the set side from the cluster nearest
``res_valid``, which sits by the ``res_ready`` port, and the read leg from
the cluster nearest ``target_data[5]``. At ``lullaby_top`` the two lie 3,100 um
apart, because the ``res_`` pins are on the east edge and the registers at the
west end. ``stream_clear`` therefore crosses east through six spare buffers
(in ``spare_18``, ``spare_21``, ``spare_26``, ``spare_27``, ``spare_04`` and
``spare_05``) and ``held`` crosses west through six (``spare_15``,
``spare_24``, ``spare_03``, ``spare_07``, ``spare_02`` and ``spare_25``), the
first beside the driver and no hop over 1,000 um. At the compact outline both
sides lie at the strip's west end, within 500 um of every driver, so no
repeater is needed. The script then routes again every net that gained or
lost a pin, with the new nets and the tie nets.

.. list-table:: ECO 2 (run eco2-2)
   :header-rows: 1

   * - Figure
     - ``lullaby_top_eco2``
     - ``lullaby_top_2x2_eco2``
   * - Spares used (repeaters among them)
     - 19 (12)
     - 7 (0)
   * - Nets planned, routed again
     - 39, 39
     - 16, 16
   * - Cells added, removed, moved or resized
     - 0
     - 0
   * - Setup at slow, base and after the ECO
     - +0.490 ns, +0.482 ns
     - +0.663 ns, +0.663 ns
   * - Hold at fast after the ECO
     - +0.068 ns
     - +0.078 ns
   * - ``[frozen]`` keep
     - all seven pass
     - all seven pass

Only metal and via layers differ between each ECO level's GDS and its base's
(``make mask-layers``). The README lists the layers, which are the masks that
a chip taking ECO 2 must make again.

Estimates and gaps
------------------

The ADC views are drawn from the specification's figures and are not
characterised, so all figures that rest on them are estimates. That covers
the ADC's pin timing, its 3 mA and 1 mA, the ``AVDD`` and ``AVSS`` drops, the
power and drop of the top, and the keep-out's place, which follows from the
macro's size. LVS treats the ADC as a black box with pins only, and its GDS
holds no devices.

The block's Liberty views are written from sign-off's parasitics, the SPEF
beside them, with the two clock muxes, ``u_clock_gen.u_axi_clk_mux`` and
``u_clock_gen.u_adc_clk_mux``, held at the arc delays and output slews that
sign-off's timer gives them. Without that, the view writer gave every
register behind them a wider spread of early and late latency, up to 16 ps
at slow. The views agree with the netlist and that SPEF within each arc's
tolerance of about 4 to 7 ps, the reset pins and ``scan_en`` within 1.5 ps,
but for the hold arcs of some ``s_axi_wdata`` bits at the slow corner. These
end at ``u_bridge.pending_wdata`` behind the bridge's own clock gate, and the
views give them up to 6.8 ps pessimistic (2.2 ps beyond the tolerance) in
``lullaby_top`` and up to 8.5 ps (4.0 ps beyond) in the compact outline (run
views-3). A
Liberty view also lumps each input's wire into one pin capacitance. With a
``sg13g2_buf_4`` on ``scan_en`` that moves its arcs by up to 11 ps. Release
1.0's views came from the router's extraction, with a fifth of the wire
resistance, and were up to 158 ps off.

These were not run:

* Crosstalk, at any level.
* The kit's density rules. No metal fill has been placed in the block.

Antennas are judged at sign-off by the router's check, which reads the PE's
abstract. A stricter reading of the kit's antenna deck, in which a diode
protects a gate only on the metal levels that already join them, found no
fault in the merged top GDS of any release (``make antenna-strict``, runs
rebuild-1, v1.1-1 and v1.2-3).
