v1.2-1: first make signoff of release 1.2, views check failed
==============================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of c53fefc,
with an empty build folder, in 36 minutes. Both levels passed sign-off and
every project check passed but the top's views check, which stopped the run
before its end.

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 27 passed, 0 failed
   clock report: 9 passed, 0 failed
   design as placed: 4 x 17696 + 8277 = 79061 cells
   hand-off GDS: 5 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   views: 2706 arcs passed, 0 failed (lullaby_pe)
   FAIL lullaby_top slow scan_en hold rise: 2.0820 ns in the view against 2.0674 ns (+14.6 ps, tolerance 5.1 ps)
   FAIL lullaby_top fast scan_en hold fall: 0.8645 ns in the view against 0.8566 ns (+7.9 ps, tolerance 4.1 ps)
   1926 arcs passed, 6 failed (lullaby_top)

The six failing arcs are ``scan_en``'s hold at the three corners, rise and
fall, with the view asking 8 to 15 ps more hold than the netlist. The worst
hold path from ``scan_en`` ends at ``u_capture.captured[11]``, on ``adc_clk``,
whose clock comes from the divider register through the clock buffer and the
test clock mux. Timed on the netlist with sign-off's parasitics, the router's timer and
sta agree within 4 ps (hold slack -1.2948 and -1.2991 ns with the port at 0),
so the difference lies in how the view writer spreads that clock's early and
late latency, as it does for the ``axi_clk`` registers behind their gate and
mux (run views-1). In release 1.1 the worst ``scan_en`` hold endpoint was not
on ``adc_clk``. The view is pessimistic, never optimistic.

``scripts/views_known_causes.csv`` now lets ``scan_en`` be up to 20 ps
pessimistic beyond each arc's tolerance, with that reason (bb44db5). The same
views then passed, 1932 of 1932 arcs, and run v1.2-2 is the release run at
that commit.

``make antenna-strict`` on this run's top GDS found 0 items on 31 rules in 401 s.

The run's figures went into ``runs/signoff.csv`` (``--record``), which run
v1.2-2 checked without writing.
