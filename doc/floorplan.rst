Top floorplan and clocking
==========================

The top is a row of four hardened PEs along the south edge with a strip of
top logic, the two staging SRAMs and the ADC above it. Data enters in the
north-east corner at the ADC, travels west along the strip to the converter
and staging SRAM 0, drops down the west margin into PE 0, crosses the row from
west to east and leaves at the east edge beside PE 3. The host's AXI port and
the only clock come in at the west end of the strip, where the AXI slave,
registers, clock generator and reset synchronizers sit.

Outline
-------

The PE row sets the width, and the 2.2:1 aspect ratio then sets the height.
The PE abstract is 929.76 x 1258.74 um.

.. list-table:: Width
   :header-rows: 1

   * - Part
     - um
     - Why
   * - West margin
     - 60.00
     - Feeder output registers beside PE 0's link pins, clock and reset entry
   * - Four PEs
     - 3719.04
     - 4 x 929.76
   * - Three channels
     - 89.28
     - 29.76 each: 30 um, less the snap of each PE origin to the 0.48 um site
       grid
   * - East margin
     - 61.68
     - Result FIFO (8 x 33 flops) beside PE 3's link pins, ``res_`` pins
   * - Die
     - 3930.00
     -

The height is 3930 / 2.2 = 1786.4 um. The core starts three rows (11.34 um)
above the south edge, so the PE row ends at 1270.08 um and the core top is at
1776.60 um. That leaves a north strip of 506.5 um, of which the ADC and its
keep-out need 320 um and the staging SRAMs 219.8 um plus their register band.
Below the ADC keep-out there is 183 um for the capture registers and the
result path, and below the staging SRAMs 283 um for their registers, the
converter, the feeders and the configuration taps above each PE. The strip
therefore has room to spare, and the PE may grow by up to about 140 um in
height before the strip gets tight. Its width may grow by only 5 um before the
east margin falls under 40 um, which the macro script treats as an error.

The top's own logic after placement is 6,641 cells and 0.138 mm2, so the
north strip is mostly empty. It exists for the ADC and the SRAMs, and to keep
the top logic next to the pins and macros it serves.

Macros
------

All macros are placed by script from the instances found in the netlist, in
orientation R0, on the 0.48 um site grid. PE pins are on Metal3 and Metal4
tracks, so the PE row also sits on the 0.42 um grid of the Metal3 tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Lower left (um)
     - Notes
   * - ``u_pe0`` to ``u_pe3``
     - ``lullaby_pe``
     - (60.00, 11.34), then every 959.52 um
     - West to east, channels of 29.76 um, links facing across them
   * - ``u_staging.u_stage1.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - (240.00, 1553.58)
     - Calibration line, written over AXI, so it is the western one
   * - ``u_staging.u_stage0.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - (945.12, 1553.58)
     - Samples from the ADC, about 20 um east of stage 1
   * - ``u_adc``
     - ``adc_4ch12``
     - (3559.68, 1493.10)
     - Against the core's north-east corner, 13.3 um from the north edge

The SRAMs sit against the top of the core with their pins facing south into
the register band. The 240 um west of them is the AXI block. Rows stop 5 um
beside and 10 um above and below every macro, which leaves room to reach the
SRAM pins and the PEs' north pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Where
   * - West
     - ``clk``, ``rst_n``, ``axi_aresetn``, ``axi_aclk``, ``s_axi_*``,
       ``scan_in``, ``scan_en``, ``test_mode``
     - Beside the north strip, from 20 um above the PE row to 20 um below the
       north edge
   * - East
     - ``res_*``, ``scan_out``
     - Beside PE 3, from 20 um above the south edge to 20 um below its top,
       so below the ADC keep-out
   * - North
     - ``adc_vin[3:0]``
     - Each exactly above the VIN pin that it feeds, on Metal4
   * - North
     - ``sensor_sync``, ``sensor_line``
     - The 180 um west of the ADC keep-out
   * - North
     - ``AVDD``, ``AVSS``
     - Above the ADC, at the top of their straps

The pin placer chooses the places along each side after the first global
placement.

ADC keep-out
------------

The keep-out is an L of 40 um along the west and south sides of the ADC, from
x = 3519.68 um and y = 1453.10 um to the die's north and east edges. It is
built in three ways:

