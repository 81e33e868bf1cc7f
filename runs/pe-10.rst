pe-10: PE two rows taller, under 56%
====================================

At 333 rows (pe-09) the routed PE filled 56.29% of its core, and the project's
clock report holds the PE to at most the specification's 56%:

.. code-block:: text

   PE utilization 56.29%: 651967 um2 of cells, taps and macros (20021 cells, 0 taps, 3 macros) over a core of 1158242 um2, against 56%
   FAIL lullaby_pe: utilization 56.29% is over 56%

One more row gives 56.12%, so the core got two rows (7.56 um), 335 in all, and
the die became 929.76 x 1273.86 um. The whole flow ran again from a clean
checkout in a scratch build folder (synthesis, layout, views and sign-off,
then the top), and the sign-off was recorded:

.. code-block:: text

   note: utilization 55.9% of a 1165199 um2 core
   SIGNOFF PASS lullaby_pe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - pe-09
     - pe-10
   * - Die (um)
     - 929.76 x 1266.30
     - 929.76 x 1273.86
   * - Utilization
     - 56.29%
     - 55.89%
   * - Setup WNS, func slow (ns)
     - +1.084
     - +1.141
   * - Hold WNS, func fast (ns)
     - +0.087
     - +0.085
   * - Clock latency / skew (ns)
     - 1.718 / 0.169
     - 1.572 / 0.137
   * - Static drop on VDD
     - 0.09%
     - 0.10%
   * - Power (mW)
     - 15.4
     - 15.6

Global routing left two overflowing gcell edges, which detailed routing
cleared with no violation.
