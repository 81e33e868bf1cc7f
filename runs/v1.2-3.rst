v1.2-3: make signoff after the reset was added to the gate enables
==================================================================

Release 1.2 at ca8f4d0, after the gates of registers with an asynchronous
reset gained that reset in their enables (run random-2), needed new layouts
of both levels. One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
of ca8f4d0, with an empty build folder, in 34 minutes, passed everything.

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 27 passed, 0 failed
   clock report: 9 passed, 0 failed
   PE utilization 55.99%: 617295 um2 of cells, taps and macros over a core of 1102591 um2, against 56%
   design as placed: 4 x 17823 + 7925 = 79217 cells
   hand-off GDS: 5 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   views: 2712 arcs passed, 0 failed (lullaby_pe), 1932 arcs passed, 0 failed (lullaby_top)

Against run v1.2-2 the PE's setup at slow fell from +1.309 to +1.185 ns and
the top's rose from +0.678 to +0.932 ns; flat timing fell from +0.595 to
+0.535 ns at slow. The whole-run power is 8.661 mW a PE and 42.630 mW in
all, 0.2% under v1.2-2's. The PE's cell area rose by 1,477 um2, to 55.99%
utilization. The PE's views gained 6 arcs, from ``rst_n`` to the gate
enables.

The top's window and idle variants still counted each PE at v1.2-2's figures
(22.533 and 5.749 mW), where this layout gives 22.539 and 5.754 mW. They
were set to the new figures (9de91bc), and run v1.2-4 is the release run.
``make antenna-strict`` on this run's top GDS found 0 items on 31 rules in
525 s. The run's figures went into ``runs/signoff.csv``.
