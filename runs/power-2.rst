power-2: release 1.2 power recovered by clock gating, against release 1.1
=========================================================================

Release 1.2 gates every register group of both levels on the strobe that
loads it (:doc:`../doc/spec`, Clock gating) and builds the PE's clock tree
for power. Run v1.2-4 is one clean ``make signoff`` of 9de91bc; its sign-off
power checks give the release 1.2 figures below, in the whole workload run
(the level's own ``[power]``), in the steady-state window and in the idle
span of run power-1, which are the same spans in ns as for release 1.1,
since the function is cycle for cycle the same. Tables are sign-off's
``power/instances.tsv`` added up by ``scripts/power_groups.py``
(``make power-tables``); the top counts its four PEs with the PE's figure of
the same span.

.. list-table:: Power against the goals (mW)
   :header-rows: 1

   * - Level, span
     - Release 1.1 (v1.1-1, power-1)
     - Release 1.2 (v1.2-4)
     - Change
     - Goal
   * - PE, whole run
     - 15.161
     - 8.661
     - -42.9%
     - at most 12.9 (15% under)
   * - PE, window
     - 25.307
     - 22.539
     - -10.9%
     - at most 24.04 (5% under)
   * - PE, idle
     - 8.785
     - 5.754
     - -34.5%
     - none
   * - In all, whole run
     - 75.569
     - 42.630
     - -43.6%
     - at most 64.2 (15% under, the ADC's 4.80 mW unchanged)
   * - In all, window
     - 117.200
     - 99.373
     - -15.2%
     - at most 111.34 (5% under)
   * - In all, idle
     - 49.985
     - 30.434
     - -39.1%
     - none

Every goal is met. The ADC's 4.80 mW is the same estimate in both releases.

By class
--------

.. list-table:: Power by class (mW): release 1.1 / release 1.2
   :header-rows: 1

   * - Class
     - Whole run
     - Window
     - Idle
   * - PE flops
     - 8.556 / 4.046
     - 10.182 / 8.492
     - 4.899 / 2.817
   * - PE clock gates
     - 0.110 / 0.179
     - 0.127 / 0.242
     - 0.081 / 0.158
   * - PE clock tree
     - 3.547 / 1.485
     - 3.705 / 2.502
     - 2.182 / 1.130
   * - PE logic
     - 0.876 / 0.877
     - 1.951 / 1.957
     - 0.650 / 0.676
   * - PE memories
     - 2.073 / 2.075
     - 9.342 / 9.346
     - 0.974 / 0.974
   * - PE total
     - 15.161 / 8.661
     - 25.307 / 22.539
     - 8.785 / 5.754
   * - Top flops
     - 6.743 / 1.267
     - 6.951 / 1.587
     - 6.949 / 1.051
   * - Top clock gates
     - 0.006 / 0.077
     - 0.006 / 0.086
     - 0.006 / 0.069
   * - Top clock tree
     - 2.945 / 1.410
     - 2.945 / 1.476
     - 2.943 / 1.348
   * - Top logic
     - 0.222 / 0.222
     - 0.372 / 0.369
     - 0.117 / 0.122
   * - Top memories (staging)
     - 0.207 / 0.206
     - 0.896 / 0.895
     - 0.028 / 0.027
   * - ADC (estimate from the specification's figures)
     - 4.802 / 4.802
     - 4.804 / 4.805
     - 4.800 / 4.800
   * - Four PEs
     - 60.644 / 34.646
     - 101.227 / 90.156
     - 35.141 / 23.016
   * - In all
     - 75.569 / 42.630
     - 117.200 / 99.373
     - 49.985 / 30.433

The flops and the clock tree carry the saving. In the whole run the PE's
flops draw less than half, because its pipelines stop through the program
load, which is 54% of the run. In the window every PE issues an add and a
multiply on every cycle (issue fill 98.88%), so the adder, multiplier,
crossbar and issue stages are clocked as before, and the saving there comes
from the groups that load once in many cycles: the configuration port and
its counters, the data SRAM address stages and ``D1``, the link inputs, and
most of the top. The memories and the logic hardly move, as expected.

By unit
-------

Each unit's total is its flops, gates, tree, logic and memories, grouped as
in run power-1. The top's rows are its own cells, without the PEs.

.. list-table:: PE by unit (mW): release 1.1 / release 1.2
   :header-rows: 1

   * - Unit
     - Flops
     - Whole run
     - Window
   * - ``u_mul``
     - 483
     - 3.308 / 1.643
     - 3.530 / 3.511
   * - ``u_add``
     - 181
     - 1.462 / 0.887
     - 1.892 / 1.877
   * - ``u_cfg``
     - 218
     - 1.542 / 0.220
     - 1.601 / 0.325
   * - ``u_dmem``
     - 192 / 194
     - 1.332 / 0.376
     - 1.414 / 0.710
   * - ``u_issue``
     - 152
     - 1.165 / 0.676
     - 1.407 / 1.381
   * - ``u_crossbar``
     - 128
     - 1.146 / 0.669
     - 1.508 / 1.435
   * - ``u_regfile``
     - 512
     - 0.942 / 0.825
     - 1.859 / 1.717
   * - ``u_sequencer``
     - 103
     - 0.742 / 0.381
     - 0.806 / 0.783
   * - ``u_xq``, ``u_yq``
     - 602
     - 0.989 / 0.493
     - 1.162 / 0.724
   * - ``u_xout``, ``u_yout``
     - 78
     - 0.289 / 0.265
     - 0.466 / 0.436
   * - ``u_prog``, ``u_dmem0``, ``u_dmem1``
     - 
     - 2.224 / 2.218
     - 9.629 / 9.619

.. list-table:: Top by unit, its own cells (mW): release 1.1 / release 1.2
   :header-rows: 1

   * - Unit
     - Flops
     - Whole run
     - Window
   * - ``u_broadcast``
     - 407
     - 2.871 / 0.574
     - 2.940 / 0.537
   * - ``u_result``
     - 334
     - 2.323 / 0.410
     - 2.398 / 0.554
   * - ``u_staging``
     - 285
     - 2.313 / 0.852
     - 3.133 / 1.941
   * - ``u_bridge``
     - 146
     - 0.815 / 0.179
     - 0.832 / 0.128
   * - ``u_capture``
     - 149
     - 0.675 / 0.162
     - 0.666 / 0.185
   * - ``u_regs``
     - 55
     - 0.399 / 0.202
     - 0.406 / 0.198
   * - ``u_convert``, ``u_axi_slave``, ``u_clock_gen``
     - 95
     - 0.593 / 0.653
     - 0.641 / 0.697
   * - ``u_adc``
     - 
     - 4.802 / 4.802
     - 4.804 / 4.805
   * - Own cells in all
     - 1,471
     - 14.925 / 7.985
     - 15.973 / 9.217

Against the budget
------------------

Run power-1 derived, before the layouts, an expected release 1.2 figure of
8.49 / 22.59 / 5.94 mW a PE and 41.56 / 98.97 / 30.89 mW in all (whole,
window, idle). The measured figures lie within 3% of them: 8.66 / 22.54 /
5.75 and 42.63 / 99.37 / 30.43 mW. The budget counted each held flop's whole
release 1.1 power as saved and nothing for the 31 new gates (the PE's gates
draw 0.18 mW against 0.11 mW), which the cheaper tree more than paid for in
the window.

Clock trees
-----------

.. list-table:: Clock trees before and after
   :header-rows: 1

   * - Figure
     - PE, release 1.1
     - PE, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - Gates, registers behind them
     - 40, 2,187
     - 71, 2,600
     - 1, 101
     - 33, 1,286
   * - Tree buffers built (after repair)
     - 734
     - 576 (579)
     - 281
     - 333 (334)
   * - Levels
     - 15 to 18
     - 8 to 9
     - 8 to 18
     - 8 to 18
   * - Insertion delay at the registers, slow (ns)
     - 1.453 to 1.604
     - 1.345 to 1.515
     - 1.044 to 2.823
     - 1.153 to 2.454
   * - Tree power, whole run / window (mW)
     - 3.547 / 3.705
     - 1.485 / 2.502
     - 2.945 / 2.945
     - 1.410 / 1.476

Release 1.1's PE tree was built with a buffer every 160 um, and so was 15 to
18 levels deep. The top's tree delays its own registers to the PE's insertion
delay, so most of it is delay. A gate sits a median 9.3 um (PE) and 6.1 um
(top) from the centroid of its registers; 8 PE gates and 2 top gates sit
more than 100 um from it, most of them gates of release 1.1 (queue entries,
register file rows) whose registers spread over the core. The tree below each
gate is its own (``make clock-gates-report``, run clock-gates-1 for the
method).

PE clock tree
-------------

Every tree below was built by the router's tree builder on one placement of
the release 1.2 PE (the netlist of 81c9d01), routed and finished by the flow
without the final ECO, and measured by sign-off's power check alone in the
whole workload run and in the steady-state window. Leaves drive at most 8
pins in every case and no skew is planned on purpose (``-max_skew 0``). The
buffer count, levels, insertion delay, skew and slew are the builder's own
report at the slow corner; the slack is the flow's after finishing.

.. list-table:: PE trees on one placement (run power-2)
   :header-rows: 1

   * - Buffer distance, slew aim
     - Buffers
     - Levels
     - Insertion delay (ns)
     - Skew (ps)
     - Slew at registers (ps)
     - Setup slack (ns)
     - Cell area (um2)
     - Whole run (mW)
     - Window (mW)
   * - 160 um, the builder's (release 1.1's setting)
     - 750
     - 16 to 19
     - 1.59 to 1.68
     - 98
     - 84
     - 1.16
     - 307,842
     - 9.159
     - 23.267
   * - 300 um, the builder's
     - 511
     - 9 to 11
     - 1.77 to 1.88
     - 107
     - 103
     - 1.12
     - 307,851
     - 9.134
     - 23.252
   * - 800 um, the builder's (first choice)
     - 484
     - 7 to 8
     - 1.41 to 1.52
     - 112
     - 103
     - 1.10
     - 308,163
     - 9.091
     - 23.295
   * - 300 um, 0.13 ns
     - 543
     - 10 to 11
     - 1.81 to 1.88
     - 68
     - 131
     - 1.08
     - 307,818
     - 8.887
     - 22.941
   * - 500 um, 0.13 ns
     - 564
     - 8 to 9
     - 1.36 to 1.45
     - 85
     - 130
     - 1.30
     - 307,022
     - 8.938
     - 22.953
   * - 300 um, 0.15 ns
     - 533
     - 9 to 11
     - 1.85 to 2.01
     - 158
     - 149
     - 1.28
     - 306,055
     - 8.742
     - 22.641
   * - 500 um, 0.15 ns
     - 579
     - 8 to 9
     - 1.29 to 1.37
     - 80
     - 149
     - 1.17
     - 304,779
     - 8.602
     - 22.423
   * - 800 um, 0.15 ns
     - 579
     - 8 to 9
     - 1.33 to 1.42
     - 87
     - 149
     - 1.06
     - 304,805
     - 8.588
     - 22.388
   * - 500 um, 0.14 ns (chosen)
     - 577
     - 8 to 9
     - 1.27 to 1.34
     - 73
     - 140
     - 1.31
     - 305,033
     - 8.676
     - 22.532

The slew aim moves the power most: the builder's own aim of 84 ps uses large
buffers, and an aim of 140 to 150 ps at the slow corner saved about 0.5 mW a
PE in the whole run and 0.8 mW in the window. The chosen tree keeps 10 ps
below 150 ps at the slow corner, where sign-off's limit of 150 ps holds at the
typical one, and has the shortest insertion delay. With it the PE's cell area
fell by 2,100 um2, which brought its utilization from 56.12% to 55.85% (run
v1.2-1); with the reset in the gates' enables (run random-2) it is 55.99%,
still under the requirement of 56%.

Ideas that did not pay
----------------------

* The first choice, buffers up to 800 um apart at the builder's own slew
  (484 buffers, 7 to 8 levels), had the fewest buffers but larger ones, and
  drew 0.4 mW more a PE than the chosen tree in the whole run and 0.8 mW in
  the window. With it the PE came to 56.12% utilization, over the
  requirement, which the project's clock report failed.
* The same slew aim at the top (140 ps) took 0.03 mW off the top, lost 0.38 ns
  of setup slack at placement and added 123 hold buffers, so the top keeps the
  builder's own settings.
* The PE's whole option set at the top (500 um, 140 ps, no skew on purpose)
  put staging 0's clock pins on a net below a gate, because the search for an
  SRAM tap took every tree net. Sign-off's equivalence check failed the
  SRAM's clock pins and the workload failed on the netlist. The search now
  walks the ungated tree only (``flow/top/post_cts.tcl``); the signed-off top
  keeps the nets it had.

Memories
--------

``make sram-duty`` counts each SRAM's enabled cycles in the window on the
RTL. The program SRAMs are enabled on every cycle (one fetch a cycle, each
issued), data SRAM 0 on half (the line history), data SRAM 1 on none, and the
staging SRAMs on a quarter each (one write and one read a pixel). No enable
was found high for an access that is not used, so none was changed. The
program SRAM, at 1.74 mW in the whole run and 8.14 mW in the window, is the
largest single draw of the PE and is untouched by gating.
