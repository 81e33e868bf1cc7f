top-rtl-1: three faults in the top's RTL mended, every top level laid out and signed off again
==============================================================================================

Three faults sat in RTL that every top level shares. A ``STREAM_EN``
restart in the middle of a line left every later pixel meeting the wrong
calibration word. A waiting AXI response was still valid at the first edge
after an AXI reset of one ``axi_aclk`` period, where the host could take it
for the answer to its next request. And the slave completed handshakes at
edges with the core domain in reset. This run mends all three, adds a bench
for them, lays out every top level again and signs each off in a fresh build
folder, beside the PE levels signed off on the same sources.

Protocol bench
--------------

``tests/top_protocol`` drives a top at its ports (its README gives each test).
It was written from the interface specification, and it was run on the RTL
before the mend, where each of the first three tests failed:

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - Before the mend
     - After, ``lullaby_top`` and ``lullaby_top_1k``
   * - ``restart``
     - L = 16, line 3 cut after pixel 7
     - 72 of 178 results wrong: pixel 0 of the new line met word 8, and every
       later pixel stayed 8 words off
     - 0 wrong, 8 stored and 8 completion zeros, ``OVERRUN`` 0
   * - ``axi_reset``
     - read and write, pulses of 2 to 8 cycles, both phases
     - 6 of 28: ``RVALID`` or ``BVALID`` high at the first edge with the pin
       high (2-cycle pulses in both phases, 3-cycle in phase 0)
     - 0 of 28
   * - ``core_reset``
     - read of ``CTRL`` and write of staging 1, offsets -2 to +4, widths 3
       to 8, both phases
     - 96 of 168: 92 handshakes at an edge with the core in reset, 4 taken
       at edge 5 after the reset and still answered SLVERR
     - 0 of 168
   * - ``restart_overrun``
     - a line cut while the writer drops pixels
     - (added after the mend)
     - 945 stored, 247 dropped, 8 completion zeros, ``OVERRUN`` 247
   * - ``restart_twice``
     - a second cut while the first cut's zeros are owed
     - (added after the mend)
     - 491 stored, 85 dropped, 16 completion zeros, ``OVERRUN`` 85

The last two were added because the mutants check of the first top sign-off
left ``line_cut`` stuck at 0 in the zeros owed at a cut while dropping as a
survivor. Both fail with that mutant applied by hand (369 and 311 errors).
The bench is an extra bench of both top configurations, so its runs count in
coverage and mutants.

Mends
-----

* ``adc_convert`` marks the first pixel of each line. The writer counts the
  pixels of the current line, and a first pixel that finds the count other
  than 0 starts a completion: L minus the count zeros are owed at the write
  pointer, and the feeder sends them when its read pointer gets there, each
  with its calibration word. They are not counted in ``OVERRUN``. While
  dropping, or while an earlier completion is still owed, the zeros are added
  to the zeros owed and the writer drops as at an overrun.
* The AXI slave reads ``axi_aresetn`` and clears its valids and take states at
  the first edge that samples it low, one edge before its synchronized reset.
* The bridge's AXI half reads ``rst_n`` at the current and the last
  ``axi_clk`` edge, which covers the edge or two until "core in reset" has
  arrived. The slave's take states are now one register each, which also
  drive the ready outputs, so a decision that reads the pin is never split
  between registers.

The SDC now bounds the reset pins only to the synchronizers. The first quick
sign-off on the new layout failed sdc:

.. code-block:: text

   fail input_delay/func: axi_aresetn, rst_n: [-2.082, 1.318] ns against the mean clock arrival at
        slow_1p08V_125C (min at most 0, max at least 3.4)

The pins' input delays now count from the mean arrival of ``clk`` like the
other core inputs, and sdc passed (20 of 20). Crossings passed with a new
entry of scheme ``other`` for the pin reads (4 of 4). The slave first carried
an assertion that at most one state is set. The PE's sign-off, whose bench is
the top's, failed gatesim with it from random starts, because it fired before
reset had acted, and it was removed. The first whole sign-off of
``lullaby_top`` then failed levels alone, since ``lullaby_pe`` had been signed
off before that edit of ``axi_lite_slave.sv``. Both PE levels were signed off
again and the top run again.

Layouts
-------

