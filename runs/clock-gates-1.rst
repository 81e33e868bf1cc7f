clock-gates-1: the release 1.2 clock gates against their registers
===================================================================

Release 1.2 clocks almost every register group of both levels through a
gate of its own. The plan puts each gate beside its registers and builds the
clock tree below it, so that a closed gate stops every buffer and register
under it. ``make clock-gates-report`` checks that on the routed layouts. It
walks the clock from the ``clk`` port through the tree's buffers and
inverters, the gates and the clock muxes, takes each mux's input for
``test_mode`` = 0, and follows the ADC divider bit ``adc_count[3]`` on to
the registers that it clocks. Each register belongs to the nearest gate above
it. A buffer lies above the gates when no gate is on its path from the port,
and below them otherwise. Distances are Manhattan, between cell centres.

We ran it on the routed release 1.2 layouts of e9cb4a4 (the PE's tree with
buffers up to 800 um apart, as the flow's log shows) and on release 1.1's
PE and ECO top (run v1.1-1), with the standard cell LEF of the kit:

.. code-block:: text

   make clock-gates-report CLOCK_GATES_PE_DEF=<release 1.2 PE DEF> CLOCK_GATES_TOP_DEF=<release 1.2 top DEF>
   python3 scripts/clock_gates_report.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
       --worst 10 "PE 1.1=<PE DEF>" "PE 1.2=<PE DEF>" "Top 1.1=<ECO top DEF>" "Top 1.2=<top DEF>"

The script reads both levels in about two seconds. Every register and macro clock
pin of all four layouts is reached from ``clk``.

Results
-------

.. list-table:: Clock trees
   :header-rows: 1

   * - Level
     - Gates
     - Registers behind gates
     - Registers on the free clock
     - Registers
     - Macro clock pins
     - Buffers above gates
     - Buffers below gates
     - Buffers
   * - PE 1.1
     - 40
     - 2187
     - 462
     - 2649
     - 3 (0 gated)
     - 161
     - 576
     - 737
   * - PE 1.2
     - 71
     - 2600
     - 51
     - 2651
     - 3 (0 gated)
     - 46
     - 441
     - 487
   * - Top 1.1
     - 1
     - 101
     - 1370
     - 1471
     - 9 (0 gated)
     - 267
     - 16
     - 283
   * - Top 1.2
     - 33
     - 1286
     - 185
     - 1471
     - 9 (0 gated)
     - 124
     - 230
     - 354

.. list-table:: Gate placement (um, Manhattan, cell centres)
   :header-rows: 1

   * - Level
     - Gates with registers
     - To centroid, median
     - To centroid, worst
     - To farthest, median
     - To farthest, worst
     - Over 100 um from centroid
   * - PE 1.1
     - 40
     - 44.3
     - 215.9
     - 276.5
     - 759.4
     - 14
   * - PE 1.2
     - 71
     - 8.1
     - 105.8
     - 187.1
     - 495.8
     - 1
   * - Top 1.1
     - 1
     - 139.4
     - 139.4
     - 234.4
     - 234.4
     - 1
   * - Top 1.2
     - 33
     - 5.6
     - 281.2
     - 140.5
     - 839.1
     - 2

The trees are built below the gates. In the release 1.2 PE 441 of its 487
clock buffers lie below a gate and 46 above, against 161 of 737 above in
release 1.1, where 462 registers still ran on the free clock. Every one of
the 104 release 1.2 gates has at least one tree buffer of its own, so none
drives its registers straight, and none of the 12 macro clock pins of the
two levels is behind a gate. At the top, 49 registers and the ADC's clock pin
run on ``adc_count[3]`` through its clock buffer and mux in both releases,
and count as free.

The gates sit beside their registers. The median distance to the centroid of
a gate's registers fell from 44.3 to 8.1 um in the PE, and the gates farther
than 100 um from 14 to 1. That one, the multiplier's second stage gate, is
105.8 um from the centroid of its 110 registers. At the top, the median is
5.6 um and two gates are farther than 100 um:

* ``u_staging.u_buffer_gate`` clocks 85 registers (``overrun``,
  ``zeros_owed``, both pointers and ``dropping``) spread from x = 425 to
  1298 um. The gate is 281.2 um from their centroid and 839.1 um from the
  farthest.
* ``u_clock_gen.u_axi_gate`` makes ``axi_clk`` and counts as a gate. It
  feeds the AXI tree through the clock mux, with the bridge's
  ``u_pending_gate`` below it, and is 119.5 um from its 51 registers, as in
  release 1.1 (139.4 um from 101).

The distance to the farthest register is large for many gates (median 187.1
um in the PE), because many groups are spread wide. The first multiplier
stage gate, for example, reaches 302 registers up to 465.2
um away through 50 buffers. All of that tree still stops when the gate
closes, but its wire and buffers switch when the gate is open.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - PE 1.1
     - PE 1.2
     - Top 1.1
     - Top 1.2
   * - Gates
     - 40
     - 71
     - 1
     - 33
   * - Registers on the free clock
     - 462
     - 51
     - 1370
     - 185
   * - Buffers above the gates
     - 161
     - 46
     - 267
     - 124
   * - Gate to centroid, median (um)
     - 44.3
     - 8.1
     - 139.4
     - 5.6
   * - Gates over 100 um from their centroid
     - 14
     - 1
     - 1
     - 2

The ten gates farthest from their registers at each level:

.. list-table:: PE 1.2: gates farthest from their registers
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Gate
     - Registers
     - Buffers
     - To centroid (um)
     - To farthest (um)
   * - ``u_mul.g_stage[1].u_stage_gate.u_cell``
     - 110
     - 19
     - 105.8
     - 495.8
   * - ``u_crossbar.g_side[0].u_operand_gate.u_cell``
     - 64
     - 11
     - 34.7
     - 229.3
   * - ``u_mul.g_stage[0].u_stage_gate.u_cell``
     - 302
     - 50
     - 33.6
     - 465.2
   * - ``u_regfile.g_row[15].u_row_gate.u_cell``
     - 32
     - 6
     - 26.5
     - 326.5
   * - ``u_issue.g_stage[0].u_stage_gate.u_cell``
     - 13
     - 2
     - 24.9
     - 95.0
   * - ``u_regfile.g_row[2].u_row_gate.u_cell``
     - 32
     - 6
     - 24.5
     - 238.0
   * - ``u_regfile.g_row[1].u_row_gate.u_cell``
     - 32
     - 6
     - 16.6
     - 292.3
   * - ``u_issue.g_stage[2].u_stage_gate.u_cell``
     - 12
     - 2
     - 16.3
     - 87.5
   * - ``u_sequencer.u_pc_f2_gate.u_cell``
     - 9
     - 3
     - 15.5
     - 49.7
   * - ``u_xq.g_entry[0].u_entry_gate.u_cell``
     - 32
     - 5
     - 15.5
     - 212.8

.. list-table:: Top 1.2: gates farthest from their registers
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Gate
     - Registers
     - Buffers
     - To centroid (um)
     - To farthest (um)
   * - ``u_staging.u_buffer_gate.u_cell``
     - 85
     - 16
     - 281.2
     - 839.1
   * - ``u_clock_gen.u_axi_gate.u_cell``
     - 51
     - 9
     - 119.5
     - 196.8
   * - ``u_staging.u_link_gate.u_cell``
     - 64
     - 16
     - 20.5
     - 173.5
   * - ``u_broadcast.u_read_gate.u_cell``
     - 32
     - 7
     - 17.5
     - 422.8
   * - ``u_result.u_output_gate.u_cell``
     - 32
     - 5
     - 13.9
     - 131.0
   * - ``u_bridge.u_request_gate.u_cell``
     - 50
     - 8
     - 13.7
     - 177.5
   * - ``u_result.g_entry[5].u_entry_gate.u_cell``
     - 32
     - 6
     - 9.9
     - 290.8
   * - ``u_broadcast.g_return[0].u_return_gate.u_cell``
     - 32
     - 5
     - 9.6
     - 75.1
   * - ``u_result.g_entry[7].u_entry_gate.u_cell``
     - 32
     - 6
     - 9.5
     - 163.8
   * - ``u_result.g_entry[3].u_entry_gate.u_cell``
     - 32
     - 6
     - 8.5
     - 133.6

.. list-table:: PE 1.1: gates farthest from their registers
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Gate
     - Registers
     - Buffers
     - To centroid (um)
     - To farthest (um)
   * - ``u_issue.u_stage_gate.u_cell``
     - 125
     - 33
     - 215.9
     - 738.0
   * - ``u_crossbar.u_stage_gate.u_cell``
     - 128
     - 32
     - 201.3
     - 504.9
   * - ``u_regfile.g_row[12].u_row_gate.u_cell``
     - 32
     - 10
     - 196.5
     - 468.0
   * - ``u_regfile.g_row[15].u_row_gate.u_cell``
     - 32
     - 10
     - 192.6
     - 386.0
   * - ``u_xq.g_entry[0].u_entry_gate.u_cell``
     - 32
     - 8
     - 157.7
     - 307.6
   * - ``u_xq.g_entry[5].u_entry_gate.u_cell``
     - 32
     - 8
     - 156.2
     - 292.5
   * - ``u_yq.g_entry[3].u_entry_gate.u_cell``
     - 32
     - 7
     - 134.2
     - 279.2
   * - ``u_yq.g_entry[4].u_entry_gate.u_cell``
     - 32
     - 7
     - 128.4
     - 258.1
   * - ``u_yq.g_entry[2].u_entry_gate.u_cell``
     - 32
     - 6
     - 127.9
     - 273.8
   * - ``u_yq.g_entry[5].u_entry_gate.u_cell``
     - 32
     - 7
     - 126.2
     - 259.1

.. list-table:: Top 1.1: gates
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Gate
     - Registers
     - Buffers
     - To centroid (um)
     - To farthest (um)
   * - ``u_clock_gen.u_axi_gate.u_cell``
     - 101
     - 16
     - 139.4
     - 234.4

Failing inputs
--------------

The script stops with a message and exit status 1 on a DEF that it can't
read and on a clock input that the walk does not reach, and make leaves no
report then. We ran the target on a PE DEF cut off in its nets, and on one
in which a register's clock pin had been taken off its net:

.. code-block:: text

   clock_gates_report: build/bad/truncated.def: no END NETS
   make: *** [Makefile:104: clock-gates-report] Error 1
   clock_gates_report: build/bad/unclocked.def: clock inputs not reached from port clk: 1
     u_sequencer.loop_left[13]$_DFFE_PN0P_ CLK: pin CLK of u_sequencer.loop_left[13]$_DFFE_PN0P_ is unconnected
   make: *** [Makefile:104: clock-gates-report] Error 1

The same register's clock pin moved onto a data net gave ``net _00210_ is
driven by _12212_ (sg13g2_nor2_1) pin Y``. A wrong component count, an
unplaced component, a broken connection list, a missing file and a LEF
without cells each stopped it too.

Not covered
-----------

* The report measures placement, not the routed tree. It gives no wire
  length, fanout, latency or skew below a gate, and cell centres stand for
  pins.
* Nothing is passed or failed on distance. The 100 um count is a figure to
  compare, and ``--limit`` moves it.
* A register counts for the nearest gate above it, so ``u_axi_gate`` does
  not count the 50 registers behind ``u_pending_gate``.
* It trusts the netlist for which gate clocks which register. Whether a
  register sits in the group that the RTL meant is left to the gating checks
  (run gating-checks-1).
* Macro clock pins are found by their names (``clk``, ``CLK``, ``A_CLK``,
  ``B_CLK``). The top counts each PE as one macro pin, and the PE's own
  registers are in the PE's report.
* Only the functional mode is walked. In shift both clock muxes pass ``clk``
  instead, and that path is not reported.
* Two loads on the top's clock nets are no clock pins and are listed as
  such: ``divider_data_buffer``, a data buffer on ``adc_count[3]``, and the
  buffer that drives ``axi_aclk``.
