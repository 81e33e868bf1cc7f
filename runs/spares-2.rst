spares-2: chains started on the clk tree, whole sign-off of both bases
======================================================================

The hand-off views of ``lullaby_top_eco2``, written from run spares-1's
layout, failed the views check on seven arcs. The hold arcs of
``scan_in[3]`` were up to 21.7 ps optimistic at slow, and an optimistic arc
is never allowed:

.. code-block:: text

   FAIL lullaby_top_eco2 slow scan_in[3] hold rise: 1.4787 ns in the view against 1.5005 ns (-21.7 ps, tolerance 4.8 ps)
   FAIL lullaby_top_eco2 slow s_axi_arvalid hold rise: 2.1421 ns in the view against 2.0928 ns (+49.3 ps, tolerance 4.6 ps)

Chain 3 began at ``u_capture.captured[40]``, an ``adc_clk`` register behind
the divider and the test clock mux, and the view writer times scan_in's hold
there differently from the netlist. The stitch now starts every chain on a
register of the ungated ``clk`` tree (``SCAN_NOT_FIRST`` in both tops'
configurations), and both tops were laid out again (commit 20bf1b9,
``make top-layout top_2x2-layout``). The chains now start at
``u_result`` registers and one spare flop, with the same lengths.

The first whole sign-off of ``lullaby_top`` in this work spent over 100
minutes in the kit's extra DRC rules. The PE's GDS had been rewritten with
zeroed dates after the PE's own sign-off, so no passing run covered that GDS
and sign-off checked inside all four PEs and their SRAMs, as it did in one
of release 1.2's runs (run top_signoff). Clips of the same windows of
release 1.3's layout and this one took the same time on the latch-up rule
(47.6 and 46.2 s in the top's band, 118.8 and 127.7 s inside a PE), so the
spares and the placement cost nothing there. With the PE signed off again
on its GDS, the top's whole run took 41 minutes, DRC included.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top``
     - ``lullaby_top_2x2``
   * - Sign-off (whole run)
     - 30 passed, record failed
     - 30 passed, record failed
   * - Setup at slow, hold at fast, sign-off
     - +0.490 ns, +0.068 ns
     - +0.663 ns, +0.078 ns
   * - Flat setup at slow, flat hold
     - +0.490 ns, +0.069 ns
     - +0.506 ns, +0.060 ns
   * - Power in the whole bench run
     - 43.146 mW
     - 42.938 mW
   * - Top cells with spares, without
     - 8,741, 8,291
     - 8,306, 7,931
   * - Farthest register, routed
     - 171.2 um
     - 168.5 um
   * - Views check
     - 1,932 arcs, 0 failed
     - 1,932 arcs, 0 failed

The record check fails at both levels because the figures moved from
release 1.3's ``runs/signoff.csv`` (setup 0.932 and 1.091 ns there); the
release run renews the record. The project's checks passed at both levels:
the reset check, the scan flush, flat timing, the clock report, the supply
trace, the cell count and the clock gates report, with the power windows
of both spans.

Power of the whole design in the three spans, each top counting the PE's
figure of the same span (``make power-windows power-windows-2x2``), against
release 1.3 (run v1.3-1). The goals of release 1.2 (64.2 mW in the whole
run, 111.34 mW in the window) passed in both runs.

.. list-table::
   :header-rows: 1

   * - Span
     - ``lullaby_top``, 1.3 and 1.4
     - ``lullaby_top_2x2``, 1.3 and 1.4
   * - Whole bench run
     - 42.63, 43.15 mW
     - 42.38, 42.94 mW
   * - Steady-state window
     - 99.37, 99.90 mW
     - 99.23, 99.79 mW
   * - Idle span
     - 30.43, 30.94 mW
     - 30.21, 30.77 mW

Sign-off's power by instance gives the 450 spare cells of ``lullaby_top``
0.30 mW in the whole run, nearly all of it in the 60 spare flops, which are
clocked on every cycle of the ungated tree. The rest of the 0.5 mW was not
broken down.
