pe-03: SRAM clock lead
======================

From this run on, the three SRAM clock pins are taken off ``clk`` before the
tree is built and hung back on it afterwards, each through a buffer of its own
fed from the tree net that puts the pin 0.25 ns ahead of its read registers.

The first version chose among all tree nets, and it hung both data SRAMs on
nets behind clock gates (``clknet_4_1_0__00163_`` and
``clknet_2_0_0__00135_``). That would have stopped their clocks whenever the
gate closed, and a configuration write in a stalled cycle would have been
lost. Sign-off's equivalence check would have caught it only as a changed
clock. The search now walks only the tree cells between the clock port and the
gates.

.. code-block:: text

   SRAM clock u_prog.u_macro: 1.213 ns, 60 read registers at 1.519 ns mean, lead 0.306 ns (aim 0.250), from clknet_12_6_0_clk
   SRAM clock u_dmem1.u_macro: 1.268 ns, 32 read registers at 1.525 ns mean, lead 0.256 ns (aim 0.250), from clknet_leaf_3_clk
   SRAM clock u_dmem0.u_macro: 1.317 ns, 20 read registers at 1.545 ns mean, lead 0.168 ns (aim 0.250), from clknet_12_2_0_clk

.. list-table:: Slow corner, bound 0.15 ns
   :header-rows: 1

   * - Figure
     - SRAMs on the tree (pe-01)
     - SRAMs with a lead (pe-03)
   * - Worst endpoint after the tree
     - ``u_dmem.held[46]`` (SRAM read)
     - ``u_add.s2_sum[27]`` (adder)
   * - Setup WNS after the tree (ns)
     - +1.126
     - +1.133
   * - Setup WNS at global route (ns)
     - not routed
     - +1.187
   * - Overflow after global route
     - not routed
     - 0
   * - Setup WNS after extraction, the flow's own report (ns)
     - not routed
     - +1.23

This was the first pass to GDS, in a scratch flow variant. Detailed routing
ended with 0 violations and antenna repair with 0 violations. The GDS was
checked for its pin shapes: every pin is on its layer's pin purpose (datatype
2) over drawn metal and carries a label on datatype 25, so the flow's GDS
needed no copy of pin shapes to another datatype on this kit. DRC and LVS were
left to the sign-off run of pe-04.
