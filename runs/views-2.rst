views-2: the reset pins' view arcs, and make signoff from a clean checkout again
===============================================================================

``make signoff`` from a clean checkout of 4829e46 stopped at
``top-views-check``: 18 arcs of ``rst_n`` and ``axi_aresetn`` in
``lullaby_top``'s views lay outside their tolerance, hold by up to 516 ps.
The views of run top-rtl-1's layouts had not been written or checked
before. This run finds the cause, mends the views script, and runs
``make signoff`` again from a clean checkout.

The cause
---------

Since the RTL mends of run top-rtl-1, the AXI slave reads ``axi_aresetn``
and the bridge reads ``rst_n`` at the first ``axi_clk`` edge that samples
them low. The constraints therefore bound the pins to their synchronizers
alone: a maximum delay of one core period that ignores clock latency, and no
hold check, both ``-to`` the six synchronizer registers. The paths to the
slave and the bridge keep their setup and hold.

The view writer leaves out every path exception with ``-to`` or
``-through``, and says so in its log (``tools/README.rst``). The maximum
delay makes no difference, since an arc counted from ``clk`` cannot hold it
and its paths keep their clocked check, as before. Without the false hold,
though, the view's hold arcs of both pins took the synchronizers' removal
check and the hold of their first stages' ``D``. In the working build (build
folder ``b10``, the layouts of 4829e46, whose sign-off figures are those of
run top-rtl-1 to the last digit), the router's own timer gave
``axi_aresetn`` a hold of 0.81 ns at fast at
``u_clock_gen.u_reset_axi.stage_first``'s ``D`` with the false hold taken
out, and 0.64 ns at ``u_axi_slave.waiting`` with it in. The view held the
first. The views of 4829e46's script, checked again here, fail as that
``make signoff`` did, to the tenth of a picosecond:

.. code-block:: text

   FAIL lullaby_top slow axi_aresetn hold rise: 1.9644 ns in the view against 1.4484 ns (+516.0 ps, tolerance 5.1 ps)
   FAIL lullaby_top slow rst_n hold rise: 1.7795 ns in the view against 1.4951 ns (+284.5 ps, tolerance 4.7 ps)
   FAIL lullaby_top fast axi_aresetn hold rise: 0.8735 ns in the view against 0.6704 ns (+203.1 ps, tolerance 4.0 ps)
   FAIL lullaby_top fast rst_n hold rise: 0.8001 ns in the view against 0.6713 ns (+128.8 ps, tolerance 4.0 ps)
   1926 arcs passed, 18 failed

A pin cut with ``set_disable_timing`` left the view as it was: a cut pin
stops the arcs through it, not the checks into it. A cut of the cells'
arcs into ``D`` and ``RESET_B`` (``set_disable_timing -to``) removed the
synchronizers' checks, but removed their setup with their hold: ``rst_n``'s
setup arc then fell from -0.022 to -0.417 ns at fast, since its worst setup
is the clocked check at ``u_reset_core``, which the netlist keeps. That view
would have been optimistic.

The mend
--------

``scripts/signoff_views.py`` now sorts every exception with ``-to`` or
``-through`` in the layout's constraints. A maximum delay that ignores clock
latency is left as it was. A false path for hold alone, from ports to cells,
is held by a second session at each corner, which cuts the checks into those
cells that those ports reach; its hold arcs replace the first session's at
the ports, and the setup arcs stay the first session's. The merge fails if
the two sessions differ anywhere else, and any other such exception is
refused, so that the writer can no longer leave one out unseen.
``scripts/signoff_views_faults.py`` (``make views-faults``, in ``make
unit``) holds eight seeded cases of both rules. With the merge's comparison
taken out, it fails one of them.

With the hold session, the hold arcs came within 7 to 11 ps of the netlist,
and 18 arcs were still outside their tolerance, all on the pessimistic side:

.. list-table:: Reset pins, the view less the netlist, working build b10 (ps; beyond the tolerance in brackets)
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
   * - ``lullaby_top``
     - +15.3 (10.4), ``axi_aresetn`` setup
     - +11.0 (6.9)
     - +7.1 (3.1)
   * - ``lullaby_top_2x2``
     - +15.1 (10.7), ``axi_aresetn`` setup
     - +11.2 (7.0), ``rst_n`` hold
     - +7.7 (3.6), ``axi_aresetn`` hold

