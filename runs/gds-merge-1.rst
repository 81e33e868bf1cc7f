gds-merge-1: the top's GDS with each cell once
==============================================

The flow's GDS step reads the top's routed DEF, fills its cells from the
kit's GDS and then reads every further GDS into the same layout. A cell that
is already there keeps its shapes and takes the new copy's as well. The PE's
GDS carries its own copies of the kit's standard cells, of the router's vias
and of the memories' leaf cells, so 106 cells of release 1.0's
``lullaby_top.gds`` hold their shapes twice, and some three times. The PE's
own GDS was built the same way: its two memories' GDS files share 134 cell
names, and the PE holds the sum of both copies of each.

Fix
---

For release 1.1 the flow's GDS step streams the top with ``PE_GDS`` empty,
``lullaby_pe`` being allowed to stay empty, and ``scripts/merge_gds.py``
then adds the PE's, the ADC's and the staging SRAM's GDS. A cell that
several sources draw alike is written once. A cell that they draw
differently stops the merge, unless it is one of the kit's memory leaf cells,
whose further copies are then written as ``NAME$1``. Nothing that differs is
dropped. We ran both steps on a copy of release 1.0's routed top (the
``eco`` variant) with ``make top-gds-once``. The stream took 5 s and the
merge 8 s.

Without the memory leaf cells allowed to differ, the merge refuses the
release layout, naming 36 cells:

.. code-block:: text

   FAIL VIA_M1_Activ_db_0x02835b9b differs between sources: 3 shapes only in lullaby_pe.gds, 0 only in 6_1_top.gds
   FAIL RSC_IHPSG13_CDLYX1 differs between sources: 43 shapes only in lullaby_pe.gds, 0 only in 6_1_top.gds
   FAIL RSC_IHPSG13_INVX4 differs between sources: 39 shapes only in lullaby_pe.gds, 0 only in 6_1_top.gds
   ...
   36 failed, build/merge/lullaby_top.strict.gds not written

Each of them is a leaf cell that the kit's three memories share. The PE's
copy is the sum of its two memories' copies, and the top's is the staging
memory's. As sets, 34 of them differ only in the presentation (alignment)
of their labels, one only in being held twice, and ``RSC_IHPSG13_CDLYX1``
in a box on layer 235/4, which the 512x32 single-port memory draws where the
others draw one on 189/4. The merge keeps the PE's copies under their own
names, so the PE inside the top is its own GDS cell for cell, and the
staging memory's copies as ``NAME$1``:

.. code-block:: text

   198 cells drawn equal by more than one source, written once
   36 cells drawn differently by their sources, 36 further copies kept apart as NAME$N, such as RSC_IHPSG13_AND2X2
   wrote build/top/lullaby_top.once.gds: 404 cells under lullaby_top

Hand-off check
--------------

``scripts/check_handoff_gds.py`` now holds every macro's tree in the top's
GDS to its own GDS shape for shape, each as often as its own layout draws it,
and the kit's standard cells and staging memory to the kit's GDS. It then
fails on any cell that holds two equal shapes on one layer more often than
its own layout does. The kit's own cells repeat some shapes, and so does the
PE's GDS, so only repeats beyond the cell's own layout count. On release
1.0's hand-off folder:

.. code-block:: text

   adc_4ch12: placed 1 times, and its 1 cells hold the shapes and placements of .../adc_4ch12/adc_4ch12.gds
   FAIL lullaby_pe: 106 of its 218 cells differ from .../lullaby_pe/lullaby_pe.gds, such as VIA_via4_5_2810_2000_4_6_480_480 holds 26 shapes more than lullaby_pe.gds
   FAIL sg13g2_stdcell.gds: 53 of the 56 cells that the top holds differ, such as sg13g2_a21o_1 holds 72 shapes more than sg13g2_stdcell.gds
   FAIL RM_IHPSG13_2P_512x32_c2_bm_bist.gds: 38 of the 174 cells that the top holds differ, such as RSC_IHPSG13_DFNQMX2IX1 holds 282 shapes more than RM_IHPSG13_2P_512x32_c2_bm_bist.gds
   FAIL 106 cells repeat 6181 shapes beyond their own layouts, such as VIA_M1_Activ_db_0x02835b9b: 8/0 box (-130,-80;130,80) 3 times against 2
   1 passed, 4 failed

