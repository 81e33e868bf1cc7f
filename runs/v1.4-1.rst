v1.4-1: make signoff of release 1.4 from a clean checkout
=========================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of 72e100e
beside the locked limits and testbench, with an empty build folder, at the
Makefile's thread counts, in 169 minutes. It built and signed off
``lullaby_pe``, laid out and signed off both top outlines with their spare
clusters, measured their power in the three spans, ran the project's checks
and the hand-off with its read-back and views check, then made ECO 2 on both
routed bases, signed off both ECO levels with their checks and hand-off, and
drew the pictures. Every level's rows in ``runs/signoff.csv`` were written
by this run, so the record check reports them as written, not compared.

.. code-block:: text

   PASS  lock         3 of 3 items passed (each base level), 2 of 2 (each ECO level)
   PASS  frozen       7 of 7 items passed (lullaby_top_eco2), 7 of 7 (lullaby_top_2x2_eco2)
   PASS  goals        2 of 2 (PE), 5 of 5 (each top), 9 of 9 and 10 of 10 (ECO levels)
   PASS  goals        window: 2 of 2 (PE, 22.539 mW), 5 of 5 (top, 99.903 mW), 5 of 5 (2x2, 99.790 mW)
   PASS  goals        idle: 1 of 1 (PE, 5.754 mW), 4 of 4 (top, 30.943 mW), 5 of 5 (2x2, 30.768 mW)
   N/A   record       14, 15, 16, 15 and 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lullaby_pe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lullaby_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS lullaby_top_2x2_eco2: 31 passed; not applicable: rebuilt, faults, record
   lullaby_top:           reset 76/0, scan flush 40/0, flat 27/0, clock report 9/0, supplies 4/0,
                          hand-off GDS 5/0, read-back 24/0, views 2712/0 (PE) and 1932/0
   lullaby_top_2x2:       reset 25/0, scan flush 27/0, flat 27/0, clock report 9/0, supplies 6/0,
                          hand-off GDS 5/0, read-back 12/0, views 1932/0
   lullaby_top_eco2:      reset 24/0 (the patched netlist of both ECO levels), scan flush 27/0,
                          flat 27/0, clock report 9/0, supplies 4/0, hand-off GDS 5/0,
                          read-back 12/0, views 1932/0
   lullaby_top_2x2_eco2:  scan flush 27/0, flat 27/0, clock report 9/0, supplies 6/0,
                          hand-off GDS 5/0, read-back 12/0, views 1932/0
   MASKS CHANGED: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5 (both ECO levels)
   mask layer faults: 2 as expected, 0 not
   design as placed: 4 x 17823 + 8741 = 80033 cells
   exit 0, real 169m

The top sign-offs spent most of their time in DRC: 1,012 s at the PE,
2,333 s at ``lullaby_top``, 1,079 s at ``lullaby_top_2x2``, 2,771 s at
``lullaby_top_eco2`` and 798 s at ``lullaby_top_2x2_eco2``.

The working build again
-----------------------

Every layout and GDS came out byte for byte as in the working build of runs
spares-2, eco2-2 and handoff-3, so the figures of those records stand:

.. list-table::
   :header-rows: 1

   * - File (SHA-256, first 16 digits)
     - v1.4-1
   * - ``build/pe/lullaby_pe.def`` (release 1.2's)
     - 6fecab41614f9fa5
   * - ``build/pe/lullaby_pe.gds`` (dates zeroed)
     - 96f4071894ddb7f7
   * - ``build/top/lullaby_top.def``, ``.gds``
     - fc7cc51ef95392e3, 9d6958a5bbe610ed
   * - ``build/top_2x2/lullaby_top_2x2.def``, ``.gds``
     - 7089e23e6b413728, da79a94dea1fdc57
   * - ``build/eco2/lullaby_top/lullaby_top.def``, ``.gds``
     - b2e6788d13fcceb9, ec84b8c6b9072694
   * - ``build/eco2/lullaby_top_2x2/lullaby_top_2x2.def``, ``.gds``
     - 979d24ff93178fb2, 836e8101c735e03c

The PE's GDS now rebuilds byte for byte, as RF-12 asked, since the working
build and this run wrote the same file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top``
     - ``lullaby_top_eco2``
     - ``lullaby_top_2x2``
     - ``lullaby_top_2x2_eco2``
   * - Setup at slow, sign-off and flat
     - +0.490, +0.490 ns
     - +0.482, +0.482 ns
     - +0.663, +0.506 ns
     - +0.663, +0.506 ns
   * - Hold, worst mode and corner, sign-off and flat
     - +0.068, +0.069 ns
     - +0.068, +0.062 ns
     - +0.078, +0.060 ns
     - +0.078, +0.036 ns
   * - Power, whole run, window, idle
     - 43.15, 99.90, 30.94 mW
     - 43.15 mW
     - 42.94, 99.79, 30.77 mW
     - 42.94 mW
   * - ``VDD`` drop
     - 0.23%
     - 0.23%
     - 0.16%
     - 0.16%
   * - Top cells with spares, without
     - 8,741, 8,291
     - 8,741, 8,291
     - 8,306, 7,931
     - 8,306, 7,931
   * - Nets planned and routed again by ECO 2
     - 
     - 39, 39
     - 
     - 16, 16

``lullaby_pe`` signed off with setup +1.185 ns and hold +0.086 ns, 55.99%
utilization and 17,823 cells, as in release 1.2. The ECO levels' power was
measured over the whole bench run only, where their goals are the base's.

ECO 2 took the same spares as in run eco2-2. At ``lullaby_top`` the two nets
that cross the die ran through six spare buffers each:

.. code-block:: text

   ECO2: to spare_15_nor2_0 through spare_18_buf (39 um), spare_21_buf (587 um), spare_26_buf (312 um),
         spare_27_buf (809 um), spare_04_buf (494 um), spare_05_buf (538 um), last hop 152 um
   ECO2: to spare_00_nand2_1 through spare_15_buf (14 um), spare_24_buf (452 um), spare_03_buf (586 um),
         spare_07_buf (836 um), spare_02_buf (625 um), spare_25_buf (513 um), last hop 349 um
   ECO2: 39 nets planned for routing (lullaby_top), 16 (lullaby_top_2x2)

Not checked here
----------------

The mutant group passed at every top level with the same three survivors
in PE logic, numbered 10, 12 and 18 at the bases and 10, 12 and 19 at the
ECO levels. Number 12 (``issue`` stuck at 1 in ``issue & ir[43]``) and the
crossbar constant ``5'd31`` were analysed in run gating-checks-1: the PE's
gating bench catches the first, and the top's programs never use the code
of the second. Number 10, ``u_pe2.u_cfg.start`` stuck at 0 as the condition
that clears ``write_stage`` in ``pe_dmem``, was not analysed in this run.
After it, the PE bench gained a case that catches it, and the bench was seen
to catch the crossbar constant as well (run mutant-start-1). None lies in
logic that ECO 2 touches.
Sign-off's DRC notes that density was not checked, as at every earlier
release.
