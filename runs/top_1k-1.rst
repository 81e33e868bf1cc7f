top_1k-1: the long-line derivative's top, lullaby_top_1k, laid out and signed off
=================================================================================

This is the first layout and sign-off of ``lullaby_top_1k``, the top with four
``lullaby_pe_1k`` blocks and the 1024-word ``u_stage1``, in the outline derived
in :doc:`../doc/floorplan` (Long-line derivative). The flow files of
``flow/top_1k`` and the top's rules in ``tools/long_lines.mk`` were not yet
committed. Every stage ran in ``build/top_1k`` at four threads, and the layout
from the netlist to the merged GDS takes about four minutes. The PE is the
layout of run pe_1k-1, placed with the views from its own sign-off run
(``build/pe_1k/views_signoff``). The whole sign-off run
(``make top_1k-signoff``, ``-j 4``) took 37 minutes, the DRC deck most of it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 587 s
   PASS  lvs          13 of 13 items passed
   PASS  ir           4 of 4 items passed
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 2238 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lullaby_pe_1k: build/signoff/lullaby_pe_1k/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lullaby_top_1k: run once with --record, and commit it
   figures: ... die_area_um2=8.0991e+06 ... power_mw=45.118 period_ns=8.5 setup_slack_ns=0.78353 hold_slack_ns=0.090964 ...
   SIGNOFF FAIL lullaby_top_1k (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Every check of the top's own layout passes. ``levels`` fails because the PE's
own run (pe_1k-1) is not yet a pass, and ``record`` because
``runs/signoff.csv`` has no rows for the level until a run with ``--record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - Die, at most 8.4 mm2, ratio 2.19 to 2.21
     - 4221.14 x 1918.70 um, 8,099,101 um2, 2.2000
   * - Setup at slow, at least +0.4 ns (sign-off)
     - +0.784 ns, the read of ``u_stage1``
   * - Hold, every mode and corner (sign-off)
     - +0.091 ns (fast), a write into ``u_stage1``
   * - Flat run, setup at slow and worst hold (``make flat-timing-1k``)
     - +0.680 ns, +0.079 ns (shift, fast)
   * - Static drop, 1% at the top
     - VDD 0.234%, VSS 0.255%, AVDD 0.086%, AVSS 0.090%
   * - DRC and LVS, AVDD apart
     - clean, 13 of 13 LVS items
   * - Keep-out, pins, macros, chains, layers, spares
     - ``check_floorplan.py``: 13 of 13 on the routed DEF
   * - Issue slots filled, overrun samples
     - 99.44%, 0
   * - Power, whole run, window, idle (each PE with its figure of the span)
     - 45.12, 102.09, 31.47 mW

The project's checks pass on the same layout:

.. list-table::
   :header-rows: 1

   * - Check (``make``)
     - Result
   * - ``reset-check-1k`` (both derivative netlists)
     - 39 passed, 0 failed
   * - ``scan-flush-1k`` (PE, top and flat)
     - 40 passed, 0 failed; chains of 390 and 391 top flops, 3,054 and 3,055 flat
   * - ``flat-timing-1k``
     - 27 passed, 0 failed
   * - ``clock-report-1k``
     - 9 passed, 0 failed
   * - ``supply-check-1k``
     - 4 passed, 0 failed
   * - ``cell-count-1k``
     - 4 x 17,526 + 8,775 = 78,879 cells; the top 8,044 without spares, no logic added or removed
   * - ``clock-gates-report-1k``
     - written, 33 gates at the top over 1,288 of its 1,562 registers
   * - ``power-windows-1k``, ``power-tables-1k``
     - PE 22.946 mW (window) and 5.772 mW (idle); top as in the table above

Staging SRAM clocks
-------------------

The tree stage hung ``u_stage1`` on ``clknet_5_1__f_clk`` through an
``sg13g2_buf_2`` and ``u_stage0`` on ``clknet_6_0_0_clk`` through an
``sg13g2_dlygate4sd2_1``. After the repair the lead check read (slow,
placement estimates):

.. code-block:: text

   SRAM lead u_staging.u_stage1.u_macro (RM_IHPSG13_2P_1024x32_c2_bm_bist): t_access 7.714, setup 0.316,
   need 0.566 ns, planned 0.75, built 0.750 ns; read slack +0.760, input slack +2.817 ns
   SRAM lead u_staging.u_stage0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): t_access 6.864, setup 0.360,
   need -0.283 ns, planned 0.30, built 0.416 ns; read slack +1.034, input slack +4.056 ns

The worst SRAM paths of the final layout, timed by the flow's timer on
extracted wires with sign-off's spread:

.. list-table:: Worst SRAM paths (slack, ns)
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, fast
   * - ``u_stage1`` read, to ``stage1_word``
     - +0.777
     - +2.286
   * - ``u_stage1`` inputs (``read_ptr[3]`` to the address; ``A_DIN[14]``)
     - +2.960
     - +0.080
   * - ``u_stage0`` read, to ``stage0_word``
     - +1.124
     - +2.105
   * - ``u_stage0`` inputs (``B_ADDR[5]`` at fast)
     - +4.240
     - +0.109

On the ``u_stage1`` read the macro's clock pin is at 1.667 ns and its read
register's at 2.199 ns, behind the register's own clock gate, with 7.830 ns of
access; sign-off gives the same path +0.784 ns. ``make top_1k-lead-fault``
planned the lead at 0.30 ns, and the flow stopped with FLW-0992 at a lead of
0.308 ns against a need of 0.565 ns. The core reset's release reaches the PE
pins with +4.647 ns at slow (``u_pe1/rst_n``), where it was lullaby_top's worst
path in release 1.4 (+0.490 ns).

Cause and fix
-------------

The first layout, without spares and with the repair's own margin, had its
worst path in the staging logic: ``u_staging.read_ptr[3]`` through about 45
gates of a 32-bit compare to ``u_staging.zeros_owed[31]``, +0.222 ns at slow on
the ECO's extracted wires. ``SETUP_SLACK_MARGIN`` = 0.45 took it to +0.511 ns.
On the final layout that path reads +0.655 to +0.70 ns in the flow's timer and
is not sign-off's worst.

The GDS merge failed at first: the two staging SRAMs draw leaf cells of the
same name (``RM_IHPSG13_2P_BITKIT_16x2_SRAM``, ``RM_IHPSG13_2P_MATRIX_*`` and
others) differently, and the flow's stream had read both. The top is now
streamed with both SRAMs empty, and ``scripts/merge_gds.py`` keeps their
``RM_IHPSG13_2P_`` cells apart.

The core reset tree (``flow/top/reset_tree.tcl``) holds its nets with
``dont_touch``, so the antenna diode beside each PE's ``rst_n`` pin could not
join them (ODB-0373 at global routing). ``flow/top_1k/antennas.tcl`` frees a
held net for the diode alone. With groups of 8 each PE's reset leaf then drove
9 pins, which the flat run's electrical check failed at all four PEs; the tree
now gives each PE pin a leaf of its own.

The spare planner finds the gaps beside the PEs by the base PE's cell name,
so at ``lullaby_top_1k`` it saw none. ``flow/top_1k/pre_place.tcl`` holds the
eight gaps beside the 1k PEs as hard blockages while the planner runs. With
them simply removed afterwards the floorplan check failed:

.. code-block:: text

   FAIL spare clusters: 5258 points where cells may stand lie beyond 200 um of every cluster centre with no
   placement blockage to keep registers out, such as (14.9, 17.0)

They now become soft blockages, and the check passes with 43 clusters of 17
cells (731 cells, 8.3% of the top's 8,775), the farthest register 185.1 um
from a centre.

Not checked or open
-------------------

* The top is not signed off until the PE's own run passes (``levels``) and a
  run with ``--record`` gives the level its rows in ``runs/signoff.csv``.
* The drop counts each PE with the 9.03 mW of its own whole run, and the ADC
  with what its views state, so both drops are estimates. The DRC deck did not
  check density.
* The power spans were placed from RTL runs of the bench at 8.5 ns: the window
  at the same place in the sixth line of 1,024 pixels as the base's, the idle
  span at the same distance from the datapath run's last line start. A change
  of the bench or its cases moves them.
* Views from sign-off's parasitics, the hand-off and CI from an empty HOME
  (``make top_1k-ci-flow``) were not run.

Sign-off again
--------------

Once the PE's own run passed (run pe_1k-1, second run), ``make top_1k-signoff
SIGNOFF_ARGS=--record`` ran the top again. Make redid the layout from the
clock tree on, since the inputs of that stage had changed since the first
run, so the DEF differs (SHA-256 9b08380ab6af36ee), and sign-off passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 2797 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... die_area_um2=8.0991e+06 ... power_mw=45.09 period_ns=8.5 setup_slack_ns=0.75819 hold_slack_ns=0.090356 ... die_aspect_ratio=2.2
   SIGNOFF PASS lullaby_top_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks above (reset check, scan flush, flat timing, clock
report, supply trace, cell count, clock gates, power spans) were run on the
first layout and not again on this one. The rows that this run wrote to
``runs/signoff.csv`` are not committed: the release run writes them.
