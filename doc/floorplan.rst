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
The PE abstract of the routed PE is 929.76 x 1205.82 um.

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
above the south edge, so the PE row ends at 1217.16 um and the core top is at
1776.60 um. That leaves a north strip of 559.4 um, of which the ADC and its
keep-out need 320 um and the staging SRAMs 219.8 um plus their register band.
Below the ADC keep-out there is 235.9 um for the capture registers, and below
the staging SRAMs 336.4 um for their registers, the converter, the feeders and
the configuration taps above each PE. The PE may grow by about 235 um in
height before the keep-out reaches the PE row, and by only 5 um in width before
the east margin falls under 40 um. The macro script stops with an error in
either case, and with the PE of 1205.82 um it placed every macro as the table
below gives.

The die stayed as it was when the PE was 1273.86 um high (RF_DEPTH 24). With
16 register-file entries the PE lost 68 um of height, and the north strip
gained it, since the row of PEs sets the width and the aspect ratio the height.

After routing the top's own logic is 8,068 cells (1,470 of them scan flops,
antenna diodes, hold buffers and clock tree cells among the rest), so the
north strip is mostly empty. It exists for the ADC and the SRAMs, and to keep
the top logic next to the pins and macros it serves. The core holds the cells
and macros at 73.0% and the rest of each row is fill (run release-1).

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
beside and 10 um above and below every macro (``MACRO_PLACE_HALO``), which
leaves room to reach the SRAM pins and the PEs' north pins.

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
supply connections and join it to the rest of the grid. The TopMetal1 stripes
of the top's grid stop at the keep-out's obstruction, 0.95 um short of it.
The routing obstructions stay in the database through detailed routing and the
ECO, and are left out of the final DEF only.

``scripts/check_floorplan.py`` takes the keep-out from the ADC's place and
holds both the placed and the routed DEF to these rules:

* No cell overlaps either arm, once the cells are legalized (``--placed``).
* Every signal wire or via in either arm belongs to a net of ``u_adc``. The
  placed DEF has no wires, so this rule has something to judge on the routed
  one only (``make top-check-routed``).
* Every supply wire in either arm is a ``VDD`` or ``VSS`` wire on TopMetal2,
  in the west arm and within the ADC's own height.

On the routed top all three hold, with 125,699 signal wire shapes read. A copy
of that DEF with one cell moved into the south arm and one foreign Metal3 wire
drawn across the west arm fails both rules.

The same check holds the top to its outline and row: a die of 2.2 to 1 within
0.1%, ``u_pe0`` to ``u_pe3`` in R0 on the core's bottom from west to east with
channels of 0 to 30 um, the staging SRAMs in R0 against the core's north edge,
the ADC in R0 in its north-east corner, the pin sides and spans of the table
above, no signal wire or pin above TopMetal1, and four chains that end at
``u_pe0/scan_in[k]`` on a flop that is no synchronizer's first stage.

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

The grid makes every TopMetal2 stripe a pin, and a drop analysis fed at all of
them shows little. Sign-off's configuration therefore feeds each net where the
package reaches it (``power.sources``): every ``VDD`` and ``VSS`` stripe at
x = 6 um on the west edge, all but the six from y = 1481.34 um up at
x = 3924 um on the east edge, and ``AVDD`` and ``AVSS`` at their north pins.
The east ends of those six lie in the keep-out's band beyond the die, where
the chip makes no connection. With the sustained workload's power (four PEs
at 15.2 mW each from the PE's own run, 75.6 mW in all) the drop is 3.20 mV
(0.27%) on ``VDD``, at the east end of the stripes over the ADC, 2.47 mV
(0.21%) on ``VSS``, 1.03 mV (0.09%) on ``AVDD`` and 1.08 mV (0.09%) on
``AVSS``, against the top's 1% (run v1.1-1; with the east feeds in the band,
release-1 gave 0.22% on ``VDD``). With release 1.2's clock gating the PEs
draw 8.7 mW each in that run, and the drop is 2.70 mV (0.23%) on ``VDD`` and
2.08 mV (0.17%) on ``VSS``, ``AVDD`` and ``AVSS`` unchanged (run v1.2-4). The
ADC's own current is what its views give, so the ``AVDD`` figure is an
estimate until characterised views exist.

Scan
----

The layout swaps every top flop for its scan twin after the floorplan and
stitches them by place after the first global placement. Chain k runs from
``scan_in[k]`` through 367 or 368 of the top's flops and ends at
``u_pe0/scan_in[k]``, and the RTL carries it on through PE 0 to PE 3 and out at
``scan_out[k]``. The top's flops are stitched from east to west
(``SCAN_EAST_TO_WEST``), so that a chain crosses the die once from its
``scan_in`` pin and then walks back to the west margin, where its last flop
lies within 100 um of PE 0's west edge. Stitched from west to east, each chain
ended in the result FIFO and ran 3.8 mm back to PE 0. A reset synchronizer's
first stage (``*.stage_first*``) never ends a chain, because it would then
drive PE 0's pin as well as its second stage. ``scan_en`` is left free in the
flow's constraints, so that placement builds a buffer tree for it and the
shift paths get hold repair.

Sign-off compares the netlist with the RTL with ``scan_en`` at 0. Inside the
PE, ``scan_in`` feeds only the scan data of its first flops, so the stitched
``u_pe0/scan_in`` pins are held at 0 there too.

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

Clock tree
----------

