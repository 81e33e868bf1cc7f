power-1: release 1.1 power by window, class and unit, and the clock-gating budget
===================================================================================

Sign-off's power check gives the activity of the whole ``workload`` run, and
more than half of that run is the program load over AXI, with no program
running. We measured release 1.1 again in a steady-state window and in an idle
span, grouped sign-off's per-instance tables by class and by unit, and derived
from them what the release 1.2 clock gates should save.

Spans
-----

The window probe (``tests/power/window_probe.sv``) on the RTL gives the
timeline of the workload run: reset released at 99.9 ns, the program loaded
and all four PEs started at 124,461 ns, the stream on at 124,523 ns, lines
starting every 17,408 ns from 124,616 ns, the stream off at 229,736 ns and the
end at 229,797 ns. The steady-state window lies in the stream of the sixth and
last whole line, from 212,200 to 228,520 ns: 120 whole sample groups (1,920
cycles of 8.5 ns), starting 4 groups after the line's first sample and ending
4 groups before the next line's. Note that the bench reads the counters of PEs
1 to 3 over AXI in the first cycles of this window (2 to 3 configuration
requests a PE, 8 AXI requests in all).

The idle probe (``tests/power/idle_probe.sv``) lists every span of 64 cycles
or more after a START with the core out of reset and no sample entering
staging, in all twelve runs of the bench. No run has a long idle span. The
longest with no AXI access is the tail of the ``datapath`` run (356,099 to
358,553 ns, 288 cycles, PEs started and waiting, ``ADC_EN`` set, 18 ADC
groups captured and dropped). Every other span is under 290 cycles and holds
AXI traffic. That tail is the idle variant, which is short and measures only
the end of one run.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Run
     - from_ns
     - to_ns
   * - ``lullaby_pe_window``, ``lullaby_top_window``
     - ``test=workload``
     - 212200
     - 228520
   * - ``lullaby_pe_idle``, ``lullaby_top_idle``
     - ``test=datapath``
     - 356100
     - 358550

Each variant includes its level's configuration and adds only the
``[power]`` keys, so the two stay the same by construction (sign-off refuses
an included key set twice). The release 1.1 variants include
``lullaby_pe.toml`` and ``lullaby_top_eco1.toml`` of that commit and ran, from
the release 1.1 checkout, on its databases::

    signoff run signoff/lullaby_pe_window.toml --only power -j 2 --out <build>/rel11_pe_window
    signoff run signoff/lullaby_top_eco1_window.toml --only power -j 2 --out <build>/rel11_top_window
    signoff run signoff/lullaby_pe_idle.toml --only power -j 2 --out <build>/rel11_pe_idle
    signoff run signoff/lullaby_top_eco1_idle.toml --only power -j 2 --out <build>/rel11_top_idle

Each gave ``PASS  power  3 of 3 items passed`` with ``SIGNOFF PARTIAL``. The
top's runs note ``each lullaby_pe counts with the 15.16 mW of its own run``:
sign-off adds the PE's whole-run figure to the top in every window. The top
figures below therefore take the top's own cells from its run and add four
times the PE's figure of the same span.

Release 1.1 by class
--------------------

Grouped by ``scripts/power_groups.py`` from each run's
``power/instances.tsv`` and the level's ``layout/final.v``. Clock tree is every
buffer and inverter on a clock net, and clock tree plus clock gates equals
sign-off's ``clock_power_mw`` (PE 3.657 against 3.656 mW).

.. list-table:: Release 1.1 power by class (mW)
   :header-rows: 1

   * - Level, class
     - Whole run
     - Window
     - Idle
   * - PE flops
     - 8.556
     - 10.182
     - 4.899
   * - PE clock gates
     - 0.110
     - 0.127
     - 0.081
   * - PE clock tree
     - 3.547
     - 3.705
     - 2.182
   * - PE logic
     - 0.876
     - 1.951
     - 0.650
   * - PE memories
     - 2.073
     - 9.342
     - 0.974
   * - PE total (sign-off)
     - 15.161
     - 25.307
     - 8.785
   * - Top flops
     - 6.743
     - 6.951
     - 6.949
   * - Top clock gates
     - 0.006
     - 0.006
     - 0.006
   * - Top clock tree
     - 2.945
     - 2.945
     - 2.943
   * - Top logic
     - 0.222
     - 0.372
     - 0.117
   * - Top memories (staging)
     - 0.207
     - 0.896
     - 0.028
   * - ADC (Liberty estimate)
     - 4.802
     - 4.804
     - 4.800
   * - PE instances (4 x PE)
     - 60.644
     - 101.227
     - 35.141
   * - Top in all
     - 75.569
     - 117.200
     - 49.985

