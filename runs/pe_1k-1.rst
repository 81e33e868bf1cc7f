pe_1k-1: the long-line derivative's PE, 1001.28 x 1338.12 um, with planned SRAM clock leads
=============================================================================================

This is the first layout and sign-off of ``lullaby_pe_1k``, the PE with
1024-word data SRAMs, built on commit f605b2a with the flow files of
``flow/pe_1k`` and ``tools/long_lines.mk`` not yet committed. The outline is
the one derived in :doc:`../doc/floorplan` (Long-line derivative), and every
stage ran in ``build/pe_1k`` with ``make pe_1k-ci``, ``pe_1k-layout``,
``pe_1k-views``, ``pe_1k-leads`` and ``pe_1k-check-final``, four threads each.
The layout from the netlist to the hand-off views takes about three minutes.
The whole sign-off run (``-j 4``, ``--record``) took 22 minutes.

Sign-off fails on one bench case and nothing else. ``test=datapath`` passes
on the RTL as the bench runs it, but fails on the synthesized and the final
netlist from every start (three random ones and all ones), and on the RTL as
Yosys reads it, which the mutant run needs as its reference:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1356 s
   ERROR mutants      0 of 1 items passed, 877 s
   FAIL  gatesim      22 of 24 items passed, 1281 s
           fail synth/test=datapath: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 41706 (354498.9 ns) datapath: result 0 (line 0 pixel 0): 3f4da51c, expected 40536947
   figures: ... die_area_um2=1.3398e+06 ... power_mw=9.0302 period_ns=8.5 setup_slack_ns=0.72575 hold_slack_ns=0.081073 ...
   SIGNOFF FAIL lullaby_pe_1k (not signed off): 27 passed; failed: mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The cause was the run, not the case. The derivative's case files were
generated again while this run was under way, after its benches had been
compiled, so the gate-level benches and the mutants' reference ran an older
patched bench against the new cases. That older bench lacks the step that
runs two of the case's programs (one of them sets ``r5`` to 2.0), so result
0 came out exactly 2.5 low. The current bench passes the case from a zero,
an all-ones and three random starts at both derivative levels, and a case
that reads unwritten data SRAM words was seen to fail such a start on a
scratch copy. Cases must not be generated again while a sign-off run is
under way.

Sign-off again
--------------

``make pe_1k-signoff SIGNOFF_ARGS=--record`` on the same layout (the DEF and
GDS were not rebuilt) and the current bench passed, and the sign-off views
were written again from its parasitics:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1256 s
   PASS  coverage     3 of 3 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1410 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=1.3398e+06 ... power_mw=9.0302 period_ns=8.5 setup_slack_ns=0.72575 hold_slack_ns=0.081073 ...
   SIGNOFF PASS lullaby_pe_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lullaby_pe_1k: views of slow, typ, fast in build/pe_1k/views_signoff, from the parasitics of build/signoff/lullaby_pe_1k (verdict PASS)

SRAM clock leads
----------------

The first tree stage took each data SRAM's clock from the tap and buffer size
that gave a lead nearest 0.55 ns with a clock slew of at most 0.14 ns at
slow, the tree's own aim. No trial of ``u_dmem0`` met that slew (the best,
an ``sg13g2_buf_16`` on ``clknet_3_0__f_clk``, gave 0.155 ns), so the choice
fell to the lead alone. We raised the limit to 0.18 ns at slow, which is about
135 ps at the typical corner, inside sign-off's 150 ps for a clock pin; the
same buffers were then kept on merit, and sign-off reads 0.067 ns at that pin
on extracted wires. A seeded run then showed a second fault of the choice:
with the need at 0.60 ns no trial fitted, and the fallback took a buffer with
a slew of 0.67 ns because only the lead counted. A trial now scores one point
for the lead and one for the slew, and the best score wins.

``make pe_1k-lead-fault`` runs the tree stage again in a flow variant of its
own with ``SRAM_CLOCK_DATA_NEED`` at 0.60 ns. The flow stopped as it should:

.. code-block:: text

   SRAM lead slow u_dmem0.u_macro  clock 0.772 ns, 32 read registers from 1.318 ns (mean 1.323), lead 0.546 ns
   SRAM lead slow u_dmem1.u_macro  clock 0.755 ns, 32 read registers from 1.303 ns (mean 1.311), lead 0.548 ns
   [ERROR FLW-0972] Data SRAM clock leads under the need of 0.60 ns at the slow corner: u_dmem0.u_macro 0.546 ns, u_dmem1.u_macro 0.548 ns.