On a folder with the new merge and the same PE and ADC GDS:

.. code-block:: text

   lullaby_pe: placed 4 times, and its 218 cells hold the shapes and placements of build/handoff_gds/lullaby_pe/lullaby_pe.gds
   adc_4ch12: placed 1 times, and its 1 cells hold the shapes and placements of build/handoff_gds/adc_4ch12/adc_4ch12.gds
   sg13g2_stdcell.gds: 56 cells that the top holds, each as the kit draws it
   RM_IHPSG13_2P_512x32_c2_bm_bist.gds: 174 cells that the top holds, each as the kit draws it
   note: 168 cells repeat shapes as their own layouts draw them, such as RM_IHPSG13_1P_BITKIT_16x2_EDGE_LR
   404 cells: no shape repeated beyond what the cell's own layout draws
   5 passed, 0 failed

The new merge with one Metal2 path of the top cell drawn twice fails with
``1 cells repeat 1 shapes beyond their own layouts, such as lullaby_top``. Given
a PE GDS with one box of ``sg13g2_inv_1`` moved by 5 nm, the merge stops at
``sg13g2_inv_1 differs between sources``, and without the PE's GDS at
``lullaby_pe is placed, but no source draws it``.

Against the released GDS
------------------------

Cell by cell, the new GDS holds every cell of the released one, and 36 more,
each the ``NAME$1`` copy of a released cell:

.. list-table::
   :header-rows: 1

   * - Cells of the released GDS
     - Count
   * - Same shapes and placements
     - 236
   * - Same shapes, placing the staging memory's ``NAME$1`` copies
     - 26
   * - Every shape held twice as often before
     - 70
   * - Held as the sum of the PE's copy and the staging memory's before, now
       as these two cells
     - 36
   * - Shapes changed
     - 106

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 merge
     - New merge
   * - Cells
     - 368
     - 404
   * - Cells with shapes beyond their own layouts
     - 106
     - 0
   * - Shapes repeated beyond their own layouts
     - 6,181
     - 0
   * - Hand-off GDS check
     - 1 passed, 4 failed
     - 5 passed, 0 failed
   * - File size (bytes)
     - 42,639,404
     - 42,317,526

A layer-by-layer XOR of the two files in KLayout (deep mode, 2 minutes)
found no difference on any layer but 235/4, where the new file lacks 28
boxes (299.88 um2). These are the 512x32 single-port memory's boxes in
``RSC_IHPSG13_CDLYX1``, which the old merge had put into the staging
memories too. Flattened, both files hold the same 7,723,539 labels (layer,
string and place). The new file places them 14,375,981 times against
17,874,207. Counted with their alignment, 421,032 labels of the old file
are missing from the new one, and each stands where the new file holds the
same string with another alignment.

So the kit's KLayout decks see no difference. Neither the DRC nor the LVS
deck reads layer 235/4, KLayout merges equal shapes before it checks them,
and the labels stand at the same places. Sign-off's DRC and LVS take the PE
and the staging memories as black boxes, and outside them only the kit's
cells and the vias lost their second copy. Sign-off's LVS on the new file
passed (``signoff run ... --only lvs``, 12 of 12 items, 312 s).

Not run and open
----------------

* Sign-off's DRC on the new file (about 30 minutes). The XOR above stands
  for it.
* The release 1.1 layout (eco1) itself. The merge ran on release 1.0's
  routed top, and the eco1 rules still have to call ``top_gds_rules``.
* Release 1.0's hand-off now fails ``make handoff-check``. That is release
  1.0's fault, listed with its other misses in the README; release 1.1's
  hand-off replaces it.
* The PE's GDS (frozen) keeps the sum of its two memories' copies, so the
  PE inside the top still holds 126 leaf cells twice or as two versions. The
  check accepts that because the PE's own GDS draws it so.
* KLayout's LVS at transistor level, with the memories' netlists, would find
  no subcircuit named ``RSC_IHPSG13_INVX4$1`` and flatten that copy into its
  parent. Sign-off does not look inside the memories, but such a run would
  need the copies matched to their originals.