Release 1.1 by unit
-------------------

Anonymous cells are attributed from the netlist: logic to the unit of the
registers or named nets that it drives (shared in proportion where it drives
several), clock buffers to the units of the registers and macros below them.
What stays unattributed is 0.010 to 0.024 mW a level (antenna diodes, tie
cells and port buffers with no named load). Each unit's total is flops, clock
gates, clock tree, logic and memories.

.. list-table:: Release 1.1 PE by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Flops, whole
     - Tree, whole
     - Total, whole
     - Flops, window
     - Tree, window
     - Total, window
     - Total, idle
   * - ``u_add``
     - 181
     - 0.988
     - 0.298
     - 1.462
     - 1.197
     - 0.304
     - 1.892
     - 0.688
   * - ``u_add_gate``
     - 0
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.006
     - 0.003
   * - ``u_cfg``
     - 218
     - 1.081
     - 0.450
     - 1.542
     - 1.130
     - 0.450
     - 1.601
     - 1.569
   * - ``u_crossbar``
     - 128
     - 0.674
     - 0.273
     - 1.146
     - 0.787
     - 0.278
     - 1.508
     - 0.475
   * - ``u_dmem``
     - 192
     - 0.939
     - 0.377
     - 1.332
     - 1.006
     - 0.384
     - 1.414
     - 0.610
   * - ``u_dmem0``
     - 0
     - 0.000
     - 0.012
     - 0.414
     - 0.000
     - 0.012
     - 1.330
     - 0.078
   * - ``u_dmem1``
     - 0
     - 0.000
     - 0.015
     - 0.081
     - 0.000
     - 0.015
     - 0.167
     - 0.220
   * - ``u_issue``
     - 152
     - 0.838
     - 0.316
     - 1.165
     - 1.071
     - 0.322
     - 1.407
     - 0.624
   * - ``u_mul``
     - 483
     - 2.416
     - 0.838
     - 3.308
     - 2.556
     - 0.856
     - 3.530
     - 1.225
   * - ``u_mul_gate``
     - 0
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.005
     - 0.003
   * - ``u_prog``
     - 0
     - 0.000
     - 0.007
     - 1.729
     - 0.000
     - 0.007
     - 8.132
     - 0.801
   * - ``u_regfile``
     - 512
     - 0.422
     - 0.252
     - 0.942
     - 0.949
     - 0.336
     - 1.859
     - 0.612
   * - ``u_sequencer``
     - 103
     - 0.520
     - 0.207
     - 0.742
     - 0.573
     - 0.207
     - 0.806
     - 0.676
   * - ``u_xout``
     - 39
     - 0.073
     - 0.046
     - 0.140
     - 0.127
     - 0.052
     - 0.224
     - 0.126
   * - ``u_xq``
     - 301
     - 0.270
     - 0.207
     - 0.503
     - 0.341
     - 0.218
     - 0.598
     - 0.460
   * - ``u_yout``
     - 39
     - 0.074
     - 0.046
     - 0.149
     - 0.128
     - 0.052
     - 0.242
     - 0.134
   * - ``u_yq``
     - 301
     - 0.261
     - 0.201
     - 0.486
     - 0.318
     - 0.211
     - 0.564
     - 0.470
   * - (unattributed)
     - 0
     - 0.000
     - 0.000
     - 0.010
     - 0.000
     - 0.000
     - 0.023
     - 0.010
   * - total
     - 2649
     - 8.556
     - 3.547
     - 15.161
     - 10.182
     - 3.705
     - 25.307
     - 8.785

