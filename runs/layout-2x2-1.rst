layout-2x2-1: first layouts of the compact outline
==================================================

The compact outline ``lullaby_top_2x2`` was laid out from the plan's first
estimate, judged at placement and global route, routed and signed off. The
arrangement held as planned. Sign-off failed twice on details of the ADC's
analog pins and a port buffer, and the third layout passed every check. All
runs use the top's netlist of release 1.2 and the PE's sign-off views of run
v1.2-4 (``PE_VIEWS=build/pe/views_signoff``), four threads for the flow and
six for sign-off.

Floorplan
---------

The macro placer refuses a macro outside the core (MPL-0034), and the ADC
stands against the die edge, 10 um beyond the core. ``flow/top_2x2/macros.tcl``
therefore places every macro in the database directly and checks where it
landed, and the flow's macro check holds the cells of ``FLOW_EDGE_MACROS`` to
the die instead of the core. The TopMetal2 pairs landed on the ADC's bars
(``VSS`` at y = 1367.3 um, ``VDD`` at 1387.3 um) and were joined to them by
5 x 117 cut arrays. The pairs next to the ADC stop 5 um short of the ring,
and the TopMetal1 stripes stop at its obstruction.

Placement and global route
--------------------------

Placement took a minute and global route a few seconds. Global route ended
with no overflow, after 32 overflowing edges in its third extra pass, and its
tightest region lies under the ADC column:

::

  [INFO GRT-9011] Tightest area (1771.2, 1238.4) (1800.0, 1267.2) um: 82% of what
  detailed routing can fill; 0.0% of the die is above 100%.

``scripts/cut_wires.py`` counts the nets that cross x = 1800 um in each gap:

.. list-table::
   :header-rows: 1

   * - Gap
     - Planned
     - Global route guides
     - Routed
   * - Below the column (y = 1217.16 to 1277.30 um)
     - 158
     - 156 (Metal3 74, Metal5 82)
     - 155 (Metal3 78, Metal5 77)
   * - Above the column (y = 1717.30 to 1746.78 um)
     - 74
     - 68 (Metal3 33, Metal5 35)
     - 71 (Metal3 34, Metal5 37)

The plan counted 70 link signals a side. A PE side has 68 (two 32-bit buses,
two valids, two credits) and four scan hops, 72 in all.

The link report gave at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Global route
     - Final
   * - Turn, ``u_pe1`` to ``u_pe2``
     - +2.541
     - +3.564
     - +3.284
   * - Feeders to ``u_pe0``
     - +2.160
     - +5.211
     - +5.353
   * - ``u_pe3`` to the result FIFO
     - +1.593
     - +3.175
     - +3.229
   * - Configuration and start
     - +1.921
     - +2.840
     - +2.749
   * - Staging SRAM reads
     - -0.068
     - +1.144
     - +1.123

Placement times with ideal clocks. Detailed routing reached every pin of the
turned ADC through the keep-out's openings and ended with 0 violations.

Sign-off
--------

The first sign-off failed two checks:

::

  fail slow_1p08V_125C: 4 of 7842 loaded nets have no or partial parasitics (unrouted or open?):
       adc_vin[0], adc_vin[1], adc_vin[2], adc_vin[3]
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Each ``adc_vin`` port pin lay exactly on its ``VIN`` pin, with no wire to
extract. A short fixed Metal4 wire inside both pins was added. Repair after
the clock tree had split ``rst_n`` and left the reset bypass gate on the port,
so ``flow/top_2x2/post_cts.tcl`` now holds every input net that reaches its
logic through one buffer. The second sign-off could then extract nothing:

::

  [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The extraction cannot order a net whose port pin lies wholly inside a macro
pin. On a copy of the database, port pins 0.5 um longer to the west or 0.2 um
taller extracted cleanly, and one 0.2 um shorter stopped the same way. The
port pins now reach 0.5 um further into the slot that the ADC keeps free
around each ``VIN`` pin (the ADC's own layout draws only its pins there).

The third layout passed every check but the record, which had no row yet, and
a run with ``--record`` then gave SIGNOFF PASS with the same figures:

::

  figures: bench_issue_fill_pct=98.88 bench_overrun_samples=0 synth_cells=4867 die_area_um2=5.8414e+06
  core_area_um2=5.7399e+06 cell_area_um2=1.5119e+05 wire_length_um=9.1882e+05 power_mw=42.482 period_ns=8.5
  setup_slack_ns=1.0989 hold_slack_ns=0.084722 ... die_aspect_ratio=1.5058
  SIGNOFF PASS lullaby_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record

Views check
-----------

The derivative's views from that sign-off run failed three of 1,932 arcs
against its netlist and sign-off's parasitics:

::

  FAIL lullaby_top_2x2 slow res_ready hold rise: 1.6052 ns in the view against 1.5985 ns (+6.6 ps, tolerance 4.2 ps)
  FAIL lullaby_top_2x2 slow scan_in[1] hold rise: 0.9650 ns in the view against 0.9701 ns (-5.2 ps, tolerance 4.4 ps)
  FAIL lullaby_top_2x2 slow scan_in[1] hold fall: 1.1446 ns in the view against 1.1497 ns (-5.2 ps, tolerance 5.0 ps)

A Liberty view lumps the wire between an input pin and its first cell into
the pin's capacitance. Placement had left 76 input buffers more than 20 um
from their pins (the ``scan_in`` ones up to 580 um), so
``flow/top_2x2/post_cts.tcl`` now moves each beside its pin after the tree.
That mended ``res_ready``, but ``scan_in[1]`` stayed 4.7 and 5.2 ps
optimistic: its chain, stitched from east to west, left the pin for a capture
register 1.6 mm away, on one buffered wire with a 0.6 ns slew. Repeaters on
every wire over 600 um (``repair_design -max_wire_length 600``) left a 0.41 ns
slew, because the repair after the tree took most of them out again, and that
attempt was dropped. The chains are now stitched from west to east, so each
starts beside its pin and its long hop back to ``u_pe0`` lies inside the
block. Chain 0 then starts at ``u_axi_slave.s_axi_bvalid``, an ``axi_clk``
register, and its ``scan_in[0]`` arcs came out up to 15.2 ps pessimistic at
slow (10.5 ps beyond the tolerance) at every corner, the view writer's spread
of that clock's latency that ``s_axi_*`` already carries at both tops. With
``scan_in*`` given that known cause, bounded at 20 ps and pessimistic only,
all 1,932 arcs pass.

Final layout
------------

The layout with the buffers beside their pins and the chains stitched from
west to east passed sign-off, recorded in ``runs/signoff.csv``, and its
relaid DEF and GDS are byte for byte those that sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top`` (v1.2-4)
     - ``lullaby_top_2x2``
   * - Die
     - 3930 x 1786.4 um, 7.021 mm2, 2.2:1
     - 1969.6 x 2965.76 um, 5.841 mm2, 1.506:1
   * - Setup, slow
     - +0.932 ns
     - +1.091 ns (a staging SRAM read)
   * - Hold, fast
     - +0.083 ns
     - +0.088 ns
   * - Power, whole run, in all
     - 42.63 mW
     - 42.38 mW
   * - Wire length
     - 915,804 um
     - 912,020 um
   * - Cell area of the top
     - 149,302 um2
     - 149,844 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean

Sign-off took 7 to 9 minutes on six threads, most of it in DRC. The
project's own checks of both tops ran in the release run v1.3-1.