* Hard placement blockages over both arms keep every cell out.
* Routing obstructions over both arms on Metal1 to TopMetal1 keep signal
  wires out, except for one opening on Metal2 across the span of the ADC's 50
  south pins (x = 3573.91 to 3905.45 um), where their own wires come in.
  Metal2 runs north to south and the opening ends at the ADC, so no other net
  gains by entering it.
* TopMetal2 obstructions over the south arm, present while the grid is built,
  keep the supply stripes out.

The only supply wires in the keep-out are the TopMetal2 stripes that cross the
west arm at the height of the ADC's own VDD and VSS pins. They are the ADC's
supply connections and join it to the rest of the grid.

The floorplan check holds the placed design to these rules:

* No cell overlaps either arm.
* Every signal wire or via in either arm belongs to a net of ``u_adc``.
* Every supply wire in either arm is a ``VDD`` or ``VSS`` wire on TopMetal2,
  in the west arm and within the ADC's own height.

Power grid
----------

``VDD`` and ``VSS`` use Metal1 rails under the top's cells, TopMetal1 stripes
over the top's own areas and TopMetal2 stripes across the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch
     - Job
   * - TopMetal2
     - 12 um, one ``VDD`` and one ``VSS`` stripe every 100 um
     - Supply pins of the top at both ends, joined by vias to every PE's
       TopMetal1 stripes, to the top's TopMetal1 stripes and to the ADC's
       TopMetal1 ``VDD`` and ``VSS`` pins
   * - TopMetal1
     - 2.2 um pairs every 79.96 um
     - Joins the Metal1 rails of the top's cells. The pitch is the PE pitch
       divided by 12, so a pair falls in the middle of every channel and in
       both margins. Stripes that would cross a PE stop at its obstruction.
   * - Metal5
     - 2 um pairs every 38 um, over the staging SRAMs only
     - Cross the SRAMs' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - Metal1
     - 0.44 um rails
     - Cell rows

The top's share of the static drop is 1% of 1.2 V, 12 mV on each net. Until the
workload gives the power, we size TopMetal2 for 200 mA from ``VDD`` (four PEs
and the top together, 240 mW), fed at both ends of each stripe. A 12 um stripe
across 3930 um of TopMetal2 (14.5 mOhm/sq) is 4.75 Ohm. With the load spread
along it, the drop at the middle is a stripe's current times an eighth of that,
so the 17 ``VDD`` stripes give 200 / 17 x 4.75 / 8 = 7 mV, or 0.58%. That leaves
about 5 mV for the vias and the TopMetal1 stripes of the top's own logic. The
``VDD`` stripe at y = 1481.3 um would cross the keep-out's south arm, so it
stops at the keep-out and is fed from the west end only.

``AVDD`` and ``AVSS`` never meet ``VDD`` or ``VSS``. Each enters at its own pin
on the north edge and runs straight down on a 10 um TopMetal2 strap onto the
ADC's TopMetal1 bar of the same name, with 25 TopVia2 cuts. ``AVDD`` lands at
x = 3671.68 um and ``AVSS`` at x = 3807.68 um, so neither strap lies over the
other's vias. A strap is at most 42 um long, about 0.06 Ohm, and with the cuts
(2.2 Ohm each) drops 0.5 mV at 3 mA, 0.04% of 1.2 V. The flow's grid check
finds both nets joined to their pins.

Signals route on Metal2 to TopMetal1. TopMetal2 carries supplies only.

Scan
----

The layout swaps every top flop for its scan twin after the floorplan and
stitches them by place after the first global placement. Chain k runs from
``scan_in[k]`` through about 368 of the top's flops and ends at
``u_pe0/scan_in[k]``, and the RTL carries it on through PE 0 to PE 3 and out at
``scan_out[k]``. A reset synchronizer's first stage (``*.stage_first*``) never
ends a chain, because it would then drive PE 0's pin as well as its second
stage. ``scan_en`` is left free in the flow's constraints, so that placement
builds a buffer tree for it and the shift paths get hold repair.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Definition
     - Period
   * - ``clk``
     - port ``clk``
     - core clock
     - 8.5 ns
   * - ``axi_clk``
     - ``u_clock_gen.u_axi_gate.u_cell/GCLK``
     - generated from ``clk``, edges 1, 2, 5: the gate passes every second
       pulse, high for 4.25 ns
     - 17 ns
   * - ``adc_clk``
     - ``u_clock_gen.u_adc_clk_buf.u_cell/X``
     - generated from ``clk``, divided by 16
     - 136 ns
   * - ``axi_aclk``
     - port ``axi_aclk``
     - generated from ``axi_clk`` at the gate output, divided by 1
     - 17 ns