.. list-table:: Release 1.1 top by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Flops, whole
     - Tree, whole
     - Total, whole
     - Flops, window
     - Tree, window
     - Total, window
     - Total, idle
   * - ``u_adc``
     - 0
     - 0.000
     - 0.000
     - 4.802
     - 0.000
     - 0.000
     - 4.804
     - 4.801
   * - ``u_axi_slave``
     - 45
     - 0.116
     - 0.033
     - 0.153
     - 0.113
     - 0.033
     - 0.147
     - 0.147
   * - ``u_bridge``
     - 146
     - 0.572
     - 0.228
     - 0.815
     - 0.602
     - 0.228
     - 0.832
     - 0.833
   * - ``u_broadcast``
     - 407
     - 1.991
     - 0.868
     - 2.871
     - 2.057
     - 0.868
     - 2.940
     - 2.924
   * - ``u_capture``
     - 149
     - 0.453
     - 0.205
     - 0.675
     - 0.440
     - 0.205
     - 0.666
     - 0.731
   * - ``u_clock_gen``
     - 12
     - 0.081
     - 0.031
     - 0.130
     - 0.081
     - 0.031
     - 0.130
     - 0.130
   * - ``u_convert``
     - 38
     - 0.183
     - 0.093
     - 0.310
     - 0.201
     - 0.093
     - 0.364
     - 0.295
   * - ``u_pe0``
     - 0
     - 0.000
     - 0.009
     - 15.181
     - 0.000
     - 0.009
     - 25.339
     - 8.801
   * - ``u_pe1``
     - 0
     - 0.000
     - 0.017
     - 15.178
     - 0.000
     - 0.017
     - 25.324
     - 8.802
   * - ``u_pe2``
     - 0
     - 0.000
     - 0.039
     - 15.201
     - 0.000
     - 0.039
     - 25.346
     - 8.825
   * - ``u_pe3``
     - 0
     - 0.000
     - 0.041
     - 15.203
     - 0.000
     - 0.041
     - 25.348
     - 8.826
   * - ``u_regs``
     - 55
     - 0.274
     - 0.115
     - 0.399
     - 0.278
     - 0.115
     - 0.406
     - 0.398
   * - ``u_result``
     - 334
     - 1.677
     - 0.614
     - 2.323
     - 1.710
     - 0.614
     - 2.398
     - 2.329
   * - ``u_staging``
     - 285
     - 1.397
     - 0.652
     - 2.313
     - 1.469
     - 0.652
     - 3.133
     - 2.129
   * - (unattributed)
     - 0
     - 0.000
     - 0.000
     - 0.016
     - 0.000
     - 0.000
     - 0.024
     - 0.014
   * - total
     - 1471
     - 6.743
     - 2.945
     - 75.569
     - 6.951
     - 2.945
     - 117.200
     - 49.985

Budget of the release 1.2 gates
-------------------------------

For each register group of the release 1.2 change we counted, with a second
probe bound into the bench on the release 1.1 RTL (``tests/power/pe_load_probe.sv``
in every PE, ``tests/power/top_load_probe.sv`` at the top), the share of
``clk`` cycles in which its planned enable is high, sampled at the falling
edge. The AXI-side registers of the bridge count ``axi_clk`` cycles. The PE
shares are those of ``u_pe0``, whose activity sign-off's PE run takes (the
four PEs agree within 0.3%). Where a group has several gates (the stages of
``u_add``), the mean of their shares is taken, as if each stage held the same
number of flops. ``read_done`` of ``u_dmem`` is modelled in the probe.

A group's saving is its flops times the power a flop of that unit draws in
the release 1.1 table (its own cell plus the unit's clock tree divided by its
flops), times the share of edges that the new gate closes. For a group on the
free clock that is ``1 - share``. For a group behind a release 1.1 stall gate
it is ``1 - share / s``, where ``s`` is the share of ``~stall`` (97.8% over
the whole run, 100% in the window, 19.8% in the idle span), since its release
1.1 figure already counts those closed edges.

