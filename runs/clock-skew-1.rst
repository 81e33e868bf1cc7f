clock-skew-1: the top's clock skew in release 1.2
=================================================

``make clock-report`` of run v1.2-4 gives the top's ``clk`` a skew of
1.301 ns at the slow corner, against 2.074 ns in run v1.2-2:

.. code-block:: text

   level        mode   corner clock    registers     min    mean     max    skew
   lullaby_top  func   slow   clk           1321   1.153   2.339   2.454   1.301   (v1.2-4)
   lullaby_top  func   slow   clk           1321   0.730   2.746   2.804   2.074   (v1.2-2)

We timed the signed-off top of v1.2-4 to find which registers make it, why,
and what they cost. Nearly all of it is one register, bit 3 of the ADC
divider, which the tree takes early on purpose so that ``adc_clk`` lands
with ``clk``.

Session
-------

One session a mode and corner in the router's timer with four threads, as
``make clock-report`` runs its sessions: the kit's cells, the staging SRAM,
the ADC views and the PE views from sign-off's parasitics (the ones the top
was laid out and signed off with), the layout as sign-off read it, sign-off's
SPEF of the same corner and the mode's own constraints. The main commands:

.. code-block:: tcl

   read_def signoff/lullaby_top/layout/final.def
   read_spef signoff/lullaby_top/parasitics/slow_1p08V_125C.spef
   set ::clock_tree_built 1
   read_sdc constraints/lullaby_top.func.sdc
   set_propagated_clock [all_clocks]
   report_clock_skew -setup -digits 3
   report_clock_skew -hold -digits 3
   # every pin of [all_registers -edge_triggered -clock_pins] but the gates'
   report_arrival -digits 4 $pin
   set divider [get_cells {u_clock_gen.adc_count[3]$_DFF_PN0_}]
   report_checks -path_delay min -from $divider -group_path_count 10 -endpoint_path_count 1
   report_checks -path_delay max -to [get_pins -of_objects $divider -filter "direction == input"] ...
   report_checks -path_delay min -from [get_clocks clk] -to [get_clocks adc_clk] \
       -group_path_count 500 -endpoint_path_count 1 -format end

For each register we also walked its clock net back to the ``clk`` port
through the tree's buffers and inverters, the gates and the muxes (input
``A0``, the mission clock), to get its nearest gate and the number of cells
above it. We ran ``func`` and ``shift`` at the slow and fast corners, and
``func`` at both corners on the signed-off top of v1.2-2. Each session takes
about a second. The arrivals equal those of the v1.2-4 clock report at every
one of the 1,471 registers, at both corners.

``report_clock_skew`` does not help here. Its ``clk`` figure (1.873 ns setup
skew at slow) pairs a PE clock pin at 0.747 ns with a top register at
2.416 ns, and the PE's own tree, 1.43 to 1.49 ns, lies behind that pin.

Registers by clock and branch
-----------------------------

Late arrival of the rising edge from the edge at the ``clk`` pin, v1.2-4.
The last column counts the tree cells, gates and muxes between the ``clk``
pin and the register.

.. list-table:: Register arrival (ns)
   :header-rows: 1

   * - Group
     - Count
     - Slow
     - Fast
     - Cells
   * - ``u_clock_gen.adc_count[3]``, the source of ``adc_clk``
     - 1
     - 1.153
     - 0.578
     - 9
   * - ``adc_clk``, the ADC capture registers
     - 49
     - 2.270 to 2.316
     - 1.041 to 1.056
     - 16
   * - ``clk`` with no gate (the converter, the rest of the clock generator,
       and the valid, credit and pointer bits of the other units)
     - 135
     - 2.275 to 2.366
     - 1.000 to 1.088
     - 15 to 16
   * - ``clk`` behind 25 of the core's 31 gates
     - 954
     - 2.293 to 2.360
     - 1.004 to 1.087
     - 16 to 18
   * - ``clk``, broadcast taps of PE 1 to PE 3 and returns of PE 2 and PE 3
     - 199
     - 2.376 to 2.423
     - 1.080 to 1.112
     - 16 to 17
   * - ``clk``, ``u_staging.stage0_word``, the read registers of staging SRAM 0
     - 32
     - 2.443 to 2.454
     - 1.067 to 1.073
     - 17
   * - ``axi_clk``, behind the AXI gate and the test clock mux
     - 101
     - 2.478 to 2.526
     - 1.072 to 1.100
     - 16 to 17

.. list-table:: Macro clock pins (ns)
   :header-rows: 1

   * - Pins
     - Slow
     - Fast
   * - ``u_pe0/clk`` to ``u_pe3/clk``
     - 0.820 to 0.884
     - 0.397 to 0.454
   * - Staging SRAM clock pins
     - 1.898 to 2.007
     - 0.848 to 0.892
   * - ``u_adc/CLK``
     - 2.274
     - 1.041

