views-3: the clock muxes held at sign-off's delays, and the views check without the reset pins' rows
=====================================================================================================

Run views-2 passed the views check of the four top levels only with nine
known-cause rows, which let ``rst_n`` and ``axi_aresetn`` at each top level,
and ``scan_en`` at ``lullaby_top_2x2_eco2``, be up to 20 ps pessimistic beyond
their tolerance. This run takes those rows out, finds where the views and the
netlist part, mends it in the views flow, and runs ``make signoff`` again from
a clean checkout. The layouts are those of run top-rtl-1, as in run views-2.

Without the rows
----------------

With the nine rows taken out of ``scripts/views_known_causes.csv``, the views
of run views-2 (build folder of that run, layouts of 68ba6e3) fail as the run
record said, and the check prints every failing arc:

.. code-block:: text

   FAIL lullaby_top slow axi_aresetn setup rise: 0.3485 ns in the view against 0.3333 ns (+15.3 ps, tolerance 5.0 ps)
   FAIL lullaby_top slow axi_aresetn hold rise: 1.4588 ns in the view against 1.4484 ns (+10.4 ps, tolerance 5.0 ps)
   FAIL lullaby_top slow rst_n hold rise: 1.5054 ns in the view against 1.4951 ns (+10.3 ps, tolerance 4.7 ps)
   lullaby_top: 1926 arcs passed, 18 failed
   lullaby_top_2x2: 1926 arcs passed, 18 failed (up to +15.1 ps, axi_aresetn setup at slow)
   lullaby_top_eco2: 1926 arcs passed, 18 failed
   FAIL lullaby_top_2x2_eco2 slow scan_en hold rise: 1.4873 ns in the view against 1.4728 ns (+14.5 ps, tolerance 4.7 ps)
   lullaby_top_2x2_eco2: 1922 arcs passed, 22 failed

Where the views part from the netlist
-------------------------------------

Each session below wrote ``lullaby_top``'s slow view from the same database,
constraints and sign-off SPEF as ``make signoff`` does (two seconds a
session), and sta timed the netlist with that SPEF in a fresh session for
each point.

* At the view's own grid points, with ``clk`` at 0, 0.039 and 0.097 ns and
  the data at 0.039 ns, the view less the netlist was +15.4, +15.2 and
  +15.2 ps for ``axi_aresetn``'s setup, +10.3, +10.5 and +10.5 ps for its
  hold and +1.4, +1.2 and +1.2 ps for ``rst_n``'s setup, which ends at a
  ``clk`` synchronizer. The offset is a constant of the registers on
  ``axi_clk``, not of the slews or of the table.
* With the derates taken out of both, ``s_axi_awvalid`` was +16.0 ps in setup
  and +9.9 ps in hold: not the derates.
* Cutting the clock mux's ``A1`` and ``S`` arcs, holding its select by case
  analysis on the pin, leaving out the source latency line, or writing the
  view from the check's own short constraints changed no arc.
* Assigning the clock gate's ``CLK`` to ``GCLK`` delay in both changed
  nothing (+16.0 and +9.9 ps). Assigning the mux's ``A0`` to ``X`` delay in
  both took the offsets to +1.8 and -4.7 ps.

So the view writer times the mux's selected arc with an early delay about
16 ps shorter and a late delay about 15 ps longer than sta, while its own
delay calculation (``report_dcalc``) gives that arc 0.19832 ns at slow
against sta's 0.19831 ns. The 4.7 ps left in hold is the mux's output slew:
sta gives a late slew of 0.0962 ns there against 0.0853 ns in the router's
timer, since it merges the slew of the select, ``test_mode``, driven by the
budgets' cell at 0.52 ns, into the output's, although the constant disables
its arcs. The same mux cell selects ``adc_clk`` behind the divider, where
``scan_en``'s hold arcs end.

The mend
--------

Before the view sessions of each corner, a session of sta
(``flow/common/clock_mux_timing.tcl``) reads the level's netlist, its
sign-off SPEF and the layout's constraints with the budgets' drivers taken
from that corner, and writes, for every cell of a mux function whose output
carries a clock, the delays of each arc from an input that carries a clock
and the output's slews, at both edges and both ends. The view sessions,
full and hold alike, hold them with ``set_assigned_delay`` and
``set_assigned_transition`` after the parasitics are read. The script reads
the file back whole or refuses it, and stops if the corners count different
muxes. At the top levels it holds ``u_clock_gen.u_axi_clk_mux`` and
``u_clock_gen.u_adc_clk_mux``; the PE has no clock mux, and its views came
out byte for byte as before.