``clk`` enters on the west edge at y = 1318.38 um. The tree is one trunk that
runs east along the north strip, just above the PE row, with the four PE
clock pins and the top's register trees hanging from it. Every sink is
balanced against the PE's registers, which lie behind the PE's own tree: the
tree builder reads that insertion delay from the PE's timing view
(``max_clock_tree_path`` on ``clk``, 1.43 to 1.45 ns slow and 0.60 ns fast at
the pin's slew) and reaches the PE pins that much earlier than the top's registers. Both
sides of every PE boundary then clock within 0.1 ns of each other, which the
budgets of the PE ports need.

The clock gate and the divider stay as built. ``axi_clk`` is a gated branch
and is balanced with the rest through the gate. ``adc_clk`` leaves the divider
at its bit 3 and the tree takes the divider's own registers early, so that the
ADC's capture registers land with the others. That bit is also data, so its
data loads are moved behind a buffer of their own before the tree is built
(``flow/top/pre_cts.tcl``). Otherwise the tree builder buffers them as part of
the clock net, where hold repair cannot reach the scan input behind them.

The staging SRAM clock pins are taken off ``clk`` while the tree is built and
hung back on a net of the register tree, aimed 0.25 ns ahead of the registers
that take their read data (``SRAM_CLOCK_LEAD``). The read path takes 6.4 to
6.6 ns of the 8.5 ns period, while the write side has time to spare. The net
is chosen by arrival and distance on placement estimates, and the lead comes
out smaller than the aim. After the tree it was 0.130 ns for ``u_stage0`` and
0.084 ns for ``u_stage1`` (run release-1).

The tree builder builds leaves of at most 8 pins, the kit's fanout limit, and
places its own buffers: a fixed distance of 100 um between them made a trunk
of 44 levels.

``flow/top/clock_report.tcl`` reports the tree after it is built and again on
the final layout, each corner in a session of its own. The final layout of
run release-1 gives (ns, midway between early and late, extracted with
sign-off's spread):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow, mean (spread)
     - Fast, mean (spread)
   * - 1,316 ``clk`` registers
     - 2.491 (0.272)
     - 0.971 (0.093)
   * - 101 ``axi_clk`` registers
     - 2.532 (0.018)
     - 0.978 (0.007)
   * - 49 ``adc_clk`` registers
     - 2.389 (0.085)
     - 0.955 (0.035)
   * - PE clock pins
     - 0.998 to 1.076
     - 0.389 to 0.414
   * - PE registers (pin and insertion delay) less the ``clk`` registers
     - -0.062 to +0.033
     - +0.020 to +0.045
   * - Staging SRAM clock pins
     - 2.322 to 2.409
     - 0.909 to 0.927
   * - ``u_adc/CLK``
     - 2.395
     - 0.955
   * - ``axi_aclk`` pin
     - 3.301
     - 1.304

The report fails the flow where a PE's registers lie more than 0.3 ns from the
mean of the top's ``clk`` registers, or where the forwarded clock leaves its
window (below).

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
       from ``rst_n`` and ``axi_aresetn`` to the reset synchronizers
     - Asynchronous board resets into the synchronizers' stages and their
       clear. The wire is bounded to one core period and has no hold check.
       The pins' other loads, the AXI slave's registers and the bridge's copy
       of ``rst_n``, keep both checks, so every register that reads a pin at
       the edge that samples it low sees the same level.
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
     - ``axi_clk``, from the mean arrival at our registers, and again
       ``axi_aclk`` at its pin
     - 8.5 ns
   * - ``res_*``
     - ``clk``, from the mean arrival
     - 3.4 ns
   * - ``sensor_sync``, ``sensor_line``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
     - ``clk``, from the mean arrival
     - 3.4 ns (40%)
   * - ``rst_n``, ``axi_aresetn``
     - ``clk``, from the mean arrival
     - 3.4 ns, and bounded by the reset exception above at the synchronizers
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
later than the budgets assume and our outputs are held D longer. The
constraints time every ``s_axi_`` port a second time, with the same budgets
against ``axi_aclk`` itself (``-add_delay``), so sign-off's slack covers the
host's own view of each transfer, whatever D is.

In shift mode the same pin carries ``clk`` as data, and its hold check counts
from the register nearest the mean ``clk`` arrival of the whole level. A clock
used as data earns no credit for the clock buffers that it shares with that
register, as sign-off times it, and the flat run reports this check with that
credit turned off. The check reads differently in the flat design than at the
top alone. The flat mean takes in the PE registers, which lie up to 0.06 ns
before or after the top's own, and the flat timer takes the late arrival of
the reference register where sign-off takes the early one, which is 10% of a
latency of 1 to 2.5 ns. With the pin balanced like a register (D of 0.181 ns
at slow and 0.073 ns at fast), the top passed by 4 ps and the flat design
missed by 0.116 and 0.106 ns (runs top_signoff_5 and flat-2).

The window for D is therefore set from the flat design. Its floor keeps the
flat check 50 ps clear at each corner. Each nanosecond of D moves that slack by
about 0.95 ns at slow and 0.9 ns at fast, which is the derate on the data path
and the spread of the delay cell between the corners (runs flat-3 and flat-4):

.. list-table:: Floor of D (ns)
   :header-rows: 1

   * - Corner
     - D in top_signoff_6
     - Flat hold, no credit
     - Floor for 50 ps
   * - slow
     - 0.769
     - +0.474
     - 0.769 - 0.424 / 0.95 = 0.32, taken as 0.35
   * - fast
     - 0.326
     - +0.097
     - 0.326 - 0.047 / 0.9 = 0.27, taken as 0.28

The ceiling is 1.0 ns at the slow corner, where an ``s_axi_`` input then still
has 8.5 - 1.0 - 0.25 = 7.25 ns from its pin to our register and the longest
such path takes about 1.4 ns. At the fast corner the outputs bind. At
D = 0.326 ns they hold for the host by 0.083 ns with the padding that the flow
gave them, so they reach zero near 0.41 ns, and one more delay cell of 0.28 ns
on each output carries them to about 0.7 ns, which is the fast ceiling.

The tree builder balances the ``axi_aclk`` pin like a register pin, so a delay
cell in front of it in the RTL was taken back by the tree (D of 0.217 and
0.087 ns with one in place, and the clock report stopped the flow with
FLW-0971). The delay goes in after the tree instead: ``flow/top/post_cts.tcl``
puts an ``sg13g2_dlygate4sd3_1`` between the tree and the pin. One
``sg13g2_dlygate4sd2_1`` gave D = 0.468 and 0.196 ns and left the flat check
5 ps at the fast corner even with the credit (run flat-3), below the floor,
so the larger cell stands. The clock tree report measures D after the tree and
on the final layout, one corner to a session, and fails the flow outside the
window.

.. list-table:: axi_aclk on the final layout (ns, run release-1)
   :header-rows: 1

   * - Corner
     - Mean ``axi_clk`` register arrival
     - ``axi_aclk`` pin arrival
     - D
     - Shift hold, top alone
     - Shift hold, flat, no credit
   * - slow
     - 2.532
     - 3.301
     - 0.769
     - 0.710
     - 0.458
   * - fast
     - 0.978
     - 1.304
     - 0.326
     - 0.259
     - 0.097

In functional mode the ``s_axi_`` outputs hold for the host by 0.323 ns at
slow and 0.083 ns at fast. At the slow corner the worst ``s_axi_`` input has
6.05 ns of setup slack and the worst output 6.62 ns.

The ADC's ``EN`` pin needs 1.2 ns setup and 0.4 ns hold to its ``CLK`` pin. On
the final layout its hold slack after that 0.4 ns is 1.12 ns at the slow corner
and 0.15 ns at the fast one, and its setup slack is over 100 ns.

Routing
-------

Signals route on Metal2 to TopMetal1, and TopMetal2 carries supplies only. The
floorplan cuts the routing capacity of Metal2 by 65%, Metal3 by 50% and the
layers above by 15%, to keep pin access on the lower layers free. That left
one or two gcell edges over the cut capacity, on Metal3 above PE 3, where its
configuration taps and the result path pass under the keep-out, and on Metal2
in the ADC's pin opening, where the tree's double-width rule on the net into
``u_adc/CLK`` took one track too many. Global routing therefore cuts Metal2 by
60% and Metal3 by 35%, and routes that one net with the default rule
(``flow/top/pre_grt.tcl``). It then ends with no overflow, and setup slack
after its repair is +0.54 ns at the slow corner on global route estimates.

The PE abstract gives no antenna areas for the PE's own gates, so the router
would judge a long net into a PE as safe. Before global routing an
``sg13g2_antennanp`` diode is placed beside every PE input pin and beside every
top cell input that a PE output drives (``flow/top/antennas.tcl``), 488 and 182
of them. The router then mends the rest with jumpers (127 on the final top),
and detailed routing ends with no violation. Only fill cells go into the
gaps, since the kit's decap cells break rule M1.b beside routed wires.

ECO
---

The last repairs run on a copy of the routed database, as the flow variant
``eco`` (``flow/top/eco.tcl``). It extracts the wires with the kit's rules,
widened as sign-off widens them, repairs slew, capacitance, setup and hold on
them (margins ``ECO_SLEW_MARGIN``, ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``),
routes every net of a new, moved or resized cell again and fills the rows.
The flow's final step and the GDS merge then run on its result. On the final
top it found nothing to repair (setup slack 0.416 ns and hold slack 0.077 ns
on its own extraction). On the layout before, it added two hold buffers and
routed three nets again, which took the worst hold slack from 0.031 to
0.092 ns.

GDS and LVS
-----------

The GDS merge streams the final DEF with the kit's cell layouts, the PE's own
GDS from its hand-off (``build/pe/lullaby_pe.gds``), the ADC's from
``make adc-gds`` and the staging SRAMs' from the kit. ``AVDD`` and ``AVSS``
stay nets of their own in the extracted layout: each joins only its north pin,
its strap and the ADC's pin of the same name, while the ADC's ``VDD`` and
``VSS`` pins sit on the core supplies.

Compact outline
---------------

Some SoCs cannot take a block 3.9 mm long, so release 1.3 adds a second
layout of the same top, ``lullaby_top_2x2``. It keeps the netlist, the PE
layout and views, the constraints, the pins' names and every target, and
changes the floorplan, the pin sides, the grid, the clock tree and the
routing. Its flow is ``flow/top_2x2``, and it borrows from ``flow/top`` every
script that does not depend on the outline.

Arrangement
~~~~~~~~~~~

The PE is 929.76 x 1205.82 um, so within 1.6 to 1 the four PEs sit two by
two. They form two rows with the top's strip between them, and every PE turns
its north edge (clock, reset, ``cfg_``, ``sts_`` and its program SRAM) towards
the strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Notes
   * - ``u_pe0``
     - R0
     - (40.32, 11.34)
     - South row, west; fed through the west channel
   * - ``u_pe1``
     - R0
     - (999.84, 11.34)
     - South row, east; links west to east across a 29.76 um channel
   * - ``u_pe2``
     - R180
     - (999.84, 1746.78)
     - North row, east; links east to west
   * - ``u_pe3``
     - R180
     - (40.32, 1746.78)
     - North row, west; its outputs go down the west channel to the result FIFO
   * - ``u_staging.u_stage1.u_macro``
     - R0
     - (178.08, 1485.54)
     - Under the north row, pins down, west of stage 0
   * - ``u_staging.u_stage0.u_macro``
     - R0
     - (883.68, 1485.54)
     - 20 um east of stage 1, 80 um clear of the keep-out
   * - ``u_adc``
     - R270
     - (1689.60, 1317.30)
     - Flush with the east die edge, digital pins facing west

R180 keeps every routing direction of the PE, and the PE's width and height
are whole Metal4 and Metal3 pitches, so its pins land on the top's tracks in
both orientations. R270 turns the ADC's 50 digital pins (south in its own
view) to the west and its ``VIN``, ``AVDD`` and ``AVSS`` pins to the east
edge. The ADC stands outside the core, against the die edge, which the flow's
macro check allows for the cells named in ``FLOW_EDGE_MACROS``.

Data enters at the ADC, passes the capture logic just west of the keep-out
and staging SRAM 0, and reaches the feeders at the strip's south-west corner.
They drive ``u_pe0``'s west link pins through the west channel. The chain
crosses the south row, climbs the east channel, turns around the ADC's
keep-out into the north row and crosses it from east to west. ``u_pe3``'s
outputs come down the west channel to the result FIFO at the strip's
north-west corner, beside the ``res_`` pins. The AXI slave, registers, clock
generator and broadcast sit at the strip's west end, where ``clk`` and the AXI
pins enter.

Outline
~~~~~~~

.. list-table:: Width
   :header-rows: 1

   * - Part
     - um
     - Why
   * - West channel
     - 40.32
     - Feeder and result links (72 wires each) with their repeaters, and the
       10 um edge margin
   * - Two PEs
     - 1859.52
     - 2 x 929.76
   * - Channel
     - 29.76
     - 30 um less the snap of the east PE to the site grid
   * - East channel
     - 40.00
     - The 72 turn wires climbing from ``u_pe1`` to the strip
   * - Die
     - 1969.60
     -

.. list-table:: Height
   :header-rows: 1

   * - Part
     - um
     - Why
   * - South margin
     - 11.34
     - Three rows, as in ``lullaby_top``
   * - South row
     - 1205.82
     -
   * - Strip
     - 529.62
     - 530 um on the 0.42 um grid, derived below
   * - North row
     - 1205.82
     -
   * - North margin
     - 13.16
     - The core's last row (2.94 um) and the 9.8 um die margin
   * - Die
     - 2965.76
     -

The die is 5.841 mm2 at 1.506 to 1, 16.8% under the 7.021 mm2 of
``lullaby_top``.

Strip and channels
~~~~~~~~~~~~~~~~~~

The strip's height follows from the wires that pass the ADC column. The
column is the rotated ADC (280 x 360 um) with its keep-out, 440 um high and
320 um wide, at the strip's east end. ``u_pe1``'s 84 north pins lie at
x = 1805 to 1925 um, under the column, so all of their nets run west beneath
it. The turn also passes the column twice. Each side of a PE has 72 link pins
(two 32-bit buses with their valid and credit, and four scan hops), so 72
wires come up the east channel, run west below the column, climb west of the
keep-out and run back east above it to ``u_pe2``.

.. list-table:: Wires past the ADC column
   :header-rows: 1

   * - Gap
     - Nets
     - Height (um)
     - Tracks on Metal3 and Metal5
     - At the router's capacity
   * - Below the column
     - 84 north-pin nets and 72 turn wires, 156
     - 60.14
     - 2 x 143
     - 93 + 122 = 215
   * - Above the column
     - 72 turn wires
     - 29.48
     - 2 x 70
     - 45 + 60 = 105

The horizontal layers are Metal3 and Metal5 at 0.42 um. Global routing cuts
Metal3 to 65% and Metal5 to 85% of its tracks (see Routing), which gives the
last column. With the gaps of the table the strip is 60 + 440 + 30 = 530 um,
and both gaps are filled to about 70% of what the router may use. A cut
across each gap (``scripts/cut_wires.py``) counts 155 nets below the column in
the global router's guides and in the routed wires, and 67 and 72 above it,
as derived. Global routing ends with no overflow. Its tightest region lies
just under staging SRAM 0's pins, at 84% of what detailed routing can fill,
and on the first floorplan it lay in the gap below the column, at 82% (run
layout-2x2-1).

The channels follow the same way. The west channel carries the feeder links
(down from the strip to ``u_pe0``'s pins at 571 to 655 um) and the result
links (down from ``u_pe3``'s pins at 2309 to 2393 um), 72 vertical wires in
each half. The east channel carries the 72 turn wires. Metal2 and Metal4 run
north to south at 0.48 um, and at 35% and 85% of their tracks a 40 um channel
holds 29 + 71 = 100 wires, which leaves room for the repeaters' pins. The
channel between the PEs of a row takes only the straight links from one PE's
pins to the other's, as in ``lullaby_top``.

Under the north row the staging SRAMs leave a 41.5 um gap for the 84 nets of
``u_pe2``'s north pins, which run west above them to the configuration and
status logic. Between staging SRAM 0 and the keep-out an 80 um channel holds
the capture logic and the turn wires' climb. The strip's west end is 168 um
wide for the AXI slave, registers, clock generator and broadcast, and the band
of about 250 um under the SRAMs holds the rest of the top's logic.

Keep-out ring
~~~~~~~~~~~~~

The ADC's keep-out is a ring of 40 um on its west, north and south sides,
from x = 1649.60 um and y = 1277.30 um to 1717.30 um. Its north and south arms
run on to the east die edge, and the ADC's east side is the die edge, so no
lane is left beside the macro for a wire to take. Hard placement blockages
cover the whole ring, and routing obstructions cover it on Metal1 to
TopMetal1 with two openings for the ADC's own pins. Metal3 is open across the
west arm over the span of the 50 pins (y = 1331.53 to 1663.07 um), and Metal2
in a band of 2 um against the ADC over the same span, where each pin is
entered. In R270 the pins lie on Metal2 across that layer's direction, and
the ADC obstructs Metal3 over its whole area, so each pin is reached on a
Metal3 track that ends at the ADC and a short Metal2 step into the pin. The
origin puts every pin on a Metal3 track. Neither opening leads anywhere but
to the ADC. Detailed routing reached all 50 pins on the first floorplan with
no violation.

Each ``adc_vin`` port lies on the east edge over the ``VIN`` pin that it
feeds, on Metal4, with a short fixed wire inside both pins. The port pin
reaches 0.5 um further into the slot that the ADC keeps free around its pin,
because sign-off's extraction stops on a port pin that lies wholly inside a
macro pin.

``scripts/check_floorplan.py --level lullaby_top_2x2`` reads the whole ring:
blockages and obstructions over every arm, no cell in it, no wire of another
net in it, no supply stripe in it but those that land on the ADC's bars, and
no lane between the ADC and the edge. It also holds the outline to 1.6 to 1,
the rows and orientations, the channels to 30 um, the pin sides and the
scan chains. ``make floorplan-check-faults`` seeds 18 faults into copies of
the placed DEF (a lane of 10 um east of the ADC, a PE in R0 in the north row,
a foreign wire in an arm and others) and expects each to fail.

Pins
~~~~

Every digital port enters on the west edge within the strip, in three spans
from north to south: ``res_*`` and ``scan_out`` beside the result FIFO, then
``clk``, the resets, ``axi_aclk``, ``s_axi_*``, ``scan_en`` and ``test_mode``,
and last ``scan_in``, ``sensor_sync`` and ``sensor_line``, where the chains
start. The sensor wires run 1.6 mm east along the strip to the capture logic
with more than 5 ns to spare. ``adc_vin``, ``AVDD`` and ``AVSS`` enter on the
east edge.

Scan
~~~~

The chains are stitched from west to east, the other way from
``lullaby_top``. Each leaves its ``scan_in`` pin for a flop close by, walks
east through the strip and hops back to ``u_pe0``'s scan inputs in the west
channel. Stitched from east to west, each chain's first hop ran 1.6 mm from
the pin to the capture registers, and the top view's hold arcs of
``scan_in[1]`` came out 5 ps optimistic against sign-off's timer, past the
views check's tolerance, because a Liberty view lumps such a wire into the
pin. The long hop now lies inside the block, where sign-off times it.

Power grid
~~~~~~~~~~

In R270 the ADC's TopMetal1 ``VDD`` and ``VSS`` pins run west to east, three
pairs 120 um apart, so the top's TopMetal2 stripes, which also run west to
east, cannot cross them. The stripes therefore take the bars' width (10 um),
spacing (10 um) and pitch (120 um) and lie on them: three pairs land on the
ADC's bars and join its digital supply, and the pairs next to the ADC lie
5 um clear of the ring's north and south arms. ``flow/top_2x2/pdn.tcl``
derives the offset from the bars' place. The 25 pairs cross the whole die and
join both PE rows' TopMetal1 stripes by vias, in R0 and R180 alike. The
TopMetal1 stripes, the SRAM straps and the rails are those of
``lullaby_top``.

``AVDD`` and ``AVSS`` enter at two pins each on the east edge and run west on
20 um TopMetal2 straps, between the ``VDD`` and ``VSS`` pairs over the ADC,
onto the ADC's TopMetal1 bars of the same name, which lie 4 to 29 um from the
edge. The ``AVSS`` strap passes over the ``AVDD`` bar with no cut.
Sign-off feeds every ``VDD`` and ``VSS`` stripe at both edges, except the
three pairs on the ADC, which reach the east edge only across the ADC and are
fed from the west.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge and the tree runs east along the strip,
which reaches all four PE clock pins directly (about 1.9 mm, against the
base's 3.9 mm trunk). The tree builder, the SRAM clock pins and the divider
are handled as in ``lullaby_top``, and the tree again honours the PE's
insertion delay. Repair after the tree once split the ``rst_n`` net and left
the reset bypass gate on the port with no buffer, so the derivative holds
every input net that reaches its logic through one buffer from the tree on
(``flow/top_2x2/post_cts.tcl``).

.. list-table:: Clock tree of the final layout (``scripts/clock_depth.py``)
   :header-rows: 1

   * - Sinks
     - ``lullaby_top`` (v1.2-4)
     - ``lullaby_top_2x2`` (v1.3-1)
   * - Cells from ``clk`` to a register
     - 15 to 18
     - 12 to 16
   * - Tree cells (buffers, inverters, gates and muxes)
     - 370
     - 365
   * - ``clk`` registers at slow, mean (spread), from the final clock report
     - 2.156 ns (0.237)
     - 2.003 ns (0.225)
   * - Tree power, whole ``workload`` run
     - 1.410 mW
     - 1.105 mW

Links
~~~~~

``make build/top_2x2/reports/links_STAGE.txt`` times the links that the
arrangement stretches at a saved stage. On the final layout the turn from
``u_pe1`` to ``u_pe2`` keeps +3.78 ns of setup at the slow corner, the feeders
+4.62 ns and the result links +3.13 ns. The worst paths of the top are the
staging SRAM reads at +1.10 ns, as in ``lullaby_top`` (run v1.3-1).

.. list-table:: Worst setup slack of the link groups, slow corner (ns)
   :header-rows: 1

   * - Group
     - Placement
     - Global route
     - Final
   * - Turn, ``u_pe1`` to ``u_pe2``
     - +2.46
     - +3.23
     - +3.78
   * - Feeders to ``u_pe0``
     - +1.98
     - +5.28
     - +4.62
   * - ``u_pe3`` to the result FIFO
     - +1.61
     - +3.14
     - +3.13
   * - Configuration and start
     - +1.75
     - +1.36
     - +1.41
   * - Staging SRAM reads
     - -0.10
     - +1.11
     - +1.10

Placement times with ideal clocks, so its figures read worse than after the
tree, as in ``lullaby_top``.

Spare clusters
--------------

From release 1.4 both outlines carry spare clusters, so that a late change of
the top's logic can be made in the metal and via masks alone
(:doc:`integration`, Metal-only ECOs). A cluster is 17 kit cells in three rows
about 25 um wide. Each cell is named ``spare_NN_`` and its kind, where NN is
the cluster's number, and the four tie cells drive the cluster's own tie nets
``spare_NN_low_0``, ``spare_NN_low_1``, ``spare_NN_high_0`` and
``spare_NN_high_1``.

.. list-table:: A spare cluster
   :header-rows: 1

   * - Cells
     - Kit cell
     - In the base layout
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbp_1``
     - Live registers, ``D`` low (see below)
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - Inputs high
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - Inputs low
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - Input low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - Select high, data inputs low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - Inputs low
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - Inputs high
   * - ``buf``
     - ``sg13g2_buf_4``
     - Input high
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - Input low
   * - ``tielo_0``, ``tielo_1``
     - ``sg13g2_tielo``
     - Drive ``spare_NN_low_0`` (both flops, both NOR2, ``inv_0``) and
       ``spare_NN_low_1`` (``inv_1``, A21OI, the MUX2's data, the delay cell)
   * - ``tiehi_0``, ``tiehi_1``
     - ``sg13g2_tiehi``
     - Drive ``spare_NN_high_0`` (both NAND2, the buffer) and
       ``spare_NN_high_1`` (O21AI, the MUX2's select)

The outputs of the logic spares are left open. The two flops are registers
of the base layout like any other. Their clock pins join the ungated ``clk``
net before the tree is built, so the tree builder counts them as sinks, their
reset pins take the root of the core's synchronized reset, their ``SCE`` pins
take ``scan_en``, and the stitch puts them on the four chains. A change
therefore moves only a flop's ``D`` and ``Q`` loads, and no clock, reset or
chain net. The logic spares and the tie nets are ``dont_touch`` and every
spare cell is LOCKED in place, so repair, the tree builder and the filler
never use or move them. The flops are ``dont_touch`` as well, except while the
tree is built.

A cluster has 14 inputs tied low and 9 tied high. One tie cell of each kind
would drive 14 and 9 pins, over the kit's fanout limit of 8, so each kind
comes twice: the TIELO cells drive 7 pins each, the TIEHI cells 5 and 4.

Reach and placement
~~~~~~~~~~~~~~~~~~~

Every register of the top must lie within 200 um (Manhattan) of a cluster
centre, the middle of the box around the cluster's cells. A register here is
any cell with a scan enable, so the clock gates count as well.

The clusters are placed and fixed before the flow's global placement
(``flow/common/spares.tcl``), because afterwards there is no room for them
without moving cells. Their sites follow from the floorplan alone, so they do
not depend on where the registers land, and both tops are placed
timing-driven. ``scripts/spare_sites.py`` lays a staggered grid over the area
where a cluster may stand (the union of every legal cluster box, outside the
regions listed below): rows of sites ``SPARE_GRID_PITCH`` (P) apart, every
other row shifted by P / 2, and the rows spread evenly over the height of that
area. Each grid point goes to the legal site nearest the middle of its share
of the area, a site that the others already cover is dropped, and a site is
added where a point still lies beyond 195 um, halfway between the grid's own
reach and the rule. ``flow/common/spare_reach.tcl`` stops the flow if any
register lies beyond 200 um after global placement.

The pitch follows from the rule. Along a row of sites P apart, a point midway
lies P / 2 from the nearer site. Between two rows V apart, shifted by P / 2,
the farthest point lies P / 4 + V / 2 from the nearest of four sites, and at
the area's top and bottom edges the outer rows must stand within r - P / 2 of
the edge, where r is the grid's reach (``SPARE_GRID_REACH``). We take r =
190 um, which leaves 10 um of the 200 um rule for the snap to legal sites and
for legalization. With P = 280 um the outer rows stand 50 um in and the rows
at most 240 um apart. At ``lullaby_top`` the area is 556 um high (from the PE
row's halo to the core's north edge), so three rows (556 - 100) / 2 = 228 um
apart cover it; at the compact outline the strip's area is 503 um high and the
rows are 201 um apart. Three rows fit the base strip up to a pitch of 292 um
(6r - 2P >= 556). Pitches of 260 and 290 um gave 43 and 41 clusters there,
and 300 and 320 um, which take four rows, 49 and 51, against 40 at 280 um.

Registers must also stay within reach where cells may stand outside the grid's
area: in the PE channels, the margins beside the PEs, the gap between the
staging SRAMs and, at the compact outline, the band beside the ADC column. At
``lullaby_top`` the east margin beside PE 3's link pins lies over 560 um from
any place where a cluster may stand. Every row of those areas that lies beyond
180 um of every cluster centre (``SPARE_REGISTER_REACH``) gets a soft
placement blockage, one row and one column of 9.6 um wider on every side.
Global placement keeps every cell out of a soft blockage, while legalization
and repair may still put buffers there, so the links and the wires past the
ADC column keep their repeaters and no register can land beyond reach. At
``lullaby_top`` the blockages cover the west and east margins and the three
PE channels from the core's bottom up to between 1,100 and 1,210 um, and the
gap between the staging SRAMs. At the compact outline they also cover the
gaps above and below the ADC column east of about 1,650 to 1,750 um.

No cluster may overlap these regions:

* Every macro with the floorplan's halo (``SPARE_HALO``, which is
  ``MACRO_PLACE_HALO``).
* The ADC with 40 um around it (``SPARE_ADC_KEEPOUT``).
* Every gap of 70 um or less between a PE and its neighbour or the die edge,
  over the PE's height (``SPARE_CHANNEL_MAX``). The architecture's channels
  are 30 um, and 70 um also keeps the clusters out of ``lullaby_top``'s west
  and east margins (60 and 61.68 um) and the compact outline's west and east
  channels (40 um), which carry the links and their repeaters.
* Hard placement blockages, which include the ADC keep-out, and cells that
  are already fixed.
* At the compact outline, the strip's whole height from 40 um west of the ADC
  to the east edge (``SPARE_ADC_COLUMN``), because the gaps above and below
  the column carry the wires past it (Compact outline, Strip and channels).

``scripts/check_floorplan.py`` holds both placed tops to the same rule: every
cluster whole, with its 17 cells fixed, none in a forbidden region, every
point of the area where a cluster may stand within 200 um of a centre (sampled
every 9.6 um along each row), every register within 200 um of a centre, and
every row outside that area that lies beyond 200 um of every centre under a
placement blockage. ``make floorplan-check-faults`` seeds six spare faults
into a copy of each outline's placed DEF and sees each fail: a cluster moved
into a PE channel, the cluster in the middle of the grid removed, a register
moved into the rows beyond reach (the east margin beside PE 3's link pins at
``lullaby_top``, the band under the ADC column at the compact outline), the
soft blockages removed, a cell missing, and a cluster in the ADC keep-out (at
the compact outline, in the band beside the column).

Count
~~~~~

The number of clusters follows from the grid and the floorplan, not from
where the registers lie. At ``lullaby_top`` the three rows run the length of
the strip, 3,910 um, so each holds about 3910 / 280 = 14 sites, less those
under the staging SRAMs and the ADC, whose share of the area falls to a
neighbour. The grid gave 36 sites, and four more were added at the corners
that the staging SRAMs and the ADC's keep-out leave: 40 clusters, 680 cells.
At the compact outline the strip west of the ADC column is about 1,600 um
long, so its three rows take about 6 sites each: 17 from the grid and 2 added,
19 clusters, 323 cells.

Covering the whole area rather than the registers alone costs clusters where
the registers are sparse, such as under the staging SRAMs and along the PE
row's top at ``lullaby_top``, and saves them where the strip is short, as at
the compact outline (25 clusters in release 1.4). The share of spares among
the top's cells is given with the results below, without a target.

Results
~~~~~~~

.. list-table:: Spare clusters of the base layouts (run rf13-1)
   :header-rows: 1

   * - Figure
     - ``lullaby_top``
     - ``lullaby_top_2x2``
   * - Clusters on the grid, added, in all (cells)
     - 36, 4, 40 (680)
     - 17, 2, 19 (323)
   * - Top cells with spares, without
     - 8,828, 8,148
     - 8,302, 7,979
   * - Spares among the top's cells
     - 7.7%
     - 3.9%
   * - Farthest point of the grid's area from a cluster centre
     - 194.6 um
     - 193.3 um
   * - Soft blockages beyond 180 um
     - 16 (264,082 um2)
     - 19 (283,262 um2)
   * - Farthest register from a cluster centre, after global placement
     - 185.7 um (``u_regs.waiting_stage``)
     - 187.9 um (``u_regs.line_groups[3]``)
   * - Farthest register, routed
     - 186.3 um
     - 186.8 um
   * - Top flops on chains 0 to 3, spare flops included
     - 387, 388, 388, 388 (1,551)
     - 377, 377, 377, 378 (1,509)

Release 1.4 placed both tops for wirelength alone, because its planner picked
the sites from trial placements that moved with timing, and setup fell from
+0.93 and +1.09 ns (release 1.3) to +0.49 and +0.66 ns. Placed timing-driven
on the grid, with the core reset's tree and the repair margin of run rf13-1,
the tops give +1.42 and +1.08 ns at sign-off.

The pictures show every cluster with its 200 um reach, every register of the
final layout and the rows kept free of registers (``make spare-pictures``).

.. image:: images/lullaby_top_spares.png
   :width: 600
   :alt: Spare clusters of lullaby_top

.. image:: images/lullaby_top_2x2_spares.png
   :width: 300
   :alt: Spare clusters of lullaby_top_2x2

Long-line derivative
--------------------

Release 1.5 lays out the design a second time for line sensors of up to
1,024 pixels. Its PE, ``lullaby_pe_1k``, has the base PE's logic with
1024-word data SRAMs, and its flow ``flow/pe_1k`` is a copy of ``flow/pe``
with its own outline and SRAM clock leads. The base PE's scripts and
constraints are not touched, so ``lullaby_pe`` still builds as release 1.4
did.

PE outline
~~~~~~~~~~

We size the PE as the base PE was sized (:doc:`pe_budgets`, Outline): cells
and macros at 56% of the core. Synthesis gives the derivative 14,657 cells
against the base's 14,660, so we take the cell area of the routed base PE as
it stands (run pe-11) and add the new macros.

.. list-table:: Area held by the PE
   :header-rows: 1

   * - Part
     - um2
   * - ``u_prog``, RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - 150,102
   * - ``u_dmem0`` and ``u_dmem1``, RM_IHPSG13_1P_1024x32_c2_bm_bist,
       416.64 x 336.46 um each
     - 280,365
   * - Cells of the routed base PE
     - 307,646
   * - Total
     - 738,114

At 56% that asks for a core of at least 1,318,060 um2, and with the base's
margins (4.8 um on the west and east sides and 3.78 um on the north and south
sides, 9.6 um across and 7.56 um up) for a PE of at least 1.338 mm2.

The width comes from the top. Its row of four PEs, three channels and the
base's west and east margins is 4W + 211.68 um wide, and that must be 2.2 times
the PE's height plus a north strip of 580.6 um, as in the base. Solving
4W + 211.68 = 2.2 (1.338e6 / W + 580.6) gives W = 1001.3 um. We take
1001.28 um (2,086 sites of 0.48 um), so the core is 991.68 um wide and needs
1,318,060 / 991.68 = 1329.1 um of height, or 351.6 rows of 3.78 um. With 351
rows the base's cells would fill 56.10%, so the core has 352 rows
(1330.56 um) and they fill 55.94%. The die is then 1001.28 x 1338.12 um
(1,339,833 um2), under the locked ceiling of 1,380,000 um2. Both sides are
whole track pitches (0.48 um across, 0.42 um up), so the PE's pins land on the
top's tracks in any of the orientations that the base allows. The top derives
its own strip and ratio from this width.

The routed PE holds 306,060 um2 of cells and fills 55.82% of the core, and it
is 17,526 cells as placed, against the planned 17,500 (run pe_1k-1).

Macros, pins and grid
~~~~~~~~~~~~~~~~~~~~~

``flow/pe_1k/macros.tcl`` places the SRAMs as the base's script does, from
their LEF sizes and the core box: the program SRAM in R0 against the core's
north-west corner, on a whole row, and the data SRAMs side by side from the
south-west corner, mirrored so that their pins face north, ``u_dmem0`` to the
west with two keep-outs between them. The script stops if a data SRAM would
run past the core or if the band between the strips, less both pin-side
keep-outs, falls under 400 um. The flow's checks stop it on any overlap or a
macro outside the core.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_dmem0.u_macro``
     - MX (pins north)
     - (5.22, 3.78)
   * - ``u_dmem1.u_macro``
     - MX (pins north)
     - (442.02, 3.78)
   * - ``u_prog.u_macro``
     - R0 (pins south)
     - (5.22, 1141.56)

The band between the strips is 761.3 um high, against 776 um in the base. East
of the data SRAMs 138 um of rows remain, and the gap beside the program SRAM
is 197 um wide for the 84 north pins, which take 121 um.

The pins are placed by the base's script, on the base's sides and layers: the
links and scan chains on Metal3 on the west and east edges, at one height on
both sides and within the band, and the clock, reset, test, ``cfg_`` and
``sts_`` pins on Metal4 in the gap beside the program SRAM. The port budgets
of :doc:`pe_budgets` hold unchanged. Every port is still registered on both
sides of a channel of at most 30 um, and the clock, uncertainty, drivers and
loads are the base's, so the derivative's constraints
(``constraints/lullaby_pe_1k.func.sdc`` and ``.shift.sdc``) are the base's
with only their title changed.

The power grid is the base's. The Metal5 straps over the SRAMs keep their
38 um pitch, so the taller data SRAMs simply get more of them.

SRAM clock leads
~~~~~~~~~~~~~~~~

A data SRAM read must reach its read register within the period less the
uncertainty, plus the time by which the SRAM's clock runs ahead of that
register (the lead). At the slow corner, with the 5% late derate on the
macro, that is t_acc x 1.05 + t_setup <= 8.5 - 0.25 + lead - slack. The
access time comes from the macro's own Liberty
(RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib, ``A_CLK`` to
``A_DOUT``, rising):

.. list-table:: Access time at slow (ns)
   :header-rows: 1

   * - Clock slew (ns)
     - 5.1 fF
     - 10 fF
     - 64 fF
   * - 0.107
     - 7.306
     - 7.320
     - 7.428
   * - 0.192
     - 7.323
     - 7.338
     - 7.445
   * - 0.595
     - 7.429
     - 7.444
     - 7.551

The read register is a scan flop (``sg13g2_sdfrbpq_1``) with about 0.33 ns of
setup at slow. It sits at the macro's pins, so the load is a few fF, and the
clock pin's slew comes out between 0.05 and 0.16 ns, which puts t_acc at about
7.31 to 7.33 ns. For +0.4 ns of slack that needs a lead of
7.33 x 1.05 + 0.33 + 0.4 - 8.25 = 0.18 ns. At the table's worst point it needs
7.551 x 1.05 + 0.33 + 0.4 - 8.25 = 0.41 ns. We take 0.41 ns as the need, so
that no slew or load in the table can take the slack under 0.4 ns.

The clock branches below the tap are derated too, 5% late on the way to the
SRAM and 5% early on the way to the registers. With a tap about 0.2 ns ahead of
the SRAM and 0.7 ns ahead of the registers, that costs about 0.05 ns of the
lead, so we aim at 0.55 ns (``SRAM_CLOCK_DATA_LEAD``) and stop the flow under
0.41 ns (``SRAM_CLOCK_DATA_NEED``).

The lead is paid for on the macro's input side, where the address, write
data, byte mask and enables must meet the macro's setup that much earlier.
The same Liberty's setup times are negative for ``A_ADDR``, ``A_DIN`` and
``A_BM`` (at most -0.07 ns), and reach 0.65 ns for ``A_REN`` and 0.97 ns for
``A_MEN`` and ``A_WEN``, the last only at the slowest input slews of the
table. The address is the
pointer plus the offset, formed in I from registers, so after paying 0.5 ns of
lead the write side still has 2.96 ns at slow (run pe_1k-1). The lead also
helps hold into the SRAM, and at the fast corner the macro reads in about
2.7 ns, so the read registers' hold has over 2 ns in hand. The program SRAM
reads in 6.4 to 6.7 ns and keeps the base's lead of 0.25 ns.

The SRAM clock pins are taken off ``clk`` before the tree is built
(``flow/pe_1k/pre_cts.tcl``). Afterwards ``flow/pe_1k/post_cts.tcl`` hangs each
SRAM back on a net of the ungated tree through a buffer of its own, placed
beside the tap's driver. Only nets between the clock port and the clock gates
are candidates, because an SRAM must see every edge. For each SRAM it takes
the five taps whose arrival promises a lead nearest the aim, tries each with
an ``sg13g2_buf_4``, ``_8`` and ``_16``, and measures the lead to the
earliest read register and the slew at the clock pin after every trial. The
buffer's size sets the delay and slew of the long wire to the SRAM, so it is
the sized delay of the plan. The trial that gives at least the need with a
slew of at most 0.18 ns at slow, and a lead nearest the aim, is kept. The
data SRAMs end up on nets of the tree's third level (``clknet_3_0__f_clk``
and ``clknet_3_1__f_clk``), each through an ``sg13g2_buf_16``, while their
read registers sit four cells further down, behind a leaf buffer, their own
clock gate and two buffers (``u_dmem0``'s worst read path at sign-off shows
the two branches).

After the constraints are read again and timing is repaired,
``flow/pe_1k/sram_leads.tcl`` measures every lead once more and stops the
flow with FLW-0972 if a data SRAM's lead to its earliest read register is
under the need. ``make pe_1k-lead-fault`` runs the tree stage again in a flow
variant of its own with the need set to 0.60 ns, and passes only if the flow
stops. It did, on leads of 0.546 and 0.548 ns.

``make pe_1k-leads`` reports the leads and the worst SRAM paths after the tree
(placement estimates) and on the final layout (extracted wires). Leads are
taken midway between early and late arrival, to the earliest read register:

.. list-table:: SRAM clock leads (ns), run pe_1k-1
   :header-rows: 1

   * - Stage and corner
     - ``u_dmem0``
     - ``u_dmem1``
     - ``u_prog``
   * - After the tree, slow
     - 0.461
     - 0.502
     - 0.226
   * - Final layout, slow
     - 0.501
     - 0.513
     - 0.225
   * - Final layout, fast
     - 0.198
     - 0.203
     - 0.099

Running the PE's flow
~~~~~~~~~~~~~~~~~~~~~

The derivative's PE has the base PE's targets with the prefix ``pe_1k-``
(``pe_1k-synth`` to ``pe_1k-gds``, ``pe_1k-early``, ``pe_1k-check``,
``pe_1k-eqcheck`` and ``pe_1k-ci``), its build in ``build/pe_1k``, and these
of its own:

.. list-table::
   :header-rows: 1

   * - Target
     - What it makes
   * - ``pe_1k-layout``
     - The ECO on the routed PE, and the hand-off DEF, GDS and netlists in
       ``build/pe_1k``
   * - ``pe_1k-views``
     - Abstract and timing views of the routed PE in ``build/pe_1k/views``
   * - ``pe_1k-views-early``
     - The same views from the tree stage on placement estimates, so that
       the top can be placed before the PE is routed
   * - ``pe_1k-leads``
     - SRAM clock leads and the worst SRAM paths, after the tree and on the
       final layout
   * - ``pe_1k-lead-fault``
     - The lead check seen to stop on a need that no tap can meet
   * - ``pe_1k-check-final``
     - The floorplan check on the hand-off DEF
   * - ``pe_1k-signoff``
     - The layout, its views and the floorplan check, then sign-off into
       ``build/signoff/lullaby_pe_1k``
   * - ``pe_1k-views-signoff``
     - Views from sign-off's parasitics in ``build/pe_1k/views_signoff``
   * - ``pe_1k-picture``
     - ``doc/images/lullaby_pe_1k.png``

.. image:: images/lullaby_pe_1k.png
   :width: 300
   :alt: Layout of lullaby_pe_1k

Top outline
~~~~~~~~~~~

``lullaby_top_1k`` is ``lullaby_top``'s floorplan around the wider PE, with
``flow/top_1k`` a copy of ``flow/top`` where a script names the PE or the
staging SRAMs, and ``flow/top``'s own scripts where it does not. The row sets
the width, as in the base: a west margin of 60 um, four PEs of 1001.28 um in
R0, three channels of 29.76 um and an east margin of at least 40 um for the
result path. That is 4,154.40 um to the east edge of ``u_pe3``. The height
follows from the 2.2:1 ratio, and we round the core to whole rows.

.. list-table:: Outline of lullaby_top_1k (um)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4221.14 x 1918.70 (8,099,101 um2, 2.2000:1)
   * - Core
     - (10.08, 11.34) to (4210.56, 1908.90), 502 rows
   * - PE row
     - y 11.34 to 1349.46 (354 rows), east margin 66.74
   * - North strip
     - y 1349.46 to 1908.90, 559.44 high (148 rows, as in the base)

The die lies under the locked ceiling of 8.4 mm2 and within the locked ratio
of 2.19 to 2.21. A wider PE would cost 4 um of width and 1.8 um of height for
each um, so the ceiling leaves the PE about 19 um of width to grow.

Strip
~~~~~

The strip is as high as the base's, since the row and the ratio set it, and
the question is whether it holds the taller ``u_stage1``
(RM_IHPSG13_2P_1024x32_c2_bm_bist, 685.49 x 385.37 um).
``flow/top_1k/macros.tcl`` places both staging SRAMs against the core's north
edge east of the 240 um AXI band, ``u_stage1`` to the west over ``u_pe0``, and
stops if the band below either of them is under 150 um. Below ``u_stage1``
it is 173.88 um (163.88 um outside the halo), against 336.42 um below the
staging SRAMs of the base.

That band carries the broadcast star from the west end to the taps of all four
PEs, their status back, the read data of ``u_stage1`` into its 32 read
registers and the Y feeder, and the register band at the SRAM's pins. A cut
across the band at x = 600 um in the global route (``scripts/cut_wires.py``)
counts 237 nets: 46 on Metal1 inside the register band, 119 on Metal3 and 133
on Metal5. The band holds 414 tracks of 0.42 um on each of Metal3 and Metal5,
of which the router may use 65% and 85% (``flow/top_1k/pre_grt.tcl``), 621 in
all, so the busiest cut uses 40% of them. Cuts at x = 400 and 800 um count 197
and 211 nets. Global routing ends with no overflow, and its tightest gcells,
at 82% of what detailed routing can fill, lie above ``u_pe1`` beside the reset
synchronizer, not under ``u_stage1``. The strip needs no more height and the
PE no other width.

The ADC and its keep-out take the strip's north-east corner as in the base:
the macro from (3850.56, 1625.40) to (4210.56, 1905.40), the keep-out from
x = 3810.56 um and y = 1585.40 um, which leaves 235.94 um between the
keep-out and ``u_pe3`` for the capture logic and the result path. ``u_stage0``
stands from x = 945.12 um, 20 um east of ``u_stage1``. ``AVDD`` and ``AVSS``
come down on TopMetal2 from the north edge at x = 3962.56 and 4098.56 um, and
the pin sides, layers and grid are the base's (``flow/top_1k/pins.tcl`` and
``pdn.tcl``). The TopMetal1 pitch divides the PE pitch of 1031.04 um by 12,
85.92 um, the nearest divisor to the base's 80 um whose pitch lies on the
manufacturing grid. Seven TopMetal2 stripes from y = 1581.34 um up end at the
keep-out or cross it over the ADC, so sign-off feeds them from the west edge
alone (``signoff/lullaby_top_1k_supplies.toml``).

Staging SRAM clocks
~~~~~~~~~~~~~~~~~~~

A staging SRAM read must reach its read register (``stage0_word`` or
``stage1_word``, scan flops at the macro's pins) within the period less the
uncertainty plus the lead, the time by which the SRAM's clock runs ahead of
that register. At the slow corner, with the 5% late derate,
t_acc x 1.05 + t_setup <= 8.5 - 0.25 + lead - slack. Each macro's access time
is the worst point of its own slow Liberty view, and the setup is what the
timer gives the read registers:

.. list-table:: Lead of each staging SRAM (ns, slow corner)
   :header-rows: 1

   * - Item
     - ``u_stage1`` (2P 1024x32)
     - ``u_stage0`` (2P 512x32)
   * - Access, Liberty (``B_CLK`` to ``B_DOUT``)
     - 7.298 to 7.714
     - 6.446 to 6.864
   * - Worst access with the derate
     - 8.100
     - 7.207
   * - Read register setup
     - 0.32
     - 0.35
   * - Read slack with no lead
     - -0.17
     - +0.69
   * - Lead needed for +0.4 ns
     - 0.57
     - none
   * - Planned lead (``SRAM_CLOCK_LEADS``)
     - 0.75
     - 0.30

We plan 0.75 ns at ``u_stage1``, which leaves room for the 5% derates on the
two clock branches below the tap and for routing, and costs nothing that
binds. The macro's inputs pay for it: their setup reaches 0.97 ns for
``B_MEN`` and ``A_WEN`` at the table's slowest slews and is negative for the
address, data and mask, and every input comes straight from a register of the
staging logic, so after the lead the inputs keep more than 2.5 ns of slack at
slow.
At the fast corner the macro reads in 2.72 to 2.84 ns, far beyond the read
registers' hold. ``u_stage0`` needs no lead, and gets 0.3 ns so that its read
is not the next path after ``u_stage1``'s.

The clock pins are taken off ``clk`` while the tree is built, as in the base
(``flow/top/pre_cts.tcl``). ``flow/top_1k/post_cts.tcl`` then gives each SRAM
a clock net of its own, driven by one cell in the row below its pins from a
trunk net of the ungated tree, a net that drives tree buffers only, so that no
register's leaf gains a load. Each cell of ``SRAM_CLOCK_TAP_CELLS`` (buffers
of 2, 4 and 8, delay cells of 1, 2 and 3 stages) is tried on the trunk net
whose arrival plus the cell's delay comes nearest the aim, and the pair whose
pin arrival lands nearest it, counting 50 ps as much as 100 um of wire to the
tap, is kept. The cell is ``dont_touch``.

After the repair that follows the tree, ``flow/top_1k/lead_check.tcl``
measures each lead again and works out the need from the macro's Liberty, the
read registers' setup and the uncertainty that the timer reports, for 0.4 ns
of read slack (``SRAM_CLOCK_SLACK``). It stops the flow with FLW-0992 when a
lead is short of its need, or when the macro's own inputs keep less than that
slack. ``make top_1k-lead-fault`` runs the tree stage again in a flow variant
of its own with ``u_stage1`` planned at 0.30 ns, and passes only if the flow
stops. It did:

.. code-block:: text

   SRAM lead u_staging.u_stage1.u_macro (RM_IHPSG13_2P_1024x32_c2_bm_bist): t_access 7.714, setup 0.315,
   need 0.565 ns, planned 0.30, built 0.308 ns; read slack +0.340, input slack +2.495 ns
   SRAM lead check: u_staging.u_stage1.u_macro leads its read registers by 0.308 ns, short of the 0.565 ns
   that its read needs
   [ERROR FLW-0992] 1 SRAM clock lead checks failed.

The leads as built and the worst SRAM paths are in run top_1k-1.

Reset, spares and scan
~~~~~~~~~~~~~~~~~~~~~~

The core reset is distributed as at ``lullaby_top``
(``flow/top/reset_tree.tcl``): the synchronizer stands where its farthest load
is nearest, at (2031, 1516) um, and 171 buffers in four levels
(``sg13g2_buf_8`` leaves, ``sg13g2_buf_16`` above, at most 8 pins a net)
reach its 1,154 loads, the 86 spare flops among them. Each PE's ``rst_n`` pin
has a leaf of its own, because the antenna diode that
``flow/top_1k/antennas.tcl`` puts beside each PE input joins that held net
after the tree is built. The release of the core reset reaches the PE pins
with more than 4 ns to spare.

The spare clusters follow ``lullaby_top``'s staggered grid
(``flow/common/spares.tcl``, with its pitch and reaches). Placement is
timing-driven. The four chains run from ``scan_in`` through 369 of the top's
flops each, stitched from east to west, into ``u_pe0``'s scan inputs.

Running the top's flow
~~~~~~~~~~~~~~~~~~~~~~

The derivative's top has the base top's targets with the prefix ``top_1k-``
(``top_1k-synth`` to ``top_1k-gds``, ``top_1k-early``, ``top_1k-check``,
``top_1k-layout``, ``top_1k-clock-reports``, ``top_1k-check-routed``,
``top_1k-signoff`` and ``top_1k-views-signoff``), its build in
``build/top_1k`` and its sign-off in ``build/signoff/lullaby_top_1k``.
``top_1k-pictures`` draws ``doc/images/lullaby_top_1k.png`` and the spare
picture, and ``top_1k-lead-fault`` is the seeded lead check above. ``PE_1K_VIEWS`` and ``PE_1K_GDS`` name the PE's views and GDS, which
default to ``build/pe_1k``. ``make checks-1k`` runs the project's checks of
both derivative levels: the reset check, the scan flush, flat timing, the
clock report, the supply trace, the cell count, the clock gates report and
power in the three spans. ``make top_1k-ci-flow`` is the top's part of CI: the
PE's early views, then the top placed on them with sign-off's early run and
the floorplan check.

.. image:: images/lullaby_top_1k.png
   :width: 600
   :alt: Layout of lullaby_top_1k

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
   * - ``top-cts``
     - Clock tree, with the SRAM pins and the divider's data handled as above,
       and repair after it
   * - ``build/top/reports/clock_cts.txt``
     - Clock tree report at both corners; fails outside the rules above
   * - ``top-grt``, ``top-route``, ``top-final``
     - Global route with the antenna diodes, detailed route and fill, and the
       flow's final step
   * - ``top-eco``
     - The ECO and the GDS merge
   * - ``top-layout``
     - Hand-off DEF, GDS and netlist in ``build/top``
   * - ``top-clock-reports``
     - Both clock tree reports, the second on the final layout
   * - ``top-check-routed``
     - The floorplan check on the routed DEF
   * - ``top-picture``
     - ``doc/images/lullaby_top.png``
   * - ``top-signoff``
     - All of the above but the picture, from a clean checkout, then
       sign-off

The compact outline has the same targets with the prefix ``top_2x2-`` in
place of ``top-`` (no synthesis of its own: ``top-synth`` makes its netlist),
its reports in ``build/top_2x2/reports`` and ``top_2x2-signoff`` for the whole
of it. ``make build/top_2x2/reports/links_STAGE.txt`` adds the link report of
any saved stage.

``PE_VIEWS`` names the folder of the PE's abstract and timing views and
``PE_GDS`` its GDS. They default to the PE flow's hand-off. A new PE abstract
redoes the top from its floorplan, and new PE timing views from its clock
tree. ``TOP_SIGNOFF_OUT`` moves sign-off's reports out of
``build/signoff/lullaby_top``, and ``SIGNOFF_ARGS=--record`` renews the top's
rows of ``runs/signoff.csv``. The levels check needs the PE's own run under
``build/signoff/lullaby_pe``, passed on the same GDS, and the top's LVS and
DRC take the PE as a black box only then.
