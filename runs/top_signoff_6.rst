top_signoff_6: the forwarded AXI clock behind the flat reference
================================================================

Flat timing of pe-10 and top_signoff_5 missed hold at the ``axi_aclk`` output
in shift mode by 0.116 ns (slow) and 0.106 ns (fast), where the top alone
passed by 4 ps (flat-2). The pin is a leaf of the ``axi_clk`` tree, balanced
like a register, so nothing held it behind the flat design's reference. These
runs put a delay in front of the pin, on the top laid out around the PE of
pe-11 in a scratch build.

A delay cell in the RTL (``sg13g2_dlygate4sd2_1`` between ``axi_clk`` and the
port) did nothing, because the tree builder balanced the pin through it. The
clock report stopped the flow after the tree:

.. code-block:: text

   axi_aclk pin less mean axi_clk register arrival (D): 0.217 ns, window 0.150 to 0.800
   [ERROR FLW-0971] axi_aclk is 0.087 ns from the mean axi_clk register arrival at the fast corner, outside 0.15 to 0.80 ns.

The RTL went back as it was, and ``flow/top/post_cts.tcl`` now puts the cell
between the tree and the pin once the tree is built. Two cells were tried:

.. list-table:: axi_aclk on the final layout (ns)
   :header-rows: 1

   * - Cell
     - D slow / fast
     - Flat shift hold, slow / fast
     - Run
   * - none (top_signoff_5)
     - 0.181 / 0.073
     - -0.116 / -0.106
     - flat-2
   * - ``sg13g2_dlygate4sd2_1``
     - 0.468 / 0.196
     - not kept / +0.005
     - flat-3
   * - ``sg13g2_dlygate4sd3_1``
     - 0.769 / 0.326
     - +0.557 / +0.122, or +0.474 / +0.097 with no credit
     - flat-4

The smaller cell left 5 ps at the fast corner, so the larger one stands. The
flat figures of flat-3 and the first ones of flat-4 still took credit for the
clock buffers that the forwarded clock shares with the reference register.
Sign-off gives a clock used as data no such credit, so the flat run now
reports this check without it, which took 83 ps at slow and 25 ps at fast.
The window of D became 0.35 to 1.0 ns at slow and 0.28 to 0.7 ns at fast, as
derived in the floorplan document.

Flat timing of the final layout (flat-4, slow and fast, with the credit that
the rest of the flat run takes):

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func   slow        0.799      0.000        0      0.189      0.000        0
   func   fast        3.337      0.000        0      0.082      0.000        0
   shift  slow        2.671      0.000        0      0.189      0.000        0
   shift  fast        3.369      0.000        0      0.082      0.000        0

The top's sign-off of this layout passed every timing, electrical, bench and
drop check, and stopped at LVS, because the PE's own sign-off of the scratch
build had failed its bench (pe-11) and LVS takes the PE only once that is
signed off. At the top alone the shift hold at ``axi_aclk`` was +0.710 ns at
slow and +0.259 ns at fast, and the ``s_axi_`` outputs held for the host by
0.323 and 0.083 ns. The whole design was then built again from a clean
checkout (rc-1).
