eco2-1: ECO 2 on both routed tops
=================================

ECO 2 was run on the routed bases of run spares-1 (``make
lullaby_top-eco2-layout lullaby_top_2x2-eco2-layout``), and each ECO level
was judged by sign-off without the decks and the bench groups.

First runs
----------

The tap finder got its register patterns without their trailing ``$*``,
because make read it as an automatic variable, and the script's instance
query missed ``target_data[5]``, because the database keeps a backslash
before each bracket. Both were fixed before the first full run.

That run took every spare from the cluster nearest ``target_data[5]``, at
the west end of ``lullaby_top``. The buffered ``res_ready`` input then ran
3.45 mm from the east edge to the spare inverter, its port buffer took
0.8 ns, and paths through it missed setup:

.. code-block:: text

   ECO2 after the change
   worst slack max -0.044
   tns max -0.167

The set side now comes from the cluster nearest ``res_valid``, which stands
by the ``res_ready`` port, and the read leg from the cluster nearest
``target_data[5]``. Any net that reaches a spare more than 500 um from its
driver is carried by spare BUF_4 cells, one hop at a time. A first limit of
750 um a hop found no buffer across the 770 um without clusters over the
staging SRAMs, so a hop may now be up to 1000 um.

.. code-block:: text

   ECO2: to spare_15_nor2_0 through spare_18_buf (39 um), spare_21_buf (587 um), spare_26_buf (312 um), spare_27_buf (809 um), spare_04_buf (494 um), spare_05_buf (538 um), last hop 152 um
   ECO2: to spare_00_nand2_1 through spare_15_buf (14 um), spare_24_buf (452 um), spare_03_buf (586 um), spare_07_buf (836 um), spare_02_buf (625 um), spare_25_buf (513 um), last hop 349 um
   ECO2: 39 nets planned for routing
   ECO2: 0 cells of the base changed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_top_eco2``, first run
     - ``lullaby_top_eco2``
     - ``lullaby_top_2x2_eco2``
   * - Setup at slow, flow's timer after the change
     - -0.044 ns
     - +0.403 ns
     - +0.509 ns
   * - Setup at slow, hold at fast, sign-off
     - 
     - +0.557 ns, +0.080 ns
     - +0.663 ns, +0.078 ns
   * - Spares used (repeaters)
     - 7 (0)
     - 19 (12)
     - 7 (0)
   * - Nets planned, rerouted
     - 14, not judged
     - 39, 39
     - 16, 16
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Sign-off (``--only``, folders ``lullaby_top_eco2`` and
``lullaby_top_2x2_eco2``) passed frozen, equivalence with the patched
synthesis, the timing, layout, power and drop groups at both levels. The
goals group failed only on the bench figures, which that run did not
measure. The reset check, the scan flush (27 checks at each level), the
cell count and the floorplan check passed. DRC, LVS, the bench on the
netlists, coverage and mutants have not run at an ECO level yet.