``make views-faults`` gained six seeded cases: the clock mux session keeps
the drivers without the slow library, a whole file is read, and a file cut
short, a mux without its late falling slew, an arc without its late rising
delay, and a file whose count differs are refused. On the previous script
the cases stop at once, since it lacks the functions; with the completeness
test taken out, two of them fail.

From the layouts of run views-2, without the nine rows, every top level
then passed its views check with the rows of earlier releases, 1,944 arcs
and none failed. The reset pins and ``scan_en`` came within 1.5 ps of the
netlist:

.. list-table:: Largest difference, view less netlist (ps)
   :header-rows: 1

   * - Level
     - ``rst_n``
     - ``axi_aresetn``
     - ``scan_en``
   * - ``lullaby_top``, ``lullaby_top_eco2``
     - +1.3 (slow setup)
     - -0.8 (slow hold)
     - -0.8 (slow hold)
   * - ``lullaby_top_2x2``, ``lullaby_top_2x2_eco2``
     - +1.5 (slow setup)
     - +0.2 (slow hold)
     - -0.5 (slow setup)

With no known-cause row at all, only hold arcs of ``s_axi_wdata`` bits at
slow still fail. They end at ``u_bridge.pending_wdata``, behind the bridge's
own clock gate on ``axi_clk``; their cause was not looked into:

.. code-block:: text

   FAIL lullaby_top slow s_axi_wdata[1] hold fall: 1.6908 ns in the view against 1.6840 ns (+6.8 ps, tolerance 4.7 ps)
   FAIL lullaby_top slow s_axi_wdata[31] hold fall: 1.6068 ns in the view against 1.6003 ns (+6.5 ps, tolerance 4.7 ps)
   lullaby_top: 1942 arcs passed, 2 failed (lullaby_top_eco2 the same)
   FAIL lullaby_top_2x2 slow s_axi_wdata[7] hold fall: 1.4640 ns in the view against 1.4556 ns (+8.5 ps, tolerance 4.5 ps)
   lullaby_top_2x2: 1925 arcs passed, 19 failed (lullaby_top_2x2_eco2 the same)

The rows of earlier releases for ``s_axi_*``, ``axi_aclk`` and ``scan_en``
are left as they stand.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of 0c49107
beside the locked limits and testbench, with an empty build folder, at the
Makefile's thread counts, and ended with exit 0 after 94 minutes:

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2_eco2: 31 passed; not applicable: rebuilt, faults, record
   lullaby_pe: 0 clock muxes held at the delays and output slews of sign-off's timer
   lullaby_top: 2 clock muxes held at the delays and output slews of sign-off's timer
   (and 2 at each of lullaby_top_2x2, lullaby_top_eco2 and lullaby_top_2x2_eco2)
   lullaby_top:           reset 76/0, scan flush 40/0, flat 27/0, clock report 9/0, supplies 4/0,
                          hand-off GDS 5/0, read-back 24/0, views 2712/0 (PE) and 1944/0
   lullaby_top_2x2:       reset 25/0, scan flush 27/0, flat 27/0, clock report 9/0, supplies 6/0,
                          hand-off GDS 5/0, read-back 12/0, views 1944/0
   lullaby_top_eco2:      reset 24/0, scan flush 27/0, flat 27/0, clock report 9/0, supplies 4/0,
                          hand-off GDS 5/0, read-back 12/0, views 1944/0
   lullaby_top_2x2_eco2:  scan flush 27/0, flat 27/0, clock report 9/0, supplies 6/0,
                          hand-off GDS 5/0, read-back 12/0, views 1944/0
   MASKS CHANGED: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5 (both ECO levels)
   mask layer faults: 2 as expected, 0 not
   design as placed: 4 x 17823 + 9083 = 80375 cells

The views checks ran without the nine rows and with the rows of earlier
releases. Every DEF came out as in run views-2 (PE 6fecab41614f9fa5, top
f28bc781c3c320d5, compact outline c4786e0ed02b46d4, ECO levels
f6faf5e7c3ad507f and 61a34e513fa2d894), and the record rows that the run
wrote equal those in ``runs/signoff.csv``, so its sign-off figures are run
top-rtl-1's. The PE views equal run views-2's byte for byte, and the top
levels' views those of the trial from run views-2's layouts above, so the
figures of that trial, without the rows and without any row, hold for this
run's hand-off. The pictures differ from the committed ones only in the PNG
files' dates. CI (``.ci/run``) passed on 0c49107 in a fresh clone with an
empty HOME, in 647 s.