``adc_clk`` is defined on the kit buffer behind the divider's bit 3 rather than
on the divider register itself, because a generated clock on a register's own
output stops the tree builder. In ``func`` both clock muxes are held on their
mission input by ``test_mode`` = 0, so only one clock reaches each mux output.
In ``shift`` the muxes select ``clk`` and only ``clk`` is created, at 40 ns.

All crossings between ``clk``, ``axi_clk`` and ``adc_clk`` are synchronous and
timed as single-cycle paths from the clocks' own edges: ``clk`` to ``axi_clk``
and back in 8.5 ns, ``adc_clk`` to ``clk`` and back in 8.5 ns. There is no false
path or multicycle path between them.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Mission mode: scan muxes, clock bypass muxes and reset bypasses held in
       their functional position
   * - ``func``
     - ``set_max_delay -ignore_clock_latency 8.5`` and ``set_false_path -hold``
       from ``rst_n`` and ``axi_aresetn``
     - Asynchronous board resets that reach only the reset synchronizers. The
       wire is bounded to one core period and has no hold check.
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Shift mode: every register on ``clk``, scan path selected
   * - ``shift``
     - ``rst_n`` = 1, ``axi_aresetn`` = 1
     - With the synchronizers bypassed a reset pin reaches the registers
       directly, so holding both high ensures that no scanned bit resets the
       design during shift
   * - flow only
     - ``scan_en`` free
     - The shift paths and the ``scan_en`` tree get timed and repaired

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside
   * - ``s_axi_*``
     - ``axi_clk``, from the mean arrival at our registers
     - 8.5 ns
   * - ``res_*``
     - ``clk``, from the mean arrival
     - 3.4 ns
   * - ``sensor_sync``, ``sensor_line``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
     - ``clk``, from the mean arrival
     - 3.4 ns (40%)
   * - ``rst_n``, ``axi_aresetn``
     - ``clk``
     - 3.4 ns, then bounded by the reset exception above
   * - all ports in ``shift``
     - ``clk``
     - 16 ns (40% of 40 ns)

The board is an ``sg13g2_buf_4`` on every input, ``clk`` included, and 20 fF on
every output. ``adc_vin`` is analog and has no delay.

Forwarded AXI clock
-------------------

The host launches and captures every ``s_axi_`` transfer on ``axi_aclk`` at
its pin, while our budgets count from the mean arrival of ``axi_clk`` at our
registers. Let D be the ``axi_aclk`` pin arrival less that mean arrival, both
taken midway between early and late. If D is positive, our inputs arrive D
later than the constraints assume and our outputs are held D longer, so input
setup slack and output hold slack must each cover D. The rule is
0 <= D <= 0.3 ns at both corners, with ``s_axi_`` input setup slack and output
hold slack of at least 0.3 ns. The stock tree already puts the pin inside this
window, as below, and the figure has to be measured again on every tree,
because nothing in the flow holds it there yet.

The first tree, on the placed design with the PE views from the PE's placed
stage, gives these figures, each from a session with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``axi_clk`` register arrival
     - ``axi_aclk`` pin arrival (early to late)
     - D
   * - slow
     - 3.101 ns
     - 3.127 to 3.456 ns
     - 0.19 ns
   * - fast
     - 1.377 ns
     - 1.383 to 1.529 ns
     - 0.08 ns

These are estimates: the clocks are propagated on placement parasitics, before
routing and before the tree is repaired.

The ADC's ``EN`` pin needs 1.2 ns setup and 0.4 ns hold to its ``CLK`` pin. On
the same tree its hold slack after that 0.4 ns is 0.78 ns at the slow corner
and 0.11 ns at the fast one, and its setup slack is over 100 ns.

Running the flow
----------------

From the project root, each target runs its stage and all stages before it
that are out of date. The flow's tool commands are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``top-synth``
     - Synthesis of the top, with the PE bound to its Liberty view
   * - ``top-floorplan``
     - Outline, macros, keep-out, pins, scan swap and power grid
   * - ``top-global-place``
     - Global placement, scan stitch and the flow's checks
   * - ``top-place``
     - Repair, detailed placement and setup repair, with its DEF
   * - ``top-report``
     - Setup at placement, slow corner, and the worst paths
   * - ``top-early``
     - Sign-off's early run on the globally placed DEF

``PE_VIEWS`` names the folder of the PE's abstract and timing views. It
defaults to the PE flow's own output.
