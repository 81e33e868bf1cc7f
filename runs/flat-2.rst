flat-2: flat timing of the layouts of pe-10 and top_signoff_5
=============================================================

The same flat run as flat-1, on the frozen outlines:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func   slow        0.883      0.000        0      0.210      0.000        0
   func   fast        3.428      0.000        0      0.085      0.000        0
   shift  slow        3.419      0.000        0     -0.116     -0.116        1
   shift  fast        3.652      0.000        0     -0.106     -0.106        1

Every path across a PE boundary meets setup and hold; the worst boundary hold
is 0.176 ns at the fast corner, from the broadcast register into PE 0's
configuration input register. The only failing endpoint is again the
``axi_aclk`` output in shift mode, for the cause given in flat-1, and the
miss stays in ``signoff/pending``. The clock report passed (9 of 9, PE
utilization 55.89%) and so did the analog supply trace (4 of 4).
