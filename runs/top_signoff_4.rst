top_signoff_4: top around the PE at its frozen outline
=======================================================

With the PE cut to 929.76 x 1266.30 um (pe-09) the PE row ends 72 um lower,
and the north strip grows from 427 to 499 um. The floorplan scripts find the
PE's size from its abstract, so the top was laid out again with no script
change: floorplan to routed GDS in about five minutes. Global routing ended
with one overflowing gcell edge and detailed routing with no violation. The
whole sign-off run, recorded, passed:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 384 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Before and after (ns, sign-off)
   :header-rows: 1

   * - Figure
     - top_signoff_3
     - top_signoff_4
   * - Setup, func slow
     - +0.579
     - +0.703
   * - Hold, func fast
     - +0.074
     - +0.089
   * - Hold, shift fast
     - +0.022
     - +0.016
   * - Static drop, VDD / AVDD
     - 0.20% / 0.09%
     - 0.22% / 0.09%
   * - ``axi_aclk`` after mean ``axi_clk`` arrival, slow / fast
     - 0.165 / 0.066
     - 0.192 / 0.077
   * - PE registers against the top's, slow
     - -0.005 to +0.055
     - +0.063 to +0.085

The worst hold of the top is still the forwarded clock in shift mode, where
``axi_aclk`` carries ``clk`` and is timed as data against the mean arrival of
``clk`` at the top's registers. The floorplan rules, the keep-out and the
forwarded clock window passed on the routed layout (12 of 12).
