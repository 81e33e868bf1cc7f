spares-1: both tops laid out with spare clusters
================================================

Both top outlines were laid out again from the release 1.3 netlist with the
spare cluster stage in front of global placement, on the PE views of the
PE's own sign-off run, at four threads (``make top-layout top_2x2-layout
PE_VIEWS=build/pe/views_signoff``, commit 66a5124).

Clock tree stop
---------------

The first runs with spares stopped in the clock tree step with a divide by
zero in ``flow/top/post_cts.tcl``. The step hangs each staging SRAM's clock
pins on the tree net whose arrival leads the registers that take its read
data, and it found none of those registers: placement repair had put
buffers on the ``B_DOUT`` nets, so no register sat directly on them. The
walk now goes through buffers to the registers and stops with a message if
none has an arrival. Both layouts then went through.

.. code-block:: text

   SRAM clock u_staging.u_stage1.u_macro: 2.651 ns, 32 read registers at 3.049 ns, lead 0.398 ns, on clknet_leaf_16_clk
   SRAM clock u_staging.u_stage0.u_macro: 2.947 ns, 32 read registers at 3.023 ns, lead 0.077 ns, on clknet_12_2__f_clk

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top``
     - ``lullaby_top_2x2``
   * - Clusters, farthest register after global placement
     - 30, 173.2 um
     - 25, 164.4 um
   * - Setup after the tree, flow's own timer
     - +0.100 ns
     - 
   * - Setup at slow, flow's final report
     - +0.40 ns
     - +0.51 ns
   * - Setup at slow, hold at fast, sign-off
     - +0.557 ns, +0.080 ns
     - +0.663 ns, +0.078 ns
   * - Detailed route violations, antennas
     - 0, 0
     - 0, 0

The compact outline's sign-off ran without the decks and the bench groups
(``--only``, folder ``dev_2x2_a``): 19 checks passed, among them
electrical with the spare ties over eight pins, and lvs failed only on the
PE's level record, because the PE's GDS had just been rewritten with zeroed
dates after its own sign-off. The PE was signed off again on that GDS.

The whole sign-off of ``lullaby_top`` passed every group up to the decks,
then spent over 100 minutes in the kit's DRC deck, in the latch-up rules
(LU.a, LU.c, LU.d) and the well rules, where release 1.3's whole DRC took
21 minutes. That slowdown is not explained yet, and no whole sign-off of a
top with spares has finished.