.. list-table:: Planned enable high, share of cycles (%)
   :header-rows: 1

   * - Level
     - Unit
     - Group
     - Flops
     - Whole
     - Window
     - Idle
   * - PE
     - ``u_add``
     - s1..s4
     - 181
     - 45.7
     - 100.0
     - 17.5
   * - PE
     - ``u_mul``
     - s1..s4
     - 483
     - 45.7
     - 100.0
     - 17.5
   * - PE
     - ``u_crossbar``
     - operand registers
     - 128
     - 45.7
     - 100.0
     - 17.4
   * - PE
     - ``u_issue``
     - ir
     - 64
     - 45.7
     - 100.0
     - 19.8
   * - PE
     - ``u_issue``
     - subtract, destination, select stages
     - 61
     - 45.7
     - 100.0
     - 17.5
   * - PE
     - ``u_issue``
     - valid and kind stages
     - 25
     - 45.7
     - 100.0
     - 19.8
   * - PE
     - ``u_sequencer``
     - pc_f2, pc_i
     - 18
     - 45.7
     - 100.0
     - 19.8
   * - PE
     - ``u_sequencer``
     - pc
     - 9
     - 45.7
     - 100.0
     - 19.8
   * - PE
     - ``u_sequencer``
     - loop registers
     - 72
     - 5.7
     - 12.5
     - 5.6
   * - PE
     - ``u_dmem``
     - pointer
     - 18
     - 45.7
     - 100.0
     - 17.4
   * - PE
     - ``u_dmem``
     - write_stage
     - 10
     - 45.7
     - 100.0
     - 18.4
   * - PE
     - ``u_dmem``
     - address and select stages, SRAM 0
     - 50
     - 45.6
     - 100.0
     - 0.0
   * - PE
     - ``u_dmem``
     - address and select stages, SRAM 1
     - 50
     - 0.0
     - 0.0
     - 14.6
   * - PE
     - ``u_dmem``
     - held[0]
     - 32
     - 11.4
     - 25.0
     - 0.0
   * - PE
     - ``u_dmem``
     - held[1]
     - 32
     - 0.0
     - 0.0
     - 5.6
   * - PE
     - ``u_xq``
     - arrived_data
     - 32
     - 11.4
     - 25.0
     - 1.7
   * - PE
     - ``u_yq``
     - arrived_data
     - 32
     - 11.4
     - 25.0
     - 1.7
   * - PE
     - ``u_cfg``
     - request registers
     - 45
     - 2.2
     - 0.0
     - 0.0
   * - PE
     - ``u_cfg``
     - holding
     - 32
     - 0.2
     - 0.0
     - 0.0
   * - PE
     - ``u_cfg``
     - wrap
     - 10
     - 0.0
     - 0.0
     - 0.0
   * - PE
     - ``u_cfg``
     - counters, bits 7:0
     - 24
     - 45.7
     - 100.0
     - 37.5
   * - PE
     - ``u_cfg``
     - counters, bits 31:8
     - 72
     - 0.2
     - 0.4
     - 0.1
   * - PE
     - ``u_cfg``
     - sts_rdata
     - 32
     - 0.0
     - 0.0
     - 0.0
   * - top
     - ``u_broadcast``
     - broadcast request
     - 45
     - 2.3
     - 0.4
     - 0.0
   * - top
     - ``u_broadcast``
     - taps 0..3
     - 180
     - 2.2
     - 0.1
     - 0.0
   * - top
     - ``u_broadcast``
     - return_data 0..3
     - 128
     - 0.0
     - 0.1
     - 0.0
   * - top
     - ``u_broadcast``
     - read_data
     - 32
     - 0.1
     - 0.9
     - 0.0
   * - top
     - ``u_result``
     - arrived_data
     - 32
     - 11.3
     - 25.0
     - 6.9
   * - top
     - ``u_result``
     - FIFO entries
     - 256
     - 0.0
     - 0.0
     - 0.0
   * - top
     - ``u_result``
     - res_data
     - 32
     - 11.3
     - 25.0
     - 6.9
   * - top
     - ``u_staging``
     - pointers and counts
     - 75
     - 100.0
     - 100.0
     - 95.8
   * - top
     - ``u_staging``
     - y_index
     - 10
     - 11.4
     - 25.0
     - 1.4
   * - top
     - ``u_staging``
     - stage0_word, stage1_word
     - 64
     - 11.4
     - 25.0
     - 1.4
   * - top
     - ``u_staging``
     - x_data, y_data
     - 64
     - 11.4
     - 25.0
     - 1.4
   * - top
     - ``u_staging``
     - host request
     - 43
     - 3.8
     - 0.0
     - 0.0
   * - top
     - ``u_bridge``
     - request registers
     - 52
     - 4.2
     - 0.4
     - 0.0
   * - top
     - ``u_bridge``
     - response registers
     - 34
     - 4.2
     - 0.5
     - 0.0
   * - top
     - ``u_bridge``
     - AXI-side pending (axi_clk)
     - 52
     - 8.5
     - 0.8
     - 0.0
   * - top
     - ``u_capture``
     - slice_data
     - 48
     - 6.2
     - 6.2
     - 6.2
   * - top
     - ``u_capture``
     - group_data
     - 48
     - 6.2
     - 6.2
     - 6.2
   * - top
     - ``u_regs``
     - target_code/data
     - 34
     - 4.2
     - 0.5
     - 0.0