Without bit 3 the 1,320 ``clk`` registers lie within 0.179 ns at slow and
0.113 ns at fast, and all 1,470 registers within 0.256 ns and 0.113 ns. The
groups, and why each sits where it does:

* Divider bit 3 is early by design (:doc:`../doc/floorplan`, Clock tree). Its
  flop runs on ``clk`` and drives the ``adc_clk`` branch through the clock
  buffer, the test clock mux and four inverter levels, 1.138 ns at slow from
  its clock pin to the mean ``adc_clk`` register. The tree builder treats that
  pin as a point of the tree, as it treats a PE clock pin with the PE's
  insertion delay, and takes it off the trunk nine cells down, below
  ``clkbuf_leaf_4_clk``, so that the ``adc_clk`` registers and the ADC's clock
  pin land with the ``clk`` registers. Bits 0 to 2 are ordinary sinks at
  2.305 ns. No other register is near the root.
* ``adc_clk`` registers land 0.05 ns ahead of the ``clk`` mean because of that.
* The gated branches are balanced with the free clock. Only the broadcast
  taps and returns over PE 1 to PE 3 and SRAM 0's read registers stand out,
  up to 0.11 ns after the ``clk`` mean. The top builds its tree without a skew
  bound, so this is the builder's own balance. SRAM 0's clock pin leads its
  read registers by 0.55 ns instead of the planned 0.25 ns, which gives the
  read path more time (+1.446 ns of setup into ``stage0_word`` at slow).
* ``axi_clk`` trails the ``clk`` mean by 0.16 ns through its gate and mux.
  The forwarded clock's window counts from that mean (D = 0.757 ns in the
  flow's report).
* The top's whole tree sits at 2.3 ns because its registers are delayed to
  the PE's insertion delay. The PE pins get the clock at 0.82 to 0.88 ns and
  the PE's registers 1.43 to 1.49 ns after that, within -0.020 to +0.133 ns of
  the top's ``clk`` mean (flow report).

Sign-off's own figure, ``clock_skew_ns`` 1.239, is the same register: the
midway arrival of bit 3 (1.098 ns) against ``stage0_word[30]`` (2.337 ns).

Paths
-----

The paths of the early register, ``func`` (``shift`` gives the same hold):

.. list-table:: Worst slack of the paths of divider bit 3 (ns)
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Launched by bit 3
     - +4.711 (``u_convert.store_captured``)
     - +0.455 (``u_convert.sensor_sync``)
     - +0.167 (``u_convert.sensor_sync``)
   * - Captured by bit 3
     - +3.710 (recovery from ``u_reset_clock.stage_second``), +5.193 (data
       from ``adc_count[2]``)
     - +0.799 (its own next state)
     - +0.294 (its own next state)
   * - The top's worst, for comparison
     - +0.535 here, +0.932 by sign-off (``zeros_owed[17]`` to ``[31]``)
     - 
     - +0.083 (sign-off)

Its data loads (the counter's next state, ``u_convert.sensor_sync``,
``u_capture.take`` and the scan input of ``adc_count[0]``) sit behind
``divider_data_buffer`` and four delay cells that hold repair put there,
three ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd2_1``. The worst
of these paths at fast:

