Top clock tree: from the stock tree to the plan
===============================================

The first tree on the placed top (PE views from the PE's placed stage) was the
flow's stock one, with ``CTS_BUF_DISTANCE = 100``. It came out 44 levels deep
with over 500 buffers:

.. code-block:: text

   [INFO CTS-0018]     Created 501 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 44.
   [INFO CTS-0901]  Latency 2028.5 - 3081.8 ps, skew 1053.4 ps, largest slew at a register 633.1 ps

The buffer distance forced a buffer every 151 um along a 3.9 mm trunk, and the
tree then padded every register to the latency of the ``adc_clk`` branch
behind the divider. Without a fixed distance the tree builder chose its own
spacing and came down to 12 levels and 275 buffers.

The same tree left one hold miss that repair could not touch:

.. code-block:: text

       final |       0 |     210 |            0 |    +0.0% |  -0.824 |  -1.643 | u_clock_gen.adc_count\[1\]$_DFF_PN0_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Bit 3 of the divider is the source of ``adc_clk`` and also data (the counter
itself, the capture phase and the scan chain). The tree builder buffered the
whole net as a clock net (``clkbuf_0_u_clock_gen_adc_count_3_``), so the scan
input of ``adc_count[1]`` sat on a clock net, where hold repair does not insert
cells. ``flow/top/pre_cts.tcl`` now moves the data loads of that bit behind a
buffer of their own before the tree is built, and hold then closed at the
margin of 0.1 ns.

The staging SRAM clock pins are taken off ``clk`` before the tree and hung
back on the register tree afterwards (``post_cts.tcl``), so that they lead
their read registers slightly instead of sitting on a macro tree of their own.

With the PE's routed views the tree honours the PE's insertion delay (1.49 ns
slow, 0.62 ns fast) and puts the PE clock pins that much ahead of the top's
registers.

.. list-table:: Slow corner, mean register arrival (ns)
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers
     - ``clk`` registers
     - PE registers less ``clk`` registers
     - Worst hold after repair
   * - Stock, distance 100 um, placed PE views
     - 44
     - 501
     - 3.06
     - -0.49 to -0.33 (views without a tree)
     - -0.964
   * - Own spacing, SRAM pins on the register tree
     - 11
     - 274
     - 2.01
     - +0.00 to +0.02 (views without a tree)
     - -0.824
   * - Same, divider data behind its own buffer
     - 12
     - 275
     - not measured
     - not measured
     - +0.100
   * - Same, routed PE views, after routing (extracted)
     - 12
     - 273
     - 2.60
     - -0.06 to -0.01
     - +0.022 (sign-off)

The last row is the one that stands. The figures of the first three rows rest
on placement estimates and on PE views without a clock tree inside, so they
show the shape of the tree rather than its final latency.
