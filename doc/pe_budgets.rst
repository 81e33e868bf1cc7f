PE budgets and outline
======================

The PE is hardened once and placed four times in a row, so its own timing and
size are fixed before the top is laid out. This page derives the budgets that
the PE's constraints give its ports and the outline that its flow places on.

Port budgets
------------

Every PE port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` goes
straight into a register or comes straight from one. A path across a PE
boundary therefore always has the same shape: a register on the sending side
(the west neighbour's output register, or the top's register at the PE's tap),
a channel of at most 30 um, and the receiving register. Both levels time only
their own half, so we split the period between them.

Both halves are timed against the mean clock arrival of their own level, with
the setup uncertainty of 0.25 ns on each side. If each side gets 3.75 ns inside
its boundary, the outside delay that each side sees is
8.5 - 0.25 - 3.75 = 4.5 ns. The whole path then takes at most
3.75 + 3.75 = 7.5 ns of the 8.25 ns left after uncertainty, and the remaining
0.75 ns covers the channel (a few picoseconds for 30 um) and the skew of the
two port registers about their own mean arrivals, which sign-off holds within
0.3 ns.

For hold we budget 0.1 ns outside on inputs. Outputs must not change within
0.1 ns of the clock edge, which the -0.1 ns minimum output delay asks of
every PE output, so the sending side always supplies the 0.1 ns that the
receiving side counts on.

.. list-table:: Functional mode (``clk`` at 8.5 ns)
   :header-rows: 1

   * - Ports
     - Delay outside, max (ns)
     - Delay outside, min (ns)
     - Left inside (ns)
   * - Inputs: ``xin_*``, ``yin_*``, ``xout_credit``, ``yout_credit``,
       ``cfg_*``, ``rst_n``, ``scan_*``, ``test_mode``
     - 4.5
     - 0.1
     - 3.75
   * - Outputs: ``xout_*``, ``yout_*``, ``xin_credit``, ``yin_credit``,
       ``sts_*``, ``scan_out``
     - 4.5
     - -0.1
     - 3.75

``rst_n`` is not registered at the port. Its 3.75 ns inside pays for the reset
tree to the PE's registers and is checked as recovery and removal.

In shift mode the clock runs at 40 ns and every port gets 40% of it outside
(16 ns max), with the same minimum delays. Inputs are driven by
``sg13g2_buf_4`` and outputs see 10 fF, which is the channel wire and the
receiving register's pin.

The same figures stand as ``[[timing.port]]`` entries in the PE's sign-off
configuration. Whether the two halves add up across a real channel is shown
by flat timing, not by either level alone.

Outline
-------

The width is set by the north edge. The program SRAM (784.48 um) sits in the
north-west corner of the core, and beside it, past a 10 um keep-out, the
north pins need a gap. There are 84 of them (clock, reset, the two test
inputs, 46 ``cfg_`` and 34 ``sts_`` pins), placed on every third Metal4
track (1.44 um), which takes 121 um. A gap of 125.7 um makes the core
920.16 um wide (1917 sites), and with 4.8 um on each side the die is
929.76 um wide. Both data SRAMs (416.64 um each) fit side by side along the
south edge with 20 um between them and 66 um to spare at the east end.

The height follows from 56% utilization (cells and macros over the core) at
the final cell area. ``RF_DEPTH`` is 24, the depth in the accepted range of 8
to 24 that comes nearest to the planned 17,500 cells (12,573 cells at 8,
14,490 at 16 and 16,418 at 24 after synthesis). We take the area from that
synthesis and add the growth that is still to come:

.. list-table:: Area
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells after synthesis (16,418 cells, 2,905 registers)
     - 269,756
   * - Scan twins: 2,905 flops at +14.5 um2 each
     - 42,166
   * - Clock tree, port buffers, tie cells and repair, 20% of the above
     - 62,384
   * - Final cells
     - 374,306
   * - SRAMs (one 512x64, two 512x32)
     - 309,542
   * - Core at 56%
     - 1,221,157

1,221,157 um2 over 920.16 um gives 1327.1 um, which we round up to 352 rows
of 3.78 um (1330.56 um), so the final utilization comes out at 55.9%. With
one row of margin at each end the die is 929.76 x 1338.12 um. The band
between the two SRAM strips, less the 20 um keep-outs on their pin sides, is
then about 908 um high.

At detailed placement, before the clock tree, the design fills 51.8% of the
core, so scan, port buffers, tie cells and the first repair have taken 20%
over the synthesized area. Each further 1% of cell area moves the final
utilization by about 0.3 points.
