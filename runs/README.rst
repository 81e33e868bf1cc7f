Runs
====

Each row is a run that decided something, with its record beside it. Timing
is at the slow corner for setup and the worse corner for hold, from the flow's
own reports unless sign-off is named. Area is the cells and macros of the
level, with the share of its core in brackets. Commit is the commit that the
run was built on, and a plus marks flow changes not yet committed, which the
record describes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Date
     - Commit
     - Record
   * - top_stock_tree
     - lullaby_top
     - clock tree, PE views of the placed PE
     - +0.858
     - 0
     - -0.964
     - 
     - 
     - 5.224 (76%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`top_clock_tree`
   * - top_placed_views
     - lullaby_top
     - routed and filled, PE views of the placed PE
     - +0.87
     - 0
     - +0.085
     - 0
     - 0 (router)
     - 5.232 (76%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`top_clock_tree`
   * - top_signoff_1
     - lullaby_top
     - sign-off, FAIL: levels (PE run failed), record
     - +0.656 (sign-off)
     - 0
     - +0.022
     - 2 edges over the cut capacity, free tracks
     - 0
     - 5.530 (80.1%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`top_signoff`
   * - top_signoff_2
     - lullaby_top
     - sign-off, stopped: LVS error (PE GDS not yet signed off), DRC stopped
     - not written
     - 
     - 
     - 0
     - not finished
     - 5.528 (80.1%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`top_signoff`
   * - top_signoff_3
     - lullaby_top
     - sign-off, PASS
     - +0.579 (sign-off)
     - 0
     - +0.022
     - 0
     - 0
     - 5.528 (80.1%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`top_signoff`
   * - pe-01
     - lullaby_pe
     - clock tree, SRAMs on it, skew bound 0.15 ns
     - +1.126
     - 0
     - +0.101
     - not routed
     - not run
     - 0.646 (52.8%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-01`
   * - pe-02
     - lullaby_pe
     - clock tree, skew bounds 0.10 to 0.13 ns
     - +0.971 to +1.010
     - 0
     - +0.100
     - not routed
     - not run
     - 0.646 to 0.650 (53%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-01`
   * - pe-03
     - lullaby_pe
     - GDS in a scratch variant, SRAM clock lead
     - +1.23
     - 0
     - +0.100
     - 0
     - 0 (router)
     - 0.647 (52.8%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-03`
   * - pe-04
     - lullaby_pe
     - sign-off, FAIL: bench did not build
     - +1.229 (sign-off)
     - 0
     - +0.089
     - 0
     - 0
     - 0.650 (53.1%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-04`
   * - pe-05
     - lullaby_pe
     - clock tree, no skew on purpose
     - +0.998 to +1.019
     - 0
     - +0.101
     - not routed
     - not run
     - 0.646 (52.7%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-05`
   * - pe-06
     - lullaby_pe
     - global route, capacity trials
     - +1.020 to +1.047
     - 0
     - +0.100
     - 3, then 0
     - not run
     - 0.646 (52.8%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-06`
   * - pe-07
     - lullaby_pe
     - sign-off, FAIL: mutants 80%
     - +1.089 (sign-off)
     - 0
     - +0.092
     - 0
     - 0
     - 0.650 (53.1%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-07`
   * - pe-08
     - lullaby_pe
     - sign-off, PASS
     - +1.045 (sign-off)
     - 0
     - +0.097
     - 0
     - 0
     - 0.649 (53.0%)
     - 2026-12-21
     - 08e2b36+
     - :doc:`pe-08`
   * - pe-09
     - lullaby_pe
     - sign-off, PASS, outline of 56%
     - +1.084 (sign-off)
     - 0
     - +0.087
     - 0
     - 0
     - 0.652 (56.3%)
     - 2026-12-21
     - 7787502
     - :doc:`pe-09`
   * - top_signoff_4
     - lullaby_top
     - sign-off, PASS, PE at its frozen outline
     - +0.703 (sign-off)
     - 0
     - +0.016
     - 1 edge, then 0
     - 0
     - 5.260 (76.2%)
     - 2026-12-21
     - 7787502
     - :doc:`top_signoff_4`
   * - flat-1
     - both, flat
     - flat timing, FAIL: shift hold at axi_aclk
     - +0.694
     - 0
     - -0.109
     - 
     - 
     - 
     - 2026-12-21
     - 7787502
     - :doc:`flat-1`
   * - pe-10
     - lullaby_pe
     - sign-off, PASS, 335 rows, clean checkout
     - +1.141 (sign-off)
     - 0
     - +0.085
     - 2 edges, then 0
     - 0
     - 0.651 (55.9%)
     - 2026-12-21
     - 87b5863+
     - :doc:`pe-10`
   * - top_signoff_5
     - lullaby_top
     - sign-off, PASS, clean checkout
     - +0.883 (sign-off)
     - 0
     - +0.004
     - 96 edges, then 0
     - 0
     - 5.261 (76.6%)
     - 2026-12-21
     - 87b5863+
     - :doc:`top_signoff_5`
   * - flat-2
     - both, flat
     - flat timing, FAIL: shift hold at axi_aclk
     - +0.883
     - 0
     - -0.116
     - 
     - 
     - 
     - 2026-12-21
     - 87b5863+
     - :doc:`flat-2`
   * - pe-11
     - lullaby_pe
     - sign-off, PASS, 16 entries, 317 rows (again in rc-1)
     - +1.206 (sign-off)
     - 0
     - +0.094
     - 1 edge, then 0
     - 0
     - 0.617 (56.0%)
     - 2026-12-21
     - 337136f+
     - :doc:`pe-11`
   * - top_aclk_rtl
     - lullaby_top
     - clock tree, FAIL: FLW-0971, D 0.087 ns at fast
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 337136f+
     - :doc:`top_signoff_6`
   * - top_aclk_sd2
     - lullaby_top
     - routed, delay cell after the tree, D 0.468 / 0.196 ns
     - +0.809
     - 0
     - +0.074
     - 
     - 0 (router)
     - 
     - 2026-12-21
     - 337136f+
     - :doc:`top_signoff_6`
   * - flat-3
     - both, flat
     - flat timing, axi_aclk passes by 5 ps at fast, cell rejected
     - +0.809
     - 0
     - +0.005
     - 
     - 
     - 
     - 2026-12-21
     - 337136f+
     - :doc:`top_signoff_6`
   * - top_signoff_6
     - lullaby_top
     - sign-off, stopped at LVS (PE not signed off in that build)
     - +0.799
     - 0
     - +0.082
     - 
     - 0 (router)
     - 5.037 (73.0%)
     - 2026-12-21
     - 337136f+
     - :doc:`top_signoff_6`
   * - flat-4
     - both, flat
     - flat timing, PASS; axi_aclk +0.474 / +0.097 ns without credit
     - +0.799
     - 0
     - +0.082
     - 
     - 
     - 
     - 2026-12-21
     - 337136f+
     - :doc:`top_signoff_6`
   * - rc-1
     - both
     - make signoff, clean checkout, PASS at both levels and every own check
     - +0.837 (top, sign-off)
     - 0
     - +0.083
     - 69 edges, then 0 (top)
     - 0
     - 5.037 (73.0%)
     - 2026-12-21
     - ffb9de1
     - :doc:`rc-1`
   * - handoff-1
     - both
     - hand-off read-back in the router, PASS with two known causes
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - b4f53ad+
     - :doc:`handoff-1`
   * - handoff-2
     - both
     - hand-off read-back in sta with sign-off's parasitics, PASS within 0.4 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - b4f53ad+
     - :doc:`handoff-2`
   * - hb-pe-1 to hb2-pe-2
     - both
     - bench, coverage and mutants: survivors before and after
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 337136f+
     - :doc:`mutants`
   * - release-1
     - both
     - make signoff, clean checkout beside the locked limits, PASS at both levels, every own check, hand-off read-back
     - +0.837 (top), +1.206 (PE), sign-off
     - 0
     - +0.083 (top), +0.094 (PE)
     - 69 edges, then 0 (top)
     - 0
     - 5.037 (73.0%), PE 0.617 (56.0%)
     - 2026-12-21
     - febf215
     - :doc:`release-1`
   * - rebuild-1
     - both
     - make signoff of d8367d6 on a new machine, PASS at both levels with the record check, every own check, hand-off read-back; stricter antenna reading of the top GDS, 0
     - +0.837 (top), +1.206 (PE), sign-off
     - 0
     - +0.083 (top), +0.094 (PE)
     - 69 edges, then 0 (top)
     - 0
     - 5.037 (73.0%), PE 0.617 (56.0%)
     - 2026-12-21
     - d8367d6
     - :doc:`rebuild-1`
   * - flat-5
     - both, flat
     - flat timing with the typical corner and the electrical limits, PASS 27 of 27
     - +0.825 (slow), +2.571 (typical)
     - 0
     - +0.083 (fast), +0.131 (typical)
     - 
     - 
     - 
     - 2026-12-21
     - 6d7bc7e+
     - :doc:`flat-5`
   * - final-1
     - both
     - make signoff of the commit after the release's added checks, PASS at both levels, lock and record checks, flat timing 27 of 27
     - +0.837 (top), +1.206 (PE), sign-off
     - 0
     - +0.083 (top), +0.094 (PE)
     - 69 edges, then 0 (top)
     - 0
     - 5.037 (73.0%), PE 0.617 (56.0%)
     - 2026-12-21
     - 270509e
     - :doc:`final-1`
   * - adc-enable-1
     - lullaby_top
     - bench run adc_enable: FAIL on the release 1.0 RTL with the enable assertion, PASS on release 1.1 with coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 61b5a33
     - :doc:`adc-enable-1`
   * - gds-merge-1
     - lullaby_top
     - released top's GDS merged with each cell once, hand-off GDS check 5 of 5 (release 1.0's merge 1 of 5), sign-off LVS PASS
     - 
     - 
     - 
     - 
     - not run (XOR with release 1.0: layer 235/4 only)
     - 
     - 2026-12-21
     - 9e6553d
     - :doc:`gds-merge-1`
   * - views-1
     - both
     - views from sign-off's parasitics and their check against the netlists: PE 2,706 of 2,706 arcs, top 552 of 1,932 (every AXI and axi_aclk arc fails, pessimistic)
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 476efd3+
     - :doc:`views-1`
   * - random-1
     - lullaby_top
     - the bench from random register values, release 1.0 and release 1.1
       benches: 202 of 240 runs passed before, 480 of 480 after
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 476efd3+
     - :doc:`random-1`
   * - ir-west-1
     - lullaby_top
     - sign-off's drop check alone, the six supply stripes over the ADC fed from the west: VDD 0.266%, VSS 0.206%
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 476efd3+
     - :doc:`ir-west-1`
   * - eco1-1
     - lullaby_top
     - ECO 1 on the routed release 1.0 top, SIGNOFF PASS of the ECO configuration with --record; 3 cells added, 0 moved, 9 nets routed again
     - +0.845, sign-off
     - 0
     - +0.083
     - 
     - 0
     - 
     - 2026-12-21
     - 33936e7
     - :doc:`eco1-1`
   * - v1.1-1
     - both
     - make signoff of release 1.1 from a clean checkout: SIGNOFF PASS lullaby_pe and lullaby_top_eco1 with lock, record, frozen and goals, every own check, hand-off and view checks
     - +0.845 (top), +1.206 (PE), sign-off
     - 0
     - +0.083 (top), +0.094 (PE)
     - 
     - 0
     - 
     - 2026-12-21
     - 33936e7
     - :doc:`v1.1-1`
   * - power-1
     - both
     - release 1.1 power, sign-off's check alone in a steady-state window and an idle span, grouped by class and unit; PE 15.16 / 25.31 / 8.79 mW, top 75.57 / 117.20 / 49.99 mW (whole, window, idle); release 1.2 gating budget, estimates: PE 8.49 / 22.59 / 5.94 mW, top 41.56 / 98.97 / 30.89 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 4a948b5+
     - :doc:`power-1`
   * - gating-checks-1
     - both
     - release 1.2 gating checks: 12 seeded faults fire their assertions and 7 open gates fire the new
       clock checks (24 of 24); the review's pop-stall, LOOP-in-delay-slot and host-next-to-feeder cases
       reached by no locked run; mutants top 45 of 50, PE 43 of 50 before the PE gating bench and 45 with it
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 02401fa+
     - :doc:`gating-checks-1`
   * - clock-gates-1
     - both
     - clock gates against their registers on the routed layouts: release 1.2 PE 71 gates, median 8.1 um
       from their registers' centroid, 1 over 100 um, 46 of 487 tree buffers above the gates; top 33 gates,
       5.6 um, 2 over; release 1.1 PE 40 gates, 44.3 um, 14 over; every register reached from clk
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 2a59ed2
     - :doc:`clock-gates-1`
   * - gating-equiv-1
     - both
     - release 1.2 RTL against release 1.1 with each clock gate read as a load enable: PASS at both levels, 68 PE and 9 top registers differ as listed, two of them (``u_broadcast.read_data``, ``u_capture.group_data``) not planned as new holds; proofs of the outputs alone undecided
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-21
     - 02401fa+
     - :doc:`gating-equiv-1`
   * - power-2
     - both
     - release 1.2 power from sign-off's check against release 1.1 by class and unit: PE 8.66 / 22.54 / 5.75 mW, in all 42.63 / 99.37 / 30.43 mW (whole, window, idle); PE clock trees tried on one placement by sign-off's power; ideas that did not pay
     - +1.185 (PE), +0.932 (top), sign-off
     - 0
     - +0.086 (PE), +0.083 (top)
     - 
     - 0
     - 
     - 2026-12-22
     - 9de91bc
     - :doc:`power-2`
   * - v1.2-1
     - both
     - first make signoff of release 1.2 from a clean checkout: SIGNOFF PASS for both levels, the top's views check failed six scan_en hold arcs (view writer's pessimism at the adc_clk registers)
     - +1.309 (PE), +0.678 (top), sign-off
     - 0
     - +0.086 (PE), +0.069 (top)
     - 
     - 0
     - 
     - 2026-12-21
     - c53fefc
     - :doc:`v1.2-1`
   * - v1.2-2
     - both
     - make signoff of release 1.2 from a clean checkout: SIGNOFF PASS lullaby_pe and lullaby_top with lock, record and the power goals, the window variants' goals, every own check, hand-off and view checks
     - +1.309 (PE), +0.678 (top), sign-off
     - 0
     - +0.086 (PE), +0.069 (top)
     - 
     - 0
     - 
     - 2026-12-21
     - bb44db5
     - :doc:`v1.2-2`
   * - random-2
     - both
     - random-start bench failed in CI: gated registers with an asynchronous reset kept their random values through a reset with no falling edge in simulation; the reset joins those gates' enables, 33 seeds pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-22
     - ca8f4d0
     - :doc:`random-2`
   * - v1.2-3
     - both
     - make signoff of release 1.2 with the reset in the gate enables, from a clean checkout: SIGNOFF PASS for both levels, every own check, hand-off and view checks; recorded the figures
     - +1.185 (PE), +0.932 (top), sign-off
     - 0
     - +0.086 (PE), +0.083 (top)
     - 
     - 0
     - 
     - 2026-12-22
     - ca8f4d0
     - :doc:`v1.2-3`
   * - v1.2-4
     - both
     - release run of 1.2 from a clean checkout: SIGNOFF PASS lullaby_pe and lullaby_top with lock, record, levels and the power goals, the window variants' goals, every own check, hand-off and view checks
     - +1.185 (PE), +0.932 (top), sign-off
     - 0
     - +0.086 (PE), +0.083 (top)
     - 
     - 0
     - 
     - 2026-12-22
     - 9de91bc
     - :doc:`v1.2-4`
   * - clock-skew-1
     - lullaby_top
     - timing of the signed-off top of v1.2-4 and v1.2-2 register by register: the clock report's skew of 1.301 ns (v1.2-2 2.074) is divider bit 3 alone, tapped early so that adc_clk lands with clk; the other 1,470 registers within 0.256 ns; four delay cells behind bit 3, worst hold of its paths +0.167 ns at fast
     - +3.710 (bit 3's paths)
     - 
     - +0.167 (bit 3's paths)
     - 
     - 
     - 
     - 2026-12-22
     - 9de91bc
     - :doc:`clock-skew-1`
   * - layout-2x2-1
     - lullaby_top_2x2
     - first layouts of the compact outline: no overflow, 155 and 72 nets across the ADC column's gaps; sign-off failed on the adc_vin nets' parasitics and rst_n's port buffer, then on extraction (ODB-0420); the views check then failed on scan_in and res_ready arcs until the input buffers went beside their pins and the chains were stitched west to east
     - +1.091, sign-off
     - 0
     - +0.088
     - 0
     - 0
     - 5.841 (die)
     - 2026-12-22
     - 1a7bc38 to 85c13ae
     - :doc:`layout-2x2-1`
   * - v1.3-1
     - all
     - release run of 1.3 from a clean checkout: SIGNOFF PASS lullaby_pe, lullaby_top and lullaby_top_2x2 with lock, record, levels and goals, the window and idle variants of all three, every own check of both tops, hand-off and view checks; release 1.2's DEFs and top GDS byte for byte
     - +1.185 (PE), +0.932 (top), +1.091 (2x2), sign-off
     - 0
     - +0.086 (PE), +0.083 (top), +0.088 (2x2)
     - 
     - 0
     - 
     - 2026-12-22
     - 85c13ae
     - :doc:`v1.3-1`
   * - spares-1
     - lullaby_top, lullaby_top_2x2
     - routed and filled with spare clusters; sign-off without the decks and bench at the compact outline, whole run of lullaby_top still in DRC
     - +0.557 (top), +0.663 (2x2), sign-off
     - 0
     - +0.080 (top), +0.078 (2x2)
     - 0
     - 0 (router)
     - 
     - 2026-12-22
     - 66a5124
     - :doc:`spares-1`
   * - eco2-1
     - lullaby_top_eco2, lullaby_top_2x2_eco2
     - metal-only ECO on both routed bases; sign-off without the decks and bench
     - +0.557 (top), +0.663 (2x2), sign-off
     - 0
     - +0.080 (top), +0.078 (2x2)
     - 0
     - 0 (router)
     - 
     - 2026-12-22
     - 95486ed
     - :doc:`eco2-1`
   * - spares-2
     - lullaby_top, lullaby_top_2x2
     - chains started on the clk tree; whole sign-off of both bases (30 passed, record moved), every project check and the power spans
     - +0.490 (top), +0.663 (2x2), sign-off
     - 0
     - +0.068 (top), +0.078 (2x2)
     - 0
     - 0
     - 
     - 2026-12-23
     - 20bf1b9
     - :doc:`spares-2`
   * - eco2-2
     - lullaby_top_eco2, lullaby_top_2x2_eco2
     - ECO 2 on the bases of spares-2; whole sign-off of both ECO levels (31 passed each, no record row yet), the ECO checks, masks and hand-off
     - +0.482 (top), +0.663 (2x2), sign-off
     - 0
     - +0.068 (top), +0.078 (2x2)
     - 0
     - 0
     - 
     - 2026-12-23
     - 20bf1b9
     - :doc:`eco2-2`
   * - handoff-3
     - lullaby_top, lullaby_top_eco2, lullaby_top_2x2_eco2
     - hand-off netlists written with the antenna diodes; read-back and views check of the eco2-2 layouts
     - +0.490 (top), +0.482 (top ECO), sign-off
     - 0
     - +0.068 (top), +0.068 (top ECO)
     - 
     - 
     - 
     - 2026-12-23
     - 0357c3b
     - :doc:`handoff-3`
   * - v1.4-1
     - lullaby_pe, lullaby_top, lullaby_top_eco2, lullaby_top_2x2, lullaby_top_2x2_eco2
     - make signoff from a clean checkout with --record: SIGNOFF PASS at all five levels, every project check, hand-off and pictures, in 169 minutes
     - +0.490 (top), +0.482 (top ECO), +0.663 (2x2, 2x2 ECO), sign-off
     - 0
     - +0.068 (top, top ECO), +0.078 (2x2, 2x2 ECO)
     - 0
     - 0
     - 
     - 2026-12-23
     - 72e100e
     - :doc:`v1.4-1`
   * - mutant-start-1
     - lullaby_pe
     - PE bench case E: a restart with data SRAM writes in flight, seen to catch the surviving mutant of v1.4-1 on a scratch copy
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23
     - 2d5c344+
     - :doc:`mutant-start-1`
   * - rf13-1
     - lullaby_top, lullaby_top_2x2, lullaby_top_eco2, lullaby_top_2x2_eco2
     - both bases placed timing-driven on a staggered spare grid with the core reset as a buffer tree, SIGNOFF PASS at both bases; ECO 2 made again, ECO levels not signed off in whole runs
     - +1.417 (top), +1.078 (2x2), sign-off
     - 0
     - +0.074 (top), +0.063 (2x2)
     - 0
     - 0
     - 
     - 2026-12-23
     - 155e875+
     - :doc:`rf13-1`
   * - pe_1k-1
     - lullaby_pe_1k
     - the long-line PE laid out in 1001.28 x 1338.12 um with planned data SRAM clock leads; the first sign-off failed on a bench compiled before its cases were generated again, the second gave SIGNOFF PASS
     - +0.726, sign-off
     - 0
     - +0.081
     - 0
     - 0
     - 
     - 2026-12-23
     - f605b2a+
     - :doc:`pe_1k-1`
   * - top_1k-1
     - lullaby_top_1k
     - the long-line top in 4221.14 x 1918.70 um with u_stage1's planned clock lead, every project check at the top; the first sign-off failed only levels (the PE's run then failed) and record, the second, after the PE passed, gave SIGNOFF PASS
     - +0.758, sign-off; +0.680, flat (first layout)
     - 0
     - +0.090; +0.079, flat (first layout)
     - 0
     - 0
     - 
     - 2026-12-23
     - ebd106d+
     - :doc:`top_1k-1`
   * - top-rtl-1
     - lullaby_pe, lullaby_pe_1k, lullaby_top, lullaby_top_2x2, lullaby_top_eco2, lullaby_top_2x2_eco2, lullaby_top_1k
     - three faults of the top's RTL mended with the protocol bench; every top laid out again and ECO 2 made again, all seven levels SIGNOFF PASS in a fresh build folder, with every project check of each top
     - +1.067 (top), +0.994 (2x2), +0.547 (1k), sign-off; flat +1.007, +0.994, +0.640
     - 0
     - +0.081 (top), +0.086 (2x2), +0.089 (1k); flat +0.081, +0.036 (2x2 ECO), +0.082
     - 0
     - 0
     - 
     - 2026-12-24
     - ec64a35
     - :doc:`top-rtl-1`
   * - views-2
     - lullaby_pe, lullaby_top, lullaby_top_2x2, lullaby_top_eco2, lullaby_top_2x2_eco2
     - the reset pins' hold arcs from a second view session per corner; make signoff from a clean checkout, SIGNOFF PASS at all five levels with every project check, hand-off, read-back and views check
     - +1.067 (top), +0.994 (2x2), sign-off
     - 0
     - +0.081 (top), +0.086 (2x2)
     - 0
     - 0
     - 
     - 2026-12-25
     - 68ba6e3
     - :doc:`views-2`
   * - views-3
     - lullaby_top, lullaby_top_2x2, lullaby_top_eco2, lullaby_top_2x2_eco2 (PE views unchanged)
     - the clock muxes held at sign-off's delays and slews in the view sessions, the nine reset and scan_en rows taken out; make signoff from a clean checkout, SIGNOFF PASS at all five levels with every project check, hand-off, read-back and views check
     - +1.067 (top), +0.994 (2x2), sign-off
     - 0
     - +0.081 (top), +0.086 (2x2)
     - 0
     - 0
     - 
     - 2026-12-25
     - 0c49107
     - :doc:`views-3`
