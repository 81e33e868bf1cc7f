rf13-1: base tops placed timing-driven on a spare grid, the core reset as a tree, ECO 2 again
=============================================================================================

Release 1.4 placed both base tops for wirelength alone, because the spare
planner picked its sites from trial placements and timing-driven trials moved
the registers too far between rounds. Setup fell from +0.932 to +0.490 ns at
``lullaby_top`` and from +1.091 to +0.663 ns at ``lullaby_top_2x2``. This run
places every top timing-driven again on spare sites that follow from the
floorplan alone, rebuilds the core reset's distribution, makes ECO 2 again on
the new bases and signs off both bases. The synthesized netlist of the
base tops is release 1.4's (``build/top/synth/lullaby_top.v``, SHA-256
8fbfe79d...), and so is the PE with its sign-off views
(``build/pe/views_signoff``).

Spare grid
----------

``flow/common/spares.tcl`` no longer places trial layouts. It hands the rows
and the regions where no cluster may stand to ``scripts/spare_sites.py``, which
lays a staggered grid of pitch 280 um over the area where a cluster may stand
and adds a site where the snap to legal places leaves a point beyond 195 um
(``doc/floorplan.rst``, Spare clusters). Rows outside that area that lie
beyond 180 um of every centre get soft placement blockages, so global
placement keeps registers out of them while repair buffers may still use
them. A cluster now has two TIELO and two TIEHI cells, 17 cells in all, and no
tie drives more than 7 pins.

.. code-block:: text

   spare_sites: 40 clusters, 36 on a grid of pitch 280 um in 3 rows 227.8 um apart (2 dropped) and 4 added,
     from 90282 legal sites; farthest point of the allowed area 194.6 um, 16 boxes of 264082 um2 kept free
     of registers beyond 180 um                                                       (lullaby_top)
   spare_sites: 19 clusters, 17 on a grid of pitch 280 um in 3 rows 201.4 um apart (4 dropped) and 2 added,
     from 24882 legal sites; farthest point of the allowed area 193.3 um, 19 boxes of 283262 um2 kept free
     of registers beyond 180 um                                                       (lullaby_top_2x2)

The first compact layout stopped after global placement with a register
203.2 um from every centre, at (878.9, 1587.9) um in the 20 um gap between the
staging SRAMs. That gap is too narrow for a cluster, and its rows were sampled
in one 9.6 um column, so the blockage missed half of it. Every blockage is now
one column and one row wider on each side.

Core reset
----------

In v1.4-1 the worst path of ``lullaby_top`` was the core reset's release from
``u_clock_gen.u_reset_core.stage_second`` to ``u_pe1/rst_n``, with 24 slew
repair buffers after the test-mode mux:

.. code-block:: text

       2.2815 ^ u_clock_gen.u_reset_core.stage_second$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2.8809 ^ _04190_/X (sg13g2_mux2_2)
       ...      24 buffers load_slew*, five of them sg13g2_buf_1
       7.3835 ^ u_pe1/rst_n (lullaby_pe)
       9.1832 ^ u_pe1/clk, -1.1144 library setup time          0.4900 slack (MET)

