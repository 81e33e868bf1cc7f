pe-11: 16 register-file entries in a PE of 317 rows
===================================================

The PE of pe-10 had 24 register-file entries. As placed it held 20,021 cells,
and the design about 88,000, 11% over the planned 79,000. At 16 entries, the
planned depth, synthesis gives 14,490 cells. The outline keeps its width and
takes its height from 56% utilization of the routed PE. We estimated the cell
area from pe-10's growth between synthesis and layout (1.267) and took 317
rows, so the die is 929.76 x 1205.82 um.

The PE was laid out in a scratch build, then again in a clean checkout of
ffb9de1 in an empty build folder with ``make signoff``, which gave the same
figures to the last digit. Sign-off was recorded there:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 881 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... power_mw=15.161 period_ns=8.5 setup_slack_ns=1.2065 hold_slack_ns=0.093604 ...
   SIGNOFF PASS lullaby_pe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no locked limits beside it, so the lock check had nothing to
compare there. The project's clock report gives:

.. code-block:: text

   PE utilization 55.98%: 617188 um2 of cells, taps and macros (17813 cells, 0 taps, 3 macros) over a core of 1102591 um2, against 56%

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - pe-10
     - pe-11
   * - ``RF_DEPTH``
     - 24
     - 16
   * - Cells after synthesis / as placed
     - 16,415 / 20,021
     - 14,487 / 17,813
   * - Registers
     - 2,905
     - 2,649
   * - Die (um)
     - 929.76 x 1273.86
     - 929.76 x 1205.82
   * - Utilization
     - 55.89%
     - 55.98%
   * - Setup WNS, func slow (ns)
     - +1.141
     - +1.206
   * - Hold WNS, func fast (ns)
     - +0.085
     - +0.094
   * - Clock latency / skew, slow (ns)
     - 1.572 / 0.137
     - 1.458 / 0.144
   * - Static drop on ``VDD``
     - 0.10%
     - 0.08%
   * - Power (mW)
     - 15.6
     - 15.2

The mutant draw follows the design, so it changed with the depth. Sign-off
gave 93.3% of all drawn mutants and 90% of those in control logic caught,
within its bars. The survivors are followed in the record of the mutant runs.

A first sign-off of this layout in the scratch build failed its bench,
because a trial change in another file had left the RTL without a cell model
for a moment. It was not used.
