rebuild-1: make signoff of d8367d6 on a new machine, and the stricter antenna reading
====================================================================================

The build folder of release-1 was lost with its machine. One ``make signoff``
in a checkout of d8367d6 with an empty build folder, on a new machine of the
same kind, at the Makefile's thread counts, rebuilt both levels from their
sources and ran every check again, in 47 minutes. d8367d6 differs from
febf215, the commit of release-1, only in documents, layout pictures and run
records; ``runs/signoff.csv`` now holds release-1's figures, so the sign-off
command's record check compared this run with them.

.. code-block:: text

   SIGNOFF PASS lullaby_pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lullaby_top: 31 passed; not applicable: frozen, rebuilt, faults
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 14 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed
   hand-off GDS: 2 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   build/handoff/manifest.csv: 43 files, built from d8367d6

The record check passed at both levels (16 and 17 items): every figure of
sign-off equals release-1's. The flat table, the ``axi_aclk`` figures of the
clock report (0.769 ns slow, 0.326 ns fast after the mean AXI register
arrival), the PE's 55.98% and the hand-off read-back (within 1.7 ps) are
release-1's to the last digit. The layouts repeat at these thread counts.

Partition timing views by corner
--------------------------------

A known trap of partition views: with several corners loaded in one session,
a partition's fast timing view gets the slow corner's clock-to-output and
hides hold misses at the top. The PE's views are written one corner a session
(``flow/common/write_views.tcl``, with only that corner defined), from the
layout's constraints without ``set_driving_cell``. The views of this run
show each corner's own delays; the first rows of the outputs' clock-to-output
(ns, smallest load and slew):

.. code-block:: text

   pin            slow     typ     fast
   sts_running   2.410   1.487   0.972
   sts_rvalid    2.057   1.285   0.863
   xin_credit    2.152   1.333   0.883
   xout_valid    2.144   1.332   0.886
   yin_credit    2.171   1.338   0.880
   yout_valid    2.149   1.326   0.872

The fast view's delays are about 40% of the slow view's, so the top's hold at the fast corner reads the PE's fast delays. Flat timing, which
reads both netlists and sign-off's parasitics of each, is the independent
check, and gives the same top-to-PE hold as before (0.114 ns worst, shift
fast).

Stricter antenna reading
------------------------

The sign-off command judges antennas with the router's check on the routed
wires, which reads the PE's abstract and so sees no gate area behind the PE's
pins. ``make antenna-strict`` (``scripts/antenna_strict.py``) runs a
run-time copy of the kit's antenna deck on the merged top GDS, PE and ADC
inside, with one change: a diode protects a gate on a metal level only if
the net as built up to that level already reaches it. The kit's own deck
exempts the whole net once any diode lies on it.

.. code-block:: text

   PASS self-test: long Metal2 wire into sg13g2_inv_1, 12 items (must be flagged)
   PASS self-test: short Metal2 wire into sg13g2_inv_1, 0 items (must be clean)
   /work/main/build/top/lullaby_top.gds: 31 antenna rules, 0 items, 539 s

   PASS: 0 failed

Given the flagged probe layout as its GDS, the script fails, as it must:

.. code-block:: text

   FAIL .../probe_long.gds: Ant.b_Metal2 2 items
   ... (Metal3 to TopMetal2 alike)
   .../probe_long.gds: 31 antenna rules, 12 items, 3 s

   FAIL: 6 failed

The top's GDS has no antenna fault under the stricter reading, and so none
under the kit's deck, whose findings are a subset. The deck read 1,340
diode shapes in it.