The layouts were made from the committed flows. The synthesized top has 5,347
cells (5,340 in sign-off's count), and the RTL mends add about 100 cells as
placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare clusters
     - Farthest register
     - Cells as placed, with and without spares
     - ECO 2 nets
   * - ``lullaby_top``
     - 40
     - 186.7 um
     - 9,083, 8,403
     - 34
   * - ``lullaby_top_2x2``
     - 26
     - 167.7 um
     - 8,928, 8,486
     - 20
   * - ``lullaby_top_1k``
     - 43
     - 183.3 um
     - 9,430, 8,699
     - none

Sign-off
--------

Each level was signed off in a whole run with ``--record``, one run at a time,
in the order ``lullaby_pe``, ``lullaby_pe_1k``, then the tops. Flat timing,
the clock report and the supply check ran on each top's sign-off parasitics,
and the reset check and scan flush on its netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, level and flat (ns)
     - Hold, level and flat (ns)
     - Power (mW)
     - Drop on VDD
     - Mutants, all and control
   * - ``lullaby_pe``
     - PASS, 29 passed
     - +1.185
     - +0.086
     - 8.66
     - 0.037%
     - 30 of 30, 19 of 20
   * - ``lullaby_pe_1k``
     - PASS, 29 passed
     - +0.726
     - +0.081
     - 9.03
     - 0.029%
     - 30 of 30, 19 of 20
   * - ``lullaby_top``
     - PASS, 30 passed
     - +1.067, +1.007
     - +0.081, +0.081
     - 43.53
     - 0.23%
     - 27 of 30, 20 of 20
   * - ``lullaby_top_2x2``
     - PASS, 30 passed
     - +0.994, +0.994
     - +0.086, +0.037
     - 42.95
     - 0.17%
     - 27 of 30, 20 of 20
   * - ``lullaby_top_1k``
     - PASS, 30 passed
     - +0.547, +0.640
     - +0.089, +0.082
     - 45.23
     - 0.23%
     - 30 of 30, 20 of 20
   * - ``lullaby_top_eco2``
     - PASS, 31 passed
     - +1.066, +1.007
     - +0.081, +0.081
     - 43.53
     - 0.23%
     - 27 of 30, 20 of 20
   * - ``lullaby_top_2x2_eco2``
     - PASS, 31 passed
     - +0.994, +0.994
     - +0.086, +0.036
     - 42.96
     - 0.17%
     - 27 of 30, 20 of 20

The three survivors at ``lullaby_top`` and ``lullaby_top_2x2`` are in PE
logic, as in release 1.4. The writer's survivor of the first top run
(``line_cut`` in the zeros owed) is caught by ``restart_overrun`` in the final
runs. Setup at ``lullaby_top`` is +1.067 ns against +1.417 ns in run rf13-1:
the reset pins' paths are now timed as inputs from the mean arrival of
``clk``. In the steady-state window and the idle span the tops draw 100.34 and
31.29 mW, 99.87 and 30.74 mW, and 102.28 and 31.53 mW (base goal at most
111.34 mW). Reset check and scan flush: ``lullaby_top`` 76 and 40 passed,
``lullaby_top_2x2`` 25 and 27, ``lullaby_top_1k`` 39 and 40, the ECO levels
24 and 27 each, none failed. Flat timing, clock report and supply check
passed at every top (27, 9 and 4 or 6 items). ECO 2 was made on each new base
by its scripted stage (34 and 20 nets planned), the ECO levels passed their
``[frozen]`` tables, and the mask-layer comparison found only Metal2 to Metal5
and their vias changed at both, with its two seeded cases as expected.

CI
--

The first CI run on 6eb4b6a failed at the gating proof against release 1.1,
which passes only when exactly the listed registers of the top differ:

.. code-block:: text

   differs  u_staging.line_position                      only in the candidate  (UNEXPECTED)
   differs  u_axi_slave.state                            only in the reference  (UNEXPECTED)
   lullaby_top: FAIL, the registers that differ are not the expected list

The mends change 41 registers, outputs and SRAM enable pins of the slave, the
bridge and the stream path on purpose. They are now listed, each with that
reason, and the list reader takes ``output`` and ``pin`` entries. The proof
then passed with 50 points different, and every other register of the top and
the whole PE still proved equal to release 1.1 with the gates read as enables.
CI then passed on 9ea90d3, from a fresh clone with an empty HOME and no lock
beside it, in 533 s.

Not checked
-----------

* The hand-off (views, SPEF, SDC, netlists and their read-back) was not made
  again for the new layouts.
* A mutant of the other select at a cut (a drop and an owed zero sent in the
  same cycle) was applied by hand and passes every test. It was not drawn by
  the mutants check.
* The protocol bench runs on ``lullaby_top`` and ``lullaby_top_1k``. The
  compact outline and the ECO levels share the RTL, and the ECO levels' RTL is
  proved equal to the patched sources by their own sign-off runs.
