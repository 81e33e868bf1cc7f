v1.1-1: make signoff of release 1.1 from a clean checkout
=========================================================

One ``make signoff`` in a clean checkout of 33936e7 beside the locked limits,
with an empty build folder, at the Makefile's thread counts, in 48 minutes.
It built both release 1.0 databases, signed off the PE, wrote the PE's views
from its sign-off parasitics, applied ECO 1 to the routed top and signed off
the ECO configuration, then ran every own check on the ECO layout, wrote the
hand-off and read it back.

.. code-block:: text

   PASS  lock         2 of 2 items passed (lullaby_pe), 1 of 1 (lullaby_top_eco1)
   PASS  record       16 of 16 items passed (lullaby_pe), 17 of 17 (lullaby_top_eco1)
   PASS  frozen       7 of 7 items passed (lullaby_top_eco1)
   PASS  goals        7 of 7 items passed (lullaby_top_eco1)
   SIGNOFF PASS lullaby_pe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lullaby_top_eco1: 32 passed; not applicable: rebuilt, faults
   reset check: 76 passed, 0 failed
   scan flush: 40 passed, 0 failed
   flat timing: 27 passed, 0 failed
   clock report: 9 passed, 0 failed
   analog supplies: 4 passed, 0 failed
   design as placed: 4 x 17813 + 8071 = 79323 cells
   adc-enable-v1-0: the release 1.0 RTL fails the adc_enable run as it should
   hand-off GDS: 5 passed, 0 failed
   hand-off read-back: 24 passed, 0 failed
   views: 2706 arcs passed, 0 failed (lullaby_pe), 1932 arcs passed, 0 failed (lullaby_top)
   build/handoff/manifest.csv: 43 files, built from v1.0-51-g33936e7

Release 1.0's databases came out unchanged: the PE's and the top's DEF are
byte for byte those of run final-1 (270509e). The ECO layout's DEF and GDS are
byte for byte those of run eco1-1, whose figures the record check compared.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lullaby_pe``
     - ``lullaby_top_eco1``
   * - Setup, func, slow
     - +1.2065 ns
     - +0.8449 ns
   * - Hold, worst
     - +0.0936 ns
     - +0.0826 ns (func, fast)
   * - Power of the sustained workload
     - 15.161 mW
     - 75.569 mW
   * - Static drop
     - 0.082%
     - 0.266% ``VDD``, 0.086% ``AVDD`` (west feeds alone over the ADC)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Frozen figures (goals)
     -
     - 3 cells added (at most 12), 0 moved (0), 0 resized, 0 removed,
       9 nets routed again (at most 12)

Flat timing
-----------

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing  electrical
   func   slow        0.834      0.000        0      0.208      0.000        0           0
   func   typ         2.571      0.000        0      0.131      0.000        0           0
   func   fast        3.326      0.000        0      0.083      0.000        0           0
   shift  slow        2.686      0.000        0      0.208      0.000        0           0
   shift  typ         3.109      0.000        0      0.131      0.000        0           0
   shift  fast        3.366      0.000        0      0.088      0.000        0           0

   axi_aclk in shift mode, no credit for shared clock buffers (ns)
   corner  mean clk arrival  hold slack
   slow               2.487       0.458
   typ                1.583       0.222
   fast               1.077       0.097

Against flat-5 (release 1.0's layouts) the func setup at slow rose from
+0.825 to +0.834 ns and shift at slow from +2.670 to +2.686 ns, and shift at
typical fell from +3.129 to +3.109 ns. Hold is unchanged.

Hand-off
--------

The read-back times every level, mode and corner from the hand-off files in
sta and matches sign-off within 3.9 ps (the top's shift setup at slow). The
views of both levels come from sign-off's SPEF, and the view check holds every
port arc to the netlist with that SPEF; the top's AXI and ``axi_aclk`` arcs
lie up to 26.6 ps on the pessimistic side (the late ``axi_aclk`` arc at slow),
inside the 30 ps that ``scripts/views_known_causes.csv`` allows them. The changed paths of ECO 1:

.. code-block:: text

   slow  setup   +6.737 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   slow  hold    +0.882 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   fast  setup   +7.717 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_
   fast  hold    +0.251 ns  u_capture.enable_held$_DFFE_PP0P_ -> u_capture.adc_en$_DFF_PP0_

Beside the run
--------------

``make antenna-strict`` on the ECO top's GDS, the same file, found 0 items on
31 rules in 554 s, after its self-test flagged the long Metal2 wire (12 items)
and passed the short one. CI (``.ci/run`` with an empty home folder) passed on
56c9e13, which differs from 33936e7 in the hand-off and ECO report steps only,
in a clean clone in 10 minutes, with the random start drawing seed
1982996971, and again on 109dbf4, which records this run, in 7 minutes. No
simulation with delays was run.
