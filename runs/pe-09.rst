pe-09: PE at the frozen outline
===============================

The routed PE of pe-08 filled 53.0% of its core, three points under the
specification's 56%, because the outline had been sized with a 20% allowance
for the clock tree and repair that the flow did not use. We took the routed
area instead (cells, taps and SRAMs, 648,900 um2) and cut the core from 352
rows to 333, which makes the die 929.76 x 1266.30 um. Nothing else changed.

A trial in a scratch checkout routed with one overflowing gcell edge left at
global route and no violation after detailed routing, so the change went to
the main flow and the whole sign-off ran again with ``--record``:

.. code-block:: text

   note: utilization 56.3% of a 1158242 um2 core
   PASS  slack        36 of 36 items passed, 187 s
   PASS  drc          3 of 3 items passed, 774 s
   SIGNOFF PASS lullaby_pe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - pe-08
     - pe-09
   * - Die (um)
     - 929.76 x 1338.12
     - 929.76 x 1266.30
   * - Utilization
     - 53.0%
     - 56.3%
   * - Setup WNS, func slow (ns)
     - +1.045
     - +1.084
   * - Hold WNS, func fast (ns)
     - +0.097
     - +0.087
   * - Clock latency / skew (ns)
     - 1.885 / 0.134
     - 1.718 / 0.169
   * - Static drop on VDD
     - 0.12%
     - 0.09%
   * - Power (mW)
     - 15.3
     - 15.4

The top had to be laid out again around the shorter PE row (top_signoff_4).