``flow/top/reset_tree.tcl`` now runs after global placement. It finds the
reset's root as the net that most ``clk`` registers' reset pins reach through
buffers, removes those buffers, moves the synchronizer's two stages and the
bypass mux to the row point nearest the place whose farthest load is nearest,
and builds a tree of at most 8 pins a net by splitting the loads across the
longer side of their box: ``sg13g2_buf_8`` at the leaves and ``sg13g2_buf_16``
above, all dont_touch. Each PE's ``rst_n`` has a leaf of its own. At
``lullaby_top`` that is 1,143 loads under 147 + 19 + 3 + 1 buffers. The same
path read as follows on the first tree (sign-off's slow parasitics, in the
flow's timer):

.. code-block:: text

       2.262 ^ u_clock_gen.u_reset_core.stage_second$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2.841 ^ _04190_/X (sg13g2_mux2_2)
       3.023 ^ reset_buf_4_0/X (sg13g2_buf_16)
       3.313 ^ reset_buf_3_1/X (sg13g2_buf_16)
       3.622 ^ reset_buf_2_11/X (sg13g2_buf_16)
       3.799 ^ reset_buf_1_91/X (sg13g2_buf_8)
       3.805 ^ u_pe2/rst_n (lullaby_pe)                          4.241 slack (MET)

The tree took three corrections. Its 165 nets first failed sign-off's
parasitics check, because they were named as their buffers and the
extraction's name map gave a net and an instance the same name; they are now
``reset_net_*`` beside ``reset_buf_*``. The flow's repair had split the 143
leaf nets with buffers of its own, so the nets are dont_touch too, and
``flow/top/antennas.tcl`` now lets the antenna diodes at the PE inputs join
them. Then the project's flat timing failed on four leaves that drove a PE's
``rst_n`` beside seven registers, since the diode made a ninth pin (sign-off's
electrical check leaves diodes aside and passed):

.. code-block:: text

   FAIL func slow: 4 slew, capacitance or fanout violations, such as max fanout: reset_buf_1_135/X 8 9 -1 (VIOLATED)

Each PE pin now has a leaf buffer of its own, and both tops were laid out
again.

Repair margin and SRAM lead
---------------------------

With the reset out of the way, the worst path was the staging logic's pointer
compare from ``u_staging.read_ptr[3]`` to ``u_staging.zeros_owed[31]`` at
+0.692 ns, about 30 cells of minimum size in a carry chain, and after it the
``u_stage0`` reads at +0.843 ns. Setup repair now works on every path under
0.6 ns in the flow's own timer (``SETUP_SLACK_MARGIN``) at both tops, and
``lullaby_top`` aims its staging SRAM clock leads at 0.45 ns
(``SRAM_CLOCK_LEAD``), which gave ``u_stage0`` 0.426 ns and ``u_stage1``
0.470 ns in the final layout. The compact outline keeps the aim of 0.25 ns and
got 0.138 and 0.335 ns, so its ``u_stage0`` reads are now its worst paths.

Keep-out at the compact outline
-------------------------------

The routed floorplan check of ``lullaby_top_2x2`` then failed twice:

.. code-block:: text

   FAIL ADC keep-out ring: net net1226 has wire in the west arm on Metal3 at (1648.22, 1499.30)
   FAIL ADC keep-out ring: net net1276 has wire in the west arm on Metal3 at (1649.33, 1577.00)

The first was a turn link that ran in on the Metal3 opening, along the Metal2
band against the ADC and out again. The Metal2 band is now open only over each
pin. The second was a via beside the arm whose Metal3 enclosure reached
0.25 um into the opening, so Metal2 and Metal4 keep a 1 um band west of the
arm free over the opening's span (``flow/top_2x2/macros.tcl``).

ECO 2
-----

ECO 2 ran again on both new bases with its own script. At ``lullaby_top`` it
took the same kind of spares as before, carried the two long nets through 6
and 7 spare buffers, and planned 42 nets. At the compact outline the first
run put a ninth load on ``u_broadcast.stream_clear``, which sign-off's
electrical check refused, and its detailed route also rerouted
``reset_net_2_6`` beyond the plan of 23 nets. A tapped net at the kit's
fanout limit (``ECO2_MAX_FANOUT``) now gives its signal through the buffers
behind it, here ``net1394`` behind ``rebuffer1394``:

.. code-block:: text

   ECO2: u_broadcast.stream_clear drives 8 pins, so spare_11_nor2_1 takes net1394 behind rebuffer1394
   ECO2: to spare_11_nor2_1 through spare_07_buf (66 um), spare_10_buf (591 um), last hop 222 um
   ECO2: to spare_00_nand2_0 through spare_11_buf (12 um), spare_00_buf (528 um), last hop 11 um
   ECO2: 24 nets planned for routing
   ECO2: 0 cells of the base changed

``nets_rerouted`` was set to 42 and 24 from these plans before sign-off. A
comparison of every net's wiring between each base DEF and its ECO DEF found
42 and 24 nets changed and none beyond the plan.

Results
-------

.. code-block:: text

   SIGNOFF PASS lullaby_top: 30 passed; not applicable: frozen, rebuilt, faults, record      (drc 2229 s)
   SIGNOFF PASS lullaby_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record  (drc 1082 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (v1.3-1)
     - 1.4 (v1.4-1)
     - This run
   * - ``lullaby_top`` setup at slow, sign-off
     - +0.932 ns
     - +0.490 ns
     - +1.417 ns
   * - ``lullaby_top`` worst path
     - 
     - core reset to ``u_pe1/rst_n``
     - ``u_stage1`` read to ``stage1_word[30]``
   * - ``lullaby_top`` core reset to a PE's ``rst_n``
     - 
     - +0.490 ns
     - +4.200 ns (``u_pe0``)
   * - ``lullaby_top_2x2`` setup at slow, sign-off
     - +1.091 ns
     - +0.663 ns
     - +1.078 ns
   * - ``lullaby_top_2x2`` worst path
     - a staging SRAM read
     - ``zeros_owed[19]`` to ``zeros_owed[31]``
     - ``u_stage0`` read to ``stage0_word[28]``
   * - Hold, worst mode and corner, sign-off
     - 
     - +0.068, +0.078 ns
     - +0.074, +0.063 ns
   * - Power of the whole bench run
     - 
     - 43.15, 42.94 mW
     - 43.50, 42.75 mW
   * - Spare clusters (cells), share of the top's cells
     - 
     - 30 (450) 5.1%, 25 (375) 4.5%
     - 40 (680) 7.7%, 19 (323) 3.9%
   * - Top cells with spares, without
     - 
     - 8,741 and 8,291, 8,306 and 7,931
     - 8,828 and 8,148, 8,302 and 7,979

The project's checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lullaby_top``
     - ``lullaby_top_2x2``
     - ECO levels
   * - Reset check
     - 76 passed
     - 25 passed
     - 24 passed
   * - Scan flush
     - 40 passed (1,551 top flops)
     - 27 passed (1,509 top flops)
     - 27 and 27 passed
   * - Flat timing, clock report, supplies
     - 27, 9, 4 passed; flat setup +1.121 ns, hold +0.064 ns
     - 27, 9, 6 passed; flat setup +1.078 ns, hold +0.009 ns
     - not run
   * - Floorplan check, routed
     - 13 passed
     - 15 passed
     - 13 and 15 passed
   * - Floorplan faults
     - 6 of 6 caught
     - 24 of 24 caught
     - 
   * - Cell count, clock gates report
     - written
     - written
     - cell count written

Power in the steady-state window and the idle span was measured on the
layouts before the last re-layout (each PE pin given its own reset leaf):
100.20 and 31.26 mW at ``lullaby_top``, 99.64 and 30.62 mW at the compact
outline, within the goals of 111.34 mW.

Not checked here
----------------

The base levels were signed off from a copy of commit 155e875 with this
run's sign-off configurations, because main had meanwhile taken the
long-line RTL (f605b2a) and the PE's own sign-off run predates it. A whole
run of ``lullaby_top`` in the working tree passed every check but ``levels``,
which reported the PE's run as older than ``rtl/pe`` and ``rtl/top``; its
``rtl`` and ``equiv`` checks proved the layout against the new RTL. The PE
must be signed off again on the new RTL before ``make signoff`` can pass.

The ECO levels were not signed off in whole runs. Runs without the decks,
bench, coverage and mutants passed at ``lullaby_top_eco2`` (frozen 7 of 7,
cells changed 0, 42 nets rerouted, setup +1.417 ns) on the ECO layout of the
final base, and at ``lullaby_top_2x2_eco2`` only on the ECO layout that was
then replaced. Their flat timing, supply trace, mask layers and hand-off
were not run, nor the hand-off of the bases. The compact outline's
``u_stage0`` lead was not planned, and its reads now bind at +1.078 ns. Its
flat hold at fast is +0.009 ns, on the scan input ``scan_in[2]`` into
``u_result.g_entry[0].entry[0]`` (release 1.4: +0.060 ns), which passes with
little margin.
