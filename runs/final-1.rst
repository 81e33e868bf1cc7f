final-1: make signoff of 270509e, with the checks added after release 1.0
=========================================================================

One ``make signoff`` in a clean checkout of 270509e beside the locked
limits, with an empty build folder, at the Makefile's thread counts, in 45
minutes. Since v1.0 (d8367d6) the commits added run records, ``make
antenna-strict`` (not part of ``make signoff``), and the typical corner and
electrical limits in flat timing. No RTL, constraint or layout step changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed (each level)
   PASS  record       16 of 16 items passed (lullaby_pe), 17 of 17 (lullaby_top)
   SIGNOFF PASS lullaby_pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lullaby_top: 31 passed; not applicable: frozen, rebuilt, faults
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 27 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed
   design as placed: 4 x 17813 + 8068 = 79320 cells
   hand-off GDS: 2 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   build/handoff/manifest.csv: 43 files, built from v1.0-8-g270509e

Sign-off's figures equal release-1's (the record check compared them): PE
setup +1.2065 ns, hold +0.0936 ns, 15.161 mW; top setup +0.8366 ns, hold
+0.0835 ns, 75.559 mW. The flat table is flat-5's. CI (``.ci/run`` with an
empty home folder) passed on the same commit in a clean clone.
