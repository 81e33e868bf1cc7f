v1.2-4: make signoff of release 1.2 from a clean checkout
=========================================================

One ``make signoff`` in a clean checkout of 9de91bc beside the locked limits
and testbench, with an empty build folder, at the Makefile's thread counts,
in 42 minutes. It laid out and signed off the PE, wrote its views from its
sign-off parasitics, laid out and signed off the top against them, measured
both levels' power in the steady-state window and the idle span, ran every
own check, wrote the hand-off and read it back. The layouts are byte for
byte those of run v1.2-3 (both DEFs and the top's GDS), whose figures the
record check compared.

.. code-block:: text

   PASS  lock         3 of 3 items passed (each level)
   PASS  record       16 of 16 items passed (lullaby_pe), 17 of 17 (lullaby_top)
   PASS  goals        2 of 2 items passed (lullaby_pe), 5 of 5 (lullaby_top)
   PASS  levels       1 of 1 items passed (lullaby_top)
   SIGNOFF PASS lullaby_pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lullaby_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  goals        2 of 2 (lullaby_pe_window, power_mw=22.539), 5 of 5 (lullaby_top_window, power_mw=99.373)
   PASS  goals        1 of 1 (lullaby_pe_idle, power_mw=5.7539), 4 of 4 (lullaby_top_idle, power_mw=30.434)
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 27 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed
   design as placed: 4 x 17823 + 7925 = 79217 cells
   hand-off GDS: 5 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   views: 2712 arcs passed, 0 failed (lullaby_pe), 1932 arcs passed, 0 failed (lullaby_top)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_pe``
     - ``lullaby_top``
   * - Setup, func, slow
     - +1.1852 ns
     - +0.9322 ns
   * - Hold, worst
     - +0.0861 ns
     - +0.0828 ns (func, fast)
   * - Power, whole workload run
     - 8.661 mW (goal at most 12.9)
     - 42.630 mW in all (goal at most 64.2)
   * - Power, steady-state window
     - 22.539 mW (goal at most 24.04)
     - 99.373 mW in all (goal at most 111.34)
   * - Power, idle span
     - 5.754 mW
     - 30.434 mW in all
   * - Static drop
     - 0.037% ``VDD``, 0.033% ``VSS``
     - 0.225% ``VDD``, 0.174% ``VSS``, 0.086% ``AVDD``, 0.090% ``AVSS``
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Cell area, utilization
     - 307,753 um2, 55.99% of the core with the macros
     - 149,302 um2
   * - Mutants by the locked bench alone
     - 28 of 30, 18 of 20 in control logic
     - 27 of 30, 20 of 20 in control logic

The mutants that survive the locked bench are ``u_xq.arrived`` without a
reset in the PE, argued equivalent since release 1.0, and at the top a START
that leaves PE 2's data SRAM write flags set, ``issue`` stuck at 1 in PE 0's
multiply stage term (the PE's gating bench catches it) and a constant of PE
1's crossbar that its program never selects.

Flat timing
-----------

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  electrical
   func   slow        0.535      0.000        0      0.216      0.000        0           0
   func   typ         2.821      0.000        0      0.135      0.000        0           0
   func   fast        3.578      0.000        0      0.083      0.000        0           0
   shift  slow        2.715      0.000        0      0.216      0.000        0           0
   shift  typ         3.107      0.000        0      0.135      0.000        0           0
   shift  fast        3.334      0.000        0      0.086      0.000        0           0

   Worst setup paths, func slow
        0.535  clk  top -> top  u_staging.zeros_owed[17]$_DFFE_PP0P_/Q  ->  u_staging.zeros_owed[31]$_DFFE_PP0P_/D

The worst flat path is the staging buffer's count of owed zeros, a 32-bit
increment and decrement selected late by the feeder decision, inside the top.
It keeps +0.535 ns, over the +0.4 ns that the release asks at every level
and flat. Against v1.1-1 the func setup at slow fell from +0.834 ns, and hold
at fast is +0.083 ns as before.

Clock trees and gates
---------------------

.. code-block:: text

   level        mode   corner clock    registers     min    mean     max    skew
   lullaby_pe   func   slow   clk           2651   1.345   1.417   1.515   0.170
   lullaby_pe   func   fast   clk           2651   0.538   0.570   0.594   0.055
   lullaby_top  func   slow   clk           1321   1.153   2.339   2.454   1.301
   lullaby_top  func   fast   clk           1321   0.578   1.051   1.112   0.534
   PE utilization 55.99%: 617295 um2 of cells, taps and macros over a core of 1102591 um2, against 56%

``make clock-gates-report`` on the run's DEFs: the PE has 71 gates with
2,600 registers behind them and 51 on the free clock, 37 tree buffers above
the gates and 542 below; the top 33 gates with 1,286 and 185, 108 above and
226 below. A gate sits a median 9.3 um (PE) and 6.1 um (top) from the
centroid of its registers; 8 PE gates and 2 top gates sit more than 100 um
from it.

Hand-off
--------

The read-back times every level, mode and corner from the hand-off files in
sta and matches sign-off within 4.5 ps (the top's shift setup at slow). The
view check holds every port arc to the netlist with sign-off's SPEF; the top's
AXI and ``axi_aclk`` arcs lie up to 11.6 ps and ``scan_en``'s hold up to
14.6 ps on the pessimistic side, inside the allowance of
``scripts/views_known_causes.csv`` (run v1.2-1 gives the cause).

Not run here: simulation with delays, crosstalk and metal density. ``make
antenna-strict`` ran on run v1.2-3's top GDS, which this run rebuilt byte
for byte, and found 0 items.

CI (``.ci/run`` with an empty home folder) passed on 3aaffe0, which records
this run, in a clean clone in 8 minutes, with the random start drawing seed
1876359729 and the gating proof and faults passing.