Each of these arcs ends at the slave's or the bridge's ``axi_clk``
registers, as the netlist's paths show (``u_axi_slave.s_axi_rdata``,
``take_write``, ``waiting``, ``u_bridge.core_pin_was_low``). The AXI ports,
which end at the same registers, are off by as much (up to +14.2 ps at
typical in the same check) and have been allowed 30 ps beyond their
tolerance since release 1.2, because the view writer spreads those
registers' early and late latency wider than sign-off's timer.
``rst_n``'s setup arcs, which end at a ``clk`` synchronizer, agree within
1.3 ps. The known causes now list both reset pins at the four top levels,
pessimistic only, by at most 20 ps beyond their tolerance.

make signoff from a clean checkout
----------------------------------

The first ``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of
4e90c61 beside the locked limits and testbench, with an empty build folder,
at the Makefile's thread counts. It passed the top's views check (1,944 arcs,
0 failed) and everything after it up to the hand-off of
``lullaby_top_2x2_eco2``, whose views check failed 4 arcs after 100 minutes:

.. code-block:: text

   FAIL lullaby_top_2x2_eco2 slow scan_en hold rise: 1.4873 ns in the view against 1.4728 ns (+14.5 ps, tolerance 4.7 ps)
   FAIL lullaby_top_2x2_eco2 slow scan_en hold fall: 1.5145 ns in the view against 1.5000 ns (+14.5 ps, tolerance 4.5 ps)
   FAIL lullaby_top_2x2_eco2 typ scan_en hold rise: 0.9687 ns in the view against 0.9579 ns (+10.8 ps, tolerance 4.2 ps)
   FAIL lullaby_top_2x2_eco2 typ scan_en hold fall: 0.9787 ns in the view against 0.9678 ns (+10.9 ps, tolerance 4.2 ps)
   1940 arcs passed, 4 failed

``scan_en``'s hold arcs at ``lullaby_top_2x2`` were off by the same amount
in the same run (+14.5 ps, 10.0 ps beyond the tolerance at slow), within that
level's row of 20 ps for the ``adc_clk`` capture registers behind the test
clock mux. ECO 2 keeps those registers and their clock tree, and
``lullaby_top_eco2`` already carried its base's row; the compact outline's
ECO level had none, since its arcs were within their tolerance in release
1.4's layouts. It now carries its base's row (68ba6e3). With it, the same
check on the same views passed, 1,944 arcs with none failed, and the steps
left in ``make signoff``, the pictures, ran clean; the pictures differ from
the committed ones only in the PNG files' dates.

The second run, of 68ba6e3, is the one recorded:

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2_eco2: 31 passed; not applicable: rebuilt, faults, record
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
   exit 0, real 98m

Every sign-off figure is that of run top-rtl-1 to its last digit: setup
+1.1852 ns at the PE, +1.0667 ns at ``lullaby_top`` and +0.99377 ns at
``lullaby_top_2x2``, hold +0.0861, +0.0813 and +0.0861 ns, power 8.66,
43.53 and 42.95 mW, and the ECO levels as their bases. The record rows that
the run wrote equal those in ``runs/signoff.csv``, so the file is unchanged.
The DEFs of all three bases hash as in the working build
(``lullaby_pe`` 6fecab41614f9fa5, ``lullaby_top`` f28bc781c3c320d5,
``lullaby_top_2x2`` c4786e0ed02b46d4). The pictures again differ from the
committed ones only in their dates.

CI (``.ci/run``) passed on 4e90c61 in a fresh clone with an empty HOME and
no lock beside it, in 620 s, with ``make views-faults`` in ``make unit``.

Open
----

* The reset pins' view arcs stay up to 15.3 ps pessimistic at the AXI
  registers, as the AXI ports are, and their setup arcs count the
  synchronizers' clocked checks, not the one-period bound on the wire.
* ``make signoff`` still does not build the long-line derivative. Its views
  take the same hold session, since its constraints hold the same reset
  exceptions, but its views check has not been run.