.. code-block:: text

   0.523    0.523   clock network delay (propagated)
   0.134    0.657 ^ u_clock_gen.adc_count[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.058    0.716 ^ divider_data_buffer/X (sg13g2_buf_1)
   0.118    0.834 ^ hold2894/X (sg13g2_dlygate4sd2_1)
   0.246    1.080 ^ hold2895/X (sg13g2_dlygate4sd3_1)
   0.038    1.118 v _04660_/Y (sg13g2_nor4_1)
            1.118 v u_convert.sensor_sync$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   1.049    1.049   clock network delay (propagated)
   0.050    1.099   clock uncertainty
  -0.054    1.044   clock reconvergence pessimism
  -0.093    0.951   library hold time
            0.167   slack (MET)

What the early bit buys is at the ``clk`` and ``adc_clk`` crossings, which
are timed single-cycle in 8.5 ns:

.. list-table:: Crossings, ``func`` (ns)
   :header-rows: 1

   * - Crossing
     - Endpoints
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``clk`` to ``adc_clk``
     - 68
     - +2.742 (recovery, core reset into ``captured[44]``)
     - +0.437
     - +0.140
   * - ``adc_clk`` to ``clk``
     - 66
     - +6.834
     - +0.621
     - +0.215

Had bit 3 been balanced like a register, ``adc_clk`` would land about 1.19 ns
later at slow and 0.47 ns later at fast (the lead that it has now). Then 19 of
the 68 ``clk`` to ``adc_clk`` endpoints, ``u_capture.adc_en`` (``D`` from the
held copy of ``ADC_EN``, and ``SCD``) and the scan inputs of 17 capture
registers, would fail hold at both corners (now +0.437 to +0.539 ns at slow
and +0.140 to +0.188 ns at fast), and the ``adc_clk`` to ``clk`` setup would
still keep about +5.6 ns. That is an estimate from this layout's slacks, not
a tree we built.

Verdict: the spread is intended. It is one register that is in effect a
point of the tree, and it costs four delay cells and no setup that matters. The figure of
``make clock-report`` and sign-off's ``clock_skew_ns`` count that register,
while the flow's own report leaves the divider out of its groups.

v1.2-2 against v1.2-4
---------------------

Runs v1.2-3 and v1.2-4 laid the top out anew after the reset joined the gate
enables (run random-2), so placement and tree are new. Both layouts timed the
same way, slow corner unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.2-2
     - v1.2-4
   * - ``clk`` skew of the clock report (1,321 registers)
     - 2.074
     - 1.301
   * - Divider bit 3, slow and fast (ns)
     - 0.730, 0.290
     - 1.153, 0.578
   * - Cells from the ``clk`` pin to bit 3, to the other registers
     - 3, 13 to 14
     - 9, 15 to 18
   * - Divider place, Manhattan distance to the ``adc_clk`` registers' centre
     - x = 1,047 um, 2.44 mm
     - x = 2,662 um, 0.87 mm
   * - ``adc_clk`` branch, bit 3's clock pin to the mean ``adc_clk`` register (ns)
     - 1.905
     - 1.138
   * - ``adc_clk`` registers (ns)
     - 2.556 to 2.670
     - 2.270 to 2.316
   * - ``clk`` registers without bit 3 (ns)
     - 2.666 to 2.804
     - 2.275 to 2.454
   * - ``axi_clk`` registers (ns)
     - 2.809 to 2.830
     - 2.478 to 2.526
   * - PE clock pins (ns)
     - 1.311 to 1.402
     - 0.820 to 0.884
   * - PE insertion delay in its views at the pin's slew (ns, flow report)
     - 1.264 to 1.281
     - 1.434 to 1.490
   * - Delay cells behind bit 3
     - 8 (seven ``dlygate4sd3_1``, one ``dlygate4sd1_1``)
     - 4 (three ``dlygate4sd3_1``, one ``dlygate4sd2_1``)
   * - Worst setup from bit 3 (ns)
     - +3.311
     - +4.711
   * - Worst hold of bit 3's paths, fast (ns)
     - +0.323
     - +0.167

Both ends moved. The early end rose by 0.42 ns because placement put the
divider, together with ``u_capture.enable_held``, ``u_capture.adc_en`` and
``u_convert.sensor_sync``, 2.4 mm west of the capture registers in v1.2-2 and
0.9 mm in v1.2-4, so the ``adc_clk`` branch behind it shrank by 0.77 ns. The late end fell by 0.35 ns because the trunk reached the
PE pins 0.5 ns sooner, which the PE's longer insertion delay (run random-2
relaid the PE too) gave back in part. Why the builder's trunk was 0.5 ns
faster on the new placement we did not find out.

For the compact outline
-----------------------

The tree of ``lullaby_top_2x2`` needs nothing different here: it reads the
same ``pre_cts.tcl``, which keeps bit 3's data loads off the clock net, and
the builder takes bit 3 early by itself. Its clock report will again show a
skew of about the ``adc_clk`` branch delay. Judge that tree by the ``clk``
registers without bit 3 (0.179 ns at slow here), by the ``adc_clk`` mean
against the ``clk`` mean (-0.049 ns here) and by the delay cells behind bit 3.
In the compact outline ``clk`` enters on the west edge and the ADC with its
capture logic sits at the east end of the strip, about 1.5 mm away, so where
placement puts the divider sets its lead and its padding, as the two
releases show. Placing ``u_clock_gen.adc_count[*]``, ``u_adc_clk_buf`` and
``u_adc_clk_mux`` with the capture logic keeps the branch short.

Not checked
-----------

* The release build's flow database (``eco/6_final.odb``) and its top DEF
  were laid out again from the clock tree on after v1.2-4 had ended, with the
  layout flow's PE views. That layout is not the signed-off one, and sign-off's
  SPEF does not fit it (80 of its nets are missing and hold cells sit on other
  nets). We therefore read sign-off's copy of the layout, which is byte for
  byte v1.2-3's. The flow's final clock report of that build still belongs to
  the signed-off layout, and its clock tree report after the tree to the
  later one.
* Setup here is the router's timer's. On the top's worst path it gives
  +0.535 ns, as the flat run does, where sign-off gives +0.932 ns. The
  comparisons above do not rest on that difference.
* The typical corner was not timed, and ``shift`` only for arrivals and the
  divider's paths.
* A tree with bit 3 balanced like a register was not built.