In the real run both data SRAMs hang from the tree's third level, each through
an ``sg13g2_buf_16``, and the check passed after the tree with 0.461 and
0.502 ns against the need of 0.41 ns. The worst SRAM paths at sign-off and on
the final layout (``build/pe_1k/reports/sram_leads_final.txt``, the same
extraction read by the flow's timer) are:

.. list-table:: Worst SRAM paths (ns)
   :header-rows: 1

   * - Path
     - ``u_dmem0``
     - ``u_dmem1``
     - ``u_prog``
   * - Read, setup at slow
     - +0.726 (sign-off), +0.730
     - +0.744
     - +1.187
   * - Write (address, data, enables), setup at slow
     - +3.425
     - +2.956
     - +4.485
   * - Into the SRAM, hold at fast
     - +0.240
     - +0.223
     - +0.081 (sign-off)
   * - Read, hold at fast
     - +2.334
     - +2.328
     - +2.123

Sign-off's worst setup path of the PE is ``u_dmem0``'s read:

.. code-block:: text

     6  163.6484    0.1018    0.1413    0.5768 ^ clkbuf_3_0__f_clk/Y (sg13g2_inv_16)
     1   63.0655    0.0465    0.1651    0.7419 ^ sram_clock_buffer_u_dmem0/X (sg13g2_buf_16)
                    0.0673    0.0121    0.7541 ^ u_dmem0.u_macro/A_CLK (RM_IHPSG13_1P_1024x32_c2_bm_bist)
     1    8.8823    0.0703    7.6635    8.4176 ^ u_dmem0.u_macro/A_DOUT[30] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
                    0.0811    0.0029    9.6566 ^ u_dmem.held[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                        0.7257   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_pe`` (v1.4-1)
     - ``lullaby_pe_1k`` (pe_1k-1)
   * - Data SRAMs
     - 512 x 32, 416.64 x 191.34 um
     - 1024 x 32, 416.64 x 336.46 um
   * - Die (um)
     - 929.76 x 1205.82
     - 1001.28 x 1338.12
   * - Die area (um2), locked ceiling
     - 1,121,123 (1,184,384)
     - 1,339,833 (1,380,000)
   * - Utilization (cells and macros over the core)
     - 55.99%
     - 55.82%
   * - Cells after synthesis / as placed
     - 14,660 / 17,823
     - 14,654 / 17,526
   * - Setup WNS, func slow (ns)
     - +1.185 (``u_prog`` read)
     - +0.726 (``u_dmem0`` read)
   * - Data SRAM read slack, slow (ns)
     - +1.221
     - +0.726
   * - Data SRAM clock lead after the tree, slow (ns)
     - 0.31 to 0.35
     - 0.46 to 0.50
   * - Hold WNS, func fast (ns)
     - +0.086
     - +0.081
   * - Clock latency / skew, slow (ns)
     - 1.349 / 0.162
     - 1.204 / 0.165
   * - Static drop on ``VDD``
     - 0.04%
     - 0.03%
   * - Power, whole workload (mW)
     - 8.66
     - 9.03
   * - DRC, LVS
     - clean
     - clean

The floorplan check (``scripts/check_floorplan.py``, level ``lullaby_pe_1k``)
passes the placed and the hand-off DEF with 7 groups, and failed a copy of the
hand-off DEF with ``u_dmem0`` turned to N (``FAIL macros: macro
u_dmem0.u_macro is N, the plan has FS``). A rebuild of the whole layout from
the netlist gave the same DEF and GDS, byte for byte.

The cells as placed, 17,526, stand against the planned 17,500 a PE and the
locked bound of 35,000 (sign-off's size check counts 13,502 logic cells of
that bound). ``RF_DEPTH`` is 16, as in the base.

What failed or went unchecked
-----------------------------

* The first run's ``gatesim`` and ``mutants`` failed on a stale bench, as
  above. The run again passed, and its rows in ``runs/signoff.csv`` are not
  committed: the release run writes them.
* The views check held the first views' 2,712 port arcs to sign-off's timer
  within its tolerance. It was not run again on the views of the passing run.
* The lead check reads placement estimates after the tree. Routing moved
  the leads by up to 0.04 ns, upwards in this run, and only sign-off times the
  final wires.
* The first full layout ran on a trial synthesis of the same RTL, which gave
  the same netlist byte for byte. The top's flow then rebuilt the PE at the
  same time as ours, since its floorplan waits for the PE's views, and our
  floorplan stage failed on a database that the other run had removed. The
  layout was built again alone before any figure here was taken.
* Flat timing with the top, the scan flush and the four-state reset check
  belong to the top's runs and were not run here.
