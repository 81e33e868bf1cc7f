flat-1: flat timing of the frozen layouts
=========================================

The flat run reads the routed top with the four PE copies, each with the
parasitics of its own level by instance path, and times both modes at the
slow and fast corners with the committed constraints (``make flat-timing``,
on the layouts of pe-09 and top_signoff_4).

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func   slow        0.694      0.000        0      0.184      0.000        0
   func   fast        3.468      0.000        0      0.059      0.000        0
   shift  slow        3.342      0.000        0     -0.098     -0.098        1
   shift  fast        3.604      0.000        0     -0.109     -0.109        1

Every path across a PE boundary meets setup and hold (the worst boundary hold
is 0.566 ns, from the broadcast register into PE 2's configuration input
register). The one failing endpoint in shift mode is the ``axi_aclk`` output,
which then carries ``clk`` as data:

.. code-block:: text

   -0.109  clk  top -> top  clk  ->  axi_aclk

The port's budget counts from the mean arrival of ``clk`` at the registers.
At the top alone the PEs are blocks and the mean is over the top's 1,470
registers, and the same path passes with +0.016 ns. In the flat run the mean
also takes in the 11,620 PE registers, which sit 0.06 to 0.09 ns later, so the
reference moves later and the output hold check loses about that much. The
miss stands in ``signoff/pending``. Delaying the forwarded clock would cure it
in shift mode but push ``axi_aclk`` past its 0.3 ns window in functional
mode at the slow corner, so it needs a change in how the shift-mode clock
reaches the port, which was not tried.

Not covered: the typical corner, crosstalk, and flat slew and capacitance.
