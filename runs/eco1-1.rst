eco1-1: functional ECO 1 on the routed release 1.0 top
======================================================

In release 1.0 the ADC's enable register ``u_capture.adc_en`` on ``adc_clk``
read ``ADC_EN`` (``u_regs.adc_enable``) on ``clk`` directly. A write landing
on the core edge at which ``adc_clk`` rises reached the pin one sample
earlier in RTL and netlist simulation than in the layout, whose hold check
keeps the old value. The specification now gives one rule for every divider
phase (``doc/interface.rst``, ADC enable), and the RTL patch
``eco/adc_enable.patch`` adds a copy of ``ADC_EN`` on ``clk`` that skips that
edge. The release 1.0 RTL and scripts stay as they are; make applies the patch
to a copy under ``build/eco1/src``.

The plan
--------

The change is one flop and one mux, so we wrote it into the routed database
by hand (``flow/top/eco1.tcl``) rather than copying cones from a new
synthesis, and let equivalence prove it against the patched RTL:

* ``u_capture.enable_held$_DFFE_PP0P_``, an ``sg13g2_sdfrbpq_1`` like every
  other flop, on the reset net of ``u_regs.adc_enable``. It joins the scan
  chain right after ``u_regs.adc_enable``, ahead of
  ``u_staging.stage1_word[22]``, so that every flop stays scanned.
* ``eco1_enable_mux``, an ``sg13g2_mux2_1`` that keeps the copy while the
  divider count is 7. Its select is the D net of ``u_capture.take``, which
  already decodes that count, after the delay cells that pad its hold.
* ``eco1_clkbuf_leaf``, a leaf buffer of the same cell as its neighbours on
  ``clknet_15_7__f_clk``, since every one of the tree's 169 leaves already
  drives eight sinks, the kit's fanout limit.
* ``u_capture.adc_en`` reads the copy instead of ``ADC_EN``.

Each new cell takes the nearest abutting fill cells in its row beside
``u_regs.adc_enable`` and its leaf buffer, and only the eight nets that gain
or lose a pin are routed again, by incremental global routing and detailed
routing. The goals in ``signoff/lullaby_top_eco1.toml`` were set from this
plan before the first run: at most 12 cells added (three, up to four hold
buffers and fill), none moved and at most 12 nets routed again (eight, and
the router's own).

What the stage did
------------------

.. code-block:: text

   ECO1: select of the held copy is net net3082
   ECO1: scan enable net2092, next on the chain u_staging.stage1_word\[22\]$_DFF_P_
   ECO1: u_capture.enable_held$_DFFE_PP0P_ placed at 708.0 1357.02 um, R0
   ECO1: eco1_enable_mux placed at 704.64 1368.36 um, MX
   ECO1: eco1_clkbuf_leaf placed at 700.32 1349.46 um, R0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 4 filler instances.
   ECO1: 0 cells of the release changed

Eight fill cells gave way and four new ones fill what is left of their sites.
The stage takes under two seconds. No hold buffer was needed, so the flow's
own repair never ran on the ECO.

A first version used a plain ``sg13g2_dfrbpq_1``. The routed floorplan check
failed it (``FAIL scan chains: 1 flops have no scan twin, such as
u_capture.enable_held$_DFFE_PP0P_``), and the scan flop on the chain
replaced it.

Sign-off of the ECO configuration
---------------------------------

``signoff/lullaby_top_eco1.toml`` includes the top's locked limits, reads the
patched sources, and holds the layout to the release 1.0 DEF in its
``[frozen]`` table. Its run with ``--record`` (commit 33936e7's layout, the
PE timed by its views from sign-off's parasitics):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed   1472 of 1472 registers' next states proved equal
   PASS  rtl          6 of 6 items passed   to the patched RTL
   PASS  gatesim      24 of 24 items passed (every run, adc_enable among them, on both netlists)
   PASS  mutants      2 of 2 items passed   96.7%, control 100%
   SIGNOFF PASS lullaby_top_eco1: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Frozen figures and goals
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 1
   * - ``cells_added``
     - at most 12
     - 3
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``, ``cells_removed``
     -
     - 0, 0
   * - ``nets_rerouted``
     - at most 12
     - 9
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged, but for the new flop and leaf buffer on the tree

Sign-off counts no fill cell, so the eight fill cells removed and four added
are not in the figures. The ninth net routed again, ``clknet_leaf_139_clk``,
is a neighbouring clock leaf that the detailed router moved aside to clear a
short on its first pass.

.. list-table:: Top before and after (sign-off, ns)
   :header-rows: 1

   * - Figure
     - release-1
     - eco1-1
   * - Setup, func, slow
     - +0.837
     - +0.845
   * - Hold, func, fast
     - +0.084
     - +0.083
   * - ``VDD`` drop
     - 0.218%
     - 0.266% (the stripes over the ADC fed from the west alone, run ir-west-1)

The PE views also changed between the two: release 1.0's top read the
views from the router's extraction, and eco1-1 reads those from the PE's
sign-off parasitics (run views-1).

The changed paths
-----------------

``make eco1-paths`` times the paths into and out of the copy from the
hand-off files in sta (func mode, sign-off's parasitics):

.. code-block:: text

   slow  setup   +6.737 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   slow  setup   +4.416 ns  u_clock_gen.adc_count[1]$_DFF_PN0_ -> u_capture.enable_held$_DFFE_PP0P_
   slow  hold    +0.882 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   slow  hold    +0.780 ns  u_regs.adc_enable$_DFFE_PP0P_ -> u_capture.enable_held$_DFFE_PP0P_
   fast  setup   +7.717 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   fast  setup   +6.757 ns  u_clock_gen.adc_count[1]$_DFF_PN0_ -> u_capture.enable_held$_DFFE_PP0P_
   fast  hold    +0.251 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   fast  hold    +0.286 ns  u_regs.adc_enable$_DFFE_PP0P_ -> u_capture.enable_held$_DFFE_PP0P_

The hold check from the copy to ``u_capture.adc_en`` is the one that the
release 1.0 path had (+0.243 ns flat at fast, run flat-5). It is pessimistic
now, since the copy never changes on that edge, but the timer does not know
it, and the copy sits next to ``u_regs.adc_enable`` so that the wire to
``u_capture.adc_en`` keeps the delay that met it before.

Not run
-------

No simulation with delays was run. Simulation and the layout agree by
construction: the copy never changes on an ``adc_clk`` edge, which the
assertion ``enable_stable_at_adc_edge`` checks in every run, and the timing
checks above hold the layout to the same values. The ADC enable run and the
assertion fail on the release 1.0 RTL (``make adc-enable-v1-0``, run
adc-enable-1).
