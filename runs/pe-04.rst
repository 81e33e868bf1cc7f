pe-04: first sign-off run
=========================

The first build of the PE from the placed database to the hand-off layout
(``make pe-layout``), with the SRAM lead of pe-03 and a bound of 0.15 ns on
skew, was given to a whole sign-off run. Every layout, timing and deck check
passed, but the bench did not build:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/lib/sram_2p_512x32.sv:12:3: Cannot find file
           containing module: 'RM_IHPSG13_2P_512x32_c2_bm_bist' (a macro needs its [[macro]] entry, ...)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lullaby_pe: run once with --record, and commit it
   SIGNOFF FAIL lullaby_pe (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

The PE is tested where it stands, in the top's bench, and that bench holds the
two staging SRAMs. Their macro needs a ``[[macro]]`` entry in the PE's
configuration too, which it lacked, so coverage, mutants, gate simulation,
power and IR drop could not run either. With the entry added, the bench passed
on its own (``--only bench``, 14 of 14 runs, ``issue_fill_pct`` 98.88). The
record check needs a run with ``--record``, which is left for the last run.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, slow / typ / fast (ns)
     - +1.229 / +2.473 / +2.910
   * - Hold WNS, func, slow / typ / fast (ns)
     - +0.177 / +0.138 / +0.089
   * - Setup WNS, shift, slow (ns)
     - +22.264
   * - Clock skew / port skew (ns)
     - 0.203 / 0.121
   * - Clock latency, slow (ns)
     - 1.456
   * - DRC markers, router violations
     - 0, 0
   * - LVS
     - 11 of 11 items passed
   * - Cell area (um2), utilization
     - 340,278, 53.1%

Power, IR drop, coverage, mutants and gate simulation were not checked in this
run.
