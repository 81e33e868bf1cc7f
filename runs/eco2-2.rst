eco2-2: ECO 2 on the bases of run spares-2, whole sign-off
==========================================================

ECO 2 ran again on both bases of run spares-2 (``make
lullaby_top-eco2-layout lullaby_top_2x2-eco2-layout``). It took the same
spares and the same repeaters as in run eco2-1, planned 39 and 16 nets, and
changed no cell of either base.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 139 s
   PASS  drc          3 of 3 items passed, 2807 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lullaby_top_eco2: run once with --record, and commit it
   SIGNOFF FAIL lullaby_top_eco2 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top_eco2``
     - ``lullaby_top_2x2_eco2``
   * - Sign-off (whole run)
     - 31 passed, record has no row yet
     - 31 passed, record has no row yet
   * - Setup at slow, hold at fast, sign-off
     - +0.482 ns, +0.068 ns
     - +0.663 ns, +0.078 ns
   * - Flat setup at slow, flat hold
     - +0.482 ns, +0.062 ns
     - +0.506 ns, +0.036 ns
   * - Hand-off read-back
     - 11 of 12, func slow setup 5.7 ps under sign-off's
     - 12 of 12
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets planned, rerouted
     - 39, 39
     - 16, 16
   * - Masks changed
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4
   * - Views check
     - 1,932 arcs, 0 failed
     - 1,932 arcs, 0 failed

The reset check on the patched netlist (24 checks), the scan flush through
each ECO level's chains (27 checks each), the cell count, the floorplan
check and the mask-layer comparison passed, and the comparison's two seeded
cases came out as planned (a Metal2 shape passes, a moved cell fails on
Activ, GatPoly, Cont, pSD and NWell). Flat timing, the clock report and the
supply trace passed at both ECO levels. The mutants and coverage passed at
both, with the base's three survivors.

The record check can pass only once a run has written the ECO levels' rows
into ``runs/signoff.csv``, which the release run does.
