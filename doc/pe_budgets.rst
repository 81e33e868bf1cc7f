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

The height follows from 56% utilization (cells and macros over the core) of
the routed PE. ``RF_DEPTH`` is 16, the planned depth. The layout adds scan
twins, the clock tree, port buffers, tie cells and hold buffers to what
synthesis gives, so the routed PE holds about 1.23 times its synthesized cell
count. Counted as placed, without fill cells and SRAMs (the kit's rows need no
tap cells), the PE comes nearest the planned 17,500 cells at 16 entries:

.. list-table:: Cells of one PE
   :header-rows: 1

   * - ``RF_DEPTH``
     - After synthesis
     - As placed
     - Run
   * - 8
     - 12,573
     - not laid out
     -
   * - 16
     - 14,490
     - 17,813
     - pe-11
   * - 24
     - 16,418
     - 20,021
     - pe-10

At 24 entries the whole design came to about 88,000 cells as placed, 11% over
the planned 79,000, so the outline that was fixed for it (929.76 x 1273.86 um,
run pe-10) was too large for the planned design. The die area of that outline
stays as the ceiling for the PE.

We derived the new height from the routed PE of pe-10. Its cells and SRAMs
filled 651,230 um2, of which 309,542 um2 are the SRAMs, so its cells grew by
1.267 from the 269,756 um2 after synthesis. At 16 entries synthesis gives
240,639 um2 of cells, which with the same growth is about 305,000 um2, or
614,400 um2 with the SRAMs. At 56% that asks for 315.4 rows of 3.78 um at the
fixed core width of 920.16 um. We took 317 rows (1198.26 um), one and a half
rows over the estimate, because the growth of pe-10 was measured on another
design. The routed PE in that core holds 617,188 um2 of cells and SRAMs and
fills 55.98% (run pe-11). In 316 rows it would fill 56.15%, over the limit,
so 317 is the smallest core that holds it. The clock report fails the PE
outside 55.5 to 56.0%, and the floorplan check of CI outside 45.0 to 56.5%.
With one row of margin at each end the die is 929.76 x 1205.82 um
(1,121,123 um2). The band between the two SRAM strips, less the 20 um
keep-outs on their pin sides, is about 776 um high.

Clock tree
----------

The PE's clock reaches 2,649 registers, 40 clock gates and the clock pins of
the three SRAMs. Most registers sit behind the gates: one for each register-file row and each queue entry, one
each for the adder and the multiplier, and the stage gates of the sequencer,
issue, crossbar, data SRAM addressing and the two output links. The tree is
planned as follows.

* Every net of the tree drives at most 8 pins. The kit's Liberty sets a fanout
  limit of 8, and sign-off holds clock nets to it as well.
* The tree has no skew on purpose. The branches behind the gates are balanced
  against the ungated registers, and the repairs after the tree leave it as it
  is. Sign-off holds the registers on port paths within 2% of the period or
  300 ps of the mean arrival at every corner.
* The SRAMs are clocked 0.25 ns ahead of the registers that take their read
  data (see below).
* ``scan_en`` is a data net with about 2,690 loads. The repairs buffer it into
  a tree of the same fanout limit, and the layout constraints
  leave it free so that it is timed in the flow.
* Once the tree is built, the constraints are read again with
  ``clock_tree_built`` set, so that the port budgets count from the new mean
  arrival, and only then is timing repaired.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM read paths are the longest in the PE. At the slow corner the access
takes 6.8 ns with the 5% late derate, the capturing flop needs 0.33 ns of
setup and the uncertainty is 0.25 ns, so with equal clock arrivals only
1.1 ns of the 8.5 ns period is left. The paths into the SRAMs (address, write
data and enables) had 2.7 ns or more to spare at placement. Clocking each SRAM
0.25 ns early moves that much from its input side to its read side, and it
also eases hold at the SRAM inputs.

The tree builder would put the SRAMs on a macro tree of their own, so their
clock pins are taken off ``clk`` before the tree is built. Afterwards each SRAM
gets a buffer of its own, fed from the tree net whose slow-corner arrival puts
the pin 0.25 ns ahead of the mean of its read registers. The buffer is placed
beside the tree cell that drives that net, so the tree gains only a few
microns of wire and the buffer drives the long wire to the SRAM. Only nets
between the clock port and the gates are candidates, because an SRAM must see
every edge: a configuration write can take it in a cycle in which the PE is
stalled. The choice is made twice, the second time with the buffer's own delay
and wire as measured. Tree nets lie about one cell delay apart, and a near tap
is preferred to an exact one, so the leads come out between 0.29 and 0.36 ns.

Result
~~~~~~

Latencies are taken midway between early and late arrival, from the placed
tree (``make pe-clock-report``).

.. list-table:: Clock tree after placement
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register latency, min / mean / max (ns)
     - 1.860 / 1.903 / 1.931
     - 0.801 / 0.826 / 0.850
   * - Spread over all registers (ns)
     - 0.071
     - 0.048
   * - Port registers, farthest from the mean (ns)
     - 0.043
     - 0.023
   * - Branch means, 48 gated branches (ns)
     - 1.872 to 1.925
     - 0.809 to 0.843
   * - Lead of ``u_prog`` / ``u_dmem0`` / ``u_dmem1`` (ns)
     - 0.29 / 0.36 / 0.35
     - 0.12 / 0.15 / 0.14

The tree has 812 cells and 17 to 21 levels. Its latency of about 1.9 ns at the
slow corner is what the top must match at the registers that face the PE's
ports.

Routing and hand-off
--------------------

Signals are routed on Metal2 to Metal5, and the supply pins are the TopMetal1
stripes. The floorplan takes 65% of Metal2's and 50% of Metal3's capacity away
for global routing, which left three gcell edges over capacity in the middle
of the band. At global route the PE therefore takes 60% and 45%, and
routes with no overflow. Antennas are repaired after global and after detailed
routing, and the gaps in the rows are closed with plain fill cells, because
the kit's decap cells break rule M1.b next to routed wires.

The last repairs run as an ECO on a copy of the routed database
(``flow/pe/eco.tcl``). It extracts the wires, scales their capacitance by 1.12
for the slow corner and 0.88 for the fast one as sign-off does, repairs slew
and capacitance with 10% in hand, setup with 50 ps and hold with 30 ps, and
routes again every net whose cells changed. Its DEF, GDS and netlist are the
PE's hand-off (``make pe-layout``).

The views for the top (``make pe-views``) come from that database: one SPEF
for each corner, scaled as above, an abstract LEF, and one Liberty view for
each corner, each written in a session with that corner alone and from the
constraints without their driving cells.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Contents
   * - ``build/pe/lullaby_pe.gds``, ``lullaby_pe.def``
     - Routed and filled layout, the one that sign-off checks
   * - ``build/pe/lullaby_pe.final.v``
     - Netlist of that layout, fill cells left out
   * - ``build/pe/views/lullaby_pe.lef``
     - Abstract with pins, obstructions and antenna values
   * - ``build/pe/views/lullaby_pe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views, clock tree included
   * - ``build/pe/views/lullaby_pe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics for flat timing, read with ``read_spef -path`` for each
       PE instance