.. list-table:: Expected saving by unit (mW, estimates)
   :header-rows: 1

   * - Level
     - Unit
     - Gated flops
     - Whole
     - Window
     - Idle
   * - PE
     - ``u_add``
     - 181
     - 0.685
     - 0.000
     - 0.065
   * - PE
     - ``u_mul``
     - 483
     - 1.734
     - 0.000
     - 0.130
   * - PE
     - ``u_crossbar``
     - 128
     - 0.505
     - 0.000
     - 0.044
   * - PE
     - ``u_issue``
     - 150
     - 0.609
     - 0.000
     - 0.110
   * - PE
     - ``u_sequencer``
     - 99
     - 0.582
     - 0.477
     - 0.482
   * - PE
     - ``u_dmem``
     - 192
     - 1.043
     - 0.768
     - 0.443
   * - PE
     - ``u_xq``
     - 32
     - 0.045
     - 0.045
     - 0.046
   * - PE
     - ``u_yq``
     - 32
     - 0.044
     - 0.042
     - 0.047
   * - PE
     - ``u_cfg``
     - 215
     - 1.425
     - 1.382
     - 1.474
   * - top
     - ``u_broadcast``
     - 385
     - 2.669
     - 2.761
     - 2.765
   * - top
     - ``u_result``
     - 320
     - 2.146
     - 2.115
     - 2.172
   * - top
     - ``u_staging``
     - 256
     - 1.177
     - 1.090
     - 1.331
   * - top
     - ``u_bridge``
     - 138
     - 0.712
     - 0.779
     - 0.786
   * - top
     - ``u_capture``
     - 96
     - 0.398
     - 0.390
     - 0.432
   * - top
     - ``u_regs``
     - 34
     - 0.230
     - 0.242
     - 0.243

.. list-table:: Budget by level (mW)
   :header-rows: 1

   * - Figure
     - Whole run
     - Window
     - Idle
   * - PE, release 1.1 (measured)
     - 15.16
     - 25.31
     - 8.79
   * - PE, saving (estimate)
     - 6.67
     - 2.71
     - 2.84
   * - PE, release 1.2 (estimate)
     - 8.49
     - 22.59
     - 5.94
   * - Top's own cells, release 1.1 (measured)
     - 14.93
     - 15.97
     - 14.84
   * - Top's own cells, saving (estimate)
     - 7.33
     - 7.38
     - 7.73
   * - Top's own cells, release 1.2 (estimate)
     - 7.60
     - 8.60
     - 7.12
   * - Top in all, release 1.1 (measured)
     - 75.57
     - 117.20
     - 49.99
   * - Top in all, saving (estimate)
     - 34.01
     - 18.23
     - 19.09
   * - Top in all, release 1.2 (estimate)
     - 41.56
     - 98.97
     - 30.89

Over the whole run most of the PE's saving is the program load, in which
the release 1.1 stall gates stay open with no instruction in the pipeline.
In the window every PE issues in every cycle, so the pipeline gates save
nothing there, and the window's saving comes from ``u_cfg``, the loop
registers, the unused data SRAM 1 side of ``u_dmem`` and the whole top but
the PEs.

Every saving and every release 1.2 figure above is an estimate from release
1.1 tables and RTL activity. Only the release 1.1 figures are sign-off's.

Findings and what was not checked
---------------------------------

* The planned enable of the ``u_staging`` pointers and counts
  (``... | last_sent``) is high whenever the buffer is empty, because
  ``last_sent`` is formed from ``empty`` alone. It is high in 100% of the
  cycles of the workload run and in 96% of the idle span, so these 75 flops
  save nothing as planned. Qualifying ``last_sent`` with ``dropping`` in the
  enable, which is the only register it changes, would close that gate.
* The budget takes each flop's whole release 1.1 power as saved on a closed
  edge. A flop behind a closed gate still draws some power when its D pin
  toggles, and the new gates, the ``read_done`` flops and the split counters
  add cells, so the savings are upper bounds.
* Stage groups take the mean share of their gates, as if every stage held
  the same number of flops.
* The idle span is the last 288 cycles of the ``datapath`` run, the only
  quiet span of the bench with no AXI access. Sign-off's netlist run of
  ``datapath`` ends at 358,825 ns, 270 ns after the RTL run, so the span's
  place on the netlist was not checked against the RTL timeline.
* Sign-off adds each PE to the top with the PE's whole-run figure in every
  window (15.16 mW a PE), so the top's own ``power_mw`` of a window run is
  not the level's figure. The top figures here add the PE run of the same
  span instead.
* The ADC's power is its Liberty leakage (4.8 mW), not characterised.
* Release 1.2 was not measured: its layouts do not exist yet. The
  ``lullaby_pe_window``, ``lullaby_top_window``, ``lullaby_pe_idle`` and
  ``lullaby_top_idle`` variants are ready for it.

``scripts/power_groups.py`` stops on a table that it can't read. A table
without the ``leakage_w`` column gave ``power_groups: bad_missing_column.tsv:
no column leakage_w in the header`` and one with a short row gave
``power_groups: bad_line.tsv:4: 5 fields, the header has 6``, and one with a
word in a power column gave ``bad_number.tsv:4: a power field is not a
number``, each with exit status 1.
